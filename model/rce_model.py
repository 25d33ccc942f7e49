from collections import deque
from dataclasses import dataclass, field

MATCH_DEPTH = 36
SLICES = 8
CONTEXTS = 64
FREE_HANDLES = 256
LATENCY = 13
POST_CREDITS = MATCH_DEPTH + 2

# order windows, in clock edges
CREDIT_RETURN_EDGES = 20
ENTRY_REUSE_EDGES = 6
QUEUED_POST_EDGES = 10
RETURN_FULL_EDGES = 4

SEQ_MASK = (1 << 24) - 1
HALF_SEQ = 1 << 23
WINDOW_BITS = 32
COUNT_MAX = 127

# status codes
MATCHED = 1
UNEXPECTED = 2
NO_BUFFER = 3
DUPLICATE = 4
OUT_OF_WINDOW = 5
CLOSED = 6
NO_CONTEXT = 7
MISROUTED = 8
HEADER_ERROR = 9
OP_DONE = 10

STATUS_NAMES = {
    MATCHED: "MATCHED",
    UNEXPECTED: "UNEXPECTED",
    NO_BUFFER: "NO_BUFFER",
    DUPLICATE: "DUPLICATE",
    OUT_OF_WINDOW: "OUT_OF_WINDOW",
    CLOSED: "CLOSED",
    NO_CONTEXT: "NO_CONTEXT",
    MISROUTED: "MISROUTED",
    HEADER_ERROR: "HEADER_ERROR",
    OP_DONE: "OP_DONE",
}

# configuration ops on the slice header port
OP_OPEN = 1
OP_CLOSE = 2
OP_CLEAR_COUNT = 3
OP_READ = 4

# command opcodes
CMD_NOP = 0
CMD_POST = 1
CMD_RETURN = 2
CMD_FLUSH = 3

# header fields: (lsb, width)
HDR_CONN = (0, 13)
HDR_SEQ = (13, 24)
HDR_TAG = (37, 24)
HDR_CTX = (61, 6)
HDR_OPCODE = (67, 5)
HDR_LENGTH = (72, 14)
HDR_MESSAGE = (86, 34)
HDR_PARITY = (120, 8)

# command fields
CMD_OPCODE = (0, 2)
CMD_CTX = (2, 6)
CMD_TAG = (8, 24)
CMD_MASK = (32, 24)
CMD_DESC = (56, 40)
CMD_HANDLE = (8, 16)
CMD_FLUSH_ALL_BIT = 8

# result fields
RES_STATUS = (0, 4)
RES_CTX = (4, 6)
RES_CONN = (10, 13)
RES_SEQ = (23, 24)
RES_OPCODE = (47, 5)
RES_LENGTH = (52, 14)
RES_BUFFER = (66, 46)
OPRES_EPOCH_BIT = 23
OPRES_ENTRY_LSB = 48

# counters in register order
COUNTER_NAMES = [STATUS_NAMES[code] for code in range(MATCHED, HEADER_ERROR + 1)] + [
    "HEADERS_OFFLINE",
    "POSTS_DROPPED",
    "RETURNS_DROPPED",
    "SLVERR",
]


# raised instead of picking one outcome where the order of two events is free,
# so that no directed case can depend on it
class OrderIsFree(Exception):
    pass


def get_field(word, spec):
    lsb, width = spec
    return (word >> lsb) & ((1 << width) - 1)


def put_field(value, spec):
    lsb, width = spec
    if value < 0 or value >> width:
        raise ValueError(f"value {value:#x} does not fit {width} bits")
    return value << lsb


def header_parity(word):
    payload = word & ((1 << 120) - 1)
    parity = 0
    for lane in range(8):
        bits = (payload >> (16 * lane)) & 0xFFFF
        parity |= (bin(bits).count("1") & 1) << lane
    return parity


def make_header(conn, seq, tag, ctx, opcode=0, length=0, message=0, parity_flip=0):
    word = (
        put_field(conn, HDR_CONN)
        | put_field(seq, HDR_SEQ)
        | put_field(tag, HDR_TAG)
        | put_field(ctx, HDR_CTX)
        | put_field(opcode, HDR_OPCODE)
        | put_field(length, HDR_LENGTH)
        | put_field(message, HDR_MESSAGE)
    )
    return word | put_field(header_parity(word) ^ parity_flip, HDR_PARITY)


def make_post(ctx, tag, mask, descriptor):
    return (
        put_field(CMD_POST, CMD_OPCODE)
        | put_field(ctx, CMD_CTX)
        | put_field(tag, CMD_TAG)
        | put_field(mask, CMD_MASK)
        | put_field(descriptor, CMD_DESC)
    )


def make_return(ctx, handle):
    return put_field(CMD_RETURN, CMD_OPCODE) | put_field(ctx, CMD_CTX) | put_field(handle, CMD_HANDLE)


def make_flush(ctx, all_contexts=False):
    return (
        put_field(CMD_FLUSH, CMD_OPCODE)
        | put_field(ctx, CMD_CTX)
        | (int(all_contexts) << CMD_FLUSH_ALL_BIT)
    )


def make_nop(ctx=0):
    return put_field(CMD_NOP, CMD_OPCODE) | put_field(ctx, CMD_CTX)


def decode_result(word):
    return {
        "status": get_field(word, RES_STATUS),
        "ctx": get_field(word, RES_CTX),
        "conn": get_field(word, RES_CONN),
        "seq": get_field(word, RES_SEQ),
        "opcode": get_field(word, RES_OPCODE),
        "length": get_field(word, RES_LENGTH),
        "buffer": get_field(word, RES_BUFFER),
    }


@dataclass
class PeerEntry:
    window: int = 0
    base: int = 0
    count: int = 0
    open: int = 0

    def pack(self):
        return self.window | (self.base << 32) | (self.count << 56) | (self.open << 63)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFFFFFF, (word >> 32) & SEQ_MASK, (word >> 56) & 0x7F, (word >> 63) & 1)


def filter_header(entry, seq):
    """Duplicate filter: returns (status, updated entry or None)."""
    distance = (seq - entry.base) & SEQ_MASK
    if distance >= HALF_SEQ or (distance < WINDOW_BITS and (entry.window >> distance) & 1):
        return DUPLICATE, PeerEntry(entry.window, entry.base, min(COUNT_MAX, entry.count + 1), entry.open)
    if distance >= WINDOW_BITS:
        return OUT_OF_WINDOW, None
    window = entry.window | (1 << distance)
    advance = 0
    while advance < WINDOW_BITS and (window >> advance) & 1:
        advance += 1
    window >>= advance
    base = (entry.base + advance) & SEQ_MASK
    return None, PeerEntry(window, base, entry.count, entry.open)


def tag_matches(entry_tag, entry_mask, tag):
    return ((entry_tag ^ tag) & ~entry_mask & 0xFFFFFF) == 0


@dataclass
class Receive:
    number: int
    ctx: int
    tag: int
    mask: int
    descriptor: int
    accepted: int
    freed: int = None
    certain: int = None

    def matches(self, ctx, tag):
        return self.ctx == ctx and tag_matches(self.tag, self.mask, tag)

    @property
    def word(self):
        return (self.ctx << 40) | self.descriptor


@dataclass
class Slice:
    index: int
    depth: int
    valid: list = field(default_factory=list)
    pending: list = field(default_factory=list)
    free_since: list = field(default_factory=list)
    free_list: deque = field(default_factory=deque)
    recent_pops: deque = field(default_factory=deque)
    credits: int = 0
    credit_returns: list = field(default_factory=list)

    def __post_init__(self):
        self.reset()

    def reset(self):
        self.valid = []
        self.pending = []
        self.free_since = [-(1 << 30)] * self.depth
        self.free_list = deque()
        self.recent_pops = deque()
        self.credits = self.depth + 2
        self.credit_returns = []

    def settle(self, edge):
        while self.pending and self.pending[0].certain is not None and self.pending[0].certain <= edge:
            self.valid.append(self.pending.pop(0))
        due = [time for time in self.credit_returns if time <= edge]
        self.credits += len(due)
        self.credit_returns = [time for time in self.credit_returns if time > edge]
        while self.recent_pops and self.recent_pops[0] <= edge - RETURN_FULL_EDGES:
            self.recent_pops.popleft()

    def last_certain(self):
        times = [receive.certain for receive in self.pending if receive.certain is not None]
        return max(times) if times else None

    def assign_entries(self):
        for receive in self.pending:
            if receive.freed is not None:
                continue
            if not self.free_since:
                return
            self.free_since.sort()
            freed = self.free_since.pop(0)
            previous = self.last_certain()
            receive.freed = freed
            receive.certain = max(receive.accepted + 1, freed + QUEUED_POST_EDGES)
            if previous is not None:
                receive.certain = max(receive.certain, previous + 1)

    def free_entry(self, edge):
        self.free_since.append(edge)
        self.credit_returns.append(edge + CREDIT_RETURN_EDGES)
        self.assign_entries()

    def insert(self, receive):
        reusable = [time for time in self.free_since if time <= receive.accepted - ENTRY_REUSE_EDGES]
        if not self.pending and reusable:
            self.free_since.remove(min(reusable))
            self.valid.append(receive)
            return
        self.pending.append(receive)
        self.assign_entries()

    def search(self, ctx, tag, edge):
        for position, receive in enumerate(self.valid):
            if receive.matches(ctx, tag):
                return position
        for receive in self.pending:
            if receive.freed is not None and edge >= max(receive.accepted + 1, receive.freed + 1):
                if receive.matches(ctx, tag):
                    raise OrderIsFree(
                        f"header at edge {edge} may or may not see the receive posted at edge "
                        f"{receive.accepted} (certain from edge {receive.certain})"
                    )
        return None

    def flush(self, ctx, all_contexts, edge):
        kept = []
        for receive in self.valid:
            if all_contexts or receive.ctx == ctx:
                self.free_since.append(edge)
                self.credit_returns.append(edge + CREDIT_RETURN_EDGES)
            else:
                kept.append(receive)
        self.valid = kept
        kept = []
        for receive in self.pending:
            if all_contexts or receive.ctx == ctx:
                if receive.freed is not None:
                    self.free_since.append(edge)
                self.credit_returns.append(edge + CREDIT_RETURN_EDGES)
            else:
                kept.append(receive)
        self.pending = kept
        self.assign_entries()


class Engine:
    def __init__(self, match_depth=MATCH_DEPTH):
        self.match_depth = match_depth
        self.context_enable = [0] * CONTEXTS
        self.context_slice = [0] * CONTEXTS
        self.peers = {}
        self.slices = [Slice(index, match_depth) for index in range(SLICES)]
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.results = []
        self.op_results = []
        self.epoch = 0
        self.receive_number = 0
        self.waiting_commands = []
        self.horizon = -(1 << 30)
        self.last_header_edge = -(1 << 30)
        self.last_command_edge = -(1 << 30)

    # configuration through the register port
    def set_context(self, ctx, enable, slice_index):
        self.context_enable[ctx] = enable & 1
        self.context_slice[ctx] = slice_index & 7

    def peer(self, conn):
        return self.peers.setdefault(conn, PeerEntry())

    def apply_op(self, conn, op, base=0):
        entry = self.peer(conn)
        if op == OP_OPEN:
            self.peers[conn] = PeerEntry(0, base & SEQ_MASK, 0, 1)
        elif op == OP_CLOSE:
            entry.open = 0
        elif op == OP_CLEAR_COUNT:
            entry.count = 0
        elif op != OP_READ:
            raise ValueError(f"unknown op {op}")
        return self.peers[conn].pack()

    def open(self, conn, base):
        return self.apply_op(conn, OP_OPEN, base)

    # time keeping
    def settle(self, edge):
        for unit in self.slices:
            unit.settle(edge)

    def run_commands_before(self, edge):
        while self.waiting_commands and self.waiting_commands[0][0] < edge:
            cycle, word = self.waiting_commands.pop(0)
            self.settle(cycle)
            self.apply_command(cycle, word)
            self.horizon = cycle

    def start_slot(self, edge):
        if edge <= self.last_header_edge or edge <= self.horizon:
            raise ValueError(f"header slot at edge {edge} given out of order")
        self.last_header_edge = edge
        self.run_commands_before(edge)
        self.settle(edge)

    def finish(self):
        self.run_commands_before(1 << 62)

    # header port
    def header(self, edge, word):
        self.start_slot(edge)
        status, buffer = self.process_header(edge, word)
        self.counters[STATUS_NAMES[status]] += 1
        result = (
            put_field(status, RES_STATUS)
            | put_field(get_field(word, HDR_CTX), RES_CTX)
            | put_field(get_field(word, HDR_CONN), RES_CONN)
            | put_field(get_field(word, HDR_SEQ), RES_SEQ)
            | put_field(get_field(word, HDR_OPCODE), RES_OPCODE)
            | put_field(get_field(word, HDR_LENGTH), RES_LENGTH)
            | put_field(buffer, RES_BUFFER)
        )
        self.results.append((edge + LATENCY, result))
        return result

    def process_header(self, edge, word):
        conn = get_field(word, HDR_CONN)
        seq = get_field(word, HDR_SEQ)
        tag = get_field(word, HDR_TAG)
        ctx = get_field(word, HDR_CTX)

        # spine checks
        if header_parity(word) != get_field(word, HDR_PARITY):
            return HEADER_ERROR, 0
        if not self.context_enable[ctx]:
            return NO_CONTEXT, 0
        unit = self.slices[self.context_slice[ctx]]
        if conn >> 10 != unit.index:
            return MISROUTED, 0

        # duplicate filter
        entry = self.peer(conn)
        if not entry.open:
            return CLOSED, 0
        status, updated = filter_header(entry, seq)
        if status == DUPLICATE:
            self.peers[conn] = updated
            return DUPLICATE, 0
        if status == OUT_OF_WINDOW:
            return OUT_OF_WINDOW, 0

        # match search, then overflow handle
        position = unit.search(ctx, tag, edge)
        if position is not None:
            receive = unit.valid.pop(position)
            unit.free_entry(edge)
            self.peers[conn] = updated
            return MATCHED, receive.word
        if unit.free_list:
            handle = unit.free_list.popleft()
            unit.recent_pops.append(edge)
            self.peers[conn] = updated
            return UNEXPECTED, (tag << 16) | handle
        return NO_BUFFER, 0

    # configuration op in an empty header slot
    def peer_op(self, edge, conn, op, base=0):
        self.start_slot(edge)
        entry = self.apply_op(conn, op, base)
        word = (
            put_field(OP_DONE, RES_STATUS)
            | put_field(conn, RES_CONN)
            | (self.epoch << OPRES_EPOCH_BIT)
            | (entry << OPRES_ENTRY_LSB)
        )
        self.op_results.append((edge + LATENCY, word))
        return entry

    # command port
    # a command takes effect after the header slot of its own edge, so it waits
    # until a later slot or command is given
    def command(self, edge, word):
        if edge <= self.last_command_edge or edge < self.last_header_edge:
            raise ValueError(f"command at edge {edge} given out of order")
        self.last_command_edge = edge
        self.run_commands_before(edge)
        self.waiting_commands.append((edge, word))

    def apply_command(self, edge, word):
        opcode = get_field(word, CMD_OPCODE)
        ctx = get_field(word, CMD_CTX)
        unit = self.slices[self.context_slice[ctx]]
        if opcode == CMD_POST:
            self.post(edge, unit, ctx, word)
        elif opcode == CMD_RETURN:
            self.return_handle(edge, unit, get_field(word, CMD_HANDLE))
        elif opcode == CMD_FLUSH:
            all_contexts = (word >> CMD_FLUSH_ALL_BIT) & 1
            for each in self.slices:
                each.flush(ctx, all_contexts, edge)

    def post(self, edge, unit, ctx, word):
        if not self.context_enable[ctx]:
            self.counters["POSTS_DROPPED"] += 1
            return
        if unit.credits == 0:
            if unit.credit_returns:
                raise OrderIsFree(
                    f"post at edge {edge} to slice {unit.index} meets a credit returned at edge "
                    f"{min(unit.credit_returns)}"
                )
            self.counters["POSTS_DROPPED"] += 1
            return
        unit.credits -= 1
        self.receive_number += 1
        unit.insert(
            Receive(
                self.receive_number,
                ctx,
                get_field(word, CMD_TAG),
                get_field(word, CMD_MASK),
                get_field(word, CMD_DESC),
                edge,
            )
        )

    def return_handle(self, edge, unit, handle):
        held = len(unit.free_list)
        recent = sum(1 for time in unit.recent_pops if time > edge - RETURN_FULL_EDGES)
        if held < FREE_HANDLES <= held + recent:
            raise OrderIsFree(f"return at edge {edge} meets a pop of a full list in slice {unit.index}")
        if held >= FREE_HANDLES:
            self.counters["RETURNS_DROPPED"] += 1
            return
        unit.free_list.append(handle)

    # resets
    def core_reset(self):
        self.waiting_commands = []
        self.peers = {}
        for unit in self.slices:
            unit.reset()
        for name in COUNTER_NAMES[:-1]:
            self.counters[name] = 0
        self.results = []
        self.op_results = []

    def axi_reset(self, joint=False):
        self.context_enable = [0] * CONTEXTS
        if joint:
            self.context_slice = [0] * CONTEXTS
            self.core_reset()
            self.epoch = 0
        else:
            self.finish()
            edge = max(self.last_header_edge, self.last_command_edge, 0)
            for unit in self.slices:
                unit.flush(0, 1, edge)
            self.epoch ^= 1
        self.counters["SLVERR"] = 0

    def counter(self, name):
        return self.counters[name] & 0xFFFFFFFF
