#!/usr/bin/env python3
# Release 1.2 testbench fault runs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

# Each fault is release 1.2's RTL with one edit, or release 1.1's RTL as it is
FAULTS = {
    "release_1_1": None,
    "revision_bit_8": ("vmul_apb_regs.sv", "ID_REVISION_ECO = 8'h02", "ID_REVISION_ECO = 8'h03"),
    "clear_beats_reset": (
        "vmul_status_sync.sv",
        "    if (!reset_n)\n      reset_seen <= 1'b1;\n    else if (take_status_read)\n      reset_seen <= 1'b0;\n",
        "    if (take_status_read)\n      reset_seen <= 1'b0;\n    else if (!reset_n)\n      reset_seen <= 1'b1;\n",
    ),
    "error_clears": ("vmul_status_sync.sv", "request_word == ADDR_STATUS[4:2] && !reset_flag;",
                     "request_word == ADDR_STATUS[4:2];"),
    "write_clears": ("vmul_status_sync.sv", "take_access && !request_write && request_word",
                     "take_access && request_word"),
}


def within_repository(path):
    return Path(os.path.relpath(os.path.abspath(path), REPOSITORY))


def faulty_rtl(name, eco, folder):
    rtl = REPOSITORY / folder / "rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    edit = FAULTS[name]
    if edit is None:
        shutil.copytree(REPOSITORY / "rtl", rtl)
        return
    shutil.copytree(REPOSITORY / eco / "rtl", rtl)
    path = rtl / edit[0]
    text = path.read_text()
    if text.count(edit[1]) != 1:
        raise LookupError(f"{name}: fault site not found once in {edit[0]}")
    path.write_text(text.replace(edit[1], edit[2]))


def configuration(folder):
    design = json.loads((REPOSITORY / "eco" / "design.json").read_text())
    design["files"] = [str(folder / "rtl" / Path(file).name) for file in design["files"]]
    (REPOSITORY / folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = folder / "vmul_top.toml"
    (REPOSITORY / config).write_text('include = ["signoff/vmul_top.limits.toml", "signoff/vmul_top.bumps.toml"]\n'
                                     'name = "vmul_top"\n'
                                     f'design = "{folder / "design.json"}"\n')
    return config


def judge(name, folder):
    folder = REPOSITORY / folder
    report = json.loads((folder / "signoff" / "report.json").read_text())
    checks = report["checks"]
    if checks.get("design", {}).get("status") != "pass":
        print(f"bench-fault: {name} FAIL, the design check did not pass, so the bench was not judged")
        return False
    bench = checks.get("bench", {})
    failed = [item for item in bench.get("items", []) if item["name"].startswith("run/") and item["status"] != "pass"]
    if not failed:
        print(f"bench-fault: {name} was NOT caught, every bench run passed")
        return False
    kinds = {}
    for item in failed:
        log = folder / "signoff" / "bench" / f"run.{item['name'][4:]}.log"
        lines = [line for line in log.read_text().splitlines() if line.startswith("MISMATCH")] if log.exists() else []
        print(f"bench-fault: {name} caught by {item['name']}: {lines[0] if lines else item['text']}")
        for line in lines:
            kinds.setdefault(re.sub(r"0x[0-9a-f]+|\b[0-9a-f]{8}\b|\b\d+(\.\d+)?\b", "N", line.split(" ns: ", 1)[-1]), line)

    # Name each kind of mismatch once
    for line in list(kinds.values())[:6]:
        print(f"bench-fault: {name}, kind of mismatch: {line}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Run release 1.2's testbench on faulty RTL and expect every run set to fail.")
    parser.add_argument("--eco", required=True, help="folder of the patched sources")
    parser.add_argument("--out", required=True, help="folder of the faulty copies and their runs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--fault", action="append", choices=sorted(FAULTS), help="run only these faults")
    args = parser.parse_args()

    eco = within_repository(args.eco)
    out = within_repository(args.out)
    if not (REPOSITORY / eco / "SHA256SUMS").exists():
        sys.exit(f"bench-fault: FAIL, no patched sources in {eco}")
    names = args.fault or list(FAULTS)
    caught = 0
    for number, name in enumerate(names, start=1):
        folder = out / name
        (REPOSITORY / folder).mkdir(parents=True, exist_ok=True)
        faulty_rtl(name, eco, folder)
        config = configuration(folder)
        print(f"bench-fault: {number} of {len(names)}, {name}, running the bench", flush=True)
        command = ["signoff", "run", str(config), "--only", "design,bench",
                   "-j", str(args.jobs), "--out", str(folder / "signoff")]
        with open(REPOSITORY / folder / "signoff.log", "w") as log:
            subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT, check=False)
        if not (REPOSITORY / folder / "signoff" / "report.json").exists():
            print(f"bench-fault: {name} FAIL, sign-off wrote no report (see {folder / 'signoff.log'})")
            continue
        caught += judge(name, folder)
    print(f"bench-fault: {caught} of {len(names)} faults caught")
    sys.exit(0 if caught == len(names) else 1)


if __name__ == "__main__":
    main()
