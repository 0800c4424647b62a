#!/usr/bin/env python3
# Spare cell fault run of the floorplan check

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "scripts"))
from layout_files import read_def  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")


def statement(text, net):
    """Offsets of one net's statement in the NETS section."""
    start = text.index("\nNETS ")
    match = re.compile(r"^\s*- " + re.escape(net) + r"\s", re.M).search(text, start)
    if match is None:
        raise ValueError(f"no net {net} in the NETS section")
    end = re.compile(r";\s*$", re.M).search(text, match.end()).end()
    return match.start(), end


def add_member(text, net, inst, pin):
    start, _ = statement(text, net)
    head = re.compile(r"- " + re.escape(net) + r"\s").search(text, start)
    return text[:head.end()] + f"( {inst} {pin} ) " + text[head.end():]


def remove_member(text, net, inst, pin):
    start, end = statement(text, net)
    body, count = re.subn(r"\(\s*" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", text[start:end])
    if count != 1:
        raise ValueError(f"{inst}/{pin} is on {net} {count} times")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Connect a spare cell of a routed tile and expect the floorplan check to fail.")
    parser.add_argument("--final-def", required=True, help="routed tile with spare cells")
    parser.add_argument("--placed-def", required=True, help="placed tile for the check's other items")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True, help="folder of the faulty copy and the check's log")
    args = parser.parse_args()

    # Find a spare output, a tied spare input and two functional nets
    layout = read_def(args.final_def)
    pins_on = {member: net for net, members in layout.nets.items() for member in members}
    spares = sorted(name for name in layout.components if SPARE.match(name))
    print(f"spare-fault: {len(spares)} spare cells in {args.final_def}")
    output = next(((name, "Y") for name in spares if re.search(r"_(nand2|nor2|inv|buf)\w*_\d+$", name)), None)
    tied = next(((name, "A") for name in spares if re.search(r"_(nand2|nor2|inv|buf)\w*_\d+$", name)
                 and (name, "Y") != output
                 and pins_on.get((name, "A")) in (f"spare_{SPARE.match(name).group(1)}_{kind}" for kind in ("lo", "hi"))),
                None)
    if output is None or tied is None:
        sys.exit(f"spare-fault: FAIL, no spare {'output' if output is None else 'input on its tie'} "
                 f"to connect in {args.final_def}")
    functional = [net for net, members in sorted(layout.nets.items())
                  if SIMPLE.match(net) and not net.startswith("clk") and len(members) >= 2
                  and all(inst != "PIN" and not SPARE.match(inst) for inst, _ in members)
                  and any(pin == "Y" for _, pin in members)]
    if len(functional) < 2:
        sys.exit(f"spare-fault: FAIL, no functional net to connect a spare to in {args.final_def}")

    # Join the output to one net and move the input onto another
    text = Path(args.final_def).read_text()
    if output in pins_on:
        text = remove_member(text, pins_on[output], *output)
    text = add_member(text, functional[0], *output)
    print(f"spare-fault: connected {output[0]}/{output[1]} to functional net {functional[0]}")
    tie = pins_on[tied]
    text = remove_member(text, tie, *tied)
    text = add_member(text, functional[1], *tied)
    print(f"spare-fault: moved {tied[0]}/{tied[1]} from {tie} to functional net {functional[1]}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faulty = out / Path(args.final_def).name
    faulty.write_text(text)
    print(f"spare-fault: wrote {faulty}")

    # Run the check, which must name both pins in a failing spare item
    command = [str(REPOSITORY / "scripts" / "check_floorplan"), "--tile-only", "--tile-def", args.placed_def,
               "--tile-final-def", str(faulty), "--tile-lef", args.tile_lef]
    print(f"spare-fault: running {' '.join(command)}", flush=True)
    run = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True)
    (out / "check_floorplan.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if re.match(r"^check_floorplan: tile\.spare", line)]
    for line in lines:
        print(line)
    pins = [f"{output[0]}/{output[1]}", f"{tied[0]}/{tied[1]}"]
    caught = [pin for pin in pins if any(": FAIL," in line and pin in line for line in lines)]
    if run.returncode != 0 and caught == pins:
        print(f"spare-fault: PASS, the check failed (exit {run.returncode}) and named {' and '.join(pins)}")
        return 0
    missed = [pin for pin in pins if pin not in caught]
    print(f"spare-fault: FAIL, the check exited {run.returncode} and did not name {' or '.join(missed) or 'a failure'}; "
          f"log in {out / 'check_floorplan.log'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
