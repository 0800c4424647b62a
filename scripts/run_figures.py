#!/usr/bin/env python3
"""Release figures of one make signoff run"""

import argparse
import glob
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import PHYSICAL, read_def, read_lef  # noqa: E402

LEVELS = ("vmul_tile", "vmul_top")
SPARE = re.compile(r"^spare_\d+_")
ROW = 0.27


def fail(message):
    print(f"run_figures: FAIL, {message}")
    sys.exit(1)


def read_report(build, level):
    path = f"{build}/signoff/{level}/report.json"
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as text:
        return json.load(text)


def hold(figures, corner):
    values = [figures.get(f"hold_slack_{mode}_{corner}_ns") for mode in ("func", "shift")]
    if None in values:
        fail(f"no hold slack at {corner}")
    return 1000 * min(values)


def drops(report, build, level):
    found = {}
    for item in report["checks"]["ir"]["items"]:
        rail = item["name"].split("/")[-1]
        found[rail] = float(item["text"].split()[0])
    for rail in ("VDD", "VSS"):
        path = f"{build}/signoff/{level}/ir/{rail}.voltage.csv"
        if rail not in found or not os.path.exists(path):
            fail(f"no {rail} drop for {level}")
        with open(path) as text:
            next(text)
            volts = [float(line.rsplit(",", 1)[1]) for line in text if line.strip()]
        median = statistics.median(0.7 - v if rail == "VDD" else v for v in volts)
        found[f"{rail}_median"] = 100 * median / 0.7
    return found


def overflow(build, level):
    logs = glob.glob(f"{build}/{level}/pnr/logs/asap7/{level}/base/5_1_grt.log")
    if not logs:
        fail(f"no global routing log for {level}")
    with open(logs[0]) as text:
        lines = re.findall(r"Overflow: (\d+) tracks", text.read())
    if not lines:
        fail(f"no overflow line in {logs[0]}")
    return int(lines[-1])


def summary(path, key):
    with open(path) as text:
        match = re.search(rf"^{key} (\S+)", text.read(), re.M)
    if not match:
        fail(f"no {key} in {path}")
    return float(match.group(1))


def placed(build, level, lefs):
    layout = read_def(f"{build}/{level}/place/{level}.def")
    macros = read_lef(lefs)
    cells = [c for c in layout.components.values() if macros.get(c.master) and macros[c.master].cls == "CORE"]
    rows = sum(length * ROW for _, _, _, length in layout.rows)

    def area(group):
        return sum(macros[c.master].width * macros[c.master].height for c in group)

    spares = [c for c in cells if SPARE.match(c.name)]
    functional = [c for c in cells if not SPARE.match(c.name)]
    logic = [c for c in cells if not PHYSICAL.match(c.master)]
    return {"cells": len(logic), "spares": len(spares), "rows_um2": rows,
            "functional_pct": 100 * area(functional) / rows, "total_pct": 100 * area(cells) / rows,
            "spare_area_um2": area(spares)}


def flat(build):
    found = {}
    for mode in ("func", "shift"):
        path = f"{build}/vmul_top/flat/{mode}.summary.txt"
        if not os.path.exists(path):
            fail(f"no {path}")
        with open(path) as text:
            for line in text:
                match = re.match(rf"{mode} (setup slow|hold slow|hold fast) wns_ps (\S+)", line)
                if match:
                    key = match.group(1)
                    found[key] = min(found.get(key, 1e9), float(match.group(2)))
    if len(found) != 3:
        fail("flat timing summaries are incomplete")
    return found


def ir_sum(log):
    with open(log) as text:
        found = dict(re.findall(r"^ir_sum: (VDD|VSS) top .* sum ([\d.]+)% against", text.read(), re.M))
    if len(found) != 2:
        fail(f"no IR sum in {log}")
    return found


def power_of(build, level, pattern):
    path = f"{build}/signoff/{level}/power/instances.tsv"
    total = leakage = 0.0
    with open(path) as text:
        next(text)
        for line in text:
            name, _, internal, switching, leak, whole = line.split("\t")
            if pattern.match(name):
                total += float(whole)
                leakage += float(leak)
    return total, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--log", required=True, help="the run's make log")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(f"{args.build}/vmul_top/tile_views/vmul_tile.lef")

    figures = {"run": args.name}
    for level in LEVELS:
        report = read_report(args.build, level)
        numbers = report["figures"]
        level_figures = {
            "verdict": report.get("verdict", "?"),
            "setup_ss_ps": 1000 * numbers["setup_slack_func_SS_ns"],
            "hold_ss_ps": hold(numbers, "SS"), "hold_tt_ps": hold(numbers, "TT"), "hold_ff_ps": hold(numbers, "FF"),
            "tns_ps": summary(f"{args.build}/{level}/final/{level}.summary", "setup_tns_ps"),
            "overflow": overflow(args.build, level),
            "router_violations": numbers["router_violations"], "deck_markers": numbers["drc_violations"],
            "power_mw": numbers["power_mw"], "leakage_mw": numbers["leakage_power_mw"],
            "final_cells": summary(f"{args.build}/{level}/final/{level}.summary", "cells"),
        }
        level_figures.update(drops(report, args.build, level))
        level_figures.update(placed(args.build, level, lefs))
        spare_power, spare_leakage = power_of(args.build, level, SPARE)
        level_figures["spare_power_uw"] = 1e6 * spare_power
        level_figures["spare_leakage_uw"] = 1e6 * spare_leakage
        figures[level] = level_figures
    figures["flat"] = flat(args.build)
    figures["ir_sum_pct"] = ir_sum(args.log)
    print(json.dumps(figures, indent=1, default=str))


if __name__ == "__main__":
    main()
