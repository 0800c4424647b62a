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


def main():
    parser = argparse.ArgumentParser(description="List the control registers and clock gates of a netlist as testbench probes.")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", default=[], help="RTL name of a register that reset defines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = CellLibrary(args.models)
    module = read_netlist(args.netlist)[args.top]
    lines = [f"// written by tests/xcheck/probes.py from {args.netlist}"]
    found = {name: 0 for name in args.register}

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
    gates = spare_gates = spare_flops = 0
    for instance in sorted(module.instances, key=lambda instance: instance.name):
        base = library.base(instance.master)
        spare = SPARE.match(plain(instance.name)) is not None
        if base.startswith("ICG"):
            lines.append(f'check("{instance.name}", dut.{reference(instance.name)}.GCLK);')
            gates += 1
            spare_gates += spare
        elif spare and library.directions.get(base, {}).get("QN") == "output":
            lines.append(f'check("{instance.name}", dut.{reference(instance.name)}.QN);')
            spare_flops += 1

    missing = [name for name, count in found.items() if count == 0]
    if missing:
        sys.exit(f"xcheck: FAIL, no register {', '.join(missing)} in {args.netlist}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"xcheck: {sum(found.values())} registers, {gates} clock gates ({spare_gates} of them spare) "
          f"and {spare_flops} spare flops probed in {args.netlist}")


if __name__ == "__main__":
    main()
