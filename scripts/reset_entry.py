#!/usr/bin/env python3
"""Reset entry check of a gate-level netlist."""

import argparse
import collections
import gzip
import re
import sys
import time


class CheckError(Exception):
    pass


# Liberty

CHECK_TYPES = {
    "setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
    "removal_rising", "removal_falling", "skew_rising", "skew_falling", "min_pulse_width", "minimum_period",
    "nochange_high_high", "nochange_high_low", "nochange_low_high", "nochange_low_low", "non_seq_setup_rising",
    "non_seq_setup_falling", "non_seq_hold_rising", "non_seq_hold_falling",
}
ASYNC_TYPES = {"preset", "clear"}
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_\[\]]*")
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = {}
        self.buses = set()
        self.sequential = False
        self.storage = {}
        self.arcs = []
        self.roles = None

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") in ("input", "inout")]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") in ("output", "inout")]

    def classify(self):
        if self.roles is not None:
            return
        names = lambda text: set(IDENTIFIER.findall(text or "")) - {"VDD", "VSS"}
        self.roles = {}
        self.fanout = {}
        outputs = self.outputs()
        if not self.sequential:
            depends = {output: set() for output in outputs}
            for output, related, kind in self.arcs:
                if output in depends and kind not in CHECK_TYPES:
                    depends[output].update(related)
            for output in outputs:
                depends[output] |= names(self.pins[output].get("function")) & set(self.pins)
                if not depends[output]:
                    depends[output] = set(self.inputs())
            for pin in self.inputs():
                self.roles[pin] = "input"
                self.fanout[pin] = sorted(output for output in outputs if pin in depends[output])
            return
        asynchronous = names(self.storage.get("clear")) | names(self.storage.get("preset"))
        clock = names(self.storage.get("clocked_on")) | names(self.storage.get("clocked_on_also"))
        clock |= names(self.storage.get("enable"))
        data = names(self.storage.get("next_state")) | names(self.storage.get("data_in"))
        for output, related, kind in self.arcs:
            if kind in ASYNC_TYPES:
                asynchronous.update(related)
        for pin in self.inputs():
            info = self.pins[pin]
            if pin in asynchronous:
                role = "clear/preset"
            elif info.get("clock") == "true" or info.get("clock_gate_clock_pin") == "true" or pin in clock:
                role = "clock"
            elif info.get("signal_type", "").startswith("test_scan") or (pin in ("SI", "SE") and pin in data):
                role = "scan"
            elif info.get("clock_gate_enable_pin") == "true" or info.get("clock_gate_test_pin") == "true":
                role = "enable"
            elif pin in data:
                role = "data"
            else:
                role = "input"
            self.roles[pin] = role
            if role == "clear/preset":
                reached = sorted({output for output, related, kind in self.arcs
                                  if kind in ASYNC_TYPES and pin in related})
                self.fanout[pin] = reached or outputs
            else:
                self.fanout[pin] = []


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read Liberty file {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    timing = None
    for number, line in enumerate(text.split("\n"), 1):
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        tokens = LIBERTY_TOKEN.findall(line)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced closing brace")
                kind, _ = stack.pop()
                if kind in ("pin", "bus") and pin is not None and not any(k in ("pin", "bus") for k, _ in stack):
                    pin = None
                elif kind == "timing":
                    timing = None
                elif kind == "cell":
                    cell = None
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                close = tokens.index(")", index + 2) if ")" in tokens[index + 2:] else -1
                if close < 0:
                    break
                arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    name = arguments[0] if arguments else ""
                    if token in ("cell", "pin", "bus") and len(arguments) != 1:
                        raise CheckError(f"{path}:{number}: {token} group with {len(arguments)} names")
                    stack.append((token, name))
                    inside = [k for k, _ in stack[:-1]]
                    if token == "cell":
                        cell = Cell(name, macro)
                        cells.setdefault(name, cell)
                    elif cell is not None and token == "test_cell":
                        pin = None
                    elif cell is not None and token in ("pin", "bus") and not set(inside) & {"pin", "bus"}:
                        if token == "bus":
                            cell.buses.add(name)
                        pin = cell.pins.setdefault(name, {})
                        if "test_cell" in inside:
                            pin = {"test_cell_of": pin}
                    elif cell is not None and token in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                        cell.sequential = True
                    elif cell is not None and token == "timing" and pin is not None and "test_cell" not in inside:
                        timing = {"pin": stack[-2][1], "related": [], "type": "combinational"}
                        cell.arcs.append(timing)
                    index = close + 2
                    continue
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            if index + 2 < len(tokens) and tokens[index + 1] == ":":
                end = index + 2
                while end < len(tokens) and tokens[end] != ";":
                    end += 1
                value = " ".join(t.strip('"') for t in tokens[index + 2:end])
                kind = stack[-1][0] if stack else None
                if cell is not None:
                    if kind == "timing" and timing is not None:
                        if token == "related_pin":
                            timing["related"] = value.split()
                        elif token == "timing_type":
                            timing["type"] = value
                    elif kind in ("pin", "bus") and pin is not None:
                        if "test_cell_of" in pin:
                            if token == "signal_type":
                                pin["test_cell_of"][token] = value
                        else:
                            pin[token] = value
                    elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.storage[token] = value
                index = end + 1
                continue
            index += 1
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open at the end")
    for item in cells.values():
        item.arcs = [(arc["pin"], set(arc["related"]), arc["type"]) if isinstance(arc, dict) else arc
                     for arc in item.arcs]


# Netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<other>.)
""", re.S | re.X)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def tokenize(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = []
    line = 1
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f"{path}:{line}: unparsed character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token[1] == "endmodule" and token[0] == "name" and not statement:
            yield [token]
            continue
        if token[0] == "punct" and token[1] == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_netlist(path, top):
    netlist = Netlist()
    modules = []
    current = None
    for statement in split_statements(tokenize(path)):
        line = statement[0][2] if statement else 0
        words = [value for _, value, _ in statement]
        where = f"{path}:{line}"
        if not words:
            continue
        if words[0] == "endmodule":
            if current is None:
                raise CheckError(f"{where}: endmodule outside a module")
            current = None
            if len(words) > 1:
                raise CheckError(f"{where}: unparsed statement after endmodule")
            continue
        if words[0] == "module":
            if current is not None:
                raise CheckError(f"{where}: module inside a module")
            current = words[1]
            modules.append(current)
            if current == top:
                netlist.module = current
            continue
        if current is None:
            raise CheckError(f"{where}: unparsed statement outside a module: {' '.join(words[:6])}")
        if current != top:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            parse_declaration(netlist, words, where)
        elif words[0] == "assign":
            parse_assign(netlist, statement, where)
        elif statement[0][0] == "name" and len(statement) > 2 and statement[1][0] == "name" \
                and words[2] == "(":
            parse_instance(netlist, statement, where)
        else:
            raise CheckError(f"{where}: unparsed statement: {' '.join(words[:8])}")
    if current is not None:
        raise CheckError(f"{path}: module {current} has no endmodule")
    if netlist.module is None:
        raise CheckError(f"{path}: no module {top} (modules: {', '.join(modules) or 'none'})")
    return netlist, [module for module in modules if module != top]


def parse_range(words, index, where):
    if index < len(words) and words[index] == "[":
        try:
            close = words.index("]", index)
            msb, lsb = int(words[index + 1]), int(words[index + 3])
        except (ValueError, IndexError):
            raise CheckError(f"{where}: unparsed range")
        if words[index + 2] != ":" or close != index + 4:
            raise CheckError(f"{where}: unparsed range")
        return (msb, lsb), close + 1
    return None, index


def parse_declaration(netlist, words, where):
    kind = words[0]
    span, index = parse_range(words, 1, where)
    names = words[index:]
    if not names or any(name == "," for name in names[::2]) or any(name != "," for name in names[1::2]):
        raise CheckError(f"{where}: unparsed declaration")
    for name in names[::2]:
        if span is not None:
            netlist.vectors[name] = span
        if kind != "wire":
            netlist.ports[name] = kind


def bits_of(netlist, name):
    span = netlist.vectors.get(name)
    if span is None:
        return [(name, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(name, bit) for bit in range(msb, lsb + step, step)]


def parse_expression(netlist, tokens, where):
    # Give the bits most significant first, with None for a constant bit
    if not tokens:
        return []
    kind, value, _ = tokens[0]
    if value == "{":
        if tokens[-1][1] != "}":
            raise CheckError(f"{where}: unparsed concatenation")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token[1] == "{":
                depth += 1
            elif token[1] == "}":
                depth -= 1
            if token[1] == "," and depth == 0:
                bits += parse_expression(netlist, part, where)
                part = []
            else:
                part.append(token)
        return bits + parse_expression(netlist, part, where)
    if kind == "number":
        if len(tokens) != 1:
            raise CheckError(f"{where}: unparsed constant")
        width = value.split("'")[0] if "'" in value else "32"
        return [None] * int(width or 32)
    if kind != "name":
        raise CheckError(f"{where}: unparsed expression {value!r}")
    if len(tokens) == 1:
        return bits_of(netlist, value)
    words = [token[1] for token in tokens]
    try:
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [(value, int(words[2]))]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [(value, bit) for bit in range(msb, lsb + step, step)]
    except ValueError:
        pass
    raise CheckError(f"{where}: unparsed expression {' '.join(words)}")


def parse_assign(netlist, statement, where):
    words = [token[1] for token in statement]
    if "=" not in words:
        raise CheckError(f"{where}: unparsed assign")
    equal = words.index("=")
    left = parse_expression(netlist, statement[1:equal], where)
    right = parse_expression(netlist, statement[equal + 1:], where)
    if len(left) != len(right):
        raise CheckError(f"{where}: assign of {len(right)} bits to {len(left)}")
    for first, second in zip(left, right):
        if first is not None and second is not None:
            netlist.join(first, second)


def parse_instance(netlist, statement, where):
    cell = statement[0][1]
    name = statement[1][1]
    if statement[2][1] != "(" or statement[-1][1] != ")":
        raise CheckError(f"{where}: unparsed instance {name}")
    body = statement[3:-1]
    connections = []
    index = 0
    while index < len(body):
        if body[index][1] == ",":
            index += 1
            continue
        if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
            raise CheckError(f"{where}: unparsed connection in instance {name}")
        pin = body[index + 1][1]
        depth = 0
        end = index + 2
        while end < len(body):
            if body[end][1] == "(":
                depth += 1
            elif body[end][1] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if end >= len(body):
            raise CheckError(f"{where}: unbalanced connection of {name}/{pin}")
        connections.append((pin, parse_expression(netlist, body[index + 3:end], where)))
        index = end + 1
    netlist.instances.append((cell, name, connections))


# Trace

def net_name(net):
    name, bit = net
    return name if bit is None else f"{name}[{bit}]"


def stage_pattern(stage):
    return re.compile(re.escape(stage) + r"(\[0\])?(\$\S*)?")


def check_netlist(path, top, cells, blackboxes, stages):
    start = time.time()
    print(f"reading netlist {path}")
    netlist, others = parse_netlist(path, top)
    loads = collections.defaultdict(list)
    drives = collections.defaultdict(dict)
    counts = collections.Counter()
    unknown = collections.Counter()
    for cell_name, name, connections in netlist.instances:
        cell = cells.get(cell_name)
        if cell is None and cell_name not in blackboxes:
            unknown[cell_name] += 1
            continue
        kind = "black box" if cell is None else "macro" if cell.macro else \
            "sequential" if cell.sequential else "combinational"
        counts[kind] += 1
        for pin, bits in connections:
            if cell is not None:
                if cell.macro:
                    if pin not in cell.pins and pin not in cell.buses:
                        raise CheckError(f"{path}: {name} connects pin {pin}, which {cell_name} does not have")
                elif pin not in cell.pins:
                    raise CheckError(f"{path}: {name} connects pin {pin}, which {cell_name} does not have")
                elif cell.pins[pin].get("direction") not in ("input", "output", "inout"):
                    raise CheckError(f"{path}: pin {pin} of {cell_name} has no direction in its Liberty view")
                elif len(bits) > 1:
                    raise CheckError(f"{path}: {name} connects {len(bits)} bits to pin {pin}")
            if cell is not None and not cell.macro and bits and bits[0] is not None:
                drives[name][pin] = bits[0]
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                loads[netlist.find(bit)].append((cell_name, name, pin, label))
    if unknown:
        listed = ", ".join(f"{cell} ({count})" for cell, count in unknown.most_common(8))
        raise CheckError(f"{path}: instances of unknown cells: {listed}")
    outputs = {}
    for port, kind in netlist.ports.items():
        if kind in ("output", "inout"):
            for bit in bits_of(netlist, port):
                outputs[netlist.find(bit)] = net_name(bit)
    print(f"  module {top}: {len(netlist.instances)} instances ({counts['combinational']} combinational, "
          f"{counts['sequential']} sequential, {counts['macro']} macros, {counts['black box']} black boxes), "
          f"{len(netlist.ports)} ports" + (f", other modules ignored: {', '.join(others)}" if others else ""))

    failures = 0
    summary = []
    for port, stage in stages:
        if netlist.ports.get(port) != "input":
            raise CheckError(f"{path}: {port} is not an input port of {top}")
        pattern = stage_pattern(stage)
        print(f"tracing {port} forward to the first stage {stage}")
        if port in netlist.vectors:
            raise CheckError(f"{path}: {port} is a bus")
        origin = netlist.find((port, None))
        before = {origin: None}
        queue = collections.deque([origin])
        found = collections.defaultdict(list)
        gates = set()
        first_stage = []
        while queue:
            net = queue.popleft()
            if net in outputs:
                found["output port"].append((f"output port {outputs[net]}", net))
            for cell_name, name, pin, label in loads[net]:
                cell = cells.get(cell_name)
                if cell is None or cell.macro:
                    found["macro pin"].append((f"macro pin {name}/{label} ({cell_name})", net))
                    continue
                cell.classify()
                if pin not in cell.roles:
                    continue
                role = cell.roles[pin]
                where = f"{name}/{pin} ({cell_name})"
                if cell.sequential:
                    if role == "data" and pattern.fullmatch(name):
                        first_stage.append(where)
                        continue
                    found[role].append((where, net))
                    if role != "clear/preset":
                        continue
                else:
                    gates.add(name)
                for output in cell.fanout[pin]:
                    bit = drives[name].get(output)
                    if bit is None:
                        continue
                    target = netlist.find(bit)
                    if target not in before:
                        before[target] = (net, name, pin, role)
                        queue.append(target)
        asynchronous = found.pop("clear/preset", [])
        others_found = [(kind, item) for kind in sorted(found) for item in found[kind]]
        for where, net in asynchronous:
            print(f"  FAIL {port} reaches clear/preset pin {where}{route(before, net)}")
        for kind, (where, net) in others_found:
            if kind in ("macro pin", "output port"):
                print(f"  FAIL {port} reaches {where}{route(before, net)}")
            else:
                print(f"  FAIL {port} reaches {kind} pin {where}{route(before, net)}")
        if not first_stage:
            print(f"  FAIL {port} does not reach the data pin of its first stage {stage}")
        for where in first_stage:
            print(f"  first stage {where}")
        missing = 0 if first_stage else 1
        failures += len(asynchronous) + len(others_found) + missing
        print(f"  {port}: {counted(len(before), 'net')}, {counted(len(gates), 'gate')}, "
              f"{len(first_stage)} first stage, {counted(len(asynchronous), 'clear/preset pin')}, "
              f"{counted(len(others_found), 'other pin or port', 'other pins or ports')}")
        summary.append(f"{port} {len(asynchronous)} clear/preset, {len(others_found)} other, "
                       f"{len(first_stage)} first stage")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"RESET ENTRY {verdict} {path}: {counted(failures, 'failure')} ({'; '.join(summary)}) "
          f"in {time.time() - start:.1f} s")
    return failures


def counted(count, word, words=None):
    return f"{count} {word if count == 1 else words or word + 's'}"


def route(before, net):
    arcs = []
    gates = 0
    step = before.get(net)
    while step is not None:
        previous, name, pin, role = step
        if role == "clear/preset":
            arcs.append(f"{name}/{pin}")
        else:
            gates += 1
        step = before.get(previous)
    if not arcs and not gates:
        return ""
    text = f" after {counted(gates, 'gate')}"
    if arcs:
        text += " and the clear/preset arcs of " + ", ".join(reversed(arcs))
    return text


def main():
    parser = argparse.ArgumentParser(description="Trace each reset port forward through gates and "
                                     "asynchronous arcs and check that it enters only its own synchronizer.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell Liberty file")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty file of a macro")
    parser.add_argument("--blackbox", action="append", default=[], help="module without a Liberty view")
    parser.add_argument("--port", action="append", default=[], required=True,
                        help="PORT=INSTANCE, a reset port and the first stage of its synchronizer")
    args = parser.parse_args()

    try:
        stages = []
        for item in args.port:
            port, _, stage = item.partition("=")
            if not port or not stage:
                raise CheckError(f"--port {item}: give PORT=INSTANCE")
            stages.append((port, stage))

        # Read the cell libraries
        start = time.time()
        if not args.liberty:
            raise CheckError("no standard-cell Liberty file given")
        cells = {}
        print(f"reading {len(args.liberty)} standard-cell and {len(args.macro_liberty)} macro Liberty files")
        for path in args.liberty:
            read_liberty(path, cells, macro=False)
        for path in args.macro_liberty:
            read_liberty(path, cells, macro=True)
        sequential = sum(1 for cell in cells.values() if cell.sequential and not cell.macro)
        macros = sum(1 for cell in cells.values() if cell.macro)
        print(f"  {len(cells)} cells ({sequential} sequential, {macros} macros) in {time.time() - start:.1f} s")
        if sequential == 0:
            raise CheckError("the Liberty files hold no sequential cell")

        # Check each netlist
        failures = 0
        for path in args.netlists:
            failures += check_netlist(path, args.top, cells, set(args.blackbox), stages)
    except CheckError as error:
        print(f"FAIL {error}")
        print("RESET ENTRY FAIL: the check could not run")
        sys.exit(1)
    if failures:
        print(f"RESET ENTRY FAIL: {counted(failures, 'failure')} in {counted(len(args.netlists), 'netlist')}")
        sys.exit(1)
    print(f"RESET ENTRY PASS: {counted(len(args.netlists), 'netlist')}")


if __name__ == "__main__":
    main()
