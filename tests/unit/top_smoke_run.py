#!/usr/bin/env python3
"""Cluster top smoke tests."""

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "top-smoke"
TESTS = Path("tests/unit")

UNITS = {
    "scoreboard": ["rtl/vmul_clock_gate.sv", "tests/models/icg_cell.sv", "rtl/vmul_reset.sv",
                   "rtl/vmul_stage.sv", "rtl/vmul_scoreboard.sv"],
    "reduce": ["rtl/vmul_clock_gate.sv", "tests/models/icg_cell.sv", "rtl/vmul_reduce.sv",
               "rtl/vmul_writeback.sv"],
    "apb": ["rtl/vmul_sync.sv", "rtl/vmul_reset.sv", "rtl/vmul_apb_regs.sv", "rtl/vmul_status_sync.sv"],
}


def sources(name):
    if name == "cluster":
        design = json.loads((ROOT / "design.json").read_text())
        files = design["files"] + ["tests/models/icg_cell.sv", "tb/vmul_ref_pkg.sv"]
    else:
        files = ["rtl/vmul_pkg.sv"] + UNITS[name]
    return files + [str(TESTS / f"top_smoke_{name}_tb.sv")]


def run(name):
    top = f"top_smoke_{name}_tb"
    missing = [f for f in sources(name) if not (ROOT / f).is_file()]
    if missing:
        print(f"{name}: cannot run, missing {' '.join(missing)}", flush=True)
        return False
    out = BUILD / name
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Build with the simulator the sign-off bench uses
    print(f"{name}: building", flush=True)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Itb", "--top-module", top, "-Mdir", str(out)] + sources(name),
        cwd=ROOT, capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"{name}: build failed, see {out / 'build.log'}", flush=True)
        return False

    # Run and keep the closing verdict
    print(f"{name}: running", flush=True)
    try:
        result = subprocess.run([str(out / f"V{top}")], cwd=ROOT, capture_output=True, text=True,
                                timeout=300)
    except subprocess.TimeoutExpired:
        print(f"{name}: timed out", flush=True)
        return False
    for line in result.stdout.splitlines():
        if line.startswith(f"top_smoke_{name}:"):
            print(f"  {line}", flush=True)
    passed = result.returncode == 0 and f"top_smoke_{name}: PASS" in result.stdout
    if not passed:
        print(result.stdout[-2000:] + result.stderr[-2000:], flush=True)
    print(f"{name}: {'pass' if passed else 'FAIL'}", flush=True)
    return passed


def main():
    names = sys.argv[1:] or ["scoreboard", "reduce", "apb", "cluster"]
    if shutil.which("verilator") is None:
        print("verilator not found")
        print(f"0 passed, {len(names)} failed")
        return 1
    results = {name: run(name) for name in names}
    failed = [name for name, ok in results.items() if not ok]
    if failed:
        print(f"missed: {' '.join(failed)}")
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
