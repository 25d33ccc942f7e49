-- Duplicate filter of one slice against two senders, one header at a time.
--
-- Sequence numbers are taken modulo SEQ_RANGE instead of 2^24, the duplicate
-- half-range is SEQ_RANGE / 2 instead of 2^23, the window has WINDOW bits
-- instead of 32 and the duplicate count saturates at COUNT_MAX instead of 127.
-- The rules are otherwise those of the engine: with d = (seq - base) mod
-- SEQ_RANGE, d >= HALF_RANGE or a set window bit d is DUPLICATE, WINDOW <= d <
-- HALF_RANGE is OUT_OF_WINDOW, and anything else is accepted.  An accepted
-- header commits only when a posted receive or an overflow handle takes it.
--
-- The network holds up to CHANNEL_SLOTS packets of each connection and
-- reorders, duplicates and loses them.  It loses acknowledgements too.  Each
-- sender may send any message not yet acknowledged, so it can run ahead of the
-- window, and retransmits until the acknowledgement arrives.  The host
-- acknowledges a message when it is delivered, and again whenever a copy of it
-- comes back as DUPLICATE, because the first acknowledgement may have been
-- lost.  The two connections share BUFFERS receives and overflow handles,
-- which the host replaces at any time.
--
-- A result that the state does not explain is an error: DUPLICATE or
-- OUT_OF_WINDOW for a message never delivered, acceptance of a delivered one,
-- an acknowledgement of a message never delivered.  The rules are exact only
-- while MESSAGES <= HALF_RANGE, because no copy may fall more than the
-- half-range behind the base, nor the sender run that far ahead of it.

const
  CONNECTIONS: 2;
  MESSAGES: 3;
  SEQ_RANGE: 8;
  HALF_RANGE: 4;
  WINDOW: 2;
  COUNT_MAX: 1;
  CHANNEL_SLOTS: 2;
  BUFFERS: 1;

type
  connection_t: 0..CONNECTIONS-1;
  message_t: 0..MESSAGES-1;
  seq_t: 0..SEQ_RANGE-1;
  bit_t: 0..WINDOW-1;
  count_t: 0..COUNT_MAX;
  copies_t: 0..CHANNEL_SLOTS;
  buffers_t: 0..BUFFERS;

  entry_t: record
    open: boolean;
    base: seq_t;
    window: array [bit_t] of boolean;
    count: count_t;
  end;

var
  peer: array [connection_t] of entry_t;
  buffers: buffers_t;
  packets: array [connection_t] of array [message_t] of copies_t;
  acks: array [connection_t] of array [message_t] of boolean;
  acked: array [connection_t] of array [message_t] of boolean;
  delivered: array [connection_t] of array [message_t] of boolean;

-- connection 1 is opened two below the wrap so that its sequence numbers wrap
function first_seq(c: connection_t): seq_t;
begin
  if c = 0 then
    return 0;
  else
    return SEQ_RANGE - 2;
  end;
end;

function seq_of(c: connection_t; m: message_t): seq_t;
begin
  return (first_seq(c) + m) % SEQ_RANGE;
end;

-- messages below the base, as the sender counts them
function below_base(c: connection_t): 0..SEQ_RANGE-1;
begin
  return (peer[c].base + SEQ_RANGE - first_seq(c)) % SEQ_RANGE;
end;

function in_flight(c: connection_t): 0..MESSAGES*CHANNEL_SLOTS;
var total: 0..MESSAGES*CHANNEL_SLOTS;
begin
  total := 0;
  for m: message_t do
    total := total + packets[c][m];
  end;
  return total;
end;

function complete(): boolean;
begin
  return forall c: connection_t do
           forall m: message_t do
             acked[c][m] & packets[c][m] = 0 & !acks[c][m]
           end
         end;
end;

-- filter and commit
procedure receive(c: connection_t; m: message_t);
var
  distance: seq_t;
  shift: 0..WINDOW;
  before: entry_t;
begin
  before := peer[c];
  distance := (seq_of(c, m) + SEQ_RANGE - peer[c].base) % SEQ_RANGE;

  if !peer[c].open then
    error "header on a closed connection";

  elsif distance >= HALF_RANGE | (distance < WINDOW & peer[c].window[distance]) then
    if !delivered[c][m] then
      error "DUPLICATE for a message that was never delivered";
    end;
    if peer[c].count < COUNT_MAX then
      peer[c].count := peer[c].count + 1;
    end;
    -- acknowledged again
    acks[c][m] := !acked[c][m];

  elsif distance >= WINDOW then
    if delivered[c][m] then
      error "OUT_OF_WINDOW for a delivered message";
    end;
    cover "out of window" true;

  else
    if delivered[c][m] then
      error "message accepted twice";
    end;

    if buffers > 0 then
      buffers := buffers - 1;
      delivered[c][m] := true;
      acks[c][m] := !acked[c][m];
    end;

    -- NO_BUFFER leaves the entry as it was
    if delivered[c][m] then
      peer[c].window[distance] := true;
      shift := 0;
      while shift < WINDOW & peer[c].window[shift] do
        shift := shift + 1;
      end;
      for b: bit_t do
        if b + shift < WINDOW then
          peer[c].window[b] := peer[c].window[b + shift];
        else
          peer[c].window[b] := false;
        end;
      end;
      peer[c].base := (peer[c].base + shift) % SEQ_RANGE;
      cover "accepted ahead of the base" distance > 0;
      cover "base wrapped" peer[c].base < before.base;
    else
      cover "no buffer" true;
    end;
  end;
end;

startstate
begin
  buffers := 0;
  for c: connection_t do
    peer[c].open := true;
    peer[c].base := first_seq(c);
    for b: bit_t do
      peer[c].window[b] := false;
    end;
    peer[c].count := 0;
    for m: message_t do
      packets[c][m] := 0;
      acks[c][m] := false;
      acked[c][m] := false;
      delivered[c][m] := false;
    end;
  end;
end;

-- sender
ruleset c: connection_t; m: message_t do
  rule "send or retransmit"
    !acked[c][m] & in_flight(c) < CHANNEL_SLOTS
  ==>
  begin
    packets[c][m] := packets[c][m] + 1;
  end;

  -- an acknowledgement is held only while the sender waits for it
  rule "take acknowledgement"
    acks[c][m]
  ==>
  begin
    if !delivered[c][m] then
      error "acknowledgement for a message that was not delivered";
    end;
    acks[c][m] := false;
    acked[c][m] := true;
  end;
end;

-- network
ruleset c: connection_t; m: message_t do
  rule "deliver packet"
    packets[c][m] > 0
  ==>
  begin
    packets[c][m] := packets[c][m] - 1;
    receive(c, m);
  end;

  rule "duplicate packet"
    packets[c][m] > 0 & in_flight(c) < CHANNEL_SLOTS
  ==>
  begin
    packets[c][m] := packets[c][m] + 1;
  end;

  rule "lose packet"
    packets[c][m] > 0
  ==>
  begin
    packets[c][m] := packets[c][m] - 1;
  end;

  rule "lose acknowledgement"
    acks[c][m]
  ==>
  begin
    acks[c][m] := false;
  end;
end;

-- host posts a receive or returns an overflow handle
rule "post buffer"
  buffers < BUFFERS
==>
begin
  buffers := buffers + 1;
end;

rule "all messages acknowledged"
  complete()
==>
begin
end;

-- base and window
invariant "base at the first message not delivered"
  forall c: connection_t do
    below_base(c) <= MESSAGES
    & (forall m: message_t do
         (m < below_base(c) -> delivered[c][m])
         & (m = below_base(c) -> !delivered[c][m])
       end)
  end;

invariant "window bit set exactly for messages delivered ahead of the base"
  forall c: connection_t do
    forall b: bit_t do
      peer[c].window[b] =
        (below_base(c) + b < MESSAGES & delivered[c][(below_base(c) + b) % MESSAGES])
    end
  end;

invariant "nothing delivered beyond the window"
  forall c: connection_t do
    forall m: message_t do
      m >= below_base(c) + WINDOW -> !delivered[c][m]
    end
  end;

invariant "acknowledged only when delivered"
  forall c: connection_t do
    forall m: message_t do
      (acked[c][m] | acks[c][m]) -> delivered[c][m]
    end
  end;

liveness "every message is delivered and acknowledged"
  complete();

cover "duplicate count saturated"
  exists c: connection_t do peer[c].count = COUNT_MAX end;
