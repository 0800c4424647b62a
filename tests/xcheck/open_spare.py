#!/usr/bin/env python3
# Copy of a netlist with one spare clock gate's enable and one spare flop's data left open

import argparse
import re
import sys
from pathlib import Path


def cut(text, instance, pin):
    """Leave one pin of one instance open, and fail unless exactly one was found."""
    pattern = re.compile(rf"(\b{re.escape(instance)} \([^;]*?\.{pin}\()[^)]*(\))", re.S)
    result, count = pattern.subn(r"\1\2", text)
    if count != 1:
        sys.exit(f"xcheck: FAIL, {instance}/{pin} found {count} times")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cluster", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    text = cut(text, f"spare_{args.cluster}_icgx1_0", "ENA")
    text = cut(text, f"spare_{args.cluster}_sdfhx1_0", "D")
    Path(args.out).write_text(text)
    print(f"xcheck: spare_{args.cluster}_icgx1_0/ENA and spare_{args.cluster}_sdfhx1_0/D left open in {args.out}")


if __name__ == "__main__":
    main()
