#!/usr/bin/env python3
"""Equivalence job for one netlist"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_output(text, port):
    """Turn an output port of the top into a plain wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("equiv_job: no module header in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv_job: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", type=int, default=5)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--remove-port", default="scan_out")
    parser.add_argument("--hold", default="scan_en=0")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--wall", type=int, default=1200)
    args = parser.parse_args()

    # Copy the netlist without the scan outputs
    folder = Path(args.folder)
    text = Path(args.netlist).read_text()
    (folder / "in" / "net.v").write_text(strip_output(text, args.remove_port))
    print(f"equiv_job: {args.netlist} without {args.remove_port}")

    # Copy the synthesis stages as hints
    hints = folder / "in" / "stages"
    shutil.copytree(args.stages, hints, dirs_exist_ok=True)

    # Write the job
    boxes = ["in/ref.v.boxes"] if (folder / "in" / "ref.v.boxes").exists() else []
    golden = ", ".join(repr(path) for path in ["in/ref.v"] + boxes)
    candidate = ", ".join(repr(path) for path in ["in/net.v"] + boxes)
    name, value = args.hold.split("=")
    lines = [
        "input_paths:",
        f"  - [{golden}]",
        f"  - [{candidate}]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{', '.join(repr(str(Path(lib).resolve())) for lib in args.libs)}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{args.clock}]",
        f"constants: {{{name}: {value}}}",
        "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
