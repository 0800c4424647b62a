#!/usr/bin/env python3
"""Clock-gate checks of the testbenches."""

import argparse
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "bench-gates"
MONITOR = ["tests/models/icg_cell.sv", "tests/unit/gate_monitor.sv"]

LEVELS = {
    "tile": "designs/vmul_tile.json",
    "top": "design.json",
}

# Planted faults: level, file, original line, faulty line
FAULTS = {
    "tile_stage0_open": ("tile", "rtl/vmul_tile.sv",
                         "assign stage_enable[0] = accept | gate_force;",
                         "assign stage_enable[0] = 1'b1;"),
    "tile_stage1_open": ("tile", "rtl/vmul_tile.sv",
                         "assign stage_enable[1] = r1_valid | gate_force;",
                         "assign stage_enable[1] = 1'b1;"),
    "tile_stage2_open": ("tile", "rtl/vmul_tile.sv",
                         "assign stage_enable[2] = r2_valid | gate_force;",
                         "assign stage_enable[2] = 1'b1;"),
    "tile_override_lost": ("tile", "rtl/vmul_tile.sv",
                           "gate_force <= cg_force;",
                           "gate_force <= 1'b0;"),
    "top_reduce_open": ("top", "rtl/vmul_reduce.sv",
                        "assign rest_enable = (reduce_valid & ~reduce_red) | cg_force;",
                        "assign rest_enable = 1'b1;"),
}


def plant(name, out):
    level, path, original, faulty = FAULTS[name]
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        raise SystemExit(f"{name}: '{original}' is not in {path} exactly once")
    copy = out / "rtl" / Path(path).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, faulty))
    return level, {path: str(copy)}


def build(level, out, threads, replace):
    design = json.loads((ROOT / LEVELS[level]).read_text())
    bench = design["bench"]
    rtl = [replace.get(f, f) for f in design["files"]]
    sources = rtl + MONITOR + bench["files"]
    includes = [f"-I{d}" for d in bench["inc"] + ["tb"]]
    shutil.rmtree(out / "obj", ignore_errors=True)
    out.mkdir(parents=True, exist_ok=True)
    print(f"{level}: building {bench['top']} with the gate monitor in {out}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench"] + includes + sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"{level}: build failed, see {out / 'build.log'}", flush=True)
        return None
    period = design["clocks"][0]["period_ns"]
    return [(args, shlex.split(args) + ["+gate_check", f"+period_ns={period}"]) for args in bench["plusargs"]]


def run(level, out, runs):
    outcomes = {}
    for name, args in runs:
        log = out / (name.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")
        try:
            result = subprocess.run([str(out / "obj" / "bench")] + args, cwd=ROOT, capture_output=True,
                                    text=True, timeout=300)
            text = result.stdout + result.stderr
            lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
            passed = result.returncode == 0 and "BENCH FAIL" not in text and "BENCH PASS" in lines[-1:]
        except subprocess.TimeoutExpired:
            text = "timed out"
            passed = False
        log.write_text(text)
        gates = [line for line in text.splitlines() if "clock gates:" in line]
        outcomes[name] = (passed, gates)
        print(f"  {level} {name}: {'pass' if passed else 'FAIL'}"
              + (f", {len(gates)} clock-gate mismatches, first: {gates[0].strip()}" if gates else ""), flush=True)
    return outcomes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=sorted(LEVELS))
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS), default=[])
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()
    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0

    # Run the benches as they are: every run passes with its gates checked
    if not options.fault:
        for level in options.level or sorted(LEVELS):
            out = BUILD / level
            runs = build(level, out, options.threads, {})
            outcomes = run(level, out, runs) if runs else {"build": (False, [])}
            good = sum(1 for ok, _ in outcomes.values() if ok)
            passed += good
            failed += len(outcomes) - good

    # Run them on planted faults: some run must fail on a clock gate
    for name in options.fault:
        out = BUILD / f"fault_{name}"
        level, replace = plant(name, out)
        runs = build(level, out, options.threads, replace)
        outcomes = run(level, out, runs) if runs else {}
        caught = [run_name for run_name, (ok, gates) in outcomes.items() if not ok and gates]
        if caught:
            print(f"fault {name}: caught by {', '.join(caught)}", flush=True)
            passed += 1
        else:
            print(f"fault {name}: not caught", flush=True)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
