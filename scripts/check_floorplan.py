#!/usr/bin/env python3
# Floorplan and scan check of the placed top

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

from layout_db import (ROW_HEIGHT, Report, Unreadable, bbox, bus_bits, first_index, free_spans, overlap, read_config,
                       read_def, read_lefs, setting)

MIN_ROW = 14.0
MAX_TILE_CHANNEL = 10.0
MAX_REGION_DENSITY = 60.0
MAX_SLVT_PCT = 25.0
ASPECT = 3.5
MAX_FEED_PITCH = 40.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DEPTH_MASTER = "fakeram_256x128"
BANK_MASTER = "fakeram7_256x32"
# DEF orientations of a depth copy with its pins to the east and to the west
PINS_EAST = "S"
PINS_WEST = "FS"


def check_settings(report, settings):
    report.item("routing layers", setting(settings, "MIN_ROUTING_LAYER") in ("M1", "M2")
                and setting(settings, "MAX_ROUTING_LAYER") == "M7",
                f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, M7 at most")
    tile_channel = float(setting(settings, "TILE_CHANNEL"))
    report.item("tile channel setting", tile_channel <= MAX_TILE_CHANNEL,
                f"{tile_channel} um, {MAX_TILE_CHANNEL} um at most")
    halo = float(setting(settings, "MACRO_ROWS_HALO_X"))
    for name in ("DEPTH_CHANNEL", "BANK_CHANNEL"):
        width = float(setting(settings, name))
        report.item(f"{name.lower().replace('_', ' ')} setting", width - 2 * halo >= MIN_ROW,
                    f"{width} um less halos of {halo} um leaves {width - 2 * halo:.3f} um of rows, {MIN_ROW} at least")


def check_outline(report, design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = [float(v) for v in setting(settings, "DIE_AREA").split()]
    report.item("die", abs(width / height - ASPECT) <= 0.01 * ASPECT and
                all(abs(a - b) < 0.002 for a, b in zip(die, wanted)),
                f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f} (target {ASPECT}), as DIE_AREA")


def check_macros(report, design, masters, settings):
    components = design["components"]
    tile_master = setting(settings, "TILE_MASTER")
    core = [float(v) for v in setting(settings, "CORE_AREA").split()]
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    by_master = defaultdict(list)
    for name, component in components.items():
        by_master[component["master"]].append(name)
    tiles = sorted(by_master[tile_master], key=first_index)
    depth = sorted(by_master[DEPTH_MASTER], key=first_index)
    banks = sorted(by_master[BANK_MASTER], key=first_index)
    lanes = len(tiles)
    report.item("macro count", 10 <= lanes <= 16 and len(depth) == lanes and len(banks) == 8
                and [first_index(n) for n in tiles] == list(range(lanes))
                and [first_index(n) for n in depth] == list(range(lanes)),
                f"{lanes} tiles, {len(depth)} depth copies, {len(banks)} color banks")
    unfixed = [n for n in tiles + depth + banks if components[n]["status"] != "FIXED"]
    report.item("macros fixed", not unfixed, f"{len(unfixed)} not fixed")

    # Tile row
    boxes = {n: bbox(components[n], masters) for n in tiles + depth + banks}
    tile_boxes = [boxes[n] for n in tiles]
    orients = {components[n]["orient"] for n in tiles}
    report.item("tile orientation", orients == {"N"}, f"{', '.join(sorted(orients))} (R0 wanted)")
    tile_y = {round(b[1], 3) for b in tile_boxes}
    report.item("tile row", len(tile_y) == 1 and core[3] - tile_boxes[0][3] < 0.05
                and all(a[0] < b[0] for a, b in zip(tile_boxes, tile_boxes[1:])),
                f"tiles in lane order from the west, top edge {core[3] - tile_boxes[0][3]:.3f} um below the core")
    channels = [b[0] - a[2] for a, b in zip(tile_boxes, tile_boxes[1:])]
    wanted = float(setting(settings, "TILE_CHANNEL"))
    report.item("tile channels", all(abs(c - wanted) < 0.05 for c in channels) and max(channels) <= MAX_TILE_CHANNEL,
                f"{min(channels):.3f} to {max(channels):.3f} um")

    # Depth copies below their tiles, pins facing in pairs
    memory_top = max(boxes[n][3] for n in depth)
    misplaced = [n for i, n in enumerate(depth)
                 if min(boxes[n][2], tile_boxes[i][2]) - max(boxes[n][0], tile_boxes[i][0]) < 0.5 * (boxes[n][2] - boxes[n][0])
                 or boxes[n][1] - core[1] > ROW_HEIGHT]
    report.item("depth copies under tiles", not misplaced,
                f"{len(misplaced)} copies not below their tile on the core's south edge")
    wrong = []
    for i, n in enumerate(depth):
        want = PINS_WEST if i % 2 or i == lanes - 1 else PINS_EAST
        if components[n]["orient"] != want:
            wrong.append(f"{i}:{components[n]['orient']}")
    report.item("depth orientation", not wrong,
                "pins of neighbouring copies face each other, read data to the north"
                + (f"; wrong: {' '.join(wrong)}" if wrong else ""))
    pair_channels = [boxes[depth[i + 1]][0] - boxes[depth[i]][2] for i in range(0, lanes - 1, 2)]
    report.item("depth pin channels", min(pair_channels) - 2 * halo_x >= MIN_ROW,
                f"{min(pair_channels):.3f} um at least, rows of {min(pair_channels) - 2 * halo_x:.3f} um")

    # Color banks two high, pins east into a channel of their own
    bank_orients = {components[n]["orient"] for n in banks}
    columns = [(boxes[banks[j]], boxes[banks[j + 4]]) for j in range(4)]
    bank_gap = float(setting(settings, "BANK_GAP"))
    stacked = all(abs(low[0] - high[0]) < 0.002 and abs(high[1] - low[3] - bank_gap) < 0.002 for low, high in columns)
    report.item("color banks", bank_orients == {PINS_EAST} and stacked,
                f"orientation {', '.join(sorted(bank_orients))}, bank j {bank_gap} um below bank j + 4 in four columns")
    bank_channels = []
    for low, _ in columns:
        east = min((boxes[n][0] for n in depth if boxes[n][0] >= low[2] - 0.001), default=core[2])
        bank_channels.append(east - low[2])
    report.item("bank pin channels", min(bank_channels) - 2 * halo_x >= MIN_ROW,
                f"{min(bank_channels):.3f} um at least")
    memory_bottom = min(boxes[n][1] for n in depth)
    inside = all(boxes[n][1] >= memory_bottom - 0.001 and boxes[n][3] <= memory_top + bank_gap + 0.001 for n in banks)
    report.item("banks in the memory row", inside,
                f"between the depth copies, within their height and the {bank_gap} um gap between two banks")
    memory_top = max([memory_top] + [boxes[n][3] for n in banks])

    # Channel between the rows
    logic_channel = min(b[1] for b in tile_boxes) - memory_top
    report.item("top-logic channel", logic_channel >= MIN_ROW, f"{logic_channel:.3f} um, {MIN_ROW} at least")
    west = tile_boxes[0][0] - core[0]
    report.figure("west region", f"{west:.3f} um wide")

    free = free_spans([boxes[n] for n in depth + banks], 1.0)
    return {"tiles": tile_boxes, "macros": list(boxes.values()), "memory_top": memory_top,
            "west": (core[0], core[1], tile_boxes[0][0], core[3]),
            "channel": (tile_boxes[0][0], memory_top, core[2], min(b[1] for b in tile_boxes)),
            "memory_channels": [(a, core[1], b, memory_top) for a, b in free], "lanes": lanes,
            "tile_names": tiles}


def check_rows_and_keepouts(report, design, masters, settings, layout):
    short = [r for r in design["rows"] if r[2] - r[0] < MIN_ROW - 0.001]
    report.item("rows", design["rows"] and not short,
                f"{len(design['rows'])} rows, {len(short)} under {MIN_ROW} um")
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in layout["macros"]]
    tiles = layout["tiles"]
    channels = [(a[2], a[1], b[0], a[3]) for a, b in zip(tiles, tiles[1:])]
    intruders = 0
    in_channels = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] != "CORE" or component["x"] is None:
            continue
        box = bbox(component, masters)
        if any(overlap(box, k) for k in keepouts):
            intruders += 1
        if any(overlap(box, c) for c in channels):
            in_channels += 1
    report.item("macro halos", intruders == 0, f"{intruders} cells within {halo_x} x {halo_y} um of a macro")
    report.item("plain tile channels", in_channels == 0, f"{in_channels} cells between tiles")


def check_utilization(report, design, masters, settings, layout):
    core = [float(v) for v in setting(settings, "CORE_AREA").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = []
    used = 0.0
    for name, component in design["components"].items():
        if component["x"] is None:
            raise Unreadable(f"{name} is not placed")
        master = masters[component["master"]]
        box = bbox(component, masters)
        area = (box[2] - box[0]) * (box[3] - box[1])
        used += area
        if master["class"] == "CORE" and not component["master"].startswith(PHYSICAL):
            cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, area))
    report.figure("core utilization", f"{100 * used / core_area:.1f}% (cells, taps and macros over the core)")
    regions = [("west region", layout["west"]), ("top-logic channel", layout["channel"])]
    regions += [(f"memory channel at x {r[0]:.1f}", r) for r in layout["memory_channels"]]
    for name, region in regions:
        row_area = sum(max(0.0, min(r[2], region[2]) - max(r[0], region[0])) *
                       max(0.0, min(r[3], region[3]) - max(r[1], region[1])) for r in design["rows"])
        cell_area = sum(a for x, y, a in cells if region[0] <= x < region[2] and region[1] <= y < region[3])
        density = 100 * cell_area / row_area if row_area else 0.0
        report.item(f"density, {name}", row_area > 0 and density <= MAX_REGION_DENSITY,
                    f"{density:.1f}% of {row_area:.0f} um2 of rows, {MAX_REGION_DENSITY}% at most")


def check_pins(report, design, layout):
    pins = design["pins"]
    die = design["die"]
    groups = {
        "south": [["rst_n"],
                  bus_bits(pins, ["cfg_clk", "cfg_rst_n", "cfg_req", "cfg_write", "cfg_addr",
                                  "cfg_wdata", "cfg_ack", "cfg_rdata"]),
                  ["scan_en"] + [bit for pair in zip(bus_bits(pins, ["scan_in"]), bus_bits(pins, ["scan_out"]))
                                 for bit in pair],
                  bus_bits(pins, ["src_valid", "src_ready", "src_type", "src_data"])],
        "north": [bus_bits(pins, ["out_valid", "out_ready", "out_data"]),
                  bus_bits(pins, ["disp_frame_start", "disp_stall"])]}
    planned = {"clk", "VDD", "VSS"}
    for edge, edge_groups in groups.items():
        edge_y = die[1] if edge == "south" else die[3]
        order = [bit for group in edge_groups for bit in group]
        planned.update(order)
        off_edge = [b for b in order if abs(pins[b]["y"] - edge_y) > 0.5]
        report.item(f"{edge} pin side", not off_edge,
                    f"{len(order)} pins on the {edge} edge" + (f"; off it: {off_edge[:4]}" if off_edge else ""))
        xs = [pins[b]["x"] for b in order]
        report.item(f"{edge} pin order", all(a < b for a, b in zip(xs, xs[1:])),
                    f"groups and bus bits west to east, from x {xs[0]:.3f} to {xs[-1]:.3f}")
        report.item(f"{edge} pins at the west end", xs[-1] < layout["west"][2],
                    f"east of the last pin, {layout['west'][2] - xs[-1]:.3f} um of the west region")
        layers = {pins[b]["layer"] for b in order}
        report.item(f"{edge} pin layers", layers <= {f"M{i}" for i in range(1, 8)}, ", ".join(sorted(layers)))
    unplanned = sorted(set(pins) - planned)
    report.item("pin plan", not unplanned, f"{len(pins)} pins" + (f"; not planned: {unplanned[:6]}" if unplanned else ""))
    clock = pins.get("clk")
    if clock is None:
        raise Unreadable("no clk pin")
    middle = (die[0] + die[2]) / 2
    channels = [(r[0] + r[2]) / 2 for r in layout["memory_channels"] if r[2] - r[0] >= 10.0]
    nearest = min(channels, key=lambda c: abs(c - middle))
    here = [r for r in layout["memory_channels"] if r[0] < clock["x"] < r[2]]
    report.item("clk pin", abs(clock["y"] - die[1]) < 1.0 and clock["layer"] in {"M5", "M7"} and here
                and abs((here[0][0] + here[0][2]) / 2 - nearest) < 0.5,
                f"south edge at x {clock['x']:.3f} on {clock['layer']}, in the memory-row channel nearest the middle ({middle:.3f})")


def check_power(report, design, layout):
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        report.item(f"{net} pins", pin is not None and pin["layers"] == {"M9"},
                    "on M9" if pin else "missing")
        wires = design["special"].get(net, [])
        layers = {w[0] for w in wires if w[2] == "STRIPE"}
        report.item(f"{net} straps", {"M8", "M9"} <= layers and not layers & {"M6", "M7"},
                    f"stripes on {', '.join(sorted(layers))}")
        m9 = sorted({round(w[3], 3) for w in wires if w[0] == "M9" and w[2] == "STRIPE"})
        pitch = max((b - a for a, b in zip(m9, m9[1:])), default=math.inf)
        report.item(f"{net} M9 pitch", pitch <= MAX_FEED_PITCH,
                    f"{len(m9)} straps, {pitch:.3f} um apart at most, feed pitch {MAX_FEED_PITCH} um")
        over = 0
        for layer, width, shape, x1, y1, x2, y2 in wires:
            if layer not in ("M1", "M2", "M3", "M4", "M5") or shape == "FOLLOWPIN":
                continue
            box = (min(x1, x2) - width / 2, min(y1, y2) - width / 2, max(x1, x2) + width / 2, max(y1, y2) + width / 2)
            if x1 == x2 and y1 != y2:
                box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
            elif y1 == y2 and x1 != x2:
                box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
            if any(overlap(box, (t[0] + 0.3, t[1] + 0.3, t[2] - 0.3, t[3] - 0.3)) for t in layout["tiles"]):
                over += 1
        report.item(f"{net} clear of tiles", over == 0, f"{over} top wires on M1 to M5 over a tile")
    report.item("signal wire layers", design["wire_layers"] <= {f"M{i}" for i in range(1, 8)},
                ", ".join(sorted(design["wire_layers"])) or "not routed yet")


def drivers_and_loads(design, masters):
    driver = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise Unreadable(f"net {net} names unknown port {pin}")
                if port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"].get(inst)
            if master is None:
                raise Unreadable(f"net {net} names unknown instance {inst}")
            direction = masters[master["master"]]["pins"].get(pin)
            if direction is None:
                raise Unreadable(f"{master['master']} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads


def check_scan(report, design, masters, settings, layout):
    components = design["components"]
    plain_patterns = setting(settings, "SCAN_PLAIN_FLOPS").split()
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    driver, loads = drivers_and_loads(design, masters)

    def input_pin(master):
        ins = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
        return ins[0] if len(ins) == 1 else None

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(40):
            if net is None:
                return None
            source = driver.get(net)
            if source is None:
                ports = [p for (i, p) in loads[net] if i == "PIN"]
                return ports[0] if ports else None
            if source[0] == "PIN":
                return source[1]
            cell = components[source[0]]["master"]
            if cell.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", cell) and input_pin(cell):
                net = pin_net.get((source[0], input_pin(cell)))
            else:
                raise Unreadable(f"clock of {inst} passes through {cell} {source[0]}")
        return None

    # Every top flop is a scan flop, but for the synchronizer stages
    flops = {name: c for name, c in components.items() if re.match(r"(DFF|SDF)", c["master"])}
    scan = {name for name, c in flops.items() if c["master"].startswith("SDF")}
    kept = [name for name in flops if name not in scan]
    stray = [name for name in kept if not any(fnmatch.fnmatchcase(name, p) for p in plain_patterns)]
    report.item("scan flops", not stray and bool(scan),
                f"{len(scan)} scan flops, {len(kept)} synchronizer flops kept plain"
                + (f"; plain by mistake: {stray[:4]}" if stray else ""))

    # Follow each chain from its scan_in port through buffers to its scan_out port
    def next_stops(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                cell = components[inst]["master"]
                if pin == "SI" or (cell == setting(settings, "TILE_MASTER") and pin.startswith("scan_in")):
                    found.append((inst, pin))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell) and input_pin(cell) == pin:
                    output = [p for p, d in masters[cell]["pins"].items() if d == "OUTPUT"][0]
                    if (inst, output) in pin_net:
                        queue.append(pin_net[(inst, output)])
        return found

    lanes = layout["lanes"]
    chains = 2 * lanes + 3
    lengths = {}
    domains = {}
    visited = set()
    broken = []
    for index in range(chains):
        port = f"scan_in[{index}]"
        if port not in port_net:
            broken.append(f"{port} missing")
            continue
        net = port_net[port]
        length = 0
        clocks = set()
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                broken.append(f"chain {index} branches or stops after {length} cells ({len(stops)} next)")
                break
            inst, pin = stops[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {pin}")
                break
            key = inst if pin == "SI" else (inst, pin)
            if key in visited:
                broken.append(f"chain {index} meets {inst} twice")
                break
            visited.add(key)
            if pin == "SI":
                length += 1
                clocks.add(clock_port(inst))
                net = pin_net.get((inst, "QN"))
            else:
                clocks.add("tile")
                bit = pin[pin.index("[") + 1:-1]
                net = pin_net.get((inst, f"scan_out[{bit}]"))
                if first_index(inst) * 2 + int(bit) != index:
                    broken.append(f"chain {index} runs through tile {inst} pin {pin}")
            if net is None:
                broken.append(f"chain {index} stops at {inst}")
                break
        lengths[index] = length
        domains[index] = clocks
    report.item("chain count", not broken, f"{chains} chains from scan_in to scan_out"
                + (f"; {'; '.join(broken[:4])}" if broken else ""))
    if broken:
        return
    unchained = scan - visited
    report.item("chain coverage", not unchained, f"{len(scan) - len(unchained)} of {len(scan)} scan flops in chains")
    tile_ok = all(domains[i] == {"tile"} for i in range(2 * lanes))
    report.item("tile chains", tile_ok, f"chains 0 to {2 * lanes - 1} through the tiles' own pins")
    core = [2 * lanes, 2 * lanes + 1]
    config = 2 * lanes + 2
    report.item("chain domains", all(domains[i] == {"clk"} for i in core) and domains[config] == {"cfg_clk"},
                f"chains {core[0]} and {core[1]} on clk, chain {config} on cfg_clk")
    report.item("core chain balance", abs(lengths[core[0]] - lengths[core[1]]) <= 1,
                f"{lengths[core[0]]} and {lengths[core[1]]} flops, chain {config} {lengths[config]} flops")


def check_vt(report, design, masters):
    cells = [c["master"] for c in design["components"].values()
             if masters[c["master"]]["class"] == "CORE" and not c["master"].startswith(PHYSICAL)]
    slvt = sum(1 for m in cells if m.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.item("SLVT share", share <= MAX_SLVT_PCT, f"{slvt} of {len(cells)} cells, {share:.1f}%, {MAX_SLVT_PCT}% at most")


def main():
    parser = argparse.ArgumentParser(description="Check a placed rpc_top DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    args = parser.parse_args()

    report = Report()
    try:
        print(f"Reading {args.config}", flush=True)
        settings = read_config(args.config)
        print(f"Reading {len(args.lef)} LEF files", flush=True)
        masters = read_lefs(args.lef)
        print(f"Reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values()} - set(masters)
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(sorted(unknown)[:5])}")
        check_settings(report, settings)
        check_outline(report, design, settings)
        layout = check_macros(report, design, masters, settings)
        check_rows_and_keepouts(report, design, masters, settings, layout)
        check_utilization(report, design, masters, settings, layout)
        check_pins(report, design, layout)
        check_power(report, design, layout)
        check_scan(report, design, masters, settings, layout)
        check_vt(report, design, masters)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        report.item("read", False, f"{type(error).__name__}: {error}")
    print(f"Floorplan check: {report.items} items, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
