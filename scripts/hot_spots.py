#!/usr/bin/env python3
"""Hot spots of a level's power-virus drop maps"""

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import PHYSICAL, read_def, unescape  # noqa: E402

RAILS = ("VDD", "VSS")
CLOCK_PINS = ("CLK",)
SCAN_PINS = ("SE", "SI")


def fail(text):
    print(f"hot_spots: FAIL, {text}", flush=True)
    sys.exit(1)


def say(text):
    print(f"hot_spots: {text}", flush=True)


def read_cells(paths, cells=None):
    """Size and pin directions of every cell in the LEF files."""
    cells = {} if cells is None else cells
    for path in paths:
        if not Path(path).is_file():
            fail(f"no {path}")
        name = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"width": 0.0, "height": 0.0, "outputs": set(), "inputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    cells[name]["width"], cells[name]["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_maps(folder, supply):
    """Each rail's pin drops in volts, with place and instance."""
    maps = {}
    for rail in RAILS:
        path = Path(folder) / f"{rail}.voltage.csv"
        if not path.is_file():
            fail(f"no {path}")
        points = []
        with open(path, newline="") as text:
            for row in csv.DictReader(text):
                try:
                    volts = float(row["Voltage"])
                    x, y = float(row["X location"]), float(row["Y location"])
                    instance = unescape(row["Instance"])
                except (KeyError, ValueError, TypeError, AttributeError):
                    fail(f"{path} has a line that is not understood: {row}")
                if not all(math.isfinite(v) for v in (volts, x, y)):
                    fail(f"{path} has a value that is not finite: {row}")
                points.append((x, y, supply - volts if rail == "VDD" else volts, instance))
        if not points:
            fail(f"{path} holds no pin")
        maps[rail] = points
        say(f"read {len(points)} {rail} pins from {path}")
    return maps


def read_power(path):
    """Power of each instance in mW, from sign-off's instance table."""
    power = {}
    with open(path, newline="") as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if not header:
            fail(f"{path} is empty")
        lowered = [name.strip().lower() for name in header]
        name_column = next((i for i, name in enumerate(lowered) if name in ("instance", "name")), None)
        total_column = next((i for i, name in enumerate(lowered) if name.startswith("total")), None)
        if name_column is None or total_column is None:
            fail(f"{path} has no instance or total column in {header}")
        scale = 1e3 if "(w)" in lowered[total_column] or lowered[total_column].endswith("_w") else 1.0
        for row in rows:
            if not row or row[0].startswith("#"):
                continue
            try:
                power[unescape(row[name_column])] = float(row[total_column]) * scale
            except (IndexError, ValueError):
                fail(f"{path} has a line that is not understood: {row}")
    if not power:
        fail(f"{path} holds no instance")
    say(f"read the power of {len(power)} instances from {path}, {sum(power.values()):.2f} mW")
    return power


class Netlist:
    """Cells, their pins' nets and each net's driver, from a DEF."""

    def __init__(self, layout, cells, blocks):
        self.layout = layout
        self.cells = cells
        self.blocks = blocks
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        unknown = set()
        for net, members in layout.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    continue
                component = layout.components.get(instance)
                if component is None:
                    continue
                master = cells.get(component.master)
                if master is None:
                    unknown.add(component.master)
                    continue
                if pin in master["outputs"]:
                    self.drivers[net] = instance
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        if unknown:
            fail(f"no LEF for {len(unknown)} cells, such as {sorted(unknown)[0]}")

    def sequential(self, instance):
        master = self.cells[self.layout.components[instance].master]
        return any(pin in master["inputs"] for pin in CLOCK_PINS)

    def block(self, instance):
        return self.layout.components[instance].master in self.blocks


def unit_from_name(name, level):
    match = re.match(r"^((?:g_\w+\[\d+\]\.)?u_\w+)", name)
    return match.group(1) if match else level


def assign_units(netlist, rules, level, settings):
    """Unit of every cell: registers by name, logic by the fan-in it feeds."""
    layout = netlist.layout
    compiled = [(re.compile(rule["registers"]), rule["unit"], rule.get("own", "from name")) for rule in rules]
    units = {}
    cone_unit = {}
    for name, component in layout.components.items():
        if PHYSICAL.match(component.master):
            units[name] = "physical"
        elif name.startswith("spare_"):
            units[name] = "spare cells"
        elif netlist.block(name):
            units[name] = name
        elif netlist.sequential(name):
            units[name] = unit_from_name(name, level)
            for pattern, unit, own in compiled:
                if pattern.search(name):
                    cone_unit[name] = units[name] if unit == "from name" else unit
                    units[name] = units[name] if own == "from name" else own
                    break

    # Mark the clock tree from the registers' clock pins back
    clock_nets = set()
    for name in layout.components:
        for pin, net in netlist.inputs.get(name, ()):
            if pin in CLOCK_PINS:
                clock_nets.add(net)
    queue = deque(clock_nets)
    while queue:
        driver = netlist.drivers.get(queue.popleft())
        if driver is None or driver in units:
            continue
        units[driver] = "clock tree"
        queue.extend(net for _, net in netlist.inputs[driver])
    clock_gates = [n for n in layout.components if netlist.sequential(n)
                   and any(net in clock_nets for net in netlist.outputs.get(n, ()))]
    for name in clock_gates:
        units[name] = "clock tree"

    # Walk back from each register's data pins to the previous registers
    reached = defaultdict(Counter)
    for register, unit in cone_unit.items():
        starts = [net for pin, net in netlist.inputs[register] if pin not in CLOCK_PINS + SCAN_PINS]
        seen = set()
        queue = deque(starts)
        while queue:
            driver = netlist.drivers.get(queue.popleft())
            if driver is None or driver in seen or driver in units:
                continue
            seen.add(driver)
            reached[driver][unit] += 1
            queue.extend(net for _, net in netlist.inputs[driver])
    for name, counts in reached.items():
        units[name] = counts.most_common(1)[0][0]

    # Give the rest, scan buffers and ties among them, to the level
    for name in layout.components:
        units.setdefault(name, f"{level} (other)")

    # Split the partial products off the trees by logic depth
    pp_unit = settings.get("partial_products")
    if pp_unit:
        trees = set(settings.get("trees", ())) - {pp_unit}
        limit = settings.get("partial_product_depth", 2)
        depth = {}

        def level_of(name, stack=()):
            if name in depth:
                return depth[name]
            if units.get(name) not in trees or name in stack:
                return 0
            master = layout.components[name].master
            own = 0 if master.startswith(("BUF", "HB")) else 1
            above = [netlist.drivers.get(net) for _, net in netlist.inputs[name]]
            value = own + max((level_of(d, stack + (name,)) for d in above if d), default=0)
            depth[name] = value
            return value

        sys.setrecursionlimit(100000)
        for name in list(units):
            if units[name] in trees and level_of(name) <= limit:
                units[name] = pp_unit
    return units


class Grid:
    """Square bins over the die."""

    def __init__(self, die, size):
        self.x0, self.y0, self.x1, self.y1 = die
        self.size = size
        self.columns = max(1, math.ceil((self.x1 - self.x0) / size))
        self.rows = max(1, math.ceil((self.y1 - self.y0) / size))

    def of(self, x, y):
        column = min(self.columns - 1, max(0, int((x - self.x0) / self.size)))
        row = min(self.rows - 1, max(0, int((y - self.y0) / self.size)))
        return column, row

    def box(self, bins):
        columns = [c for c, _ in bins]
        rows = [r for _, r in bins]
        return (self.x0 + min(columns) * self.size, self.y0 + min(rows) * self.size,
                min(self.x1, self.x0 + (max(columns) + 1) * self.size),
                min(self.y1, self.y0 + (max(rows) + 1) * self.size))

    def area(self, cell):
        column, row = cell
        width = min(self.x1, self.x0 + (column + 1) * self.size) - (self.x0 + column * self.size)
        height = min(self.y1, self.y0 + (row + 1) * self.size) - (self.y0 + row * self.size)
        return width * height


def regions(bins):
    """Groups of bins that touch at an edge or a corner."""
    left = set(bins)
    groups = []
    while left:
        seed = left.pop()
        group = [seed]
        queue = deque([seed])
        while queue:
            column, row = queue.popleft()
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    near = (column + dc, row + dr)
                    if near in left:
                        left.remove(near)
                        group.append(near)
                        queue.append(near)
        groups.append(group)
    return groups


def fmt_box(box):
    return f"x {box[0]:.1f} to {box[2]:.1f}, y {box[1]:.1f} to {box[3]:.1f} um"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow_home}/platforms/asap7/lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", required=True, help="folder with the level's VDD and VSS voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--power", help="sign-off's power/instances.tsv; without it power follows cell area")
    parser.add_argument("--level", help="level name in the units file (default: the DEF's design)")
    parser.add_argument("--units", default=str(Path(__file__).with_name("hot_spot_units.toml")))
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of hardened blocks")
    parser.add_argument("--cell-lef", nargs="+",
                        default=[f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")])
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the maps, V")
    parser.add_argument("--bin", type=float, default=2.7, help="bin size, um")
    parser.add_argument("--hot", type=float, default=0.7,
                        help="a bin is hot when its worst pin reaches this share of the rail's peak")
    parser.add_argument("--run", default="", help="run name written on the pictures")
    parser.add_argument("--json", help="write the hot spots and the trees' region here")
    parser.add_argument("--picture", help="draw both rails' maps with the hot spots and the trees into this PNG")
    parser.add_argument("--scale-max", type=float, help="top of the pictures' colour scale, %% (default: the peak)")
    args = parser.parse_args()

    if not 0 < args.hot < 1:
        fail("--hot must lie between 0 and 1")
    if not args.bin > 0:
        fail("--bin must be positive")
    if not Path(args.def_file).is_file():
        fail(f"no {args.def_file}")
    if not Path(args.units).is_file():
        fail(f"no {args.units}")

    # Read the maps, the layout and the power
    maps = read_maps(args.maps, args.supply)
    cells = read_cells(args.cell_lef)
    blocks = set(read_cells(args.lef))
    cells.update(read_cells(args.lef))
    layout = read_def(args.def_file)
    if not layout.components:
        fail(f"{args.def_file} places no cell")
    level = args.level or layout.design
    with open(args.units, "rb") as text:
        settings = tomllib.load(text).get(level)
    if not settings or not settings.get("rule"):
        fail(f"{args.units} has no rules for {level}")
    say(f"read {len(layout.components)} cells and {len(layout.nets)} nets of {level} from {args.def_file}")
    netlist = Netlist(layout, cells, blocks)
    units = assign_units(netlist, settings["rule"], level, settings)

    def footprint(name):
        component = layout.components[name]
        master = cells[component.master]
        width, height = master["width"], master["height"]
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x, component.y, width, height

    if args.power:
        if not Path(args.power).is_file():
            fail(f"no {args.power}")
        power = read_power(args.power)
        missing = [n for n in layout.components if units[n] != "physical" and n not in power]
        if len(missing) > 0.02 * len(layout.components):
            fail(f"{len(missing)} placed cells have no power in {args.power}, such as {missing[0]}")
        basis = "sign-off's instance power"
    else:
        areas = {n: footprint(n)[2] * footprint(n)[3] for n in layout.components if units[n] != "physical"}
        total = sum(areas.values())
        power = {n: a / total for n, a in areas.items()}
        basis = "an estimate in proportion to cell area, no instance power given"
    say(f"power density from {basis}")

    # Spread each cell's power and area over the bins it covers
    die = layout.die
    grid = Grid(die, args.bin)
    bin_power = defaultdict(float)
    bin_area = defaultdict(float)
    bin_units = defaultdict(Counter)
    for name in layout.components:
        unit = units[name]
        if unit == "physical":
            continue
        x, y, width, height = footprint(name)
        cell = grid.of(x + width / 2, y + height / 2)
        bin_power[cell] += power.get(name, 0.0)
        bin_area[cell] += width * height
        bin_units[cell][unit] += power.get(name, 0.0)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    mean_density = sum(bin_power.values()) / die_area

    # Find the trees from their placed cells
    tree_units = set(settings.get("trees", ()))
    tree_cells = [n for n, u in units.items() if u in tree_units]
    if not tree_cells:
        fail(f"no placed cell of {', '.join(sorted(tree_units))}")
    tree_area = defaultdict(float)
    for name in tree_cells:
        x, y, width, height = footprint(name)
        tree_area[grid.of(x + width / 2, y + height / 2)] += width * height
    tree_bins = {cell for cell, area in tree_area.items() if area >= 0.5 * bin_area[cell]}
    xs = sorted(footprint(n)[0] for n in tree_cells)
    ys = sorted(footprint(n)[1] for n in tree_cells)
    cut = len(xs) // 20
    tree_box = (xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut])
    tree_power = sum(power.get(n, 0.0) for n in tree_cells)
    tree_bin_area = sum(grid.area(c) for c in tree_bins)
    tree_density = sum(bin_power[c] for c in tree_bins) / tree_bin_area if tree_bins else 0.0
    counts = Counter(units[n] for n in tree_cells)
    say(f"trees: {len(tree_cells)} cells ({', '.join(f'{u} {c}' for u, c in sorted(counts.items()))}), "
        f"{100 * tree_power / sum(bin_power.values()):.1f}% of the power; "
        f"90% of them in {fmt_box(tree_box)}; they are the most area in {len(tree_bins)} bins of "
        f"{args.bin} um, at {tree_density / mean_density:.2f} times the level's mean power density")
    clock_cells = [n for n, u in units.items() if u == "clock tree"]
    clock_over_trees = [n for n in clock_cells if grid.of(footprint(n)[0], footprint(n)[1]) in tree_bins]
    say(f"clock tree: {len(clock_cells)} cells, {len(clock_over_trees)} of them in the trees' bins")

    # Name the hot spots of each rail
    report = {"level": level, "def": args.def_file, "maps": args.maps, "power_basis": basis,
              "bin_um": args.bin, "hot_share": args.hot,
              "trees": {"box_um": tree_box, "cells": len(tree_cells),
                        "bins": sorted(tree_bins), "density_vs_mean": tree_density / mean_density},
              "rails": {}}
    for rail in RAILS:
        points = maps[rail]
        drops = [p[2] for p in points]
        median = statistics.median(drops)
        peak = max(points, key=lambda p: p[2])
        worst = defaultdict(lambda: None)
        for point in points:
            cell = grid.of(point[0], point[1])
            if worst[cell] is None or point[2] > worst[cell][2]:
                worst[cell] = point
        if median <= 0 or peak[2] <= 0:
            fail(f"{rail} map has no drop (median {median}, peak {peak[2]})")
        hot = [cell for cell, point in worst.items() if point[2] >= args.hot * peak[2]]
        spots = []
        for group in regions(hot):
            top = max((worst[c] for c in group), key=lambda p: p[2])
            area = sum(grid.area(c) for c in group)
            spot_power = sum(bin_power[c] for c in group)
            under = Counter()
            for cell in group:
                under.update(bin_units[cell])
            shares = [(u, 100 * p / spot_power) for u, p in under.most_common(4) if spot_power > 0]
            over_trees = sum(1 for c in group if c in tree_bins) / len(group)
            clock_here = sum(1 for n in clock_cells if grid.of(footprint(n)[0], footprint(n)[1]) in group)
            spots.append({
                "box_um": grid.box(group), "bins": len(group), "area_um2": area,
                "peak_pct": 100 * top[2] / args.supply, "peak_vs_median": top[2] / median,
                "peak_at": [top[0], top[1]], "peak_instance": top[3], "peak_unit": units.get(top[3], "?"),
                "density_vs_mean": spot_power / area / mean_density,
                "units": shares, "over_trees": over_trees, "clock_cells": clock_here})
        spots.sort(key=lambda s: -s["peak_pct"])
        report["rails"][rail] = {"median_pct": 100 * median / args.supply, "peak_pct": 100 * peak[2] / args.supply,
                                 "peak_instance": peak[3], "peak_at": [peak[0], peak[1]], "spots": spots}
        say(f"{rail}: peak {100 * peak[2] / args.supply:.3f}% at {peak[3]} ({peak[0]:.2f}, {peak[1]:.2f}), "
            f"median {100 * median / args.supply:.3f}%, {len(spots)} hot spots of bins at "
            f"{100 * args.hot:.0f}% of the peak or more")
        for index, spot in enumerate(spots, 1):
            units_text = ", ".join(f"{u} {share:.0f}%" for u, share in spot["units"])
            say(f"{rail} spot {index}: {fmt_box(spot['box_um'])} ({spot['bins']} bins), "
                f"peak {spot['peak_pct']:.3f}% = {spot['peak_vs_median']:.2f} x median at "
                f"{spot['peak_instance']} ({spot['peak_unit']}), power density "
                f"{spot['density_vs_mean']:.2f} x mean, {100 * spot['over_trees']:.0f}% over the trees, "
                f"{spot['clock_cells']} clock cells; power under it: {units_text}")

    # Give the rows that the hot spots of both rails span
    boxes = [spot["box_um"] for data in report["rails"].values() for spot in data["spots"]]
    report["hot_rows_um"] = [min(b[1] for b in boxes), max(b[3] for b in boxes)]
    say(f"hot spots of both rails span y {report['hot_rows_um'][0]:.2f} to {report['hot_rows_um'][1]:.2f} um, "
        f"x {min(b[0] for b in boxes):.1f} to {max(b[2] for b in boxes):.1f} um")

    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        with open(args.json, "w") as text:
            json.dump(report, text, indent=1)
        say(f"wrote {args.json}")
    if args.picture:
        draw(maps, report, grid, die, args)
    return 0


def draw(maps, report, grid, die, args):
    """Both rails' maps in percent, with the hot spots and the trees outlined."""
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    height = 7.0 * (die[3] - die[1]) / (die[2] - die[0])
    figure, axes = plt.subplots(2, 1, figsize=(7, 2 * height + 1.4), dpi=80)
    for axis, rail in zip(axes, RAILS):
        points = maps[rail]
        shown = axis.scatter([p[0] for p in points], [p[1] for p in points],
                             c=[100 * p[2] / args.supply for p in points], s=2.5, cmap="inferno", linewidths=0,
                             vmin=0.0, vmax=args.scale_max)
        box = report["trees"]["box_um"]
        axis.add_patch(Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1],
                                 fill=False, edgecolor="#19a0ff", linestyle="--", linewidth=1.0))
        for index, spot in enumerate(report["rails"][rail]["spots"], 1):
            x0, y0, x1, y1 = spot["box_um"]
            axis.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#00d060", linewidth=1.0))
            axis.text(x0, y1, str(index), color="#00a040", fontsize=7, va="bottom")
        data = report["rails"][rail]
        axis.set_title(f"{report['level']} {rail}, {args.run}\npeak {data['peak_pct']:.3f}%, "
                       f"median {data['median_pct']:.3f}%", fontsize=8)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
        bar = figure.colorbar(shown, ax=axis, shrink=0.9)
        bar.set_label("drop, % of supply at 1.0 x power", fontsize=7)
        bar.ax.tick_params(labelsize=7)
    figure.text(0.01, 0.01, "green: hot spots, dashed blue: 90% of the tree cells", fontsize=7)
    figure.tight_layout()
    Path(args.picture).parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(args.picture, metadata={"Comment": f"Generated by scripts/hot_spots.py from {args.maps}, {args.run}"})
    plt.close(figure)
    say(f"drew {args.picture}")


if __name__ == "__main__":
    sys.exit(main())
