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


def flat(folder):
    found = {}
    for mode in ("func", "shift"):
        path = f"{folder}/{mode}.summary.txt"
        if not os.path.exists(path):
            fail(f"no {path}")
        with open(path) as text:
            for line in text:
                match = re.match(rf"{mode} (setup slow|hold slow|hold fast) wns_ps (\S+)", line)
                if match:
                    key = match.group(1)
                    found[key] = min(found.get(key, 1e9), float(match.group(2)))
                    found[f"{mode} {key}"] = float(match.group(2))
    if len(found) != 9:
        fail(f"flat timing summaries in {folder} are incomplete")
    return found


def slacks(figures):
    """Setup and hold of each mode and corner, in ps."""
    found = {}
    for mode in ("func", "shift"):
        for check, corners in (("setup", ("SS",)), ("hold", ("SS", "TT", "FF"))):
            for corner in corners:
                key = f"{check}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"no {key}")
                found[f"{check}_{mode}_{corner.lower()}_ps"] = 1000 * figures[key]
    return found


def frozen(report):
    """What the frozen check counted, for a change judged against a release."""
    check = report["checks"].get("frozen")
    if not check or "figures" not in check:
        return None
    return {name: figure["value"] for name, figure in check["figures"].items()}


def spare_use(path):
    """Spare cells of each cluster, taken by a change and left."""
    if not os.path.exists(path):
        fail(f"no {path}")
    clusters = {}
    cluster = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or line.startswith("#"):
                continue
            if not line.startswith(" "):
                cluster = words[0]
                clusters[cluster] = {"taken": 0, "left": 0}
            elif not words[1].startswith(("TIEHI", "TIELO")):
                clusters[cluster]["taken" if words[-1] == "taken" else "left"] += 1
    return clusters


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


def table(before_path, after_path):
    with open(before_path) as text:
        before = json.load(text)
    with open(after_path) as text:
        after = json.load(text)
    rows = []

    def value(figures, get):
        # A figure that the run did not record reads as such, never as a zero
        try:
            return get(figures)
        except (KeyError, TypeError):
            return None

    def text(figure, unit, digits):
        if figure is None:
            return "not recorded"
        if isinstance(figure, float):
            return f"{figure:.{digits}f}{unit}"
        return f"{figure}{unit}"

    def row(label, get, unit="", digits=1, higher=None):
        old, new = value(before, get), value(after, get)
        if new is None:
            fail(f"{after['run']} has no figure for {label}")
        mark = ""
        if higher is not None and isinstance(old, (int, float)):
            if (new < old) if higher else (new > old):
                mark = " (lower)" if higher else " (higher)"
        rows.append((label, text(old, unit, digits), text(new, unit, digits) + mark))

    modes = ("func", "shift") if "setup_func_ss_ps" in after["vmul_top"] else ()
    for level, name in (("vmul_tile", "Tile"), ("vmul_top", "Top")):
        row(f"{name} sign-off", lambda f: f[level]["verdict"])
        row(f"{name} setup at SS", lambda f: f[level]["setup_ss_ps"], " ps", digits=2, higher=True)
        row(f"{name} hold at SS", lambda f: f[level]["hold_ss_ps"], " ps", digits=2, higher=True)
        row(f"{name} hold at TT", lambda f: f[level]["hold_tt_ps"], " ps", digits=2, higher=True)
        row(f"{name} hold at FF", lambda f: f[level]["hold_ff_ps"], " ps", digits=2, higher=True)
        for mode in modes:
            row(f"{name} {mode} setup at SS", lambda f: f[level][f"setup_{mode}_ss_ps"], " ps", digits=2, higher=True)
            for corner in ("ss", "tt", "ff"):
                row(f"{name} {mode} hold at {corner.upper()}", lambda f: f[level][f"hold_{mode}_{corner}_ps"], " ps",
                    digits=2, higher=True)
        row(f"{name} TNS at SS", lambda f: f[level]["tns_ps"], " ps")
    row("Flat setup at SS", lambda f: f["flat"]["setup slow"], " ps", digits=1, higher=True)
    row("Flat hold at SS", lambda f: f["flat"]["hold slow"], " ps", digits=1, higher=True)
    row("Flat hold at FF", lambda f: f["flat"]["hold fast"], " ps", digits=1, higher=True)
    for mode in modes:
        for key, label in (("setup slow", "setup at SS"), ("hold slow", "hold at SS"), ("hold fast", "hold at FF")):
            row(f"Flat {mode} {label}", lambda f: f["flat"][f"{mode} {key}"], " ps", digits=1, higher=True)
    for level, name in (("vmul_tile", "Tile"), ("vmul_top", "Top")):
        row(f"{name} global routing overflow (tracks)", lambda f: f[level]["overflow"])
        row(f"{name} router violations, deck markers",
            lambda f: f"{f[level]['router_violations']}, {f[level]['deck_markers']}")
        row(f"{name} peak drop VDD, VSS at 1.0x",
            lambda f: f"{f[level]['VDD']:.3f}%, {f[level]['VSS']:.3f}%")
        row(f"{name} median drop VDD, VSS at 1.0x",
            lambda f: f"{f[level]['VDD_median']:.3f}%, {f[level]['VSS_median']:.3f}%")
        row(f"{name} power at the power virus", lambda f: f[level]["power_mw"], " mW", digits=2)
        row(f"{name} placed cells (spares among them)",
            lambda f: f"{f[level]['cells']:,} ({f[level]['spares']})")
        row(f"{name} final cells", lambda f: f"{int(f[level]['final_cells']):,}")
        row(f"{name} utilization of the rows, functional / with spares",
            lambda f: f"{f[level]['functional_pct']:.1f}% / {f[level]['total_pct']:.1f}%")
    row("IR sum at 1.25x, VDD / VSS", lambda f: f"{f['ir_sum_pct']['VDD']}% / {f['ir_sum_pct']['VSS']}%")

    # Judge a change against its release and count the spares it took
    if after["vmul_top"].get("frozen"):
        row("Top frozen: cells added, removed, resized, moved; nets rerouted",
            lambda f: "{cells_added}, {cells_removed}, {cells_resized}, {cells_moved}; {nets_rerouted}".format(
                **f["vmul_top"]["frozen"]) if f["vmul_top"].get("frozen") else None)
    for level, name in (("vmul_tile", "Tile"), ("vmul_top", "Top")):
        if "spare_use" not in after[level]:
            continue
        clusters = after[level]["spare_use"]
        for cluster in sorted(clusters, key=int):
            if clusters[cluster]["taken"]:
                row(f"{name} spare cluster {cluster}: logic cells taken, left",
                    lambda f: "{taken}, {left}".format(**f[level]["spare_use"][cluster]))
        row(f"{name} spare clusters untouched", lambda f: sum(
            1 for use in f[level]["spare_use"].values() if not use["taken"]))
        row(f"{name} spare logic cells taken, left", lambda f: "{}, {}".format(
            sum(use["taken"] for use in f[level]["spare_use"].values()),
            sum(use["left"] for use in f[level]["spare_use"].values())))

    print(f".. Written by scripts/run_figures.py --table from {before['run']} and {after['run']}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    print(f"     - {before['run']}")
    print(f"     - {after['run']}")
    for label, old, new in rows:
        print(f"   * - {label}")
        print(f"     - {old}")
        print(f"     - {new}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--table":
        table(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the run")
    parser.add_argument("--log", required=True, help="the run's make log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--top-change", help="flow variant of a metal-only change that the run signed off at the top")
    args = parser.parse_args()
    change = args.top_change
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [f"{flow_home}/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(f"{args.build}/vmul_top/tile_views/vmul_tile.lef")

    figures = {"run": args.name}
    for level in LEVELS:
        report = read_report(args.build, level)
        numbers = report["figures"]
        final = f"{args.build}/{level}/final/{level}.summary"
        results = f"{args.build}/{level}/pnr/results/asap7/{level}/base"
        if change and level == "vmul_top":
            final = f"{args.build}/{level}/{change}/{level}.summary"
            results = f"{args.build}/{level}/pnr/results/asap7/{level}/{change}"
        level_figures = {
            "verdict": report.get("verdict", "?"),
            "setup_ss_ps": 1000 * numbers["setup_slack_func_SS_ns"],
            "hold_ss_ps": hold(numbers, "SS"), "hold_tt_ps": hold(numbers, "TT"), "hold_ff_ps": hold(numbers, "FF"),
            "tns_ps": summary(final, "setup_tns_ps"),
            "overflow": overflow(args.build, level),
            "router_violations": numbers["router_violations"], "deck_markers": numbers["drc_violations"],
            "power_mw": numbers["power_mw"], "leakage_mw": numbers["leakage_power_mw"],
            "final_cells": summary(final, "cells"),
            "frozen": frozen(report),
            "spare_use": spare_use(f"{results}/spare_cells.txt"),
        }
        level_figures.update(slacks(numbers))
        level_figures.update(drops(report, args.build, level))
        level_figures.update(placed(args.build, level, lefs))
        spare_power, spare_leakage = power_of(args.build, level, SPARE)
        level_figures["spare_power_uw"] = 1e6 * spare_power
        level_figures["spare_leakage_uw"] = 1e6 * spare_leakage
        figures[level] = level_figures
    figures["flat"] = flat(f"{args.build}/vmul_top/{change + '_flat' if change else 'flat'}")
    figures["ir_sum_pct"] = ir_sum(args.log)
    print(json.dumps(figures, indent=1, default=str))


if __name__ == "__main__":
    main()
