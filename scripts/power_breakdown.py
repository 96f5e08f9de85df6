#!/usr/bin/env python3
"""Power of the routed top, by place and kind."""

import argparse
import collections
import fnmatch
import json
import re
import statistics
import sys
import tomllib

import hold_buffers as census
from layout_db import Unreadable, read_lefs

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
SRAM_ROLES = {"fakeram_256x128": "Depth copies", "fakeram7_256x32": "Color banks"}
UNIT = re.compile(r"^(g_lane\[\d+\]\.u_depth_port|u_\w+)\.")
UNIT_LABELS = {
    "u_xbar": "u_xbar (crossbar)",
    "u_fill": "u_fill (fill broadcast)",
    "u_dispatch": "u_dispatch (dispatch)",
    "u_rob": "u_rob (reorder buffer)",
    "u_source": "u_source (source stream)",
    "g_lane[*].u_depth_port": "g_lane[*].u_depth_port (depth ports)",
    "u_band": "u_band (band control)",
    "u_frame": "u_frame (frame control)",
    "u_config": "u_config (register port)",
    "u_core_reset": "reset synchronizers and tree",
    "u_core_reset_tree": "reset synchronizers and tree",
    "u_config_reset": "reset synchronizers and tree",
}
SEVERAL = "several units, or none"
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
REPAIR_CELL = re.compile(r"^(BUF|HB)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def progress(text):
    print(f"power breakdown: {text}", file=sys.stderr, flush=True)


# Read the inputs

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}:1: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed row: {line.strip()[:100]}") from None
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                raise Failure(f"{path}:{number}: parts do not add up to the total: {line.strip()[:100]}")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        raise Failure(f"{path}: no power check with figures") from None
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Failure(f"{path}: power figures missing: {', '.join(missing)}")
    return {name: figures[name]["value"] for name in FIGURES}


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: unparsed activity: {line.strip()[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([^\s(){}:;,"\\]+)|([(){}:;,])', re.S)


def read_liberty(path):
    text = open(path).read()
    words = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unparsed Liberty text")
        if match.lastindex:
            words.append(match.group(match.lastindex).strip('"'))
        position = match.end()

    def body(index, group):
        while words[index] != "}":
            name = words[index]
            if words[index + 1] == ":":
                group.attributes[name] = words[index + 2]
                index += 4 if words[index + 3] == ";" else 3
                continue
            if words[index + 1] != "(":
                raise Failure(f"{path}: unexpected '{words[index + 1]}' after '{name}'")
            index += 2
            arguments = []
            while words[index] != ")":
                if words[index] != ",":
                    arguments.append(words[index])
                index += 1
            index += 1
            if words[index] == "{":
                child = Group(name, arguments)
                index = body(index + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = arguments
                index += 1 if words[index] == ";" else 0
        return index + 1

    # Close the file as if it were a group, so that one reader serves both
    words.append("}")
    library = Group("root", [])
    try:
        body(0, library)
    except IndexError:
        raise Failure(f"{path}: the Liberty file ends inside a group") from None
    return library.groups[0]


def energy_unit_joules(library, path):
    volts = re.fullmatch(r"1(m?)V", library.attributes.get("voltage_unit", ""))
    load = library.attributes.get("capacitive_load_unit")
    if not volts or not isinstance(load, list) or len(load) != 2 or load[1].lower() not in ("pf", "ff"):
        raise Failure(f"{path}: voltage_unit or capacitive_load_unit not read")
    voltage = 1e-3 if volts.group(1) else 1.0
    capacitance = float(load[0]) * (1e-12 if load[1].lower() == "pf" else 1e-15)
    return voltage * voltage * capacitance


def pin_energies(library, path):
    """Energy of one transition on each input pin, in joules, and whether the pin is the clock."""
    scale = energy_unit_joules(library, path)
    pins = {}
    for cell in (group for group in library.groups if group.kind == "cell"):
        for pin in (group for group in cell.groups if group.kind in ("pin", "bus")):
            energies = set()
            conditions = []
            for power in (group for group in pin.groups if group.kind == "internal_power"):
                conditions.append(power.attributes.get("when"))
                tables = [group for group in power.groups if group.kind in ("rise_power", "fall_power")]
                values = set()
                for table in tables:
                    numbers = [float(value) for item in table.attributes.get("values", [])
                               for value in item.split(",")]
                    if not numbers or len(set(numbers)) != 1:
                        raise Failure(f"{path}: energy of {cell.arguments[0]}/{pin.arguments[0]} depends on slew")
                    values.add(numbers[0])
                if len(tables) != 2:
                    raise Failure(f"{path}: {cell.arguments[0]}/{pin.arguments[0]} lacks rise or fall energy")
                energies.add(sum(values) / len(values) * scale)
            if len(energies) > 1:
                raise Failure(f"{path}: {cell.arguments[0]}/{pin.arguments[0]} has conditional energies")
            pins[pin.arguments[0]] = {
                "energy": energies.pop() if energies else 0.0,
                "clock": pin.attributes.get("clock") == "true",
                "bus": pin.kind == "bus",
                "when": [condition for condition in conditions if condition],
            }
        return cell.arguments[0], pins
    raise Failure(f"{path}: no cell")


# Follow the clock nets

class Clocks:
    def __init__(self, design, roots):
        self.design = design
        self.cells = {}
        self.sinks = {}
        for root in roots:
            if ("port", root) not in design.drivers.values():
                raise Failure(f"clock port {root} is not an input of the netlist")
            self.walk(root, root, None)

    def walk(self, net, root, gate):
        waiting = [(net, gate)]
        while waiting:
            net, gate = waiting.pop()
            for instance, pin in self.design.loads.get(net, ()):
                if instance == "port":
                    continue
                cell = census.base_cell(self.design.master(instance))
                outputs = self.design.outputs.get(instance, [])
                if CLOCK_CELL.match(cell) and len(outputs) == 1:
                    self.cells[instance] = ("buffer", root, gate)
                    waiting.append((outputs[0][1], gate))
                elif cell.startswith("ICG") and pin == "CLK":
                    self.cells[instance] = ("gate", root, gate)
                    waiting.append((outputs[0][1], instance))
                else:
                    self.sinks[instance] = (root, gate, pin)


# Attribute cells outside the units

def unit_of_name(name):
    match = UNIT.match(name)
    return re.sub(r"\[\d+\]", "[*]", match.group(1)) if match else None


class Units:
    def __init__(self, design, clocks, transparent, tile):
        self.design = design
        self.clocks = clocks
        self.transparent = transparent
        self.tile = tile
        self.gate_units = {}
        self.forward_memo = {}
        self.backward_memo = {}

        # Give an inferred clock gate the unit of the registers below it
        below = collections.defaultdict(set)
        for instance, (_, gate, _) in clocks.sinks.items():
            while gate:
                below[gate].add(unit_of_name(instance))
                gate = clocks.cells[gate][2]
        for gate, (kind, _, _) in clocks.cells.items():
            if kind == "gate":
                named = unit_of_name(gate)
                found = below[gate] - {None}
                self.gate_units[gate] = named or (found.pop() if len(found) == 1 else None)

    def anchor(self, instance):
        if instance == "port" or self.design.master(instance) == self.tile:
            return None
        if instance in self.gate_units:
            return self.gate_units[instance]
        return unit_of_name(instance)

    def forward(self, instance):
        if instance in self.forward_memo:
            return self.forward_memo[instance]
        self.forward_memo[instance] = frozenset()
        found = set()
        for _, net in self.design.outputs.get(instance, []):
            for load, _ in self.design.loads.get(net, ()):
                if load in self.transparent:
                    found |= self.forward(load)
                else:
                    found.add(self.anchor(load))
        self.forward_memo[instance] = frozenset(found - {None})
        return self.forward_memo[instance]

    def backward(self, instance):
        if instance in self.backward_memo:
            return self.backward_memo[instance]
        self.backward_memo[instance] = frozenset()
        found = set()
        for _, net in self.design.inputs.get(instance, []):
            driver = self.design.drivers.get(net)
            if driver is None:
                continue
            if driver[0] in self.transparent:
                found |= self.backward(driver[0])
            else:
                found.add(self.anchor(driver[0]))
        self.backward_memo[instance] = frozenset(found - {None})
        return self.backward_memo[instance]

    def attribute(self, instance):
        units = self.forward(instance) or self.backward(instance)
        return next(iter(units)) if len(units) == 1 else SEVERAL


# Print tables

def table(title, header, rows, widths):
    print("")
    print(title)
    print("-" * len(title))
    print("".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{width}}"
                  for index, (text, width) in enumerate(zip(header, widths))))
    for row in rows:
        print("".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{width}}"
                      for index, (text, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value:.2f}"


def family(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Break the top's sign-off power down by place and kind.")
    parser.add_argument("netlist", help="routed Verilog netlist of the top, flat")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of cells and macros, repeatable")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json of the top")
    parser.add_argument("--tile-report", required=True, help="sign-off report.json of the tile")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of an SRAM, repeatable")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--clock", action="append", help="clock port, repeatable (default clk and cfg_clk)")
    parser.add_argument("--enable-pin", default="ce_in", help="SRAM chip enable, active high")
    parser.add_argument("--hold-name", default=r"hold\d+", help="instance name of a hold buffer, a regular expression")
    parser.add_argument("--sram", default="fakeram*", help="SRAM masters (glob)")
    parser.add_argument("--tile", default="rpc_tile", help="tile master")
    parser.add_argument("--rows", type=int, default=12, help="groups of registers without a clock gate listed")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except (Failure, OSError, Unreadable, census.Unparsed, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}", flush=True)
        return 1


def breakdown(args):
    clock_ports = args.clock or ["clk", "cfg_clk"]

    # Read the power table and the report
    progress(f"reading {args.instances}")
    rows = read_instances(args.instances)
    progress(f"{len(rows)} instances in the power table")
    figures = read_figures(args.report)
    with open(args.limits, "rb") as handle:
        macro_mw = dict(tomllib.load(handle).get("power", {}).get("macro_mw", {}))
    tile_mw = macro_mw.get(args.tile, read_figures(args.tile_report)["power_mw"])
    progress(f"power_mw {figures['power_mw']:.3f} in {args.report}; {args.tile} {tile_mw:.4f} mW; "
             + ", ".join(f"{cell} {value:g} mW" for cell, value in macro_mw.items()) + f" in {args.limits}")

    # Read the activity and the SRAM views
    progress(f"reading {args.activity}")
    activity = read_activity(args.activity)
    progress(f"{len(activity)} pins and ports with activity")
    views = {}
    for path in args.liberty:
        name, pins = pin_energies(read_liberty(path), path)
        clocks = [pin for pin, entry in pins.items() if entry["clock"]]
        if len(clocks) != 1:
            raise Failure(f"{path}: {name} has {len(clocks)} clock pins, expected 1")
        views[name] = pins
        progress(f"{path}: {name}, clock pin {clocks[0]} {pins[clocks[0]]['energy'] * 1e12:.3f} pJ a transition"
                 f"{', when ' + ' '.join(pins[clocks[0]]['when']) if pins[clocks[0]]['when'] else ', no when'}")

    # Read the cells, macros and netlist
    masters = {}
    for path in args.lef:
        masters.update(read_lefs([path]))
    progress(f"{len(masters)} masters in {len(args.lef)} LEF files; reading {args.netlist}")
    netlist = census.Netlist(args.netlist)
    design = census.Design(netlist, masters)
    progress(f"module {netlist.module}, {len(netlist.instances)} instances")
    absent = [name for name in netlist.instances if name not in rows]
    if absent:
        raise Failure(f"{len(absent)} netlist instances have no power row, such as {absent[0]}")

    # Trace the clock nets
    clocks = Clocks(design, clock_ports)
    root_density = {}
    for root in clock_ports:
        if root not in activity:
            raise Failure(f"no activity for clock port {root}")
        root_density[root] = activity[root][0]
    progress(f"clock network: {sum(kind == 'buffer' for kind, _, _ in clocks.cells.values())} buffers, "
             f"{sum(kind == 'gate' for kind, _, _ in clocks.cells.values())} clock gates, {len(clocks.sinks)} sinks")

    # Sort the hold buffers by cause, as the census does
    pattern = re.compile(args.hold_name + "$")
    holds = {name for name in netlist.instances if pattern.match(name)}
    odd = sorted(name for name in holds if not design.is_buffer(name))
    if odd:
        raise Failure(f"{len(odd)} hold instances are not buffers, such as {odd[0]}")
    chains = census.trace_chains(design, holds)
    kinds = census.Kinds(design, args.sram, args.tile)
    memo = {}
    hold_cause = {}
    for chain in chains:
        chain.source = census.real_source(design, design.inputs[chain.root][0][1])
        chain.sinks = list(dict.fromkeys(pin for end in chain.ends for pin in census.real_sinks(design, end, memo)))
        if not chain.sinks:
            raise Failure(f"hold chain at {chain.root} reaches no load")
        chain.cause, chain.destination = kinds.classify(chain)
        for name in chain.buffers:
            hold_cause[name] = chain.cause
    if len(hold_cause) != len(holds):
        raise Failure(f"{len(holds) - len(hold_cause)} hold buffers are in no chain")
    progress(f"{len(holds)} hold buffers in {len(chains)} chains")

    # Split the instances into placed units and cells to attribute
    def cell_of(name):
        return census.base_cell(design.master(name))

    registers = {name for name in netlist.instances if census.REGISTER.match(cell_of(name))}
    transparent = set(holds)
    for name in netlist.instances:
        if (name not in clocks.cells and name not in registers and unit_of_name(name) is None
                and not fnmatch.fnmatch(design.master(name), args.sram) and design.master(name) != args.tile
                and not census.TIE.match(cell_of(name))):
            transparent.add(name)
    units = Units(design, clocks, transparent, args.tile)
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))

    # Place every row of the power table
    progress("placing every instance")
    places = collections.defaultdict(lambda: [0, 0.0])
    sram = collections.defaultdict(lambda: collections.defaultdict(float))
    allowance = collections.defaultdict(float)
    unplaced = []
    tiles = 0

    def put(group, row, name):
        places[(group, row)][0] += 1
        places[(group, row)][1] += rows[name][4]

    for name, (cell, internal, switching, leakage, _) in rows.items():
        if name not in netlist.instances:
            if PHYSICAL_CELL.match(census.base_cell(cell)):
                put("Rest", "physical cells (filler, decap, tap)", name)
            else:
                unplaced.append(f"{name} ({cell}, not in the netlist)")
            continue
        if cell == args.tile:
            put("Tiles", f"{args.tile}, power table", name)
            allowance[cell] += tile_mw
            tiles += 1
        elif fnmatch.fnmatch(cell, args.sram):
            if cell not in SRAM_ROLES or cell not in macro_mw or cell not in views:
                unplaced.append(f"{name} ({cell}, an SRAM without a role, allowance or view)")
                continue
            put(SRAM_ROLES[cell], f"{cell}, Liberty power", name)
            allowance[cell] += macro_mw[cell]
            entry = sram[cell]
            entry["count"] += 1
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            pins = views[cell]
            enable = activity.get(f"{name}.{args.enable_pin}")
            if enable is None:
                raise Failure(f"no activity for {name}/{args.enable_pin}")
            entry["enable_duty"] += enable[1]
            for pin, _ in design.inputs[name]:
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in pins:
                    raise Failure(f"{name}/{pin}: pin not in the Liberty view of {cell}")
                if f"{name}.{pin}" not in activity:
                    raise Failure(f"no activity for {name}/{pin}")
                power = activity[f"{name}.{pin}"][0] * pins[base]["energy"] * 1e3
                if pins[base]["clock"]:
                    # Count the pin's edges beyond one a cycle with the enable high, so that a gated clock counts none
                    edges = activity[f"{name}.{pin}"][0]
                    enabled = enable[1] * activity[clock_ports[0]][0]
                    entry["clock"] += power
                    entry["clock_disabled"] += power * max(0.0, edges - enabled) / edges if edges else 0.0
                elif pins[base]["bus"]:
                    entry["bus_view"] += power
                else:
                    entry["scalar_view"] += power
        elif name in hold_cause:
            put("Hold buffers, by cause", dict(census.CLASSES)[hold_cause[name]], name)
        elif name in clocks.cells:
            kind, root, gate = clocks.cells[name]
            if kind == "gate":
                put("Clock", "clock gates (ICG)", name)
            else:
                put("Clock", f"{root} buffers, {'below' if gate else 'above'} the clock gates", name)
        elif name in registers:
            unit = unit_of_name(name)
            put("Registers, by unit", UNIT_LABELS.get(unit, unit or "outside the units"), name)
        elif census.TIE.match(cell_of(name)):
            put("Rest", "tie cells", name)
        elif unit_of_name(name):
            unit = unit_of_name(name)
            put("Logic, by unit", UNIT_LABELS.get(unit, unit), name)
        elif REPAIR_CELL.match(cell_of(name)):
            unit = units.attribute(name)
            put("Repair buffers outside the units, by the unit they serve", UNIT_LABELS.get(unit, unit), name)
        else:
            unit = units.attribute(name)
            put("Logic, by unit", UNIT_LABELS.get(unit, unit), name)
    if unplaced:
        raise Failure(f"{len(unplaced)} instances cannot be classified, such as {unplaced[0]}")

    # Check the report's own split against the table
    standard = sum(values[4] for name, values in rows.items()
                   if values[0] != args.tile and not fnmatch.fnmatch(values[0], args.sram))
    liberty = sum(values[4] for values in rows.values())
    sram_liberty = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in sram.values())
    allowances = sum(allowance.values())
    checks = [
        ("internal + switching + leakage of the report, against the table's sum",
         figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"], liberty),
        ("clock + sequential + combinational of the report, against the table's standard cells",
         figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"], standard),
        ("macro of the report, against SRAM Liberty power and every allowance",
         figures["macro_power_mw"], sram_liberty + allowances),
        ("power_mw of the report, against the table's sum and every allowance",
         figures["power_mw"], liberty + allowances),
    ]
    for title, expected, found in checks:
        if abs(expected - found) > TOLERANCE_MW:
            raise Failure(f"{title}: {expected:.3f} mW in the report, {found:.3f} mW here")

    # Print the report's split
    print(f"Power of {netlist.module} at the sign-off's workload, {figures['power_mw']:.3f} mW in total")
    split = [
        ("internal", figures["internal_power_mw"]),
        ("switching", figures["switching_power_mw"]),
        ("leakage", figures["leakage_power_mw"]),
        ("allowances of the macros, outside those three", allowances),
        ("clock network (buffers and clock gates)", figures["clock_power_mw"]),
        ("sequential (registers)", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]),
        ("macro", figures["macro_power_mw"]),
        ("pad", figures["pad_power_mw"]),
    ]
    table("The report's split", ["Figure", "mW"], [(title, mw(value)) for title, value in split], [44, 10])
    macro_rows = []
    for cell, entry in sram.items():
        macro_rows.append((f"{SRAM_ROLES[cell]}, Liberty: clock pin", mw(entry["clock"])))
        macro_rows.append((f"{SRAM_ROLES[cell]}, Liberty: other pins and outputs",
                           mw(entry["internal"] - entry["clock"] + entry["switching"])))
        macro_rows.append((f"{SRAM_ROLES[cell]}, Liberty: leakage", mw(entry["leakage"])))
        macro_rows.append((f"{SRAM_ROLES[cell]}, allowance {entry['count']:.0f} x {macro_mw[cell]:g} mW",
                           mw(allowance[cell])))
    macro_rows.append((f"Tiles, allowance {tiles} x {tile_mw:.4f} mW", mw(allowance[args.tile])))
    macro_rows.append(("macro", mw(sram_liberty + allowances)))
    table("The macro part", ["Part", "mW"], macro_rows, [56, 10])
    for title, expected, found in checks:
        print(f"check: {title}: {expected:.3f} and {found:.3f} mW")

    # Print the SRAMs by kind
    sram_rows = []
    for cell, entry in sram.items():
        count = entry["count"]
        sram_rows.append((f"{SRAM_ROLES[cell]} ({cell})", f"{count:.0f}", mw(entry["clock"]),
                          mw(entry["internal"] - entry["clock"]), mw(entry["switching"]), mw(entry["leakage"]),
                          mw(entry["internal"] + entry["switching"] + entry["leakage"]), mw(allowance[cell]),
                          f"{entry['enable_duty'] / count:.3f}", mw(entry["clock_disabled"])))
    table("SRAMs by kind (Liberty power, then the allowance)",
          ["Kind", "Count", "Clock pin", "Other pins", "Outputs", "Leakage", "Liberty", "Allowance",
           f"{args.enable_pin} duty", f"Clock, {args.enable_pin} low"],
          sram_rows, [32, 6, 10, 11, 9, 9, 9, 10, 12, 18])
    for cell, entry in sram.items():
        other = entry["internal"] - entry["clock"]
        if abs(other - entry["scalar_view"]) <= TOLERANCE_MW:
            counted = "the table counts the clock and scalar pins only"
        elif abs(other - entry["scalar_view"] - entry["bus_view"]) <= TOLERANCE_MW:
            counted = "the table counts every input pin"
        else:
            raise Failure(f"{cell}: the view's pin energies give {entry['scalar_view']:.3f} mW on scalar pins and "
                          f"{entry['bus_view']:.3f} mW on buses, the table {other:.3f} mW besides the clock pin")
        print(f"note: {cell}: scalar pins other than the clock {entry['scalar_view']:.3f} mW, bus pins "
              f"{entry['bus_view']:.3f} mW at the view's energy; {counted}")

    # Print the breakdown by place and kind
    order = ["Tiles", "Depth copies", "Color banks", "Clock", "Registers, by unit", "Hold buffers, by cause",
             "Logic, by unit", "Repair buffers outside the units, by the unit they serve", "Rest"]
    unit_order = list(dict.fromkeys(UNIT_LABELS.values())) + [SEVERAL]
    cause_order = [title for _, title in census.CLASSES]
    place_rows = []
    total_cells = 0
    total_mw = 0.0
    extras = {"Tiles": [(f"{args.tile}, allowance", allowance[args.tile])]}
    for cell in sram:
        extras[SRAM_ROLES[cell]] = [(f"{cell}, allowance", allowance[cell])]
    for group in order:
        members = [(row, value) for (found, row), value in places.items() if found == group]
        if group == "Hold buffers, by cause":
            members += [(title, [0, 0.0]) for title in cause_order if title not in dict(members)]
        members.sort(key=lambda item: (unit_order.index(item[0]) if item[0] in unit_order else
                                       cause_order.index(item[0]) if item[0] in cause_order else len(unit_order),
                                       -item[1][1], item[0]))
        if not members and group not in extras:
            continue
        subtotal = sum(value[1] for _, value in members) + sum(value for _, value in extras.get(group, []))
        place_rows.append((group, "", mw(subtotal), f"{100.0 * subtotal / figures['power_mw']:.1f}%"))
        for row, (count, value) in members:
            place_rows.append((f"  {row}", str(count), mw(value), ""))
            total_cells += count
            total_mw += value
        for row, value in extras.get(group, []):
            place_rows.append((f"  {row}", "", mw(value), ""))
            total_mw += value
    place_rows.append(("All rows", str(total_cells), mw(total_mw), "100.0%"))
    table("Power by place and kind", ["Row", "Cells", "mW", "Share"], place_rows, [64, 9, 10, 8])
    difference = total_mw - figures["power_mw"]
    print(f"check: the rows add up to {total_mw:.3f} mW, the report's power_mw is {figures['power_mw']:.3f} mW, "
          f"difference {abs(difference):.4f} mW (at most {TOLERANCE_MW} mW)")
    if total_cells != len(rows):
        raise Failure(f"the rows hold {total_cells} instances of the table's {len(rows)}")
    if abs(difference) > TOLERANCE_MW:
        raise Failure(f"the rows add up to {total_mw:.3f} mW, not the report's {figures['power_mw']:.3f} mW")
    several = [name for name in transparent if name not in holds and units.attribute(name) == SEVERAL]
    print(f"note: {len(several)} cells outside the units drive, and are driven by, no single unit "
          f"({sum(rows[name][4] for name in several):.3f} mW); they stand in the rows '{SEVERAL}'")

    # Calibrate a register's clock energy on registers that hold still
    samples = collections.defaultdict(list)
    for name in registers:
        clock = activity.get(f"{name}.CLK")
        others = [activity.get(f"{name}.{pin}") for pin, _ in design.inputs[name] + design.outputs[name]
                  if pin != "CLK"]
        if clock and clock[0] > 0 and all(entry is not None and entry[0] == 0 for entry in others):
            samples[design.master(name)].append(rows[name][1] * 1e-3 / clock[0])
    if not samples:
        raise Failure("no idle register to calibrate the clock energy on")
    fallback = statistics.median(value for values in samples.values() for value in values)
    energy = {master: statistics.median(values) for master, values in samples.items()}
    progress(f"register clock energy from {sum(map(len, samples.values()))} idle registers, "
             f"{fallback * 1e15:.3f} fJ a transition in the median")

    # Sum each register's clocking while its data holds
    def clocking(name):
        clock = activity.get(f"{name}.CLK")
        if clock is None:
            raise Failure(f"no activity for {name}/CLK")
        outputs = [activity.get(f"{name}.{pin}") for pin, _ in design.outputs[name]]
        if not outputs or None in outputs:
            raise Failure(f"no activity for the output of {name}")
        changes = max(entry[0] for entry in outputs)
        share = min(1.0, changes / (clock[0] / 2.0)) if clock[0] > 0 else 1.0
        # Cap the estimate at the register's own internal power, since the energy of a clock edge moves a few
        # percent with the clock's slew and the register's state.
        power = min(energy.get(design.master(name), fallback) * clock[0] * 1e3, rows[name][1])
        return power, power * (1.0 - share)

    def group_of(gate):
        if unit_of_name(gate):
            return family(gate)
        return f"inferred gates in {units.gate_units[gate] or SEVERAL}"

    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    ratios = collections.defaultdict(list)
    plain = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in registers:
        if name not in clocks.sinks:
            raise Failure(f"register {name} takes no clock of {', '.join(clock_ports)}")
        root, gate, _ = clocks.sinks[name]
        key = (root, group_of(gate) if gate else f"no gate: {unit_of_name(name) or 'outside the units'}")
        pin_power, idle = clocking(name)
        for entry in [groups[key]] + ([] if gate else [plain[(root, re.sub(r"\$_\w+$", "", family(name)))]]):
            entry["registers"] += 1
            entry["register_mw"] += rows[name][4]
            entry["clock_pin_mw"] += pin_power
            entry["idle_mw"] += idle
    for name, (kind, root, gate) in clocks.cells.items():
        if kind == "gate":
            if f"{name}.GCLK" not in activity:
                raise Failure(f"no activity for {name}/GCLK")
            entry = groups[(root, group_of(name))]
            entry["gates"] += 1
            entry["gate_mw"] += rows[name][4]
            ratios[(root, group_of(name))].append(activity[f"{name}.GCLK"][0] / root_density[root])
        elif gate:
            groups[(root, group_of(gate))]["buffer_mw"] += rows[name][4]

    # Find what each buffer above the gates feeds
    feeds = {}

    def feed(buffer):
        if buffer not in feeds:
            found = set()
            for _, net in design.outputs[buffer]:
                for load, _ in design.loads.get(net, ()):
                    if load in clocks.cells and clocks.cells[load][0] == "buffer":
                        found |= feed(load)
                    elif load in clocks.cells:
                        found.add("clock gates")
                    elif load in registers:
                        found.add("registers")
                    elif load != "port":
                        found.add("SRAMs" if fnmatch.fnmatch(design.master(load), args.sram) else "tiles")
            feeds[buffer] = frozenset(found)
        return feeds[buffer]

    # Print the clock against the registers it drives
    header = ["Clock gate group", "Gates", "Registers", "Clocked", "Range", "Gate+tree", "Registers", "Clock pins",
              "Data holds"]
    widths = [64, 6, 10, 8, 12, 10, 10, 11, 11]
    for root in clock_ports:
        members = {key[1]: value for key, value in groups.items() if key[0] == root}
        macros = collections.Counter(design.master(name) for name, (found, _, _) in clocks.sinks.items()
                                     if found == root and name not in registers)
        print("")
        print(f"Clock {root}: {root_density[root]:.4g} transitions/s at the port; it also clocks "
              + (", ".join(f"{count} {master}" for master, count in sorted(macros.items())) or "no macro"))

        above = collections.defaultdict(lambda: [0, 0.0])
        for name, (kind, found, gate) in clocks.cells.items():
            if kind == "buffer" and found == root and not gate:
                entry = above[", ".join(sorted(feed(name))) or "nothing"]
                entry[0] += 1
                entry[1] += rows[name][4]
        table(f"Clock {root}: buffers above the clock gates, by what they feed", ["Feeds", "Buffers", "mW"],
              [(key, str(count), mw(value)) for key, (count, value) in sorted(above.items(), key=lambda item:
                                                                              (-item[1][1], item[0]))], [48, 8, 10])

        summary = []
        for title, test in (("registers under clock gates", lambda key: not key.startswith("no gate")),
                            ("registers without a clock gate", lambda key: key.startswith("no gate"))):
            part = [value for key, value in members.items() if test(key)]
            if part:
                summary.append((title, f"{sum(value['gates'] for value in part):.0f}",
                                f"{sum(value['registers'] for value in part):.0f}", "", "",
                                mw(sum(value['buffer_mw'] + value['gate_mw'] for value in part)),
                                mw(sum(value['register_mw'] for value in part)),
                                mw(sum(value['clock_pin_mw'] for value in part)),
                                mw(sum(value['idle_mw'] for value in part))))
        for name, value in sorted(members.items(), key=lambda item: (-item[1]["idle_mw"], item[0])):
            found = ratios.get((root, name), [1.0])
            spread = f"{min(found):.3f}-{max(found):.3f}" if value["gates"] > 1 else ""
            summary.append((f"  {name}", f"{value['gates']:.0f}", f"{value['registers']:.0f}",
                            f"{sum(found) / len(found):.3f}", spread,
                            mw(value["buffer_mw"] + value["gate_mw"]), mw(value["register_mw"]),
                            mw(value["clock_pin_mw"]), mw(value["idle_mw"])))
        table(f"Clock {root}: clock gates and the registers they drive (mW), most clocking while data holds first",
              header, summary, widths)

        listed = sorted(((key[1], value) for key, value in plain.items() if key[0] == root),
                        key=lambda item: (-item[1]["idle_mw"], item[0]))
        table(f"Clock {root}: registers without a clock gate, the {min(args.rows, len(listed))} groups with the "
              f"most clocking while data holds", ["Registers", "Count", "Registers", "Clock pins", "Data holds"],
              [(name, f"{value['registers']:.0f}", mw(value["register_mw"]), mw(value["clock_pin_mw"]),
                mw(value["idle_mw"])) for name, value in listed[:args.rows]], [56, 6, 10, 11, 11])
    print("")
    print("note: 'Clocked' is the gated clock's transitions over the root's, the mean and range over a group's "
          "gates; 'Clock pins' is each register's clock energy, calibrated on registers that hold still, at its "
          "clock's rate; 'Data holds' is the part of that spent on edges at which the register's output keeps its "
          "value")

    # Print the causes that the figures point to
    hold_mw = sum(value[1] for (group, _), value in places.items() if group == "Hold buffers, by cause")
    tree_mw = figures["clock_power_mw"]
    plain_mw = sum(value["idle_mw"] for value in plain.values())
    gated_mw = sum(value["idle_mw"] for key, value in groups.items() if not key[1].startswith("no gate"))
    causes = [(f"SRAM clock pins while {args.enable_pin} is low", sum(entry["clock_disabled"] for entry in
                                                                    sram.values()))]
    causes += [(f"  {SRAM_ROLES[cell]}", entry["clock_disabled"]) for cell, entry in sram.items()]
    causes += [
        ("hold buffers", hold_mw),
        ("clock network of the top (buffers and clock gates)", tree_mw),
        ("registers without a clock gate, clocked while data holds", plain_mw),
        ("registers under clock gates, clocked while data holds", gated_mw),
    ]
    table("Causes to recover from (sizes, not savings)", ["Cause", "mW"], [(title, mw(value)) for title, value in
                                                                          causes], [60, 10])
    return 0


if __name__ == "__main__":
    sys.exit(main())
