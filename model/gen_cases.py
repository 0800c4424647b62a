# Test vectors from the reference model

# File formats, one hex word per line after a first line that is a // comment.
# Fields are listed most significant first; every word has its full width of
# hex digits, leading zeros included.
#
# tests/cases/tile_model.hex, 276 bits (69 hex digits), one operation a line:
#   {in_ctrl[19:0], in_a[63:0], in_b[63:0], in_c[63:0], out_res[63:0]}
#   Present line i with in_valid in the i-th cycle in which the tile takes
#   in_valid after reset (rst_n high in the cycle before), back to back, and
#   expect its out_res six cycles later. Every sel field is 0.
#
# tests/cases/top_model_issue.hex, 1572 bits (393 hex digits), one cycle a line:
#   {iss_valid, iss_fwd_en[2:0], iss_op[31:0], opnd_a[511:0], opnd_b[511:0], opnd_c[511:0]}
#   Line 0 is the first cycle in which operations are accepted after reset
#   (rst_n high in that cycle and the three before it). Lines with iss_valid 0
#   are idle cycles, and some of them carry arbitrary op words and operands.
#
# tests/cases/top_model_expect.hex, 520 bits (130 hex digits), one writeback a line:
#   {wb_tag[4:0], wb_err, 2'b0, wb_data[511:0]}
#   In order of the cycles with wb_valid 1; the operation of issue line k is
#   written back nine cycles after it is applied.

import argparse
import random
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vmul_model import (  # noqa: E402
    ACC_ENTRIES, ADDEND_C, ADDEND_ENTRY, ADDEND_ZERO, CLUSTER_LATENCY, FMT_8, FMT_16, FMT_32,
    FMT_64, HISTORY, LANES, ELEMENT_BITS, TILE_LATENCY, ClusterState, Op, TileControl,
    TileState, bus_of, cluster_cycle, encode_control, encode_op, mask, op_layout,
    result_width, tile_cycle,
)

ROOT = Path(__file__).resolve().parent.parent
TILE_LINES = 600
TOP_CYCLES = 400
SEED = 20260
MODES = ((FMT_64, 0), (FMT_32, 0), (FMT_16, 0), (FMT_8, 0), (FMT_16, 1), (FMT_8, 1))
ZERO_CODES = (ADDEND_ZERO, 3)
MODE_NAMES = {(FMT_64, 0): "64", (FMT_32, 0): "32", (FMT_16, 0): "16", (FMT_8, 0): "8",
              (FMT_16, 1): "dot16", (FMT_8, 1): "dot8"}


# Operand values

def element_value(rng, width):
    pick = rng.randrange(10)
    if pick < 5:
        return rng.choice((0, 1, mask(width), 1 << (width - 1), mask(width - 1)))
    if pick == 5:
        return rng.randrange(16)
    return rng.getrandbits(width)


def operand(rng, width):
    value = 0
    for index in range(64 // width):
        value |= element_value(rng, width) << (index * width)
    return value


def repeat(pattern, width):
    return sum(pattern << (index * width) for index in range(64 // width))


def lane_bus(rng, width):
    return bus_of([operand(rng, width) for _ in range(LANES)])


def same_bus(value):
    return bus_of([value] * LANES)


# Tile stream

def tile_directed():
    minus_one = mask(64)
    most_negative = 1 << 63
    cases = []

    # Review case: the carry out of the low half reaches the high half
    for sgn in (1, 0):
        for hi in (0, 1):
            cases.append((TileControl(FMT_64, 0, sgn, hi), 1, minus_one, 2))

    # Extremes of the full multiply-add
    for sgn in (1, 0):
        for hi in (0, 1):
            cases.append((TileControl(FMT_64, 0, sgn, hi), most_negative, most_negative, minus_one))
            cases.append((TileControl(FMT_64, 0, sgn, hi), minus_one, minus_one, minus_one))
            cases.append((TileControl(FMT_64, 0, sgn, hi), most_negative, minus_one, most_negative))

    # Extremes of the packed and dot modes
    for fmt, dot in MODES[1:]:
        element = ELEMENT_BITS[fmt]
        width = result_width(fmt, dot)
        element_most_negative = repeat(1 << (element - 1), element)
        for sgn in (1, 0):
            for hi in (0, 1):
                control = TileControl(fmt, dot, sgn, hi)
                cases.append((control, element_most_negative, element_most_negative, repeat(1 << (width - 1), width)))
                cases.append((control, minus_one, minus_one, minus_one))
                cases.append((control, minus_one, repeat(1, element), repeat(5, width)))
    return cases


def tile_sweep(rng):
    cases = []
    for fmt, dot in MODES:
        element = ELEMENT_BITS[fmt]
        width = result_width(fmt, dot)
        for sgn in (0, 1):
            for hi in (0, 1):
                for addend in (ADDEND_C,) * 6 + ZERO_CODES:
                    control = TileControl(fmt, dot, sgn, hi, addend)
                    cases.append((control, operand(rng, element), operand(rng, element), operand(rng, width)))
    return cases


def tile_chain(rng, modes, idx, length, sgn=None):
    cases = []
    for step in range(length):
        fmt, dot = modes[step % len(modes)]
        element = ELEMENT_BITS[fmt]
        width = result_width(fmt, dot)
        signed = rng.randrange(2) if sgn is None else sgn
        addend = ADDEND_C if step == 0 else ADDEND_ENTRY
        wr = 1 if step < length - 1 else rng.randrange(2)
        control = TileControl(fmt, dot, signed, step % 2, addend, wr, idx)
        cases.append((control, operand(rng, element), operand(rng, element), operand(rng, width)))
    return cases


def tile_chains(rng):
    cases = []

    # Chain each mode on its own entry, both signednesses
    for number, mode in enumerate(MODES):
        for sgn in (0, 1):
            cases += tile_chain(rng, (mode,), number % ACC_ENTRIES, 8, sgn)

    # Share one layout between a multiply and a dot product
    cases += tile_chain(rng, ((FMT_64, 0), (FMT_16, 1)), 0, 10)
    cases += tile_chain(rng, ((FMT_32, 0), (FMT_8, 1)), 1, 10)

    # Interleave two chains back to back
    first = tile_chain(rng, ((FMT_16, 1),), 2, 10)
    second = tile_chain(rng, ((FMT_8, 0),), 3, 10)
    for pair in zip(first, second):
        cases += pair
    return cases


def tile_random(rng, count, layouts):
    cases = []
    for _ in range(count):
        idx = rng.randrange(ACC_ENTRIES)
        if idx in layouts and rng.random() < 0.5:
            fmt, dot = rng.choice([mode for mode in MODES if op_layout(*mode) == layouts[idx]])
            addend = ADDEND_ENTRY
        else:
            fmt, dot = rng.choice(MODES)
            addend = rng.choice((ADDEND_C,) * 3 + ZERO_CODES)
        wr = int(rng.random() < 0.4)
        if wr:
            layouts[idx] = op_layout(fmt, dot)
        element = ELEMENT_BITS[fmt]
        width = result_width(fmt, dot)
        control = TileControl(fmt, dot, rng.randrange(2), rng.randrange(2), addend, wr, idx)
        cases.append((control, operand(rng, element), operand(rng, element), operand(rng, width)))
    return cases


def entry_layouts(cases):
    layouts = {}
    for control, *_ in cases:
        if control.addend == ADDEND_ENTRY and layouts.get(control.idx) != op_layout(control.fmt, control.dot):
            raise ValueError(f"entry {control.idx} is read before a write in its layout")
        if control.wr:
            layouts[control.idx] = op_layout(control.fmt, control.dot)
    return layouts


def tile_cases(rng):
    cases = tile_directed() + tile_sweep(rng) + tile_chains(rng)
    cases += tile_random(rng, TILE_LINES - len(cases), entry_layouts(cases))

    # Check that every entry is written before it is read
    entry_layouts(cases)

    # Run the tile back to back after a reset
    state = TileState()
    tile_cycle(state, 0)
    tile_cycle(state, 1)
    outputs = []
    for control, a, b, c in cases:
        outputs.append(tile_cycle(state, 1, 1, encode_control(control), a, b, c))
    for _ in range(TILE_LATENCY):
        outputs.append(tile_cycle(state, 1))
    results = outputs[TILE_LATENCY:]
    if None in results:
        raise ValueError(f"tile operation {results.index(None)} has no defined result")
    return [(control, a, b, c, result) for (control, a, b, c), result in zip(cases, results)]


# Top stream

def quiet_register(cycles, rng, avoid=()):
    recent = {op.vd for valid, _, op, *_ in cycles[-HISTORY:] if valid}
    choices = [register for register in range(32) if register not in recent and register not in avoid]
    return rng.choice(choices)


def issue(cycles, rng, op, a=None, b=None, c=None, fwd_en=0b111):
    element = ELEMENT_BITS[op.fmt]
    width = min(result_width(op.fmt, op.dot), 64)
    a = lane_bus(rng, element) if a is None else a
    b = lane_bus(rng, element) if b is None else b
    c = lane_bus(rng, width) if c is None else c
    cycles.append((1, fwd_en, op, a, b, c))


def quiet_op(cycles, rng, op, sources="abc", avoid=(), keep_vd=False):
    changes = {"vs_" + name: quiet_register(cycles, rng, avoid) for name in sources}
    if not keep_vd:
        changes["vd"] = rng.choice([register for register in range(32) if register not in avoid])
    return replace(op, **changes)


def idle(cycles, rng, count=1):
    for _ in range(count):
        if rng.randrange(2):
            cycles.append((0, rng.randrange(8), Op(fmt=rng.randrange(4), vd=rng.randrange(32)),
                           rng.getrandbits(512), rng.getrandbits(512), rng.getrandbits(512)))
        else:
            cycles.append((0, 0, Op(), 0, 0, 0))


def top_entries(cycles, rng):
    # Accumulate on entries that no operation has written
    for idx in range(ACC_ENTRIES):
        fmt, dot = MODES[idx % len(MODES)]
        issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, idx % 2, 0, acc=1, idx=idx)))


def top_modes(cycles, rng):
    minus_one = mask(64)

    # Review case in every lane, low and high
    for hi in (0, 1):
        op = quiet_op(cycles, rng, Op(FMT_64, 0, 1, hi))
        issue(cycles, rng, op, same_bus(1), same_bus(minus_one), same_bus(2))

    # Every mode, signedness and half
    for fmt, dot in MODES:
        for sgn in (0, 1):
            for hi in (0, 1):
                issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, sgn, hi)))


def top_chains(cycles, rng):
    # Accumulate back to back in every mode, then read without a write
    for number, (fmt, dot) in enumerate(MODES):
        idx = number % ACC_ENTRIES
        sgn = number % 2
        issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, sgn, 0, wr=1, idx=idx)))
        for step in range(4):
            issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, sgn, step % 2, acc=1, wr=1, idx=idx)))
        issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, sgn, 1, acc=1, idx=idx)))

    # Mix a multiply and a dot product on one layout
    for modes in (((FMT_64, 0), (FMT_16, 1)), ((FMT_32, 0), (FMT_8, 1))):
        issue(cycles, rng, quiet_op(cycles, rng, Op(*modes[0], 1, 0, wr=1, idx=2)))
        for step in range(3):
            fmt, dot = modes[(step + 1) % 2]
            issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, 1, step % 2, acc=1, wr=1, idx=2)))


def top_reduction(cycles, rng):
    # Reduce every mode, then accumulate on the per-lane entries it wrote
    for fmt, dot in MODES:
        for hi in (0, 1):
            issue(cycles, rng, quiet_op(cycles, rng, Op(fmt, dot, hi, hi, red=1)))
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_32, 0, 1, 0, wr=1, idx=3, red=1)))
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_32, 0, 1, 1, acc=1, wr=1, idx=3, red=1)))
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_32, 0, 1, 0, acc=1, idx=3)))


def top_illegal(cycles, rng):
    # Write entry 0 so that a lost illegal write would show
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_64, 0, 1, 0, wr=1, idx=0)))

    # Issue every kind of illegal word
    illegal = (
        Op(FMT_64, 0, 1, 0, reserved=1),
        Op(FMT_32, 0, 0, 1, wr=1, idx=0, reserved=1),
        Op(FMT_64, 1, 1, 0),
        Op(FMT_32, 1, 0, 1, red=1),
        Op(FMT_16, 0, 1, 0, acc=1, idx=ACC_ENTRIES),
        Op(FMT_8, 1, 0, 0, wr=1, idx=ACC_ENTRIES),
        Op(FMT_16, 1, 1, 1, acc=1, wr=1, idx=7, red=1),
    )
    for op in illegal:
        issue(cycles, rng, quiet_op(cycles, rng, op))

    # Ignore idx without acc or wr, and read entry 0 as it was
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_8, 0, 1, 0, idx=7)))
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_64, 0, 1, 1, acc=1, idx=0)))

    # Bypass an illegal producer at distance 2 and 6
    idle(cycles, rng, HISTORY)
    producer = quiet_op(cycles, rng, Op(FMT_64, 0, 0, 0, red=1, reserved=1))
    issue(cycles, rng, producer)
    idle(cycles, rng)
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_64, 0, 1, 0, vs_a=producer.vd), "bc", {producer.vd}))
    idle(cycles, rng, 3)
    issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_64, 0, 1, 1, vs_b=producer.vd), "ac", {producer.vd}))


def top_layouts(cycles, rng):
    ops = (
        Op(FMT_32, 0, 1, 0, wr=1, idx=1),
        Op(FMT_64, 0, 1, 0, acc=1, idx=1),
        Op(FMT_32, 0, 1, 1, acc=1, idx=1),
        Op(FMT_16, 0, 0, 0, acc=1, wr=1, idx=1),
        Op(FMT_16, 0, 0, 1, acc=1, idx=1),
        Op(FMT_8, 1, 1, 0, acc=1, idx=1),
        Op(FMT_8, 0, 1, 0, acc=1, wr=1, idx=1, red=1),
        Op(FMT_8, 0, 1, 1, acc=1, idx=1),
        Op(FMT_64, 0, 1, 0, wr=1, idx=2),
        Op(FMT_16, 1, 1, 1, acc=1, wr=1, idx=2),
        Op(FMT_8, 1, 1, 0, acc=1, idx=2),
        Op(FMT_64, 0, 0, 1, acc=1, idx=2),
    )
    for op in ops:
        issue(cycles, rng, quiet_op(cycles, rng, op))


def top_distances_idle(cycles, rng):
    # Consume at distance d after d - 1 idle cycles; each consumer produces the next
    producer = quiet_op(cycles, rng, Op(FMT_64, 0, 1, 0))
    issue(cycles, rng, producer)
    for distance in range(1, 13):
        idle(cycles, rng, distance - 1)
        source = "abc"[distance % 3]
        register = producer.vd
        op = Op(*MODES[distance % len(MODES)], distance % 2, 0)
        op = quiet_op(cycles, rng, op, "abc".replace(source, ""), {register})
        op = replace(op, **{"vs_" + source: register})
        issue(cycles, rng, op)
        producer = op


def top_distances_mixed(cycles, rng, source):
    # Produce in twelve cycles and consume at twice the index plus one, idle elsewhere
    registers = rng.sample(range(32), 12)
    consumers = {2 * index + 1: registers[index] for index in range(12)}
    for slot in range(24):
        if slot >= 12 and slot not in consumers:
            idle(cycles, rng)
            continue
        op = Op(*rng.choice(MODES), rng.randrange(2), rng.randrange(2))
        op = quiet_op(cycles, rng, op, "abc", set(registers))
        if slot < 12:
            op = replace(op, vd=registers[slot])
        if slot in consumers:
            op = replace(op, **{"vs_" + source: consumers[slot]})
        issue(cycles, rng, op)


def producer_op(cycles, rng, op, register):
    return replace(quiet_op(cycles, rng, op, "abc", {register}), vd=register)


def consumer_op(cycles, rng, op, register, sources):
    op = quiet_op(cycles, rng, op, "abc", {register})
    return replace(op, **{"vs_" + name: register for name in sources})


def top_distances_special(cycles, rng):
    # Review case: one idle cycle and four operations between producer and consumer
    register = quiet_register(cycles, rng)
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_32, 0, 1, 0), register))
    idle(cycles, rng)
    for _ in range(4):
        issue(cycles, rng, quiet_op(cycles, rng, Op(FMT_16, 0, 0, 1), "abc", {register}))
    issue(cycles, rng, consumer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register, "a"))

    # Reduce at distances 5 to 9
    registers = rng.sample(range(32), 5)
    for register in registers:
        op = quiet_op(cycles, rng, Op(FMT_16, 0, 1, 0, red=1), "abc", set(registers))
        issue(cycles, rng, replace(op, vd=register))
    for register in registers:
        op = quiet_op(cycles, rng, Op(FMT_64, 0, 1, 1), "bc", set(registers))
        issue(cycles, rng, replace(op, vs_a=register))
        idle(cycles, rng)

    # Take the youngest producer: bypass at 6 over 9, hazard at 2 over 8
    idle(cycles, rng, HISTORY)
    register = quiet_register(cycles, rng)
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register))
    idle(cycles, rng, 2)
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_64, 0, 0, 1), register))
    idle(cycles, rng, 5)
    issue(cycles, rng, consumer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register, "b"))
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register))
    idle(cycles, rng, 5)
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_32, 0, 1, 1), register))
    idle(cycles, rng)
    issue(cycles, rng, consumer_op(cycles, rng, Op(FMT_32, 0, 1, 0), register, "c"))

    # Clear iss_fwd_en at a hazard and at a bypass distance, source by source
    for source in range(3):
        register = quiet_register(cycles, rng)
        issue(cycles, rng, producer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register))
        for gap in (2, 2):
            idle(cycles, rng, gap)
            op = consumer_op(cycles, rng, Op(FMT_64, 0, 1, 0), register, "abc"[source])
            issue(cycles, rng, op, fwd_en=0b111 & ~(1 << source))

    # Ignore C while accumulating, and bypass one producer to every source
    register = quiet_register(cycles, rng)
    issue(cycles, rng, producer_op(cycles, rng, Op(FMT_64, 0, 1, 0, wr=1, idx=0), register))
    issue(cycles, rng, consumer_op(cycles, rng, Op(FMT_64, 0, 1, 0, acc=1, wr=1, idx=0), register, "c"))
    idle(cycles, rng, 4)
    issue(cycles, rng, consumer_op(cycles, rng, Op(FMT_64, 0, 0, 1), register, "abc"))


def top_random(cycles, rng, count):
    for _ in range(count):
        if rng.random() < 0.25:
            idle(cycles, rng)
            continue
        fmt, dot = rng.choice(MODES)
        op = Op(fmt, dot, rng.randrange(2), rng.randrange(2),
                acc=int(rng.random() < 0.4), wr=int(rng.random() < 0.4), idx=rng.randrange(ACC_ENTRIES),
                red=int(rng.random() < 0.1), vd=rng.randrange(8),
                vs_a=rng.randrange(8), vs_b=rng.randrange(8), vs_c=rng.randrange(8))
        if rng.random() < 0.05:
            op = replace(op, reserved=1)
        fwd_en = 0b111 if rng.random() < 0.8 else rng.randrange(8)
        issue(cycles, rng, op, fwd_en=fwd_en)


def dependence_distances(cycles):
    distances = Counter()
    for now, (valid, fwd_en, op, *_) in enumerate(cycles):
        if not valid:
            continue
        sources = (op.vs_a, op.vs_b) if op.acc else (op.vs_a, op.vs_b, op.vs_c)
        for source, register in enumerate(sources):
            for distance in range(1, 13):
                earlier = cycles[now - distance] if now >= distance else None
                if earlier and earlier[0] and earlier[2].vd == register:
                    if (fwd_en >> source) & 1:
                        distances[distance] += 1
                    break
    return distances


def top_cases(rng):
    cycles = []
    for section in (top_entries, top_modes, top_chains, top_reduction, top_illegal, top_layouts,
                    top_distances_idle):
        section(cycles, rng)
        print(f"  {section.__name__}: {len(cycles)} cycles")
    for source in "bc":
        top_distances_mixed(cycles, rng, source)
    top_distances_special(cycles, rng)
    print(f"  distances: {len(cycles)} cycles")
    if len(cycles) > TOP_CYCLES:
        raise ValueError(f"directed sections take {len(cycles)} cycles")
    top_random(cycles, rng, TOP_CYCLES - len(cycles))

    # Run the cluster from reset; line 0 is the first cycle that accepts
    state = ClusterState()
    cluster_cycle(state, 0)
    for _ in range(3):
        cluster_cycle(state, 1)
    issues = []
    writebacks = []
    for valid, fwd_en, op, a, b, c in cycles:
        outputs = cluster_cycle(state, 1, valid, encode_op(op), fwd_en, a, b, c)
        if (outputs.issue is not None) != bool(valid):
            raise ValueError(f"cycle {len(issues)} was not accepted as issued")
        issues.append(outputs.issue)
        writebacks.append(outputs.writeback)
    for _ in range(CLUSTER_LATENCY):
        writebacks.append(cluster_cycle(state, 1).writeback)
    return cycles, [issue for issue in issues if issue], [wb for wb in writebacks if wb.valid]


# Coverage

def tile_coverage(rows):
    counts = Counter()
    for control, *_ in rows:
        mode = MODE_NAMES[(control.fmt, control.dot)]
        addend = ("c", "entry", "zero", "zero")[control.addend]
        counts[f"{mode} sgn{control.sgn} hi{control.hi} {addend}"] += 1
    return counts


def top_coverage(cycles, issues):
    counts = Counter()
    for issue in issues:
        mode = MODE_NAMES.get((issue.op.fmt, issue.op.dot), "illegal")
        counts[f"mode {mode}" if issue.legal else "illegal"] += 1
        if issue.legal and issue.op.red:
            counts["red"] += 1
        if issue.layout_error:
            counts["layout error"] += 1
        if issue.addend == ADDEND_ENTRY:
            counts["entry addend"] += 1
        for distance, route in zip(issue.distances, issue.routes):
            if distance is not None:
                counts[f"d{distance} {route}"] += 1
    for distance, number in dependence_distances(cycles).items():
        if distance > HISTORY:
            counts[f"d{distance} port"] += number
    counts["fwd_en cleared"] = sum(1 for valid, fwd_en, *_ in cycles if valid and fwd_en != 0b111)
    counts["idle"] = sum(1 for valid, *_ in cycles if not valid)
    return counts


# Files

def tile_lines(rows):
    yield "// model/gen_cases.py: {in_ctrl[19:0], in_a[63:0], in_b[63:0], in_c[63:0], out_res[63:0]}"
    for control, a, b, c, result in rows:
        word = (encode_control(control) << 256) | (a << 192) | (b << 128) | (c << 64) | result
        yield f"{word:069x}"


def issue_lines(cycles):
    yield ("// model/gen_cases.py: {iss_valid, iss_fwd_en[2:0], iss_op[31:0], "
           "opnd_a[511:0], opnd_b[511:0], opnd_c[511:0]}")
    for valid, fwd_en, op, a, b, c in cycles:
        word = (valid << 1571) | (fwd_en << 1568) | (encode_op(op) << 1536) | (a << 1024) | (b << 512) | c
        yield f"{word:0393x}"


def expect_lines(writebacks):
    yield "// model/gen_cases.py: {wb_tag[4:0], wb_err, 2'b0, wb_data[511:0]}"
    for writeback in writebacks:
        word = (writeback.tag << 515) | (writeback.err << 514) | writeback.data
        yield f"{word:0130x}"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))
    print(f"wrote {path} ({path.stat().st_size} bytes)")


def write_cases(directory):
    directory.mkdir(parents=True, exist_ok=True)

    # Generate the tile stream
    print("tile stream")
    rows = tile_cases(random.Random(SEED))
    write_lines(directory / "tile_model.hex", tile_lines(rows))

    # Generate the cluster stream
    print("cluster stream")
    cycles, issues, writebacks = top_cases(random.Random(SEED + 1))
    write_lines(directory / "top_model_issue.hex", issue_lines(cycles))
    write_lines(directory / "top_model_expect.hex", expect_lines(writebacks))
    return rows, cycles, issues, writebacks


def main():
    parser = argparse.ArgumentParser(description="Write the model's test vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--coverage", action="store_true", help="print what the streams cover")
    arguments = parser.parse_args()
    rows, cycles, issues, writebacks = write_cases(arguments.out)
    print(f"{len(rows)} tile operations, {len(cycles)} cluster cycles, {len(writebacks)} writebacks")
    if arguments.coverage:
        for name, counts in (("tile", tile_coverage(rows)), ("cluster", top_coverage(cycles, issues))):
            for key in sorted(counts):
                print(f"{name}: {key}: {counts[key]}")


if __name__ == "__main__":
    main()
