# Rockjumper-VMUL reference model

from dataclasses import dataclass, field, fields

# Sizes
LANES = 8
LANE_BITS = 64
SUM_BITS = 128
ACC_ENTRIES = 6
HISTORY = 9
BYPASS_FIRST = 5
BYPASS_LAST = 9
RESET_STAGES = 3
TILE_LATENCY = 6
TILE_RESET_WINDOW = 3
CLUSTER_LATENCY = 9

# Element width codes
FMT_64 = 0
FMT_32 = 1
FMT_16 = 2
FMT_8 = 3
ELEMENT_BITS = (64, 32, 16, 8)

# Accumulator layouts
LAYOUT_L128 = 0
LAYOUT_L64 = 1
LAYOUT_L32 = 2
LAYOUT_L16 = 3

# Tile addend select
ADDEND_C = 0
ADDEND_ENTRY = 1
ADDEND_ZERO = 2

# Tile operand select
SEL_PORT = 0
SEL_R6 = 1
SEL_R10 = 5

# STATUS flags
HAZARD = 1
LAYOUT = 2
ILLEGAL = 4

# Sources in iss_fwd_en bit order
SOURCE_A = 0
SOURCE_B = 1
SOURCE_C = 2


# Bit helpers

def mask(bits):
    return (1 << bits) - 1


def slice_of(value, index, width):
    return (value >> (index * width)) & mask(width)


def ext(value, bits, signed):
    value &= mask(bits)
    if signed and value >> (bits - 1):
        return value - (1 << bits)
    return value


def lanes_of(bus):
    return [slice_of(bus, lane, LANE_BITS) for lane in range(LANES)]


def bus_of(lanes):
    bus = 0
    for lane, value in enumerate(lanes):
        bus |= (value & mask(LANE_BITS)) << (lane * LANE_BITS)
    return bus


# Word layouts as (field, low bit, width)

OP_FIELDS = (
    ("fmt", 0, 2),
    ("dot", 2, 1),
    ("sgn", 3, 1),
    ("hi", 4, 1),
    ("acc", 5, 1),
    ("wr", 6, 1),
    ("idx", 7, 3),
    ("red", 10, 1),
    ("vd", 11, 5),
    ("vs_a", 16, 5),
    ("vs_b", 21, 5),
    ("vs_c", 26, 5),
    ("reserved", 31, 1),
)

CTRL_FIELDS = (
    ("fmt", 0, 2),
    ("dot", 2, 1),
    ("sgn", 3, 1),
    ("hi", 4, 1),
    ("addend", 5, 2),
    ("wr", 7, 1),
    ("idx", 8, 3),
    ("sel_a", 11, 3),
    ("sel_b", 14, 3),
    ("sel_c", 17, 3),
)


def pack_fields(layout, values):
    word = 0
    for name, low, width in layout:
        value = values[name]
        if value >> width:
            raise ValueError(f"{name}={value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack_fields(layout, word):
    return {name: (word >> low) & mask(width) for name, low, width in layout}


@dataclass(frozen=True)
class Op:
    fmt: int = FMT_64
    dot: int = 0
    sgn: int = 0
    hi: int = 0
    acc: int = 0
    wr: int = 0
    idx: int = 0
    red: int = 0
    vd: int = 0
    vs_a: int = 0
    vs_b: int = 0
    vs_c: int = 0
    reserved: int = 0


@dataclass(frozen=True)
class TileControl:
    fmt: int = FMT_64
    dot: int = 0
    sgn: int = 0
    hi: int = 0
    addend: int = ADDEND_C
    wr: int = 0
    idx: int = 0
    sel_a: int = SEL_PORT
    sel_b: int = SEL_PORT
    sel_c: int = SEL_PORT


def encode_op(op):
    return pack_fields(OP_FIELDS, {f.name: getattr(op, f.name) for f in fields(op)})


def decode_op(word):
    return Op(**unpack_fields(OP_FIELDS, word))


def encode_control(control):
    return pack_fields(CTRL_FIELDS, {f.name: getattr(control, f.name) for f in fields(control)})


def decode_control(word):
    return TileControl(**unpack_fields(CTRL_FIELDS, word))


# Modes

def result_width(fmt, dot):
    return ELEMENT_BITS[fmt] * (4 if dot else 1)


def op_layout(fmt, dot):
    return {128: LAYOUT_L128, 64: LAYOUT_L64, 32: LAYOUT_L32, 16: LAYOUT_L16}[2 * result_width(fmt, dot)]


def is_illegal(op):
    if op.reserved:
        return True
    if op.dot and op.fmt in (FMT_64, FMT_32):
        return True
    return bool((op.acc or op.wr) and op.idx >= ACC_ENTRIES)


# Lane arithmetic

def lane_operation(fmt, dot, sgn, hi, addend, a, b, c, entry=0):
    if dot and fmt in (FMT_64, FMT_32):
        raise ValueError("dot is defined for fmt 16 and 8 only")
    element = ELEMENT_BITS[fmt]
    width = result_width(fmt, dot)
    terms = width // element
    packed_high = hi and not dot and fmt != FMT_64
    result = 0
    total = 0
    for group in range(LANE_BITS // width):

        # Add the products of the group
        products = 0
        for j in range(group * terms, (group + 1) * terms):
            products += ext(slice_of(a, j, element), element, sgn) * ext(slice_of(b, j, element), element, sgn)

        # Pick the addend
        if addend == ADDEND_C:
            c_part = slice_of(c, group, width)
            addend_value = c_part << width if packed_high else ext(c_part, width, sgn)
        elif addend == ADDEND_ENTRY:
            addend_value = slice_of(entry, group, 2 * width)
        else:
            addend_value = 0

        # Wrap the sum and take its half
        element_sum = (products + addend_value) & mask(2 * width)
        half = element_sum >> width if hi else element_sum & mask(width)
        result |= half << (group * width)
        total |= element_sum << (group * 2 * width)
    return result, total


def lane_step(control, entries, a, b, c):
    entry = entries[control.idx] if control.addend == ADDEND_ENTRY else 0
    result, total = lane_operation(control.fmt, control.dot, control.sgn, control.hi,
                                   control.addend, a, b, c, entry)
    if control.wr:
        entries = list(entries)
        entries[control.idx] = total
    return result, entries


def reduce_lanes(results, width):
    lane_zero = 0
    for group in range(LANE_BITS // width):
        total = sum(slice_of(result, group, width) for result in results) & mask(width)
        lane_zero |= total << (group * width)
    return [lane_zero] + [0] * (LANES - 1)


# Lane tile, cycle by cycle

@dataclass
class TileState:
    cycle: int = 0
    rst_n_history: list = field(default_factory=lambda: [0] * TILE_RESET_WINDOW)
    presented: dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)
    entries: list = field(default_factory=lambda: [None] * ACC_ENTRIES)


def tile_operand(state, presented, select, port):
    if SEL_R6 <= select <= SEL_R10:
        return state.results.get(presented + 2 - select)
    return port


def tile_execute(state, presented, control, in_a, in_b, in_c):
    a = tile_operand(state, presented, control.sel_a, in_a)
    b = tile_operand(state, presented, control.sel_b, in_b)
    c = tile_operand(state, presented, control.sel_c, in_c) if control.addend == ADDEND_C else 0
    uses_entry = control.addend == ADDEND_ENTRY
    writes = bool(control.wr)

    # Refuse what the top never presents
    if control.dot and control.fmt in (FMT_64, FMT_32):
        return None
    if (uses_entry or writes) and control.idx >= ACC_ENTRIES:
        return None
    layout = op_layout(control.fmt, control.dot)
    entry = state.entries[control.idx] if uses_entry else (layout, 0)
    if entry is None or entry[0] != layout or None in (a, b, c):
        if writes:
            state.entries[control.idx] = None
        return None

    # Compute and write the entry
    result, total = lane_operation(control.fmt, control.dot, control.sgn, control.hi,
                                   control.addend, a, b, c, entry[1])
    if writes:
        state.entries[control.idx] = (layout, total)
    return result


def tile_cycle(state, rst_n, in_valid=0, in_ctrl=0, in_a=0, in_b=0, in_c=0):
    now = state.cycle
    out_res = state.results.get(now)

    # Take the operation when rst_n was high in the cycle before
    if in_valid and state.rst_n_history[-1]:
        state.presented[now] = (decode_control(in_ctrl), in_a, in_b, in_c)

    # Complete the operation of two cycles ago if rst_n stayed high from k - 1 to k + 2
    presented = now - 2
    operation = state.presented.pop(presented, None)
    if operation and rst_n and all(state.rst_n_history):
        state.results[presented + TILE_LATENCY] = tile_execute(state, presented, *operation)

    # Register rst_n, forget what R10 has passed and advance
    state.rst_n_history = state.rst_n_history[1:] + [int(bool(rst_n))]
    for cycle in [cycle for cycle in state.results if cycle < now - SEL_R10]:
        del state.results[cycle]
    state.cycle += 1
    return out_res


# Cluster, cycle by cycle

@dataclass(frozen=True)
class Writeback:
    valid: int = 0
    tag: int = 0
    err: int = 0
    data: int = 0


@dataclass(frozen=True)
class Producer:
    vd: int
    results: tuple
    red: bool


@dataclass(frozen=True)
class Issue:
    op: Op
    legal: bool
    distances: tuple
    routes: tuple
    addend: int
    layout_error: bool
    results: tuple
    writeback: Writeback


@dataclass(frozen=True)
class ClusterOutputs:
    writeback: Writeback
    status: int
    op_count: int
    err_count: int
    issue: Issue | None


@dataclass
class ClusterState:
    cycle: int = 0
    rst_n_history: list = field(default_factory=lambda: [0] * RESET_STAGES)
    history: list = field(default_factory=lambda: [None] * HISTORY)
    table: list = field(default_factory=lambda: [None] * ACC_ENTRIES)
    entries: list = field(default_factory=lambda: [[None] * ACC_ENTRIES for _ in range(LANES)])
    writebacks: dict = field(default_factory=dict)
    status: int = 0
    op_count: int = 0
    err_count: int = 0
    pending: tuple | None = None


def find_producer(history, register):
    for distance, producer in enumerate(history, start=1):
        if producer is not None and producer.vd == register:
            return distance, producer
    return None, None


def source_route(distance, producer, enabled):
    if not enabled or producer is None:
        return "port"
    if distance < BYPASS_FIRST or producer.red:
        return "hazard"
    return "bypass"


def resolve_sources(state, op, fwd_en, ports):
    registers = (op.vs_a, op.vs_b, op.vs_c)
    sources = (SOURCE_A, SOURCE_B) if op.acc else (SOURCE_A, SOURCE_B, SOURCE_C)
    operands = []
    distances = []
    routes = []
    for source in (SOURCE_A, SOURCE_B, SOURCE_C):
        distance, producer = find_producer(state.history, registers[source])
        enabled = source in sources and (fwd_en >> source) & 1
        route = source_route(distance, producer, enabled)
        operands.append(list(producer.results) if route == "bypass" else ports[source])
        distances.append(distance if enabled else None)
        routes.append(route)
    return operands, tuple(distances), tuple(routes)


def choose_addend(state, op):
    if not op.acc:
        return ADDEND_C, False
    layout = state.table[op.idx]
    if layout is None:
        return ADDEND_ZERO, False
    if layout != op_layout(op.fmt, op.dot):
        return ADDEND_ZERO, True
    return ADDEND_ENTRY, False


def illegal_issue(op):
    writeback = Writeback(1, op.vd, 1, 0)
    return Issue(op, False, (None,) * 3, ("port",) * 3, ADDEND_ZERO, False, (0,) * LANES, writeback)


def cluster_execute(state, op, fwd_en, opnd_a, opnd_b, opnd_c):
    if is_illegal(op):
        return illegal_issue(op)

    # Route the sources and pick the addend
    ports = (lanes_of(opnd_a), lanes_of(opnd_b), lanes_of(opnd_c))
    (a, b, c), distances, routes = resolve_sources(state, op, fwd_en, ports)
    addend, layout_error = choose_addend(state, op)

    # Run every lane and write its entry
    results = []
    for lane in range(LANES):
        entry = state.entries[lane][op.idx] if addend == ADDEND_ENTRY else 0
        result, total = lane_operation(op.fmt, op.dot, op.sgn, op.hi, addend,
                                       a[lane], b[lane], c[lane], entry)
        if op.wr:
            state.entries[lane][op.idx] = total
        results.append(result)
    if op.wr:
        state.table[op.idx] = op_layout(op.fmt, op.dot)

    # Reduce and form the writeback
    data = reduce_lanes(results, result_width(op.fmt, op.dot)) if op.red else results
    err = int("hazard" in routes or layout_error)
    writeback = Writeback(1, op.vd, err, bus_of(data))
    return Issue(op, True, distances, routes, addend, layout_error, tuple(results), writeback)


def issue_flags(issue):
    if not issue.legal:
        return ILLEGAL
    flags = HAZARD if "hazard" in issue.routes else 0
    return flags | (LAYOUT if issue.layout_error else 0)


def reset_core(state):
    state.history = [None] * HISTORY
    state.table = [None] * ACC_ENTRIES
    state.entries = [[None] * ACC_ENTRIES for _ in range(LANES)]
    state.writebacks = {}
    state.status = 0
    state.op_count = 0
    state.err_count = 0
    state.pending = None


def cluster_cycle(state, rst_n, iss_valid=0, iss_op=0, iss_fwd_en=0b111,
                  opnd_a=0, opnd_b=0, opnd_c=0, status_clear=0):
    now = state.cycle
    writeback = state.writebacks.pop(now, Writeback())
    status = state.status
    op_count = state.op_count
    err_count = state.err_count

    # Accept only when rst_n was high in this cycle and the three before it
    issue = None
    if iss_valid and rst_n and all(state.rst_n_history):
        issue = cluster_execute(state, decode_op(iss_op), iss_fwd_en, opnd_a, opnd_b, opnd_c)
        state.writebacks[now + CLUSTER_LATENCY] = issue.writeback

    # Count last cycle's operation; a flag set at this edge survives its clear
    setting = 0
    if state.pending is not None:
        setting, err = state.pending
        state.op_count = (state.op_count + 1) & mask(32)
        state.err_count = (state.err_count + err) & mask(32)
    state.status = (state.status & ~status_clear) | setting
    state.pending = (issue_flags(issue), issue.writeback.err) if issue else None

    # Shift the history, idle cycles included
    producer = None
    if issue is not None:
        producer = Producer(issue.op.vd, issue.results, issue.legal and bool(issue.op.red))
    state.history = [producer] + state.history[:-1]

    # Reset every core register three stages after rst_n was low
    if not state.rst_n_history[0]:
        reset_core(state)
    state.rst_n_history = state.rst_n_history[1:] + [int(bool(rst_n))]
    state.cycle += 1
    return ClusterOutputs(writeback, status, op_count, err_count, issue)
