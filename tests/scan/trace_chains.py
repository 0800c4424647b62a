#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from pathlib import Path

from netlist import CellLibrary, net_key, plain, read_netlist

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")
SPARE = re.compile(r"^spare_\d+_")


def read_record(path):
    """Chains as the stitch wrote them, keyed by scan input port."""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith(" "):
            current["flops"].append(plain(line.strip()))
            continue
        index, clock, scan_in, scan_out, length = line.split()
        current = {"label": f"{clock}.{index}", "scan_out": scan_out, "length": int(length), "flops": []}
        chains[scan_in] = current
    for scan_in, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: {scan_in} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


class Connectivity:
    """Loads and drivers of every net of one module, with assigned nets joined."""

    def __init__(self, module, modules, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.parent[self.find(left_bit)] = self.find(right_bit)
        self.loads = {}
        self.drivers = {}
        self.net_drivers = {}
        self.port_outputs = {}
        self.port_inputs = {}
        for bit, direction in module.port_bits():
            if direction == "output":
                self.port_outputs.setdefault(self.find(bit), []).append(bit)
            else:
                self.port_inputs[bit] = self.find(bit)
        for instance in module.instances:
            block = modules.get(instance.master)
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if block is not None:
                    pin_bits = block.bits(pin)
                    direction = block.directions.get(pin)
                elif library.knows(instance.master):
                    pin_bits = [pin]
                    direction = library.direction(instance.master, pin)
                else:
                    raise ValueError(f"{module.name}: no model of {instance.master} ({instance.name})")
                if len(bits) != len(pin_bits):
                    raise ValueError(f"{module.name}: {instance.name}.{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[(instance.name, pin_bit)] = net
                        self.net_drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


class Tracer:
    def __init__(self, modules, library, enable_port):
        self.modules = modules
        self.library = library
        self.enable_port = enable_port
        self.connections = {}
        self.segments = {}

    def connectivity(self, name):
        if name not in self.connections:
            self.connections[name] = Connectivity(self.modules[name], self.modules, self.library)
        return self.connections[name]

    def is_scan_flop(self, master):
        return self.library.knows(master) and self.library.direction(master, "SI") == "input"

    def is_enable(self, links, net):
        """Whether a net carries the scan enable, from its port through buffers and an even count of inverters."""
        inversions = 0
        for _ in range(64):
            if net == links.port_inputs.get(self.enable_port):
                return inversions % 2 == 0
            driver = links.net_drivers.get(net)
            if driver is None:
                return False
            instance, _ = driver
            function = self.library.function(instance.master)
            if function not in ("buffer", "inverter") or not instance.pins.get("A"):
                return False
            inversions += function == "inverter"
            net = links.find(instance.pins["A"][0])
        return False

    def successors(self, links, net):
        """Scan inputs reached from one net through buffers, inverters and gates with the scan enable."""
        found = []
        frontier = [(net, 0, 0)]
        seen = {net}
        while frontier:
            net, inversions, gates = frontier.pop()
            for port in links.port_outputs.get(net, []):
                if SCAN_OUT.match(port):
                    found.append(("port", port, inversions, gates))
            for instance, pin in links.loads.get(net, []):
                function = self.library.function(instance.master) if instance.master not in self.modules else None
                if instance.master in self.modules:
                    if SCAN_IN.match(pin):
                        found.append(("block", (instance, pin), inversions, gates))
                    continue
                if pin == "SI" and self.is_scan_flop(instance.master):
                    found.append(("flop", instance, inversions, gates))
                    continue

                # Pass an AND whose other input is the scan enable, which is 1 in shift
                passes = function in ("buffer", "inverter") and pin == "A"
                if function == "and" and pin in ("A", "B"):
                    other = instance.pins.get("B" if pin == "A" else "A")
                    passes = bool(other) and self.is_enable(links, links.find(other[0]))

                # Pass a lock-up latch between two leaves of the clock tree
                output_pin = "Y"
                if function == "latch" and pin == "D":
                    passes = True
                    output_pin = "Q"
                if not passes:
                    continue
                output = links.drivers.get((instance.name, output_pin))
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + (function == "inverter"), gates + (function == "and")))
        return found

    def segment(self, module_name, port):
        """Trace a module from one scan input port to the scan output it reaches."""
        key = (module_name, port)
        if key in self.segments:
            return self.segments[key]
        links = self.connectivity(module_name)
        result = {"flops": [], "inverters": 0, "gates": 0, "end": None, "error": None, "blocks": [], "flop_count": 0}
        net = links.port_inputs.get(port)
        if net is None:
            result["error"] = f"no input port {port}"
        visited = set()
        while net is not None:
            found = self.successors(links, net)
            if len(found) != 1:
                where = result["flops"][-1] if result["flops"] else port
                reached = ", ".join(kind for kind, _, _, _ in found) or "nothing"
                result["error"] = f"after {where} the chain reaches {reached}"
                break
            kind, target, inversions, gates = found[0]
            result["inverters"] += inversions
            result["gates"] += gates
            if kind == "port":
                result["end"] = target
                break
            if kind == "flop":
                if target.name in visited:
                    result["error"] = f"loop at {target.name}"
                    break
                visited.add(target.name)
                result["flops"].append(target.name)
                result["flop_count"] += 1
                output_pin = "QN" if self.library.direction(target.master, "QN") == "output" else "Q"
                result["inverters"] += output_pin == "QN"
                net = links.drivers.get((target.name, output_pin))
                if net is None:
                    result["error"] = f"{target.name} drives nothing"
                continue
            instance, pin = target
            inner = self.segment(instance.master, pin)
            result["blocks"].append((instance.name, pin, inner))
            if inner["error"]:
                result["error"] = f"in {instance.name}: {inner['error']}"
                break
            result["flop_count"] += inner["flop_count"]
            result["inverters"] += inner["inverters"]
            result["gates"] += inner["gates"]
            net = links.drivers.get((instance.name, inner["end"]))
            if net is None:
                result["error"] = f"{instance.name}.{inner['end']} drives nothing"
        self.segments[key] = result
        return result

    def scan_flops(self, module_name, spare=False):
        """Scan flops of a module, the stitched ones or the spares that no chain takes."""
        return [i.name for i in self.modules[module_name].instances
                if self.is_scan_flop(i.master) and bool(SPARE.match(plain(i.name))) == spare]


def read_spliced(path):
    """Spare flops that a metal-only change splices into chains, each with the flop it follows."""
    spliced = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) == 4 and words[0] == "scan" and words[2] == "after":
            spliced[plain(words[1])] = plain(words[3])
        elif len(words) != 2 or "/" not in words[0]:
            raise ValueError(f"{path} line {number} is neither 'CELL/PIN NET' nor 'scan SPARE after FLOP': {line}")
    return spliced


def compare_order(traced, recorded):
    for position, (a, b) in enumerate(zip(traced, recorded)):
        if plain(a) != b:
            return f"flop {position} is {plain(a)}, recorded {b}"
    if len(traced) != len(recorded):
        return f"{len(traced)} flops traced, {len(recorded)} recorded"
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a placed netlist against the stitch's record.")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, help="the level's own chains as stitched")
    parser.add_argument("--block", action="append", default=[], help="MODULE=RECORD of a hardened block's chains")
    parser.add_argument("--block-first", type=int, default=0, help="first scan port bit of the blocks' chains")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port, 1 in shift")
    parser.add_argument("--edits", help="edit list of a metal-only change, whose 'scan' lines name the spliced spares")
    args = parser.parse_args()

    # Read the netlists and the kit's pin directions
    library = CellLibrary(args.models)
    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
        print(f"scan-trace: read {path}")
    if args.top not in modules:
        sys.exit(f"scan-trace: FAIL, no module {args.top}")
    tracer = Tracer(modules, library, args.scan_enable)
    own = read_record(args.record)
    spliced = {}
    if args.edits:
        try:
            spliced = read_spliced(args.edits)
        except (OSError, ValueError) as fault:
            sys.exit(f"scan-trace: FAIL, {fault}")
        if not spliced:
            sys.exit(f"scan-trace: FAIL, {args.edits} splices no spare flop")
        for spare, before in spliced.items():
            print(f"scan-trace: {args.edits} splices {spare} after {before}")
    placed = {}
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        blocks[name] = read_record(path)
    block_chains = max((len(record) for record in blocks.values()), default=0)
    lanes = {}
    for instance in modules[args.top].instances:
        if instance.master in blocks:
            lanes[int(re.search(r"\[(\d+)\]", instance.name).group(1))] = instance

    # Trace every scan input port
    failures = 0
    rows = []
    covered = 0
    ports = sorted((int(SCAN_IN.match(bit).group(1)), bit) for bit, direction in modules[args.top].port_bits()
                   if direction == "input" and SCAN_IN.match(bit))
    for index, port in ports:
        trace = tracer.segment(args.top, port)
        problems = []
        if index < args.block_first or not blocks:
            record = own.get(port)
            label = record["label"] if record else "unrecorded"
            expected = record["length"] if record else None
            if record is None:
                problems.append("no chain of the stitch starts here")
            elif not trace["error"]:
                mismatch = compare_order(trace["flops"], record["flops"])
                if mismatch:
                    problems.append(mismatch)
            covered += len([name for name in trace["flops"] if not SPARE.match(plain(name))])
        else:
            lane, chain = divmod(index - args.block_first, block_chains)
            instance = lanes.get(lane)
            label = f"lane{lane}.chain{chain}"
            block_port = net_key("scan_in", chain)
            record = blocks[instance.master].get(block_port) if instance else None
            expected = record["length"] if record else None
            route = [(name, pin) for name, pin, _ in trace["blocks"]]
            if record is None:
                problems.append(f"no block chain {block_port} in lane {lane}")
            elif not trace["error"] and (route != [(instance.name, block_port)] or trace["flops"]):
                problems.append(f"routed through {route or 'no block'} and {len(trace['flops'])} top flops")
            elif not trace["error"]:
                mismatch = compare_order(trace["blocks"][0][2]["flops"], record["flops"])
                if mismatch:
                    problems.append(mismatch)
        block_flops = [flop for _, _, inner in trace["blocks"] for flop in inner["flops"]]
        spares = [plain(name) for name in trace["flops"] + block_flops if SPARE.match(plain(name))]
        own_flops = [plain(name) for name in trace["flops"]]

        # Accept a spliced spare on the level's own chain, right after the flop that the change names
        for spare in [name for name in spares if name in spliced and name in own_flops]:
            position = own_flops.index(spare)
            previous = own_flops[position - 1] if position else port
            placed[spare] = previous == spliced[spare]
            if not placed[spare]:
                problems.append(f"spliced spare {spare} follows {previous}, listed after {spliced[spare]}")
        unlisted = [name for name in spares if name not in spliced or name not in own_flops]
        if unlisted and spliced:
            problems.append(f"{len(unlisted)} spare flops on the chain that the change does not list: "
                            f"{', '.join(unlisted)}")
        elif unlisted:
            problems.append(f"{len(unlisted)} spare flops on the chain, such as {unlisted[0]}")
        if trace["error"]:
            problems.append(trace["error"])
        elif trace["end"] != net_key("scan_out", index):
            problems.append(f"ends at {trace['end']}")
        if expected is not None and not trace["error"] and trace["flop_count"] != expected:
            problems.append(f"{trace['flop_count']} flops traced, {expected} recorded")
        parity = -1 if trace["error"] else trace["inverters"] % 2
        polarity = {0: "keeps polarity", 1: "inverts", -1: "polarity unknown"}[parity]
        verdict = "FAIL" if problems else "ok"
        failures += bool(problems)
        print(f"scan-trace: {port} {label}: {trace['flop_count']} flops traced, {expected} recorded, "
              f"{trace['inverters']} inversions, {trace['gates']} enable gates, {polarity}, {verdict}"
              + (f" ({'; '.join(problems)})" if problems else ""))
        rows.append(f"{index} {expected if expected is not None else 0} {parity} {label}")

    # Find every spliced spare on a chain
    for spare, before in spliced.items():
        if spare not in placed:
            failures += 1
            print(f"scan-trace: FAIL, spliced spare {spare} on no chain of {args.top}, listed after {before}")
    if spliced and all(placed.get(spare) for spare in spliced):
        print(f"scan-trace: {', '.join(spliced)} right after the flop that {args.edits} names")

    # Check that every scan flop of the level lies on a chain
    total = len(tracer.scan_flops(args.top))
    print(f"scan-trace: {covered} of {total} scan flops of {args.top} on its own chains, "
          f"{len(tracer.scan_flops(args.top, spare=True))} spare flops counted apart"
          + (f", {len(placed)} of them spliced by the change" if spliced else ""))
    if covered != total:
        failures += 1
        print(f"scan-trace: FAIL, {total - covered} scan flops of {args.top} on no chain")
    for name in blocks:
        block_total = len(tracer.scan_flops(name))
        block_covered = sum(tracer.segment(name, port)["flop_count"] for port in blocks[name])
        print(f"scan-trace: {block_covered} of {block_total} scan flops of {name} on its chains, "
              f"{len(tracer.scan_flops(name, spare=True))} spare flops counted apart")
        if block_covered != block_total:
            failures += 1
            print(f"scan-trace: FAIL, {block_total - block_covered} scan flops of {name} on no chain")

    # Write the table for the testbench
    Path(args.table).write_text(f"# written by tests/scan/trace_chains.py: port length parity label\n"
                                + "\n".join(rows) + "\n")
    print(f"scan-trace: {len(rows)} chains, {failures} failed, table in {args.table}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
