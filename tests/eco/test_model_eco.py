# Reference model tests of release 1.2

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
ECO_MODEL = ROOT / "build" / "eco" / "model" / "vmul_model.py"
sys.path.insert(0, str(ROOT / "tests" / "model"))

import test_model as release_1_1  # noqa: E402

if not ECO_MODEL.exists():
    raise FileNotFoundError(f"{ECO_MODEL} is missing; make eco-sources writes it")


def load_model(source, name):
    spec = importlib.util.spec_from_loader(name, loader=None)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    try:
        exec(compile(source, name, "exec"), module.__dict__)
    finally:
        del sys.modules[name]
    return module


eco_model = load_model(ECO_MODEL.read_text(), "vmul_model_eco")


# STATUS reads through the two handshakes
# The clear edge ends cycle CLEAR and the access edge ends cycle ACCESS. A
# reset that should act at the end of cycle c has rst_n low in cycle c - 3.
LEAD = 6
CLEAR = LEAD
ACCESS = LEAD + 4
TRAIL = 4


def status_read(model, state, reset_edges=()):
    low = {edge - model.RESET_STAGES for edge in reset_edges}
    answer = None
    for step in range(ACCESS + TRAIL + 1):
        outputs = model.cluster_cycle(state, int(step not in low), take_clear=int(step == CLEAR),
                                      status_read=int(step == ACCESS))
        if step == ACCESS:
            answer = model.status_answer(outputs)
    return answer


def reset_for(model, state, cycles):
    for _ in range(cycles):
        model.cluster_cycle(state, 0)
    for _ in range(model.RESET_STAGES + 1):
        model.cluster_cycle(state, 1)


# Known answers

def check_id(model):
    assert model.ID_VALUE == 0x564D0206


def check_power_up(model):
    state = release_1_1.cluster_after_reset(model)
    assert status_read(model, state) == (0, model.RESET_SEEN)
    assert status_read(model, state) == (0, 0)


def check_resets_between_reads(model):
    state = release_1_1.cluster_after_reset(model)
    status_read(model, state)
    for cycles in (1, 4, 40):
        assert status_read(model, state) == (0, 0)
        reset_for(model, state, cycles)
        assert status_read(model, state) == (0, model.RESET_SEEN), cycles
        assert status_read(model, state) == (0, 0), cycles


def check_reset_before_clear(model):
    state = release_1_1.cluster_after_reset(model)
    status_read(model, state)
    assert status_read(model, state, reset_edges=[CLEAR - 3]) == (0, model.RESET_SEEN)
    assert status_read(model, state) == (0, 0)


def check_reset_between_clear_and_access(model):
    state = release_1_1.cluster_after_reset(model)
    status_read(model, state)
    assert status_read(model, state, reset_edges=[CLEAR + 1]) == (1, 0)
    assert status_read(model, state) == (0, model.RESET_SEEN)
    assert status_read(model, state) == (0, 0)


def check_reset_in_clearing_cycle(model):
    state = release_1_1.cluster_after_reset(model)
    status_read(model, state)
    assert status_read(model, state, reset_edges=[ACCESS]) == (0, 0)
    assert status_read(model, state) == (0, model.RESET_SEEN)
    assert status_read(model, state, reset_edges=[ACCESS + 1]) == (0, 0)
    assert status_read(model, state) == (0, model.RESET_SEEN)


def check_write_ignores_bit(model):
    state = release_1_1.cluster_after_reset(model)
    model.cluster_cycle(state, 1, take_clear=1)
    model.cluster_cycle(state, 1, status_clear=0xF)
    assert status_read(model, state) == (0, model.RESET_SEEN)
    model.cluster_cycle(state, 1, status_clear=0xF)
    assert status_read(model, state) == (0, 0)


CHECKS = {
    "id": check_id,
    "power_up": check_power_up,
    "resets_between_reads": check_resets_between_reads,
    "reset_before_clear": check_reset_before_clear,
    "reset_between_clear_and_access": check_reset_between_clear_and_access,
    "reset_in_clearing_cycle": check_reset_in_clearing_cycle,
    "write_ignores_bit": check_write_ignores_bit,
}


@pytest.mark.parametrize("name", CHECKS)
def test_known_answer(name):
    CHECKS[name](eco_model)


# Release 1.1's checks, which release 1.2 must still meet
@pytest.mark.parametrize("name", release_1_1.CHECKS)
def test_release_1_1_check(name):
    release_1_1.CHECKS[name](eco_model)


# Faults, each an edit of a copy of the patched model

FAULTS = {
    "id": ("ID_REVISION = 0x02", "ID_REVISION = 0x01"),
    "power_up": ("    state.reset_seen = 1\n", "    state.reset_seen = state.reset_seen\n"),
    "resets_between_reads": ("    state.reset_seen = 1\n", "    state.reset_seen = state.reset_seen\n"),
    "reset_before_clear": ("    if take_clear:", "    if take_clear and not reset_flag:"),
    "reset_between_clear_and_access": ("    if status_read and not reset_flag:", "    if status_read:"),
    "reset_in_clearing_cycle": ("        reset_core(state)\n",
                                "        reset_core(state)\n        state.reset_seen = int(not status_read)\n"),
    "write_ignores_bit": ("    if status_read and not reset_flag:",
                          "    if (status_read or status_clear & RESET_SEEN) and not reset_flag:"),
}


def test_every_check_has_a_fault():
    assert set(FAULTS) == set(CHECKS)


@pytest.mark.parametrize("name", FAULTS)
def test_check_catches_fault(name):
    source = ECO_MODEL.read_text()
    original, replacement = FAULTS[name]
    if source.count(original) != 1:
        raise LookupError(f"fault site not found once: {original!r}")
    model = load_model(source.replace(original, replacement), "vmul_model_eco_faulty")
    with pytest.raises(AssertionError):
        CHECKS[name](model)


# The replay data of release 1.1 stand unchanged
def test_generator_writes_release_1_1_cases(tmp_path):
    generator = ECO_MODEL.with_name("gen_cases.py")
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True, capture_output=True)
    for name in ("tile_model.hex", "top_model_issue.hex", "top_model_expect.hex"):
        committed = ROOT / "tests" / "cases" / name
        assert committed.read_bytes() == (tmp_path / name).read_bytes(), name
