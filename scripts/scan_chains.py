#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import collections
import glob
import os
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "module", "endmodule"}
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL|SRAM)$")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}


def base_cell(master):
    return LIBRARY_SUFFIX.sub("", master)


def read_cell_outputs(paths):
    """Output pins of every cell model, by cell name without its Vt suffix."""
    outputs = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(
                    r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?"
                    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[base_cell(match.group(1))] = names - KEYWORDS
    return outputs


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word, match.start(), match.end()


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: unexpected end of file")
        word = stream[position][0]
        if expected is not None and word != expected:
            offset = stream[position][1]
            raise NetlistError(f"{path}: expected '{expected}' but found '{word}' at offset {offset}")
        position += 1
        return word

    def peek():
        return stream[position][0] if position < len(stream) else None

    def name(word):
        return word.rstrip() if word.startswith("\\") else word

    def expression(module):
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(expression(module))
                if take() == "}":
                    return bits
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        net = name(word)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        return module.bits(net)

    while position < len(stream):
        take("module")
        module = Module(name(take()))
        take("(")
        while peek() != ")":
            word = take()
            if word != ",":
                module.ports.append(name(word))
        take(")")
        take(";")
        while peek() != "endmodule":
            start = stream[position][1]
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bounds = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    bounds = (high, low)
                while True:
                    signal = name(take())
                    if bounds:
                        module.ranges[signal] = bounds
                    if word != "wire":
                        module.directions[signal] = word
                    if take() == ";":
                        break
            elif word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                for left, right in zip(target, source):
                    instance = Instance("assign", f"assign:{left}", start)
                    instance.pins = {"Y": left, "A": right}
                    module.instances[instance.name] = instance
            else:
                instance = Instance(word, name(take()), start)
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = name(take())
                    take("(")
                    instance.pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                instance.end = stream[position - 1][2]
                if instance.name in module.instances:
                    raise NetlistError(f"{path}: instance {instance.name} appears twice in {module.name}")
                module.instances[instance.name] = instance
        take("endmodule")
        if module.name in modules:
            raise NetlistError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    return text


def connect(modules, outputs):
    """Find the driver and the loads of every net, pin by pin."""
    for module in modules.values():
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    module.drivers[bit] = ("port", bit)
                elif module.directions.get(port) == "output":
                    module.loads[bit].append(("port", bit))
        for instance in module.instances.values():
            if instance.master == "assign":
                module.drivers[instance.pins["Y"]] = (instance, "Y")
                module.loads[instance.pins["A"]].append((instance, "A"))
                continue
            child = modules.get(instance.master)
            if child is not None:
                pin_bits = {}
                for pin, bits in instance.pins.items():
                    if not bits:
                        continue
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{instance.name}.{pin} has {len(bits)} bits, "
                                           f"against {len(inner)} in {child.name}")
                    pin_bits.update(zip(inner, bits))
                instance.pins = pin_bits
                directions = {bit: child.directions[port] for port in child.ports for bit in child.bits(port)}
            else:
                cell = base_cell(instance.master)
                if cell not in outputs:
                    raise NetlistError(f"no model for cell {instance.master} ({instance.name})")
                flat = {}
                for pin, bits in instance.pins.items():
                    if len(bits) == 1:
                        flat[pin] = bits[0]
                    else:
                        high = len(bits) - 1
                        flat.update((f"{pin}[{high - index}]", bit) for index, bit in enumerate(bits))
                instance.pins = flat
                directions = {}
                for pin in flat:
                    directions[pin] = "output" if pin.split("[")[0] in outputs[cell] else "input"
            for pin, net in instance.pins.items():
                if net.startswith("1'b"):
                    continue
                if directions.get(pin) == "output":
                    if net in module.drivers:
                        other = module.drivers[net]
                        owner = other[1] if other[0] == "port" else f"{other[0].name}.{other[1]}"
                        raise NetlistError(f"net {net} of {module.name} has two drivers: "
                                           f"{owner} and {instance.name}.{pin}")
                    module.drivers[net] = (instance, pin)
                else:
                    module.loads[net].append((instance, pin))


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]

    def path(self, context, leaf):
        names = [instance.name for _, instance in context] + [leaf]
        return "/".join(names)

    def driver(self, context, module, net):
        """Step back to the cell that drives a net, leaving and entering modules as needed.

        Returns (context, module, instance, pin) or (context, module, None, description)."""
        while True:
            if net.startswith("1'b"):
                return context, module, None, f"constant {net}"
            source = module.drivers.get(net)
            if source is None:
                return context, module, None, f"undriven net {net}"
            if source[0] == "port":
                if not context:
                    return context, module, None, f"port {net}"
                parent, instance = context[-1]
                context = context[:-1]
                outer = instance.pins.get(net)
                if outer is None:
                    return context, parent, None, f"unconnected pin {instance.name}.{net}"
                module, net = parent, outer
                continue
            instance, pin = source
            child = self.modules.get(instance.master)
            if child is not None:
                context = context + ((module, instance),)
                module, net = child, pin
                continue
            return context, module, instance, pin

    def describe(self, context, found):
        instance, pin = found
        if instance is None:
            return pin
        return f"{instance.master} {self.path(context, instance.name)}.{pin}"

    def trace_chain(self, chain):
        """Follow scan_out[chain] back to a scan input port."""
        context = ()
        module = self.top
        net = f"scan_out[{chain}]"
        if net not in module.loads or ("port", net) not in module.loads[net]:
            return None, f"the top has no output scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            context, module, instance, pin = self.driver(context, module, net)
            if instance is None:
                return (flops, inversions, pin), None
            key = (tuple(id(inst) for _, inst in context), instance.name)
            if key in seen:
                return (flops, inversions, "a loop"), f"chain {chain} loops at {self.path(context, instance.name)}"
            seen.add(key)
            cell = base_cell(instance.master)
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append((context, module, instance))
                inversions += 1
                net = instance.pins.get("SI", "")
            elif BUFFER.match(cell) or instance.master == "assign":
                net = instance.pins.get("A", "")
            elif INVERTER.match(cell):
                inversions += 1
                net = instance.pins.get("A", "")
            else:
                where = self.describe(context, (instance, pin))
                return (flops, inversions, where), f"chain {chain} is driven by {where} after {len(flops)} flops"
            if not net:
                where = self.path(context, instance.name)
                return (flops, inversions, "an open pin"), f"chain {chain} has an open pin at {where}"

    def trace_source(self, context, module, net, cache, through_gates=False):
        """Where a clock or enable pin comes from: (source, cell, inversions, clock gates passed)."""
        start_key = (tuple(id(inst) for _, inst in context), id(module), net)
        if start_key in cache:
            return cache[start_key]
        inversions = 0
        gates = []
        for _ in range(1000):
            context, module, instance, pin = self.driver(context, module, net)
            if instance is None:
                result = (pin, None, inversions, gates)
                break
            cell = base_cell(instance.master)
            if BUFFER.match(cell) or instance.master == "assign":
                net = instance.pins.get("A", "")
            elif INVERTER.match(cell):
                inversions += 1
                net = instance.pins.get("A", "")
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                gates.append((context, module, instance))
                net = instance.pins.get("CLK", "")
            else:
                result = (self.describe(context, (instance, pin)), instance.master, inversions, gates)
                break
        else:
            result = ("a loop", None, inversions, gates)
        cache[start_key] = result
        return result

    def leaf_cells(self, module=None, context=()):
        module = module or self.top
        for instance in module.instances.values():
            child = self.modules.get(instance.master)
            if child is not None:
                yield from self.leaf_cells(child, context + ((module, instance),))
            else:
                yield context, module, instance


def break_chain(chains, text, chain, output):
    """Copy of the top netlist in which one flop of a chain takes its scan input from another chain."""
    def middle(number):
        flops = chains[number][0]
        return flops[len(flops) // 2]

    context, _, victim = middle(chain)
    if context:
        raise NetlistError(f"the middle flop of chain {chain} lies in {context[-1][1].name}, not in the top")
    donors = [other for other in sorted(chains) if other != chain and not middle(other)[0]]
    if not donors:
        raise NetlistError("no second chain of the top to take a scan input from")
    _, _, donor = middle(donors[0])
    old_net = victim.pins["SI"]
    new_net = donor.pins["QN"]
    statement = text[victim.start:victim.end]
    connection = re.compile(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)")
    if len(connection.findall(statement)) != 1:
        raise NetlistError(f"cannot find the SI connection of {victim.name}")

    # End an escaped name with a space
    replacement = f".SI({new_net} )" if new_net.startswith("\\") else f".SI({new_net})"
    with open(output, "w") as handle:
        handle.write(text[:victim.start] + connection.sub(lambda _: replacement, statement) + text[victim.end:])
    position = len(chains[chain][0]) // 2 + 1
    print(f"broken copy: SI of {victim.name} (flop {position} of chain {chain}) moved from {old_net} to {new_net}, "
          f"the output of {donor.name} on chain {donors[0]}, in {output}")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_out back to scan_in.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then those of its blocks")
    parser.add_argument("--top", default="rpc_top")
    parser.add_argument("--chains", type=int, help="number of chains, by default the width of scan_out")
    parser.add_argument("--clocks", default="clk,cfg_clk", help="clock ports that may clock a chain")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--cell-models", action="append", default=[],
                        help="Verilog models that give the cells' output pins (files or folders)")
    parser.add_argument("--table", help="write the traced chains here")
    parser.add_argument("--break-chain", type=int, help="also write a copy of the top with this chain broken")
    parser.add_argument("--broken-netlist", help="where the broken copy goes")
    args = parser.parse_args()

    # Read the cell models and the netlists
    model_files = []
    for entry in args.cell_models:
        model_files.extend(sorted(glob.glob(os.path.join(entry, "*.v"))) if os.path.isdir(entry) else [entry])
    if not model_files:
        print("FAIL: no cell models given")
        return 1
    for path in model_files + args.netlists:
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}")
            return 1
    outputs = read_cell_outputs(model_files)
    modules = {}
    texts = {}
    try:
        for path in args.netlists:
            texts[path] = read_netlist(path, modules)
            print(f"read {path}")
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlists[0]}")
        connect(modules, outputs)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1
    design = Design(modules, args.top)
    chain_count = args.chains
    if chain_count is None:
        chain_count = len(design.top.bits("scan_out")) if "scan_out" in design.top.ports else 0
    if chain_count == 0:
        print(f"FAIL: {args.top} has no scan_out port")
        return 1
    clocks = args.clocks.split(",")
    failures = 0

    # Trace every chain back from its scan_out
    print(f"tracing {chain_count} chains")
    chains = {}
    miswired = set()
    for chain in range(chain_count):
        traced, problem = design.trace_chain(chain)
        if traced is None:
            print(f"FAIL chain {chain}: {problem}")
            failures += 1
            continue
        flops, inversions, start = traced
        flops.reverse()
        chains[chain] = (flops, inversions)
        if problem:
            print(f"FAIL chain {chain}: {problem}")
            failures += 1
            del chains[chain]
        elif start != f"port scan_in[{chain}]":
            print(f"FAIL chain {chain}: starts at {start}, not at scan_in[{chain}] ({len(flops)} flops)")
            failures += 1
            miswired.add(chain)
        elif not flops:
            print(f"FAIL chain {chain}: no scan flop between scan_in[{chain}] and scan_out[{chain}]")
            failures += 1
            del chains[chain]

    # Find the clock of every flop on a chain
    clock_cache = {}
    gates = {}
    gated_flops = collections.Counter()
    domains = {}
    for chain, (flops, _) in sorted(chains.items()):
        found = collections.Counter()
        for context, module, flop in flops:
            source, _, inverted, passed = design.trace_source(context, module, flop.pins.get("CLK", ""),
                                                              clock_cache, through_gates=True)
            found[(source, inverted % 2)] += 1
            for gate_context, gate_module, gate in passed:
                key = design.path(gate_context, gate.name)
                gates[key] = (gate_context, gate_module, gate)
                gated_flops[key] += 1
        if len(found) == 1:
            (source, inverted), = found
            if source.startswith("port ") and source[5:] in clocks and not inverted:
                domains[chain] = source[5:]
        if chain not in domains:
            summary = ", ".join(f"{count} from {source}{' inverted' if inverted else ''}"
                                for (source, inverted), count in found.most_common())
            print(f"FAIL chain {chain}: its flops are clocked {summary}")
            failures += 1

    # Scan enable of every scan flop
    enable_cache = {}
    wrong_enables = collections.Counter()
    scan_flops = []
    plain_flops = 0
    for context, module, cell in design.leaf_cells():
        if PLAIN_FLOP.match(base_cell(cell.master)):
            plain_flops += 1
        if not SCAN_FLOP.match(base_cell(cell.master)):
            continue
        scan_flops.append(design.path(context, cell.name))
        source, _, inverted, _ = design.trace_source(context, module, cell.pins.get("SE", ""), enable_cache)
        if source != f"port {args.enable}" or inverted % 2:
            wrong_enables[source + (" inverted" if inverted % 2 else "")] += 1
    for source, count in wrong_enables.most_common():
        print(f"FAIL: {count} scan flops take SE from {source}, not from {args.enable}")
        failures += 1

    # Test enable of every clock gate on a chain's clock
    # A gate whose SE does not follow scan_en passes the clock in shift only while its functional enable is high.
    held = collections.defaultdict(lambda: [set(), set(), 0, ""])
    for key, (gate_context, gate_module, gate) in sorted(gates.items()):
        source, cell, inverted, _ = design.trace_source(gate_context, gate_module, gate.pins.get("SE", ""),
                                                        enable_cache)
        if source == f"port {args.enable}" and not inverted % 2:
            continue
        group = held[(gate_module.name, cell or source)]
        group[0].add(gate.name)
        group[1].add(design.path(gate_context, "") or args.top)
        group[2] += gated_flops[key]
        group[3] = group[3] or key
    for (module_name, source), (names, instances, flops, first) in held.items():
        copies = f" ({len(instances)} instances)" if len(instances) > 1 else ""
        print(f"FAIL: {len(names)} clock gates of {module_name}{copies} take SE from {source}, not from "
              f"{args.enable}, and clock {flops} chain flops in all (first: {first})")
        failures += 1

    # Every scan flop on exactly one chain
    placed = collections.Counter()
    for flops, _ in chains.values():
        for context, _, flop in flops:
            placed[design.path(context, flop.name)] += 1
    missing = [name for name in scan_flops if name not in placed]
    twice = [name for name, count in placed.items() if count > 1]
    if missing:
        print(f"FAIL: {len(missing)} of {len(scan_flops)} scan flops are on no chain (first: {missing[0]})")
        failures += 1
    if twice:
        print(f"FAIL: {len(twice)} scan flops are on more than one chain (first: {twice[0]})")
        failures += 1
    print(f"{len(scan_flops)} scan flops and {plain_flops} plain flops in the flat block")

    # Report each chain
    for chain, (flops, inversions) in sorted(chains.items()):
        polarity = "inverted" if inversions % 2 else "true"
        print(f"chain {chain:2d} on {domains.get(chain, '?'):7s} {len(flops):5d} flops, "
              f"{inversions - len(flops):3d} inverters, {polarity}")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("chain\tclock\tflops\tinversions\tfirst\tlast\n")
            for chain, (flops, inversions) in sorted(chains.items()):
                if chain in domains and chain not in miswired:
                    handle.write(f"{chain}\t{domains[chain]}\t{len(flops)}\t{inversions}\t"
                                 f"{design.path(flops[0][0], flops[0][2].name)}\t"
                                 f"{design.path(flops[-1][0], flops[-1][2].name)}\n")
        print(f"chain table in {args.table}")

    # Write the broken copy
    if args.break_chain is not None:
        if not args.broken_netlist or args.break_chain not in chains:
            print("FAIL: --break-chain needs --broken-netlist and a chain that was traced")
            return 1
        try:
            break_chain(chains, texts[args.netlists[0]], args.break_chain, args.broken_netlist)
        except NetlistError as error:
            print(f"FAIL: {error}")
            return 1

    if failures:
        print(f"SCAN CHAINS FAIL: {failures} problems")
        return 1
    print(f"SCAN CHAINS PASS: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
