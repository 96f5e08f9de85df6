#!/usr/bin/env python3
"""Floorplan and scan targets of the placed tile."""

import argparse
import collections
import glob
import os
import re
import sys

ASPECT = 4.0
FLOORPLAN_UTILIZATION = (60.5, 63.5)
PLACED_UTILIZATION = 68.0
SCAN_CHAINS = 2
TOP_LAYER = "M5"
SCAN_ENABLE_FANOUT = 64
SOUTH = ("depth_", "color_", "clk", "rst_n", "scan_", "lane_id")
WEST = ("setup_in_", "result_out_")
EAST = ("setup_out_", "result_in_")
PAIRS = (("setup_in_", "setup_out_"), ("result_out_", "result_in_"))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.items.append(text)


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"check_tile_floorplan: no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    components = {}
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        components[fields[1]] = (fields[2], placed is not None)
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", item)
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        if "+ USE POWER" in item or "+ USE GROUND" in item:
            continue
        pins[name] = (layer.group(1) if layer else None,
                      (int(where.group(1)) / units, int(where.group(2)) / units) if where else None)
    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item)
    return units, die, rows, components, pins, nets


def lef_sizes():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_*.lef")):
        with open(path) as handle:
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
                sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not sizes:
        sys.exit(f"check_tile_floorplan: no cell LEF in {folder}")
    return sizes


def utilization(components, rows, units, sizes):
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"check_tile_floorplan: no LEF size for {', '.join(missing[:5])}")
    cells = sum(sizes[master] for master, _ in components.values())
    core = sum(int(count) * int(step) / units * 0.27 for _, _, count, step in rows)
    return 100.0 * cells / core


def config_value(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*(?:override\s+)?(?:export\s+)?{name}\s*[:?]?=\s*(.*)", line)
            if match:
                return match.group(1).strip()
    sys.exit(f"check_tile_floorplan: {name} is not set in {path}")


def trace_chains(components, nets):
    # Follow each chain from scan_in through SI and QN pins, across any buffers or inverters on the way
    net_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net

    def next_stop(net, port):
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in nets[current]:
                if instance == "PIN" and pin == port:
                    return "end", None
                if instance == "PIN":
                    continue
                master = components[instance][0]
                if pin == "SI" and master.startswith("SDFH"):
                    return "flop", instance
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (instance, "Y") in net_of:
                    pending.append(net_of[(instance, "Y")])
        return "lost", None

    chains = []
    for chain in range(SCAN_CHAINS):
        port = f"scan_out[{chain}]"
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ended = False
        while net is not None and len(order) <= len(components):
            kind, instance = next_stop(net, port)
            if kind == "end":
                ended = True
                break
            if kind == "lost":
                break
            order.append(instance)
            net = net_of.get((instance, "QN"))
        chains.append((order, ended))
    return chains


def scan_enable_fanout(components, nets):
    net_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net
    worst = 0
    pending = [net_of[("PIN", "scan_en")]]
    while pending:
        net = pending.pop()
        members = [member for member in nets[net] if member[0] != "PIN" and member[1] not in ("Y",)]
        worst = max(worst, len(members))
        for instance, pin in members:
            if pin == "A" and re.match(r"(BUF|INV)", components[instance][0]):
                pending.append(net_of[(instance, "Y")])
    return worst


def main():
    parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets.")
    parser.add_argument("floorplan", help="DEF after the floorplan step")
    parser.add_argument("placed", help="DEF after placement")
    parser.add_argument("config", help="the tile's flow settings")
    args = parser.parse_args()
    failures = Failures()
    sizes = lef_sizes()

    # Outline and utilization
    units, die, rows, components, pins, nets = read_def(args.floorplan)
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(height / width - ASPECT) <= 0.05 * ASPECT,
                   f"outline {width:.3f} x {height:.3f} um, height {height / width:.2f} times the width")
    value = utilization(components, rows, units, sizes)
    failures.check(FLOORPLAN_UTILIZATION[0] <= value <= FLOORPLAN_UTILIZATION[1],
                   f"utilization after the scan swap {value:.1f}%, target 62% for 68% routed")
    plain = [name for name, (master, _) in components.items() if re.match(r"(DFF|DHL|DLL|SDFL)", master)]
    failures.check(not plain, f"{len(plain)} flops or latches without scan after the swap")

    units, die, rows, components, pins, nets = read_def(args.placed)
    value = utilization(components, rows, units, sizes)
    failures.check(value <= PLACED_UTILIZATION, f"utilization after placement {value:.1f}%, at most {PLACED_UTILIZATION:.0f}%")
    unplaced = [name for name, (_, placed) in components.items() if not placed]
    failures.check(not unplaced, f"{len(unplaced)} cells unplaced")

    # Pin sides, layers and partner offsets
    sides = collections.defaultdict(list)
    wrong = []
    for name, (layer, where) in pins.items():
        if where is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = where
        side = "west" if x <= 0.5 else "east" if x >= width - 0.5 else "south" if y <= 0.5 else "north"
        sides[side].append(name)
        expected = "west" if name.startswith(WEST) else "east" if name.startswith(EAST) else \
            "south" if name.startswith(SOUTH) else None
        if side != expected:
            wrong.append(f"{name} on the {side} edge")
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            wrong.append(f"{name} on {layer}")
    failures.check(not wrong, "pin sides and layers" + (": " + ", ".join(wrong[:5]) if wrong else ""))
    offsets = []
    for west, east in PAIRS:
        for name, (_, where) in pins.items():
            if name.startswith(west) and where:
                partner = pins.get(east + name[len(west):])
                if partner is None or partner[1] is None or abs(partner[1][1] - where[1]) > 0.001:
                    offsets.append(name)
    failures.check(not offsets, "chain pins at the same offsets on both edges"
                   + (": " + ", ".join(offsets[:5]) if offsets else ""))
    clock = pins["clk"][1]
    failures.check(abs(clock[0] - width / 2) <= 0.1 and clock[1] <= 0.5,
                   f"clk at {clock[0]:.3f} um on the south edge, middle {width / 2:.3f} um")

    # Routing layers in the flow's settings
    top = config_value(args.config, "MAX_ROUTING_LAYER")
    failures.check(top == TOP_LAYER, f"top routing layer {top}, target {TOP_LAYER}")

    # Scan chains
    chains = trace_chains(components, nets)
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    stitched = [instance for order, _ in chains for instance in order]
    for chain, (order, ended) in enumerate(chains):
        failures.check(ended and order, f"chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}]")
    lengths = [len(order) for order, _ in chains]
    failures.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 50), f"chain lengths {lengths} balanced")
    failures.check(set(stitched) == flops and len(stitched) == len(flops),
                   f"{len(set(stitched))} of {len(flops)} scan flops on a chain, each once")
    fanout = scan_enable_fanout(components, nets)
    failures.check(fanout <= SCAN_ENABLE_FANOUT, f"scan_en tree: largest fanout {fanout}, at most {SCAN_ENABLE_FANOUT}")

    if failures.items:
        print(f"FAIL: {len(failures.items)} of the tile's floorplan and scan targets missed")
        sys.exit(1)
    print("PASS: the tile meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
