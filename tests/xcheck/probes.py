#!/usr/bin/env python3
# Control register probes for the reset check

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from netlist import CellLibrary, plain, read_netlist  # noqa: E402

SPARE = re.compile(r"^spare_\d+_")


def reference(name):
    """A hierarchical name that the simulator reads, escaped where it must be."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_change(path):
    """Pin edits and chain splices of a metal-only change's list."""
    edits = []
    splices = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) == 4 and fields[0] == "scan" and fields[2] == "after":
            splices.append((fields[1], fields[3]))
        elif len(fields) == 2 and "/" in fields[0]:
            cell, pin = fields[0].rsplit("/", 1)
            edits.append((cell, pin, fields[1]))
        else:
            sys.exit(f"xcheck: FAIL, line {number} of {path} not understood: {line.strip()}")
    if not edits:
        sys.exit(f"xcheck: FAIL, no pin edits in {path}")
    return edits, splices


def main():
    parser = argparse.ArgumentParser(description="List the control registers and clock gates of a netlist as testbench probes.")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", default=[], help="RTL name of a register that reset defines")
    parser.add_argument("--edits", help="edit list of a metal-only change, whose spare flops are taken")
    parser.add_argument("--probe-taken", action="store_true", help="probe the taken spare flops instead of leaving them out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.probe_taken and not args.edits:
        parser.error("--probe-taken needs --edits")

    library = CellLibrary(args.models)
    module = read_netlist(args.netlist)[args.top]
    lines = [f"// written by tests/xcheck/probes.py from {args.netlist}"]
    found = {name: 0 for name in args.register}

    # Check that the netlist carries every edit of the change
    # Cells keep their names in a metal-only change, so the released
    # netlist has every cell too, and only the pins' nets tell them apart.
    changed = set()
    if args.edits:
        edits, splices = read_change(args.edits)
        instances = {plain(instance.name): instance for instance in module.instances}
        wrong = []
        for cell, pin, net in edits:
            bits = instances[cell].pins.get(pin) if cell in instances else None
            if bits is None or [plain(bit) for bit in bits] != [net]:
                wrong.append(f"{cell}/{pin}")
        wrong += [cell for splice in splices for cell in splice if cell not in instances]
        if wrong:
            sys.exit(f"xcheck: FAIL, {args.netlist} lacks {len(wrong)} edits of {args.edits}, first {wrong[0]}")
        changed = {cell for cell, _, _ in edits} | {spare for spare, _ in splices}

    # Probe the state output of each named register
    for instance in sorted(module.instances, key=lambda instance: instance.name):
        base = library.base(instance.master)
        pins = library.directions.get(base, {})
        for name in args.register:
            if re.fullmatch(re.escape(name) + r"(\[\d+\])?\$.*", instance.name):
                output = "QN" if pins.get("QN") == "output" else "Q"
                lines.append(f'check("{name}", dut.{reference(instance.name)}.{output});')
                found[name] += 1

    # Probe every clock gate's output and every spare flop's
    # Spare gates and flops are probed, not skipped, because their inputs are
    # tied low and their clock pins run with clk, so their outputs must be
    # known from the first clock, and an unknown one shows a spare off its tie.
    # A spare flop that a metal-only change takes has left its ties and
    # holds a register of the change, which is probed only when asked for.
    gates = spare_gates = spare_flops = 0
    taken = []
    for instance in sorted(module.instances, key=lambda instance: instance.name):
        base = library.base(instance.master)
        spare = SPARE.match(plain(instance.name)) is not None
        if base.startswith("ICG"):
            lines.append(f'check("{instance.name}", dut.{reference(instance.name)}.GCLK);')
            gates += 1
            spare_gates += spare
        elif spare and library.directions.get(base, {}).get("QN") == "output":
            if plain(instance.name) in changed:
                taken.append(plain(instance.name))
                if not args.probe_taken:
                    continue
            else:
                spare_flops += 1
            lines.append(f'check("{instance.name}", dut.{reference(instance.name)}.QN);')

    missing = [name for name, count in found.items() if count == 0]
    if missing:
        sys.exit(f"xcheck: FAIL, no register {', '.join(missing)} in {args.netlist}")
    if args.probe_taken and not taken:
        sys.exit(f"xcheck: FAIL, {args.edits} takes no spare flop of {args.netlist} to probe")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"xcheck: {sum(found.values())} registers, {gates} clock gates ({spare_gates} of them spare) "
          f"and {spare_flops} spare flops probed in {args.netlist}")
    if args.edits:
        names = ", ".join(taken) if taken else "none"
        print(f"xcheck: spare flops taken by {args.edits} {'probed' if args.probe_taken else 'left out'}: {names}")


if __name__ == "__main__":
    main()
