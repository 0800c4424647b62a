#!/usr/bin/env python3
# Metal-only change fault run of the floorplan check

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "scripts"))
from layout_files import read_def, unescape  # noqa: E402
from spare_fault import add_member, remove_member  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
FLOP = re.compile(r"^SDF")
LINK_NET = "fault_spare_link"


def read_edits(path):
    pins = {}
    spliced = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "scan":
            spliced.add(unescape(words[1]))
        else:
            cell, pin = unescape(words[0]).rsplit("/", 1)
            pins[(cell, pin)] = unescape(words[1])
    return pins, spliced


def escaped(layout_text, name):
    """The DEF's own spelling of a component name."""
    spelling = name.replace("[", "\\[").replace("]", "\\]")
    return spelling if f" {spelling} " in layout_text else name


def main():
    parser = argparse.ArgumentParser(
        description="Change a copy of the changed top against its edit list and expect the floorplan check to fail.")
    parser.add_argument("--final-def", required=True, help="changed top, routed")
    parser.add_argument("--edits", required=True, help="the change's metal_edits.txt")
    parser.add_argument("--check-args", nargs=argparse.REMAINDER, required=True,
                        help="the check's other arguments, the tile's and the placed top's")
    parser.add_argument("--out", required=True, help="folder of the faulty copy and the check's log")
    args = parser.parse_args()

    # Read the layout and the list
    layout = read_def(args.final_def)
    pins_on = {member: net for net, members in layout.nets.items() for member in members}
    listed, spliced = read_edits(args.edits)
    used = {cell for cell, _ in listed if SPARE.match(cell)} | spliced
    print(f"eco-fault: {len(listed)} listed pins, {len(used)} spare cells used, in {args.edits}")

    # Pick a listed spare input, to be put back on its cluster's tie
    moved = next(((cell, pin) for (cell, pin), net in sorted(listed.items())
                  if SPARE.match(cell) and cell not in spliced and pin in ("A", "A1", "B", "B1")
                  and not re.fullmatch(r"spare_\d+_(lo|hi)", net)), None)
    if moved is None:
        sys.exit(f"eco-fault: FAIL, no listed spare input in {args.edits}")
    cluster = SPARE.match(moved[0]).group(1)
    tie = f"spare_{cluster}_lo"

    # Pick an unused spare flop and the chain link nearest it
    spare = next((name for name, c in sorted(layout.components.items())
                  if SPARE.match(name) and FLOP.match(c.master) and name not in used), None)
    if spare is None:
        sys.exit(f"eco-fault: FAIL, no unused spare flop in {args.final_def}")
    links = []
    for name, component in layout.components.items():
        if SPARE.match(name) or not FLOP.match(component.master):
            continue
        net = pins_on.get((name, "QN"))
        loads = [(inst, pin) for inst, pin in layout.nets.get(net, []) if pin == "SI"]
        if len(loads) == 1 and FLOP.match(layout.components[loads[0][0]].master):
            distance = abs(component.x - layout.components[spare].x) + abs(component.y - layout.components[spare].y)
            links.append((distance, name, net, loads[0][0]))
    if not links:
        sys.exit(f"eco-fault: FAIL, no flop-to-flop chain link in {args.final_def}")
    _, before, link, after = min(links)

    # Move the listed pin and splice the spare flop between the two chain flops
    text = Path(args.final_def).read_text()
    cell = escaped(text, moved[0])
    text = remove_member(text, escaped(text, listed[moved]), cell, moved[1])
    text = add_member(text, tie, cell, moved[1])
    print(f"eco-fault: moved {moved[0]}/{moved[1]} from listed net {listed[moved]} to {tie}")
    spare_tie = pins_on[(spare, "SI")]
    enable = escaped(text, pins_on[(before, "SE")])
    link = escaped(text, link)
    after_name = escaped(text, after)
    text = remove_member(text, spare_tie, spare, "SI")
    text = add_member(text, link, spare, "SI")
    text = remove_member(text, spare_tie, spare, "SE")
    text = add_member(text, enable, spare, "SE")
    text = remove_member(text, link, after_name, "SI")
    end = text.index("\nEND NETS")
    text = text[:end] + f"\n    - {LINK_NET} ( {spare} QN ) ( {after_name} SI ) + USE SIGNAL ;" + text[end:]
    print(f"eco-fault: spliced {spare} between {before} and {after} on net {link}, its scan enable on {enable}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faulty = out / Path(args.final_def).name
    faulty.write_text(text)
    print(f"eco-fault: wrote {faulty}")

    # Run the check, which must name the moved pin and the spliced flop
    command = [str(REPOSITORY / "scripts" / "check_floorplan"), *args.check_args, "--top-final-def", str(faulty),
               "--top-scan-def", str(faulty), "--top-metal-edits", args.edits]
    print(f"eco-fault: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    (out / "check_floorplan.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines()
             if re.match(r"^check_floorplan: top\.(scan|spare|metal_edits)", line)]
    for line in lines:
        print(line)
    wanted = {"top.metal_edits": f"{moved[0]}/{moved[1]}", "top.scan": spare, "top.spare_nets": f"{spare}/SI"}
    caught = [item for item, name in wanted.items()
              if any(line.startswith(f"check_floorplan: {item}: FAIL,") and name in line for line in lines)]
    if run.returncode != 0 and len(caught) == len(wanted):
        print(f"eco-fault: PASS, the check failed (exit {run.returncode}) and named "
              f"{', '.join(f'{name} in {item}' for item, name in wanted.items())}")
        return 0
    missed = [f"{name} in {item}" for item, name in wanted.items() if item not in caught]
    print(f"eco-fault: FAIL, the check exited {run.returncode} and did not name {' or '.join(missed) or 'a failure'}; "
          f"log in {out / 'check_floorplan.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
