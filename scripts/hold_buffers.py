#!/usr/bin/env python3
"""Hold buffers of a routed netlist, by cause."""

import argparse
import bisect
import collections
import fnmatch
import re
import sys

from layout_db import Unreadable, read_lefs

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)"
                   r"|([A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#])", re.S)
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")

# A chain with ends of several causes is counted once, under the first of them in this order.
CLASSES = (
    ("sram", "SRAM inputs"),
    ("scan", "scan hops"),
    ("port", "top ports"),
    ("hop", "tile chain hops"),
    ("tile", "tile inputs from top logic"),
    ("other", "others"),
)


class Unparsed(Exception):
    pass


# Read the netlist

def tokens(path):
    with open(path) as handle:
        text = handle.read()
    starts = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = bisect.bisect_right(starts, position)
            raise Unparsed(f"{path}:{line}: unparsed text: {text[starts[line - 1]:].splitlines()[0][:100]}")
        if match.group(1) or match.group(2):
            word = match.group(1)[1:] if match.group(1) else match.group(2)
            found.append((word, bisect.bisect_right(starts, position)))
        position = match.end()
    return found, text.splitlines()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.alias = {}
        self.stream, self.lines = tokens(path)
        self.position = 0
        self.parse()

    def fail(self, message, line=None):
        if line is None:
            line = self.stream[min(self.position, len(self.stream) - 1)][1] if self.stream else 1
        text = self.lines[line - 1].strip() if 0 < line <= len(self.lines) else ""
        raise Unparsed(f"{self.path}:{line}: {message}: {text[:100]}")

    def peek(self):
        return self.stream[self.position][0] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            self.fail("unexpected end of file")
        word = self.stream[self.position][0]
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            self.position -= 1
            self.fail(f"expected a number, found '{word}'")
        return int(word)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in word:
            width = int(word.split("'")[0])
            return [None] * width
        if not re.match(r"[^(){}\[\]:;,.=#]", word):
            self.position -= 1
            self.fail(f"unexpected '{word}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return self.bits(word)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind != "wire":
                self.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.position -= 1
                self.fail(f"unexpected '{separator}' in a declaration")

    def instance(self, master):
        line = self.stream[self.position - 1][1]
        name = self.take()
        if self.peek() == "#":
            self.fail("parameters are not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice", line)
        self.instances[name] = (master, pins, line)

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail("assignment of unequal widths")
                for left, right in zip(target, source):
                    if left is None:
                        self.fail("assignment to a constant")
                    if right is not None:
                        self.alias[left] = right
            elif word not in "(){}[]:;,.=#":
                self.instance(word)
            else:
                self.position -= 1
                self.fail(f"unexpected '{word}'")
        self.take("endmodule")
        if self.position != len(self.stream):
            self.fail("a second module; only flat netlists are read")


# Connect pins and nets

def base_cell(master):
    return LIBRARY_SUFFIX.sub("", master)


def pin_bits(master_pins, pin, count):
    """Bit names of a pin, most significant first, as a concatenation lists them."""
    if pin in master_pins:
        return [pin] if count == 1 else None
    indices = sorted((int(name[len(pin) + 1:-1]) for name in master_pins
                      if name.startswith(pin + "[") and name.endswith("]") and name[len(pin) + 1:-1].isdigit()),
                     reverse=True)
    if len(indices) != count:
        return None
    return [f"{pin}[{index}]" for index in indices]


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}

        def resolve(net):
            seen = set()
            while net in netlist.alias and net not in seen:
                seen.add(net)
                net = netlist.alias[net]
            return net

        for port, kind in netlist.ports.items():
            for bit in netlist.bits(port):
                if kind == "input":
                    self.drivers[resolve(bit)] = ("port", bit)
                elif kind == "output":
                    self.loads[resolve(bit)].append(("port", bit))
        for name, (master, pins, line) in netlist.instances.items():
            if master not in masters:
                netlist.fail(f"no LEF macro {master}", line)
            master_pins = masters[master]["pins"]
            inputs, outputs = [], []
            for pin, nets in pins.items():
                names = pin_bits(master_pins, pin, len(nets)) if nets else []
                if names is None:
                    netlist.fail(f"pin {pin} of {master} does not take {len(nets)} bits", line)
                for bit, net in zip(names, nets):
                    if net is None:
                        continue
                    net = resolve(net)
                    direction = master_pins[bit]
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            netlist.fail(f"net {net} has a second driver {name}/{bit}", line)
                        self.drivers[net] = (name, bit)
                        outputs.append((bit, net))
                    elif direction == "INPUT":
                        self.loads[net].append((name, bit))
                        inputs.append((bit, net))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def is_buffer(self, instance):
        return (instance in self.inputs and len(self.inputs[instance]) == 1 and len(self.outputs[instance]) == 1
                and BUFFER.match(base_cell(self.master(instance))) is not None)


# Trace the hold chains

class Chain:
    def __init__(self, root):
        self.root = root
        self.buffers = []
        self.ends = []
        self.source = None
        self.sinks = []
        self.cause = None
        self.destination = None
        self.source_kind = None
        self.group = None


def trace_chains(design, holds):
    chains = []
    for name in sorted(holds):
        _, net = design.inputs[name][0]
        driver = design.drivers.get(net)
        if driver and driver[0] in holds:
            continue
        chain = Chain(name)
        waiting = [name]
        while waiting:
            buffer = waiting.pop()
            chain.buffers.append(buffer)
            _, out = design.outputs[buffer][0]
            for load in design.loads.get(out, ()):
                if load[0] in holds:
                    waiting.append(load[0])
                else:
                    chain.ends.append(load)
        chains.append(chain)
    return chains


# Look through buffers and inverters at both ends of a chain. The repair may split one chain around the
# inverter that restores the polarity of a scan flop's QN, or end it on a port buffer.
def real_source(design, net):
    """The pin or port that drives a net, through buffers and inverters."""
    seen = set()
    while True:
        driver = design.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port" or not design.is_buffer(driver[0]) or driver[0] in seen:
            return driver
        seen.add(driver[0])
        net = design.inputs[driver[0]][0][1]


def real_sinks(design, load, memo):
    """The pins and ports that a load reaches, through buffers and inverters."""
    if load[0] == "port" or not design.is_buffer(load[0]):
        return (load,)
    net = design.outputs[load[0]][0][1]
    if net in memo:
        return memo[net]
    memo[net] = ()
    found = []
    for next_load in design.loads.get(net, ()):
        found.extend(real_sinks(design, next_load, memo))
    memo[net] = tuple(dict.fromkeys(found))
    return memo[net]


# Sort the chains by cause

class Kinds:
    def __init__(self, design, sram_pattern, tile_master):
        self.design = design
        self.sram_pattern = sram_pattern
        self.tile_master = tile_master

    def is_sram(self, instance):
        return instance in self.design.inputs and fnmatch.fnmatch(self.design.master(instance), self.sram_pattern)

    def is_tile(self, instance):
        return instance in self.design.inputs and self.design.master(instance) == self.tile_master

    def source(self, pin):
        instance, name = pin
        if instance == "undriven":
            return "undriven"
        if instance == "port":
            return "input port"
        if self.is_sram(instance):
            return "SRAM output"
        if self.is_tile(instance):
            return "tile " + re.sub(r"\[\d+\]$", "", name)
        cell = base_cell(self.design.master(instance))
        if REGISTER.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "clock gate"
        if TIE.match(cell):
            return "tie cell"
        return "logic"

    def sink(self, pin):
        instance, name = pin
        if instance == "port":
            return "output port"
        if self.is_sram(instance):
            return "SRAM input"
        if self.is_tile(instance):
            return "tile input"
        cell = base_cell(self.design.master(instance))
        if REGISTER.match(cell):
            return {"SI": "register SI", "SE": "register SE", "D": "register D"}.get(name, "register reset")
        if CLOCK_GATE.match(cell):
            return "clock gate enable"
        return "logic input"

    def classify(self, chain):
        source = chain.source
        sinks = chain.sinks
        sink_kinds = [self.sink(pin) for pin in sinks]
        tile_pin = [pin for pin, kind in zip(sinks, sink_kinds) if kind == "tile input"]

        def pick(kind):
            return next(pin for pin, found in zip(sinks, sink_kinds) if found == kind)

        if "SRAM input" in sink_kinds:
            return "sram", pick("SRAM input")
        scan_sinks = [pin for pin, kind in zip(sinks, sink_kinds)
                      if kind == "register SI" or (kind == "tile input" and pin[1].startswith("scan_in"))
                      or (kind == "output port" and pin[1].startswith("scan_out"))]
        if scan_sinks:
            return "scan", scan_sinks[0]
        if (source[0] == "port" and source[1].startswith("scan_in")) or \
                (self.is_tile(source[0]) and source[1].startswith("scan_out")):
            return "scan", sinks[0]
        if "output port" in sink_kinds:
            return "port", pick("output port")
        if source[0] == "port":
            return "port", sinks[0]
        if tile_pin and self.is_tile(source[0]):
            return "hop", tile_pin[0]
        if tile_pin:
            return "tile", tile_pin[0]
        return "other", sinks[0]


def bus_key(design, pin):
    instance, name = pin
    name = re.sub(r"\[\d+\]$", "[*]", name)
    if instance == "port":
        return name
    if instance in design.inputs and design.masters[design.master(instance)]["class"].startswith("CORE"):
        instance = re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", instance)
    return f"{instance}/{name}"


# Report

def report(design, chains, holds, classes, rows, out):
    masters = design.masters
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    macro_count = 0
    for master, _, _ in design.netlist.instances.values():
        area = masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"].startswith("CORE"):
            cell_area += area
            cell_count += 1
        else:
            macro_area += area
            macro_count += 1

    def area(buffers):
        return sum(masters[design.master(name)]["width"] * masters[design.master(name)]["height"] for name in buffers)

    hold_area = area(holds)
    out(f"Top {design.netlist.module}: {cell_count} standard cells of {cell_area:.1f} um2, "
        f"{macro_count} macros of {macro_area:.1f} um2")
    out(f"Hold buffers: {len(holds)} ({100.0 * len(holds) / cell_count:.1f}% of the cells), {hold_area:.1f} um2 "
        f"({100.0 * hold_area / cell_area:.1f}% of the standard-cell area), in {len(chains)} chains")
    masters_used = collections.Counter(design.master(name) for name in holds)
    out("Hold buffer cells: " + ", ".join(f"{master} {count}" for master, count in masters_used.most_common()))
    lengths = collections.Counter(len(chain.buffers) for chain in chains)
    out("Chain length (buffers: chains): " + ", ".join(f"{length}: {lengths[length]}" for length in sorted(lengths)))
    out("")

    out(f"{'Cause':<26} {'Buffers':>8} {'Chains':>7} {'Area um2':>9} {'Cell area':>9} {'Buffers/chain':>13}")
    for key, title in classes:
        members = [chain for chain in chains if chain.cause == key]
        buffers = [name for chain in members for name in chain.buffers]
        share = 100.0 * area(buffers) / cell_area
        per_chain = len(buffers) / len(members) if members else 0.0
        out(f"{title:<26} {len(buffers):>8} {len(members):>7} {area(buffers):>9.1f} {share:>8.2f}% {per_chain:>13.2f}")
    out(f"{'all':<26} {len(holds):>8} {len(chains):>7} {hold_area:>9.1f} {100.0 * hold_area / cell_area:>8.2f}%"
        f" {len(holds) / len(chains):>13.2f}")

    for key, title in classes:
        members = [chain for chain in chains if chain.cause == key]
        if not members:
            continue
        out("")
        total = sum(len(chain.buffers) for chain in members)
        out(f"{title}: {total} buffers in {len(members)} chains")
        sources = collections.Counter()
        groups = collections.Counter()
        for chain in members:
            sources[chain.source_kind] += len(chain.buffers)
            groups[chain.group] += len(chain.buffers)
        out("  from: " + ", ".join(f"{kind} {count}" for kind, count in sources.most_common()))
        if key == "other":
            out("  groups (source to sink):")
            for group, count in groups.most_common(rows):
                out(f"    {count:>7}  {group}")
        destinations = collections.defaultdict(lambda: [0, 0, set()])
        for chain in members:
            entry = destinations[bus_key(design, chain.destination)]
            entry[0] += len(chain.buffers)
            entry[1] += 1
            entry[2].add(chain.destination)
        out(f"  top {rows} destinations, bus bits merged (buffers, chains, pins):")
        ranked = sorted(destinations.items(), key=lambda item: (-item[1][0], item[0]))
        for name, (count, chain_count, pins) in ranked[:rows]:
            out(f"    {count:>7} {chain_count:>6} {len(pins):>5}  {name}")


def main():
    parser = argparse.ArgumentParser(description="Count a routed netlist's hold buffers by cause.")
    parser.add_argument("netlist", help="routed Verilog netlist, flat")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of cells and macros, repeatable")
    parser.add_argument("--hold-name", default=r"hold\d+",
                        help="instance name of a hold buffer, a regular expression (the repair names them holdN)")
    parser.add_argument("--sram", default="fakeram*", help="SRAM masters (glob)")
    parser.add_argument("--tile", default="rpc_tile", help="tile master")
    parser.add_argument("--rows", type=int, default=10, help="destinations listed per cause")
    parser.add_argument("--report", help="also write the table to this file")
    args = parser.parse_args()

    # Read the cells, macros and netlist
    try:
        masters = {}
        for path in args.lef:
            found = read_lefs([path])
            print(f"hold buffers: {path}: {len(found)} macros", flush=True)
            masters.update(found)
        print(f"hold buffers: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist)
        print(f"hold buffers: module {netlist.module}, {len(netlist.instances)} instances, "
              f"{len(netlist.ports)} ports", flush=True)
        design = Design(netlist, masters)
    except (OSError, Unreadable, Unparsed) as error:
        print(f"FAIL {error}")
        return 1

    # Find the hold buffers
    pattern = re.compile(args.hold_name + "$")
    holds = {name for name in netlist.instances if pattern.match(name)}
    if not holds:
        print(f"FAIL no hold buffer in {args.netlist} (instance names matching {args.hold_name})")
        return 1
    odd = sorted(name for name in holds if not design.is_buffer(name))
    if odd:
        print(f"FAIL {len(odd)} hold instances are not buffers, such as {odd[0]} ({design.master(odd[0])})")
        return 1
    print(f"hold buffers: {len(holds)} instances named {args.hold_name}", flush=True)

    # Trace the chains and sort them by cause
    chains = trace_chains(design, holds)
    traced = sum(len(chain.buffers) for chain in chains)
    if traced != len(holds):
        print(f"FAIL {len(holds) - traced} hold buffers are in no chain (a loop of hold buffers)")
        return 1
    print(f"hold buffers: {len(chains)} chains", flush=True)

    kinds = Kinds(design, args.sram, args.tile)
    memo = {}
    for chain in chains:
        chain.source = real_source(design, design.inputs[chain.root][0][1])
        chain.sinks = list(dict.fromkeys(pin for end in chain.ends for pin in real_sinks(design, end, memo)))
        if not chain.sinks:
            print(f"FAIL hold chain at {chain.root} reaches no load")
            return 1
        chain.cause, chain.destination = kinds.classify(chain)
        chain.source_kind = kinds.source(chain.source)
        sink_kinds = sorted(set(kinds.sink(pin) for pin in chain.sinks))
        chain.group = f"{chain.source_kind} to {', '.join(sink_kinds)}"
    print(f"hold buffers: sorted {len(chains)} chains by cause", flush=True)
    print("")

    # Print the table and keep a copy
    lines = []

    def out(line):
        print(line)
        lines.append(line)

    report(design, chains, holds, CLASSES, args.rows, out)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"\nhold buffers: table written to {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
