-- Peer pipeline of one slice, one rule firing per clock cycle.
--
-- Stages, by where an op is in each cycle:
--   port      slice port; a peer op puts its address on the bank, which
--             samples it at the clock edge
--   input     input register; bank data and bank mux; the filter and
--             forwarding registers replace the bank word when they hold
--             the same word, and the loop select is compared
--   read      read register and registered loop select; the filter computes
--   filter    filter register, written into the bank at the end of the cycle
--   forward   older filter result
--   winner, descriptor, output  result path to the slice output register
--
-- The bank is a register file with one read and one write port.  A read of
-- the word that is written at the same edge returns any value, chosen by a
-- rule of its own before the next edge, so the forwarding must replace it.
-- Pass ops (headers that failed the spine's checks) neither read nor write
-- the bank and are not forwarding sources.
--
-- Sizes are scaled down as in window.m: sequence numbers modulo SEQ_RANGE,
-- duplicate half-range HALF_RANGE, WINDOW window bits and a count that
-- saturates at COUNT_MAX.  A header's sequence number is drawn from four
-- distances to the base that the header will see: at the base, one ahead
-- (out of order), at WINDOW (out of window) and one behind (duplicate).  The
-- match search and free list are reduced to one bit per header that says
-- whether a posted receive or an overflow handle takes it.
--
-- A run injects OPS ops, then drains.  The sequential model applies each op
-- as it reaches the slice port, and the pipeline must reproduce its results.

const
  SEQ_RANGE: 8;
  HALF_RANGE: 4;
  WINDOW: 2;
  COUNT_MAX: 1;
  OPS: 3;

type
  seq_t: 0..SEQ_RANGE-1;
  bit_t: 0..WINDOW-1;
  count_t: 0..COUNT_MAX;
  ticket_t: 0..OPS-1;
  injected_t: 0..OPS;
  bank_t: 0..1;
  word_t: 0..1;

  -- connection A lives in this slice; where B lives depends on the layout
  name_t: enum { A, B };
  layout_t: enum { ALIASED, SAME_BANK, OTHER_BANK };

  kind_t: enum { HEADER, OPEN, CLOSE, CLEAR_COUNT, READ, PASS };
  status_t: enum { ACCEPTED, NO_BUFFER, DUPLICATE, OUT_OF_WINDOW, CLOSED,
                   PASSED, OP_DONE };
  choice_t: enum { HEADER_AT_BASE, HEADER_AT_BASE_NO_BUFFER, HEADER_AHEAD,
                   HEADER_AHEAD_NO_BUFFER, HEADER_BEYOND, HEADER_BEHIND,
                   OPEN_OP, CLOSE_OP, CLEAR_COUNT_OP, READ_OP, PASS_OP };

  entry_t: record
    open: boolean;
    base: seq_t;
    window: array [bit_t] of boolean;
    count: count_t;
  end;

  mask_t: record
    open: boolean;
    sequence: boolean;
    count: boolean;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    name: name_t;
    seq: seq_t;
    buffer: boolean;
    ticket: ticket_t;
  end;

  input_stage_t: record
    op: op_t;
    data: entry_t;
    unknown: boolean;
  end;

  read_stage_t: record
    op: op_t;
    data: entry_t;
    loop: boolean;
  end;

  filter_stage_t: record
    op: op_t;
    entry: entry_t;
    mask: mask_t;
  end;

  forward_stage_t: record
    valid: boolean;
    bank: bank_t;
    word: word_t;
    entry: entry_t;
  end;

  result_t: record
    valid: boolean;
    ticket: ticket_t;
    status: status_t;
    entry: entry_t;
  end;

  expected_t: record
    before: entry_t;
    status: status_t;
    after: entry_t;
  end;

var
  layout: layout_t;
  bank: array [bank_t] of array [word_t] of entry_t;

  port: op_t;
  input: input_stage_t;
  read: read_stage_t;
  filter: filter_stage_t;
  forward: forward_stage_t;
  winner: result_t;
  descriptor: result_t;
  output: result_t;

  reference: array [name_t] of entry_t;
  expected: array [ticket_t] of expected_t;
  injected: injected_t;
  emitted: injected_t;

-- address map
function resident(n: name_t): boolean;
begin
  return n = A | layout != ALIASED;
end;

function bank_of(n: name_t): bank_t;
begin
  if n = B & layout = OTHER_BANK then
    return 1;
  end;
  return 0;
end;

function word_of(n: name_t): word_t;
begin
  if n = B & layout = SAME_BANK then
    return 1;
  end;
  return 0;
end;

function same_word(x: name_t; y: name_t): boolean;
begin
  return bank_of(x) = bank_of(y) & word_of(x) = word_of(y);
end;

function peer_op(op: op_t): boolean;
begin
  return op.valid & op.kind != PASS;
end;

function writes(m: mask_t): boolean;
begin
  return m.open | m.sequence | m.count;
end;

-- window update of an accepted header
function accepted(before: entry_t; seq: seq_t): entry_t;
var
  after: entry_t;
  distance: seq_t;
  shift: 0..WINDOW;
begin
  after := before;
  distance := (seq + SEQ_RANGE - before.base) % SEQ_RANGE;
  after.window[distance] := true;
  shift := 0;
  while shift < WINDOW & after.window[shift] do
    shift := shift + 1;
  end;
  for b: bit_t do
    if b + shift < WINDOW then
      after.window[b] := after.window[b + shift];
    else
      after.window[b] := false;
    end;
  end;
  after.base := (before.base + shift) % SEQ_RANGE;
  return after;
end;

-- one peer op on one entry
procedure apply(op: op_t; before: entry_t; var status: status_t;
                var after: entry_t; var mask: mask_t);
var distance: seq_t;
begin
  after := before;
  mask.open := false;
  mask.sequence := false;
  mask.count := false;

  switch op.kind
  case HEADER:
    distance := (op.seq + SEQ_RANGE - before.base) % SEQ_RANGE;
    if !before.open then
      status := CLOSED;
    elsif distance >= HALF_RANGE | (distance < WINDOW & before.window[distance]) then
      status := DUPLICATE;
      if before.count < COUNT_MAX then
        after.count := before.count + 1;
      end;
      mask.count := true;
    elsif distance >= WINDOW then
      status := OUT_OF_WINDOW;
    elsif !op.buffer then
      status := NO_BUFFER;
    else
      status := ACCEPTED;
      after := accepted(before, op.seq);
      mask.sequence := true;
    end;
  case OPEN:
    status := OP_DONE;
    after.open := true;
    after.base := op.seq;
    for b: bit_t do
      after.window[b] := false;
    end;
    after.count := 0;
    mask.open := true;
    mask.sequence := true;
    mask.count := true;
  case CLOSE:
    status := OP_DONE;
    after.open := false;
    mask.open := true;
  case CLEAR_COUNT:
    status := OP_DONE;
    after.count := 0;
    mask.count := true;
  case READ:
    status := OP_DONE;
  else
    error "pass op in the filter's rules";
  end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var result: result_t);
begin
  undefine result;
  result.valid := false;
end;

-- one clock cycle: every register takes its next value at the same edge
procedure clock(next_op: op_t);
var
  sampled: entry_t;
  unknown: boolean;
  forwarded: entry_t;
  loop: boolean;
  seen: entry_t;
  status: status_t;
  after: entry_t;
  mask: mask_t;
  next_input: input_stage_t;
  next_read: read_stage_t;
  next_filter: filter_stage_t;
  next_forward: forward_stage_t;
  next_winner: result_t;
begin
  -- results leave in order
  if output.valid then
    if output.ticket != emitted then
      error "result out of order";
    end;
    if output.status != expected[output.ticket].status then
      error "result status differs from the sequential model";
    end;
    if output.status = OP_DONE & output.entry != expected[output.ticket].after then
      error "OP_DONE entry differs from the sequential model";
    end;
    undefine expected[output.ticket];
    emitted := emitted + 1;
  end;

  -- bank read at this edge
  undefine sampled;
  unknown := false;
  if peer_op(port) then
    if peer_op(filter.op) & writes(filter.mask) & same_word(filter.op.name, port.name) then
      unknown := true;
      cover "read under write" true;
    else
      sampled := bank[bank_of(port.name)][word_of(port.name)];
    end;
  end;

  -- forwarding one stage ahead of the filter
  undefine forwarded;
  loop := false;
  if peer_op(input.op) then
    forwarded := input.data;
    if peer_op(filter.op) & same_word(filter.op.name, input.op.name) then
      forwarded := filter.entry;
      cover "forwarded from the filter register" true;
    elsif forward.valid & forward.bank = bank_of(input.op.name)
          & forward.word = word_of(input.op.name) then
      forwarded := forward.entry;
      cover "forwarded from the forwarding register" true;
    end;
    loop := peer_op(read.op) & same_word(read.op.name, input.op.name);
  end;

  -- filter
  clear_result(next_winner);
  undefine next_filter;
  next_filter.op.valid := false;
  if read.op.valid then
    next_winner.valid := true;
    next_winner.ticket := read.op.ticket;
    next_filter.op := read.op;
    if read.op.kind = PASS then
      next_winner.status := PASSED;
    else
      if read.loop then
        seen := filter.entry;
        cover "loop" true;
      else
        seen := read.data;
      end;
      if seen != expected[read.op.ticket].before then
        error "filter saw an entry that differs from the sequential model";
      end;

      apply(read.op, seen, status, after, mask);
      if status != expected[read.op.ticket].status then
        error "filter status differs from the sequential model";
      end;
      cover "accepted" status = ACCEPTED;
      cover "no buffer" status = NO_BUFFER;
      cover "duplicate" status = DUPLICATE;
      cover "out of window" status = OUT_OF_WINDOW;
      cover "closed" status = CLOSED;
      cover "accepted ahead of the base" status = ACCEPTED & read.op.seq != seen.base;

      next_filter.entry := after;
      next_filter.mask := mask;
      next_winner.status := status;
      if status = OP_DONE then
        next_winner.entry := after;
      end;
    end;
  end;

  -- filter register moves on to the forwarding register
  undefine next_forward;
  next_forward.valid := false;
  if peer_op(filter.op) then
    next_forward.valid := true;
    next_forward.bank := bank_of(filter.op.name);
    next_forward.word := word_of(filter.op.name);
    next_forward.entry := filter.entry;
  end;

  -- bank write at this edge, through the field mask
  if peer_op(filter.op) then
    alias word: bank[bank_of(filter.op.name)][word_of(filter.op.name)] do
      if filter.mask.open then
        word.open := filter.entry.open;
      end;
      if filter.mask.sequence then
        word.base := filter.entry.base;
        word.window := filter.entry.window;
      end;
      if filter.mask.count then
        word.count := filter.entry.count;
      end;
    end;
  end;

  -- registers
  undefine next_input;
  next_input.op := port;
  next_input.unknown := unknown;
  if peer_op(port) & !unknown then
    next_input.data := sampled;
  end;

  undefine next_read;
  next_read.op := input.op;
  next_read.loop := loop;
  if peer_op(input.op) & !loop then
    next_read.data := forwarded;
  end;

  output := descriptor;
  descriptor := winner;
  winner := next_winner;
  forward := next_forward;
  filter := next_filter;
  read := next_read;
  input := next_input;
  port := next_op;
end;

function pipeline_empty(): boolean;
begin
  return !port.valid & !input.op.valid & !read.op.valid & !filter.op.valid
         & !winner.valid & !descriptor.valid & !output.valid;
end;

procedure initialize(l: layout_t);
begin
  layout := l;
  undefine bank;
  undefine reference;

  -- entries start apart so that a word taken from the wrong connection shows
  reference[A].open := true;
  reference[A].base := 0;
  for b: bit_t do
    reference[A].window[b] := false;
  end;
  reference[A].count := 0;
  bank[bank_of(A)][word_of(A)] := reference[A];
  if resident(B) then
    reference[B].open := true;
    reference[B].base := HALF_RANGE;
    for b: bit_t do
      reference[B].window[b] := false;
    end;
    reference[B].window[WINDOW-1] := true;
    reference[B].count := COUNT_MAX;
    bank[bank_of(B)][word_of(B)] := reference[B];
  end;

  clear_op(port);
  undefine input;
  input.op.valid := false;
  input.unknown := false;
  undefine read;
  read.op.valid := false;
  undefine filter;
  filter.op.valid := false;
  undefine forward;
  forward.valid := false;
  clear_result(winner);
  clear_result(descriptor);
  clear_result(output);
  undefine expected;
  injected := 0;
  emitted := 0;
end;

ruleset l: layout_t do
  startstate
  begin
    initialize(l);
  end;
end;

-- ops that may enter this cycle; B takes only headers at its base, which
-- move its word, because its part is to be confused with A
function legal(n: name_t; choice: choice_t): boolean;
begin
  if injected = OPS | input.unknown then
    return false;
  elsif choice = PASS_OP then
    return true;
  elsif n = A then
    return true;
  else
    return resident(B) & choice = HEADER_AT_BASE;
  end;
end;

-- the sequential model takes the op as it reaches the slice port
procedure inject(n: name_t; choice: choice_t);
var
  op: op_t;
  status: status_t;
  after: entry_t;
  mask: mask_t;
begin
  op.valid := true;
  op.name := n;
  op.ticket := injected;
  op.buffer := true;
  undefine op.seq;
  switch choice
  case HEADER_AT_BASE, HEADER_AT_BASE_NO_BUFFER:
    op.kind := HEADER;
    op.seq := reference[n].base;
    op.buffer := choice = HEADER_AT_BASE;
  case HEADER_AHEAD, HEADER_AHEAD_NO_BUFFER:
    op.kind := HEADER;
    op.seq := (reference[n].base + 1) % SEQ_RANGE;
    op.buffer := choice = HEADER_AHEAD;
  case HEADER_BEYOND:
    op.kind := HEADER;
    op.seq := (reference[n].base + WINDOW) % SEQ_RANGE;
  case HEADER_BEHIND:
    op.kind := HEADER;
    op.seq := (reference[n].base + SEQ_RANGE - 1) % SEQ_RANGE;
  case OPEN_OP:
    op.kind := OPEN;
    op.seq := (reference[n].base + HALF_RANGE + 1) % SEQ_RANGE;
  case CLOSE_OP:
    op.kind := CLOSE;
  case CLEAR_COUNT_OP:
    op.kind := CLEAR_COUNT;
  case READ_OP:
    op.kind := READ;
  case PASS_OP:
    op.kind := PASS;
  end;

  undefine expected[injected];
  if op.kind = PASS then
    expected[injected].status := PASSED;
  else
    apply(op, reference[n], status, after, mask);
    expected[injected].before := reference[n];
    expected[injected].status := status;
    expected[injected].after := after;
    reference[n] := after;
  end;
  injected := injected + 1;
  clock(op);
end;

ruleset n: name_t; choice: choice_t do
  rule "op"
    legal(n, choice)
  ==>
  begin
    inject(n, choice);
  end;
end;

rule "idle"
  !input.unknown
==>
var none: op_t;
begin
  clear_op(none);
  clock(none);
end;

-- the word read under a write takes any value before the next edge
ruleset any_open: boolean; any_base: seq_t; any_window0: boolean;
        any_window1: boolean; any_count: count_t do
  rule "bank returns an arbitrary word"
    input.unknown
  ==>
  begin
    input.data.open := any_open;
    input.data.base := any_base;
    input.data.window[0] := any_window0;
    input.data.window[1] := any_window1;
    input.data.count := any_count;
    input.unknown := false;
  end;
end;

invariant "bank equals the sequential model once the pipeline is empty"
  pipeline_empty() ->
    forall n: name_t do
      resident(n) -> bank[bank_of(n)][word_of(n)] = reference[n]
    end;

invariant "every op leaves with one result"
  pipeline_empty() -> emitted = injected;
