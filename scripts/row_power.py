#!/usr/bin/env python3
"""Power of a band of rows by cell group"""

import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import read_def, unescape  # noqa: E402

GROUPS = (
    ("clock tree", lambda name, cell: name.startswith(("clkbuf", "clkload")) or cell.startswith("ICG")),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("hold buffers", lambda name, cell: name.startswith("hold")),
    ("port buffers", lambda name, cell: name.startswith(("input", "output"))),
    ("R1 registers", lambda name, cell: name.startswith("r1_")),
    ("u_bypass", lambda name, cell: name.startswith("u_bypass")),
)


def say(text):
    print(f"row_power: {text}", flush=True)


def group_of(name, cell):
    for group, match in GROUPS:
        if match(name, cell):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--rows", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="band of cell origins, um")
    parser.add_argument("--span", nargs=2, type=float, metavar=("X0", "X1"), help="part of the band, um")
    parser.add_argument("--run", required=True, help="name of the run that made the inputs")
    args = parser.parse_args()

    # Read the layout and the power of every instance
    layout = read_def(args.def_file)
    power = {}
    with open(args.power) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            power[unescape(row["instance"])] = float(row["total_w"])
    say(f"{args.run}: {len(layout.components)} cells, {len(power)} with power")
    missing = [name for name in layout.components if name not in power]
    if len(missing) > len(layout.components) // 2:
        say(f"FAIL, {len(missing)} cells of the DEF have no power")
        sys.exit(1)

    # Add up the band by group
    y0, y1 = args.rows
    x0, x1 = args.span or (float("-inf"), float("inf"))
    total = defaultdict(float)
    count = defaultdict(int)
    clocks = []
    for name, cell in layout.components.items():
        if not (y0 <= cell.y < y1 and x0 <= cell.x < x1):
            continue
        group = group_of(name, cell.master)
        total[group] += power.get(name, 0.0)
        count[group] += 1
        if group == "clock tree":
            clocks.append((cell.x, name, cell.master, power.get(name, 0.0)))
    band = f"y {y0} to {y1} um" + (f", x {x0} to {x1} um" if args.span else "")
    say(f"{args.run}: {band}, {sum(total.values()) * 1e3:.3f} mW")
    for group in sorted(total, key=lambda key: -total[key]):
        say(f"  {group}: {count[group]} cells, {total[group] * 1e6:.1f} uW")
    for x, name, master, watts in sorted(clocks):
        say(f"  clock cell {name} {master} at x {x:.2f} um, {watts * 1e6:.1f} uW")


if __name__ == "__main__":
    main()
