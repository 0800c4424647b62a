# Reference model tests

import importlib.util
import random
import sys
from dataclasses import replace
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import vmul_model  # noqa: E402

M64 = (1 << 64) - 1


# Reference notation

def loghead(bits, value):
    return value & ((1 << bits) - 1)


def logtail(bits, value):
    return value >> bits


def logext(bits, value):
    value = loghead(bits, value)
    return value - (1 << bits) if value >> (bits - 1) else value


def nth_slice(bits, index, value):
    return loghead(bits, value >> (index * bits))


# Drivers

def run_lane(model, fmt, dot, sgn, hi, a, b, c):
    return model.lane_operation(fmt, dot, sgn, hi, model.ADDEND_C, a, b, c)[0]


def tile_after_reset(model):
    state = model.TileState()
    model.tile_cycle(state, 0)
    model.tile_cycle(state, 1)
    return state


def present(model, state, control, a=0, b=0, c=0):
    return model.tile_cycle(state, 1, 1, model.encode_control(control), a, b, c)


def cluster_after_reset(model):
    state = model.ClusterState()
    model.cluster_cycle(state, 0)
    for _ in range(model.RESET_STAGES):
        model.cluster_cycle(state, 1)
    return state


def run_cluster(model, state, cycles):
    # Apply (op, a, b, c, fwd_en, rst_n) per cycle, None for idle; return writebacks by accept cycle
    first = state.cycle
    accepted = {}
    writebacks = {}
    trace = []
    for step in list(cycles) + [None] * model.CLUSTER_LATENCY:
        op, a, b, c, fwd_en, rst_n = step if step else (None, 0, 0, 0, 0b111, 1)
        now = state.cycle
        word = model.encode_op(op) if op else 0
        outputs = model.cluster_cycle(state, rst_n, int(op is not None), word, fwd_en, a, b, c)
        if outputs.issue:
            accepted[now] = outputs.issue
        if outputs.writeback.valid:
            writebacks[now - model.CLUSTER_LATENCY] = outputs.writeback
        trace.append(outputs)
    relative = {cycle - first: issue for cycle, issue in accepted.items()}
    return relative, {cycle - first: writeback for cycle, writeback in writebacks.items()}, trace


def cycle(op, a=0, b=0, c=0, fwd_en=0b111, rst_n=1):
    return (op, a, b, c, fwd_en, rst_n)


def lanes(values):
    return vmul_model.bus_of(values)


def per_lane(function):
    return lanes([function(lane) for lane in range(vmul_model.LANES)])


# Known answers: lanes

def check_review_carry(model):
    for sgn, high in ((1, 0), (0, 1)):
        assert run_lane(model, model.FMT_64, 0, sgn, 0, 1, M64, 2) == 1
        assert run_lane(model, model.FMT_64, 0, sgn, 1, 1, M64, 2) == high


def check_one_lane_mac(model):
    # Reference step 4: one-lane 64x64 multiply-add truncated at 128 bits
    assert run_lane(model, model.FMT_64, 0, 1, 0, 1 << 63, 1 << 63, M64) == M64
    assert run_lane(model, model.FMT_64, 0, 1, 1, 1 << 63, 1 << 63, M64) == 0x3FFF_FFFF_FFFF_FFFF
    assert run_lane(model, model.FMT_64, 0, 0, 0, M64, M64, M64) == 0
    assert run_lane(model, model.FMT_64, 0, 0, 1, M64, M64, M64) == M64
    assert run_lane(model, model.FMT_64, 0, 1, 1, 1 << 63, M64, 0) == 0


def check_four_lane_low(model):
    # Reference step 6: packed 32x32 low halves
    for sgn in (0, 1):
        result = run_lane(model, model.FMT_32, 0, sgn, 0, 0x00010000_FFFFFFFF, 0x00010000_FFFFFFFF, 0xFFFFFFFF_00000001)
        assert result == 0xFFFFFFFF_00000002


def check_four_lane_high(model):
    # Reference step 7: packed 32x32 high halves with C added to the high half
    result = run_lane(model, model.FMT_32, 0, 1, 1, 0x80000000_FFFFFFFF, 0x80000000_00000001, 0x40000000_00000005)
    assert result == 0x80000000_00000004
    assert run_lane(model, model.FMT_16, 0, 1, 1, 0xFFFF, 0xFFFF, 0x0007) == 0x0007
    assert run_lane(model, model.FMT_8, 0, 0, 1, 0xFF, 0xFF, 0x01) == 0xFF


def check_dot_product(model):
    # Reference step 5, restated as four 16x16 products summed into 128 bits
    assert run_lane(model, model.FMT_16, 1, 1, 0, M64, 0x8000_8000_8000_8000, 0) == 0x20000
    most_negative = 0x8000_8000_8000_8000
    most_positive = 0x7FFF_7FFF_7FFF_7FFF
    assert run_lane(model, model.FMT_16, 1, 1, 0, most_negative, most_positive, 0) == 0xFFFFFFFF_00020000
    assert run_lane(model, model.FMT_16, 1, 1, 1, most_negative, most_positive, 0) == M64
    assert run_lane(model, model.FMT_16, 1, 0, 1, M64, M64, M64) == 1
    assert run_lane(model, model.FMT_8, 1, 1, 0, 0x80808080_01020304, 0x80808080_05060708, 0) == 0x00010000_00000046
    assert run_lane(model, model.FMT_8, 1, 0, 1, M64, M64, M64) == 0x00000001_00000001


def check_accumulated_dot(model):
    # Reference step 8 on a tile: load the entry, then accumulate two dot products back to back
    state = tile_after_reset(model)
    load = model.TileControl(model.FMT_64, 0, 1, 0, model.ADDEND_C, wr=1, idx=2)
    first = model.TileControl(model.FMT_16, 1, 1, 0, model.ADDEND_ENTRY, wr=1, idx=2)
    second = model.TileControl(model.FMT_16, 1, 1, 1, model.ADDEND_ENTRY, wr=1, idx=2)
    read = model.TileControl(model.FMT_16, 1, 1, 0, model.ADDEND_ENTRY, idx=2)
    outputs = [
        present(model, state, load, 0x40000000_00000000, 4, 3),
        present(model, state, first, 0x0004_0003_0002_0001, 0x0008_0007_0006_0005),
        present(model, state, second, 0x8000_8000_8000_8000, 0x7FFF_7FFF_7FFF_7FFF),
        present(model, state, read),
    ]
    outputs += [model.tile_cycle(state, 1) for _ in range(6)]
    assert outputs[6:] == [3, 73, 0, 0xFFFFFFFF_00020049]


def check_lane_step(model):
    # Write S per element into the entry in its layout, then read it back
    entries = [5, 6, 7, 8]
    control = model.TileControl(model.FMT_32, 0, 1, 1, model.ADDEND_C, wr=1, idx=2)
    result, entries = model.lane_step(control, entries, 0xFFFFFFFF_00000003, 0x00000002_00000003, 0x00000001_00000001)
    assert result == 0x00000000_00000001
    assert entries == [5, 6, (0x00000000_FFFFFFFE << 64) | 0x00000001_00000009, 8]
    control = model.TileControl(model.FMT_32, 0, 1, 0, model.ADDEND_ENTRY, idx=2)
    result, after = model.lane_step(control, entries, 0, 0, M64)
    assert (result, after) == (0xFFFFFFFE_00000009, entries)


# Known answers: tile timing

def check_tile_timing(model):
    state = tile_after_reset(model)
    control = model.TileControl(model.FMT_64)
    outputs = [present(model, state, control, 7, 6, 0)]
    outputs += [model.tile_cycle(state, 1) for _ in range(7)]
    assert outputs == [None] * 6 + [42, None]


def check_tile_select(model):
    # Present 1..12 and square through the history: select s takes the result of s + 4 cycles earlier
    state = tile_after_reset(model)
    outputs = []
    for k in range(12):
        outputs.append(present(model, state, model.TileControl(model.FMT_64), k + 1, k + 1, 0))
    for s in range(1, 6):
        control = model.TileControl(model.FMT_64, sel_a=s, sel_b=6)
        outputs.append(present(model, state, control, 0, 1, 0))
    outputs += [model.tile_cycle(state, 1) for _ in range(6)]
    results = outputs[6:]
    for s in range(1, 6):
        presented = 12 + s - 1
        assert results[presented] == (presented - s - 4 + 1) ** 2


def check_tile_reset(model):
    # rst_n low in cycle t drops the operations of t - 2 to t, takes none in t + 1 and keeps the entries
    state = tile_after_reset(model)
    write = model.TileControl(model.FMT_64, wr=1, idx=0)
    outputs = []
    for k in range(8):
        control = write if k < 7 else model.TileControl(model.FMT_64)
        outputs.append(model.tile_cycle(state, 0 if k == 5 else 1, 1, model.encode_control(control), k, 1, 0))
    read = model.TileControl(model.FMT_64, addend=model.ADDEND_ENTRY, idx=0)
    outputs.append(present(model, state, read))
    outputs += [model.tile_cycle(state, 1) for _ in range(6)]
    assert outputs[6:] == [0, 1, 2, None, None, None, None, 7, 2]


def check_tile_undefined(model):
    # Leave undefined what the top never presents: no result is invented
    state = tile_after_reset(model)
    outputs = [
        present(model, state, model.TileControl(model.FMT_32, 1), 1, 1, 1),
        present(model, state, model.TileControl(model.FMT_16, addend=model.ADDEND_ENTRY, idx=1), 1, 1, 1),
        present(model, state, model.TileControl(model.FMT_32, wr=1, idx=1), 1, 1, 1),
        present(model, state, model.TileControl(model.FMT_16, addend=model.ADDEND_ENTRY, idx=1), 1, 1, 1),
        present(model, state, model.TileControl(model.FMT_8, 1, addend=model.ADDEND_ENTRY, idx=1), 1, 1, 1),
        present(model, state, model.TileControl(model.FMT_64, wr=1, idx=model.ACC_ENTRIES), 1, 1, 1),
    ]
    outputs += [model.tile_cycle(state, 1) for _ in range(6)]
    assert outputs[6:] == [None, None, 2, None, 3, None]


# Known answers: cluster

def distance_case(model, distance, fillers=0):
    producer = model.Op(model.FMT_64, vd=5)
    consumer = model.Op(model.FMT_64, vd=6, vs_a=5, vs_b=20, vs_c=21)
    filler = model.Op(model.FMT_16, vd=9, vs_a=22, vs_b=22, vs_c=22)
    gap = [None] * (distance - 1 - fillers) + [cycle(filler, 1, 1, 1)] * fillers
    cycles = [cycle(producer, per_lane(lambda lane: lane + 1), lanes([3] * 8))] + gap
    cycles.append(cycle(consumer, lanes([1000] * 8), lanes([2] * 8)))
    _, writebacks, _ = run_cluster(model, cluster_after_reset(model), cycles)
    return writebacks[distance]


def check_distances(model):
    bypassed = per_lane(lambda lane: 6 * (lane + 1))
    port = lanes([2000] * 8)
    for distance in range(1, 13):
        writeback = distance_case(model, distance)
        if distance <= 4:
            assert (writeback.data, writeback.err) == (port, 1), distance
        elif distance <= 9:
            assert (writeback.data, writeback.err) == (bypassed, 0), distance
        else:
            assert (writeback.data, writeback.err) == (port, 0), distance


def check_review_idle_distance(model):
    # Review case: one idle cycle and four operations between producer and consumer at distance 6
    writeback = distance_case(model, 6, fillers=4)
    assert (writeback.data, writeback.err) == (per_lane(lambda lane: 6 * (lane + 1)), 0)
    writeback = distance_case(model, 10, fillers=4)
    assert (writeback.data, writeback.err) == (lanes([2000] * 8), 0)


def check_fwd_en(model):
    producer = model.Op(model.FMT_64, vd=5)
    for source in range(3):
        for distance in (2, 6):
            consumer = replace(model.Op(model.FMT_64, vd=6, vs_a=20, vs_b=21, vs_c=22), **{"vs_" + "abc"[source]: 5})
            cycles = [cycle(producer, lanes([7] * 8), lanes([7] * 8))] + [None] * (distance - 1)
            cycles.append(cycle(consumer, lanes([2] * 8), lanes([3] * 8), lanes([4] * 8),
                                fwd_en=0b111 & ~(1 << source)))
            _, writebacks, _ = run_cluster(model, cluster_after_reset(model), cycles)
            assert (writebacks[distance].data, writebacks[distance].err) == (lanes([10] * 8), 0)


def check_reduction(model):
    a = per_lane(lambda lane: 0x0001_0002_0003_0004 * (lane + 1))
    b = lanes([0x0001_0001_0001_FFFF] * 8)
    red = model.Op(model.FMT_16, 0, 0, 0, red=1, vd=3, vs_a=20, vs_b=20, vs_c=20)
    consumer = model.Op(model.FMT_64, vd=4, vs_a=3, vs_b=20, vs_c=20)
    cycles = [cycle(red, a, b), None, None, None, None, None, cycle(consumer, lanes([9] * 8), lanes([1] * 8))]
    _, writebacks, _ = run_cluster(model, cluster_after_reset(model), cycles)
    assert writebacks[0].data == 0x0024_0048_006C_FF70
    assert writebacks[0].err == 0
    assert (writebacks[6].data, writebacks[6].err) == (lanes([9] * 8), 1)


def check_illegal(model):
    load = model.Op(model.FMT_64, sgn=1, wr=1, idx=0, vd=1, vs_a=20, vs_b=20, vs_c=20)
    words = (
        model.Op(model.FMT_32, wr=1, idx=0, vd=2, reserved=1),
        model.Op(model.FMT_64, 1, vd=2),
        model.Op(model.FMT_32, 1, red=1, vd=2),
        model.Op(model.FMT_16, acc=1, idx=model.ACC_ENTRIES, vd=2),
        model.Op(model.FMT_8, wr=1, idx=7, vd=2),
    )
    legal = model.Op(model.FMT_8, idx=7, vd=3, vs_a=20, vs_b=20, vs_c=20)
    read = model.Op(model.FMT_64, sgn=1, acc=1, idx=0, vd=4, vs_a=20, vs_b=20)
    consumer = model.Op(model.FMT_64, vd=5, vs_a=2, vs_b=20, vs_c=20)
    cycles = [cycle(load, 0, 0, lanes([77] * 8))]
    cycles += [cycle(word, lanes([M64] * 8), lanes([M64] * 8), lanes([5] * 8)) for word in words]
    cycles += [cycle(legal, lanes([3] * 8), lanes([3] * 8)), cycle(read)]
    cycles += [None] * 2 + [cycle(consumer, lanes([8] * 8), lanes([8] * 8), lanes([1] * 8))]
    state = cluster_after_reset(model)
    issued, writebacks, trace = run_cluster(model, state, cycles)
    for k in range(1, 6):
        assert (writebacks[k].tag, writebacks[k].err, writebacks[k].data) == (2, 1, 0), k
    assert (writebacks[6].err, writebacks[6].data) == (0, lanes([9] * 8))
    assert (writebacks[7].err, writebacks[7].data) == (0, lanes([77] * 8))
    assert (writebacks[10].err, writebacks[10].data) == (0, lanes([1] * 8))
    assert trace[8].status == model.ILLEGAL
    assert (trace[8].op_count, trace[8].err_count) == (7, 5)


def check_layout_mismatch(model):
    write_l64 = model.Op(model.FMT_32, sgn=1, wr=1, idx=1, vd=1, vs_a=20, vs_b=20, vs_c=20)
    fresh = model.Op(model.FMT_64, 0, acc=1, idx=3, vd=2, vs_a=20, vs_b=20)
    mismatch = model.Op(model.FMT_64, 0, acc=1, wr=1, idx=1, vd=3, vs_a=20, vs_b=20)
    dot = model.Op(model.FMT_16, 1, acc=1, wr=1, idx=1, vd=4, vs_a=20, vs_b=20)
    read = model.Op(model.FMT_64, 0, hi=1, acc=1, idx=1, vd=5, vs_a=20, vs_b=20)
    cycles = [
        cycle(write_l64, 0, 0, lanes([0x00000009_00000007] * 8)),
        cycle(fresh, lanes([3] * 8), lanes([4] * 8)),
        cycle(mismatch, lanes([1 << 63] * 8), lanes([4] * 8)),
        cycle(dot, lanes([M64] * 8), lanes([M64] * 8)),
        cycle(read),
    ]
    state = cluster_after_reset(model)
    _, writebacks, trace = run_cluster(model, state, cycles)
    assert [(writeback.err, writeback.data) for writeback in writebacks.values()] == [
        (0, lanes([0x00000009_00000007] * 8)),
        (0, lanes([12] * 8)),
        (1, lanes([0] * 8)),
        (0, lanes([0x3_FFF8_0004] * 8)),
        (0, lanes([2] * 8)),
    ]
    assert trace[4].status == model.LAYOUT


def check_reset_mid_traffic(model):
    # Issue an operation every cycle with vd = cycle; rst_n low in cycle 12 only
    reset = 12
    cycles = []
    for k in range(24):
        op = model.Op(model.FMT_64, vd=k % 32, vs_a=30, vs_b=30, vs_c=30, wr=1, idx=0)
        if k == reset + 4:
            op = model.Op(model.FMT_64, vd=k, vs_a=reset - 1, vs_b=30, vs_c=30, wr=1, idx=1)
        if k == reset + 5:
            op = model.Op(model.FMT_64, vd=k, vs_a=30, vs_b=30, acc=1, wr=1, idx=1)
        if k == reset + 6:
            op = model.Op(model.FMT_64, vd=k, vs_a=30, vs_b=30, acc=1, idx=0)
        cycles.append(cycle(op, lanes([k] * 8), lanes([1] * 8), lanes([100] * 8), rst_n=int(k != reset)))
    state = cluster_after_reset(model)
    issued, writebacks, trace = run_cluster(model, state, cycles)
    assert sorted(issued) == list(range(reset)) + list(range(reset + 4, 24))
    assert sorted(writebacks) == list(range(reset - 5)) + list(range(reset + 4, 24))
    assert (writebacks[reset + 4].err, writebacks[reset + 4].data) == (0, lanes([16 + 100] * 8))
    assert writebacks[reset + 5].data == lanes([17 + 116] * 8)
    assert (writebacks[reset + 6].err, writebacks[reset + 6].data) == (0, lanes([18] * 8))
    assert trace[reset + 4].op_count == 0
    assert trace[reset + 3].op_count == reset


def check_status(model):
    hazard = model.Op(model.FMT_64, vd=1, vs_a=1)
    cycles = [cycle(model.Op(model.FMT_64, vd=1)), cycle(hazard), cycle(model.Op(model.FMT_64, vd=2, reserved=1))]
    state = cluster_after_reset(model)
    outputs = [model.cluster_cycle(state, 1, 1, model.encode_op(op), 0b111) for op, *_ in cycles]
    outputs.append(model.cluster_cycle(state, 1, status_clear=model.HAZARD | model.ILLEGAL))
    outputs.append(model.cluster_cycle(state, 1))
    outputs.append(model.cluster_cycle(state, 1, status_clear=model.HAZARD))
    outputs.append(model.cluster_cycle(state, 1))
    assert [output.status for output in outputs] == [0, 0, 0, model.HAZARD, model.ILLEGAL, model.ILLEGAL, model.ILLEGAL]
    assert [output.op_count for output in outputs] == [0, 0, 1, 2, 3, 3, 3]
    assert [output.err_count for output in outputs] == [0, 0, 0, 1, 2, 2, 2]


CHECKS = {
    "review_carry": check_review_carry,
    "lane_step": check_lane_step,
    "one_lane_mac": check_one_lane_mac,
    "four_lane_low": check_four_lane_low,
    "four_lane_high": check_four_lane_high,
    "dot_product": check_dot_product,
    "accumulated_dot": check_accumulated_dot,
    "tile_timing": check_tile_timing,
    "tile_select": check_tile_select,
    "tile_reset": check_tile_reset,
    "tile_undefined": check_tile_undefined,
    "distances": check_distances,
    "review_idle_distance": check_review_idle_distance,
    "fwd_en": check_fwd_en,
    "reduction": check_reduction,
    "illegal": check_illegal,
    "layout_mismatch": check_layout_mismatch,
    "reset_mid_traffic": check_reset_mid_traffic,
    "status": check_status,
}


@pytest.mark.parametrize("name", CHECKS)
def test_known_answer(name):
    CHECKS[name](vmul_model)


# Faults, each a one-line edit of a copy of the model

FAULTS = {
    "review_carry": ("packed_high = hi and not dot and fmt != FMT_64", "packed_high = hi and not dot"),
    "lane_step": ("entries[control.idx] = total", "entries[control.idx] = result"),
    "one_lane_mac": ("ext(slice_of(b, j, element), element, sgn)", "slice_of(b, j, element)"),
    "four_lane_low": ("result |= half << (group * width)",
                      "result |= half << ((LANE_BITS // width - 1 - group) * width)"),
    "four_lane_high": ("packed_high = hi and not dot and fmt != FMT_64", "packed_high = False"),
    "dot_product": ("for j in range(group * terms, (group + 1) * terms)",
                    "for j in range(group * terms, group * terms + 2)"),
    "accumulated_dot": ("total |= element_sum << (group * 2 * width)", "total |= half << (group * 2 * width)"),
    "tile_timing": ("state.results[presented + TILE_LATENCY] =", "state.results[presented + TILE_LATENCY + 1] ="),
    "tile_select": ("state.results.get(presented + 2 - select)", "state.results.get(presented + 1 - select)"),
    "tile_reset": ("if operation and rst_n and all(state.rst_n_history):", "if operation and rst_n:"),
    "tile_undefined": ("if entry is None or entry[0] != layout or", "if entry is None or"),
    "distances": ("state.history = [producer] + state.history[:-1]",
                  "state.history = [producer] + state.history[:-1] if producer else state.history"),
    "review_idle_distance": ("state.history = [producer] + state.history[:-1]",
                             "state.history = [producer] + state.history[:-1] if producer else state.history"),
    "fwd_en": ("enabled = source in sources and (fwd_en >> source) & 1", "enabled = source in sources"),
    "reduction": ("if distance < BYPASS_FIRST or producer.red:", "if distance < BYPASS_FIRST:"),
    "illegal": ("if op.reserved:", "if op.reserved and not op.wr:"),
    "layout_mismatch": ("[2 * result_width(fmt, dot)]", "[2 * ELEMENT_BITS[fmt]]"),
    "reset_mid_traffic": ("if iss_valid and rst_n and all(state.rst_n_history):",
                          "if iss_valid and rst_n and all(state.rst_n_history[1:]):"),
    "status": ("state.status = (state.status & ~status_clear) | setting",
               "state.status = (state.status | setting) & ~status_clear"),
}


def faulty_model(original, replacement):
    source = (ROOT / "model" / "vmul_model.py").read_text()
    if source.count(original) != 1:
        raise LookupError(f"fault site not found once: {original}")
    name = "vmul_model_faulty"
    spec = importlib.util.spec_from_loader(name, loader=None)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    try:
        exec(compile(source.replace(original, replacement), name, "exec"), module.__dict__)
    finally:
        del sys.modules[name]
    return module


def test_every_check_has_a_fault():
    assert set(FAULTS) == set(CHECKS)


@pytest.mark.parametrize("name", FAULTS)
def test_check_catches_fault(name):
    model = faulty_model(*FAULTS[name])
    with pytest.raises(AssertionError):
        CHECKS[name](model)


# Lanes against the reference's own formulas

def reference_lane(fmt, dot, sgn, hi, a, b, c):
    ext = logext if sgn else loghead
    if fmt == vmul_model.FMT_64:
        total = loghead(128, ext(64, a) * ext(64, b) + ext(64, c))
        return logtail(64, total) if hi else loghead(64, total)
    width = (64, 32, 16, 8)[fmt]
    if dot:
        result = 0
        groups = 64 // (4 * width)
        for g in range(groups):
            size = 4 * width
            total = sum(ext(width, nth_slice(width, 4 * g + j, a)) * ext(width, nth_slice(width, 4 * g + j, b))
                        for j in range(4))
            total = loghead(2 * size, total + ext(size, nth_slice(size, g, c)))
            result |= (logtail(size, total) if hi else loghead(size, total)) << (g * size)
        return result
    result = 0
    for i in range(64 // width):
        product = ext(width, nth_slice(width, i, a)) * ext(width, nth_slice(width, i, b))
        if hi:
            element = loghead(width, logtail(width, product) + nth_slice(width, i, c))
        else:
            element = loghead(width, product + nth_slice(width, i, c))
        result |= element << (i * width)
    return result


def test_lanes_match_reference_formulas():
    rng = random.Random(7)
    for _ in range(3000):
        fmt, dot = rng.choice(gen_cases.MODES)
        sgn, hi = rng.randrange(2), rng.randrange(2)
        element = vmul_model.ELEMENT_BITS[fmt]
        a, b, c = (gen_cases.operand(rng, element) for _ in range(3))
        expected = reference_lane(fmt, dot, sgn, hi, a, b, c)
        assert run_lane(vmul_model, fmt, dot, sgn, hi, a, b, c) == expected, (fmt, dot, sgn, hi, a, b, c)


# Cluster against eight tiles

def tile_inputs(model, issue, ports):
    if not issue.legal:
        return model.TileControl(addend=model.ADDEND_ZERO), [0, 0, 0]
    op = issue.op
    selects = [distance - 4 if route == "bypass" else model.SEL_PORT
               for distance, route in zip(issue.distances, issue.routes)]
    control = model.TileControl(op.fmt, op.dot, op.sgn, op.hi, issue.addend, op.wr, op.idx, *selects)
    return control, ports


def test_cluster_matches_tiles():
    model = vmul_model
    cycles, issues, _ = gen_cases.top_cases(random.Random(gen_cases.SEED + 1))
    state = cluster_after_reset(model)
    tiles = [tile_after_reset(model) for _ in range(model.LANES)]
    expected = {}
    checked = 0
    for now, (valid, fwd_en, op, a, b, c) in enumerate(cycles + [(0, 0, model.Op(), 0, 0, 0)] * 8):
        issue = model.cluster_cycle(state, 1, valid, model.encode_op(op), fwd_en, a, b, c).issue
        for lane, tile in enumerate(tiles):
            result = model.tile_cycle(tile, 1, *present_inputs(model, issue, lane, a, b, c))
            if (now, lane) in expected:
                assert result == expected.pop((now, lane)), (now, lane)
                checked += 1
            if issue:
                expected[(now + model.TILE_LATENCY, lane)] = issue.results[lane]
    print(f"checked {checked} lane results")
    assert checked == model.LANES * len(issues)


def present_inputs(model, issue, lane, a, b, c):
    if issue is None:
        return (0,)
    ports = [model.lanes_of(bus)[lane] for bus in (a, b, c)]
    control, operands = tile_inputs(model, issue, ports)
    return (1, model.encode_control(control), *operands)


# Vector files

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// model/gen_cases.py")
    for line in lines[1:]:
        assert len(line) == digits, path
    return [int(line, 16) for line in lines[1:]]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def test_files_match_generator(tmp_path):
    gen_cases.write_cases(tmp_path)
    for name in ("tile_model.hex", "top_model_issue.hex", "top_model_expect.hex"):
        committed = ROOT / "tests" / "cases" / name
        assert committed.read_bytes() == (tmp_path / name).read_bytes(), name
        assert committed.stat().st_size < 300_000


def test_tile_file_replays():
    model = vmul_model
    words = read_hex(ROOT / "tests" / "cases" / "tile_model.hex", 69)
    assert len(words) == gen_cases.TILE_LINES
    state = tile_after_reset(model)
    outputs = []
    for word in words:
        in_ctrl = field(word, 256, 20)
        assert model.decode_control(in_ctrl).sel_a == 0
        outputs.append(model.tile_cycle(state, 1, 1, in_ctrl, field(word, 192, 64), field(word, 128, 64),
                                    field(word, 64, 64)))
    outputs += [model.tile_cycle(state, 1) for _ in range(model.TILE_LATENCY)]
    assert outputs[model.TILE_LATENCY:] == [field(word, 0, 64) for word in words]
    print(f"replayed {len(words)} tile operations")


def test_top_files_replay():
    model = vmul_model
    issues = read_hex(ROOT / "tests" / "cases" / "top_model_issue.hex", 393)
    expects = read_hex(ROOT / "tests" / "cases" / "top_model_expect.hex", 130)
    state = cluster_after_reset(model)
    seen = []
    for word in issues + [0] * model.CLUSTER_LATENCY:
        outputs = model.cluster_cycle(state, 1, field(word, 1571, 1), field(word, 1536, 32), field(word, 1568, 3),
                                  field(word, 1024, 512), field(word, 512, 512), field(word, 0, 512))
        writeback = outputs.writeback
        if writeback.valid:
            seen.append((writeback.tag << 515) | (writeback.err << 514) | writeback.data)
        else:
            assert (writeback.tag, writeback.err, writeback.data) == (0, 0, 0)
    assert seen == expects
    print(f"replayed {len(issues)} cycles, {len(expects)} writebacks")


def test_top_stream_coverage():
    cycles, issues, _ = gen_cases.top_cases(random.Random(gen_cases.SEED + 1))
    counts = gen_cases.top_coverage(cycles, issues)
    for distance in range(1, 5):
        assert counts[f"d{distance} hazard"] > 0
    for distance in range(5, 10):
        assert counts[f"d{distance} bypass"] > 0 and counts[f"d{distance} hazard"] > 0
    for distance in range(10, 13):
        assert counts[f"d{distance} port"] > 0
    for key in ("red", "illegal", "layout error", "entry addend", "fwd_en cleared", "idle"):
        assert counts[key] > 0, key
    for name in gen_cases.MODE_NAMES.values():
        assert counts[f"mode {name}"] > 0, name
