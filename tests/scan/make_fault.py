#!/usr/bin/env python3
# Faulty netlist copy for the scan shift check

import argparse
import re
import sys
from pathlib import Path

from netlist import Parser, plain
from trace_chains import read_record


def pin_span(text, instance, pin):
    """Offsets of the expression that one pin of an instance is connected to."""
    block = text[instance.start:instance.end]
    match = re.search(r"\.%s\s*\(" % re.escape(pin), block)
    if match is None:
        raise ValueError(f"{instance.name} has no pin {pin}")
    start = instance.start + match.end()
    depth = 1
    position = start
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return start, position - 1


def bit_span(text, instance, pin, bit):
    """Offsets of one bit's net inside a bus pin's concatenation."""
    start, end = pin_span(text, instance, pin)
    inner = text[start:end].strip()
    if not inner.startswith("{"):
        raise ValueError(f"{instance.name}.{pin} is not connected bit by bit")
    opening = text.index("{", start)
    elements = []
    position = opening + 1
    for piece in text[opening + 1:text.index("}", opening)].split(","):
        elements.append((position + len(piece) - len(piece.lstrip()), position + len(piece.rstrip())))
        position += len(piece) + 1
    return elements[len(elements) - 1 - bit]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with scan links cut or swapped.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="the stitch's chains, to pick the flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, action="append", default=[], help="chain whose middle link is cut")
    parser.add_argument("--swap", type=int, action="append", default=[], help="chain in which two links are swapped")
    parser.add_argument("--swap-pins", nargs=2, metavar="INSTANCE:PIN[BIT]", help="two block pins whose nets are swapped")
    parser.add_argument("--splice", nargs=2, action="append", default=[], metavar=("SPARE", "CHAIN:INDEX"),
                        help="spare flop moved or spliced after a recorded flop, with that flop's scan enable")
    args = parser.parse_args()

    # Find the instances by name
    text = Path(args.netlist).read_text()
    modules = Parser(text).modules()
    if len(modules) != 1:
        sys.exit(f"scan-fault: expected one module in {args.netlist}, found {len(modules)}")
    module = next(iter(modules.values()))
    instances = {plain(instance.name): instance for instance in module.instances}
    chains = read_record(args.record)
    edits = []

    # Cut the link into the middle flop
    for chain in args.cut:
        flops = chains[f"scan_in[{chain}]"]["flops"]
        victim = instances[flops[len(flops) // 2]]
        edits.append((*pin_span(text, victim, "SI"), ""))
        print(f"scan-fault: chain {chain}, cut the link into flop {len(flops) // 2} of {len(flops)} ({victim.name})")

    # Swap the links into the flops a quarter and three quarters along
    for chain in args.swap:
        flops = chains[f"scan_in[{chain}]"]["flops"]
        first = instances[flops[len(flops) // 4]]
        second = instances[flops[3 * len(flops) // 4]]
        first_span = pin_span(text, first, "SI")
        second_span = pin_span(text, second, "SI")
        edits.append((*first_span, text[second_span[0]:second_span[1]]))
        edits.append((*second_span, text[first_span[0]:first_span[1]]))
        print(f"scan-fault: chain {chain}, swapped the links into flops {len(flops) // 4} and {3 * len(flops) // 4} of {len(flops)}")

    # Swap two bits of block pins
    if args.swap_pins:
        spans = []
        for spec in args.swap_pins:
            name, pin = spec.split(":")
            pin_name, bit = re.match(r"(\w+)\[(\d+)\]$", pin).groups()
            spans.append(bit_span(text, instances[name], pin_name, int(bit)))
        edits.append((*spans[0], text[spans[1][0]:spans[1][1]]))
        edits.append((*spans[1], text[spans[0][0]:spans[0][1]]))
        print(f"scan-fault: swapped the nets on {args.swap_pins[0]} and {args.swap_pins[1]}")

    # Splice spare flops after recorded flops, taking each off its old place first
    for number, (spare_name, place) in enumerate(args.splice):
        chain, index = (int(word) for word in place.split(":"))
        flops = chains[f"scan_in[{chain}]"]["flops"]
        spare = instances[spare_name]
        before = instances[flops[index]]
        after = instances[flops[index + 1]]
        output = pin_span(text, spare, "QN") if "QN" in spare.pins else None
        output_net = text[output[0]:output[1]] if output else f"fault_spare_link_{number}"
        old_next = [instance for instance in module.instances if output and instance.pins.get("SI")
                    and text[slice(*pin_span(text, instance, "SI"))].strip() == output_net.strip()]
        touched = [spare.name, before.name, after.name] + [instance.name for instance in old_next]
        if len(set(touched)) != len(touched):
            sys.exit(f"scan-fault: {spare_name} is already next to flop {index} of chain {chain}")
        spare_input = pin_span(text, spare, "SI")
        for instance in old_next:
            edits.append((*pin_span(text, instance, "SI"), text[spare_input[0]:spare_input[1]]))
            print(f"scan-fault: took {spare_name} off its chain, {instance.name} follows its old predecessor")
        after_input = pin_span(text, after, "SI")
        edits.append((*spare_input, text[after_input[0]:after_input[1]]))
        edits.append((*after_input, output_net))
        edits.append((*pin_span(text, spare, "SE"), text[slice(*pin_span(text, before, "SE"))]))
        if output is None:
            closing = text.rindex(")", spare.start, spare.end)
            edits.append((closing, closing, f",\n    .QN({output_net})"))
        print(f"scan-fault: chain {chain}, spliced {spare_name} after flop {index} of {len(flops)} ({before.name})")

    if not edits:
        sys.exit("scan-fault: no fault asked for")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).write_text(text)
    print(f"scan-fault: wrote {args.out}")


if __name__ == "__main__":
    main()
