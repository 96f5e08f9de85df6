#!/usr/bin/env python3
# Floorplan, pin and drop targets of the routed levels

import argparse
import hashlib
import json
import os
import re
import sys

import pin_order
import vt_share
from check_floorplan import BANK_MASTER, DEPTH_MASTER, check_pins
from layout_db import ROW_HEIGHT, Report, Unreadable, bbox, bus_bits, first_index, free_spans, read_def, read_lefs

TILE = "rpc_tile"
TOP = "rpc_top"
MAX_SLVT = 25.0
TILE_ASPECT = 4.0
STRIP_ASPECT = 3.5
CHANNEL = (8.0, 10.0)
PHYSICAL = ("FILLER", "DECAP")
SUPPLY_NETS = ("VDD", "VSS")
DROP_LIMITS = {TILE: 0.5, TOP: 2.0}
BLOCK_DROP = 2.5

# The outline is sized before the clock tree and hold repair exist, so the routed tile is held to its planned
# utilization within two points.
TILE_UTILIZATION = 68.0
UTILIZATION_MARGIN = 2.0

# Tile pins by edge, with their layer and the groups in the order of the pin script
# The chain edges are filled from the north down and the south edge from the west, bus bits rising.
TILE_EDGES = {
    "W": ("M4", ["setup_in_valid", "setup_in_lane", "setup_in_job",
                 "result_out_valid", "result_out_tag", "result_out_pixel", "result_out_credit"]),
    "E": ("M4", ["setup_out_valid", "setup_out_lane", "setup_out_job",
                 "result_in_valid", "result_in_tag", "result_in_pixel", "result_in_credit"]),
    "S": ("M5", ["depth_rd", "depth_addr", "depth_rvalid", "depth_rdata",
                 "scan_in", "scan_en", "rst_n", "clk", "lane_id", "scan_out",
                 "color_req_valid", "color_req_ready", "color_req_addr", "color_rsp_valid", "color_rsp_data"]),
}
TRACK_M5 = 0.048


def guarded(report, name, check, *args):
    # vt_share stops with SystemExit on a DEF that it cannot count, so that is caught with the read errors.
    try:
        check(report, *args)
    except (OSError, Unreadable, KeyError, ValueError, IndexError, SystemExit) as error:
        report.item(name, False, f"cannot be checked, {type(error).__name__}: {error}")


def read_level(report, path, level):
    print(f"Reading {path}", flush=True)
    try:
        design = read_def(path, nets=False)
        if design["name"] != level:
            raise Unreadable(f"{path} holds {design['name']}, not {level}")
        return design
    except (OSError, Unreadable) as error:
        report.item(f"{level} DEF", False, f"cannot be read, {type(error).__name__}: {error}")
        return None


def check_slvt(report, level, path):
    counts = vt_share.count_def(path)
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"no standard cells in {path}")
    share = 100.0 * counts["SL"] / total
    report.item(f"{level} SLVT share", share <= MAX_SLVT,
                f"{counts['SL']} of {total} cells, {share:.1f}%, at most {MAX_SLVT:.0f}%")


def check_tile_outline(report, design, masters):
    # Count taps with the logic, and leave fill and decap cells out
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} ({name})")
        if master["class"] == "CORE" and not component["master"].startswith(PHYSICAL):
            cell_area += master["width"] * master["height"]
    row_area = sum((row[2] - row[0]) * ROW_HEIGHT for row in design["rows"])
    if row_area <= 0:
        raise Unreadable("the tile DEF has no rows")
    utilization = 100.0 * cell_area / row_area
    report.item("tile utilization", abs(utilization - TILE_UTILIZATION) <= UTILIZATION_MARGIN,
                f"{utilization:.1f}% ({cell_area:.1f} um2 of cells and taps in {row_area:.1f} um2 of rows), "
                f"{TILE_UTILIZATION:.0f}% within {UTILIZATION_MARGIN:.0f} points")

    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("tile shape", abs(height / width - TILE_ASPECT) <= 0.05 * TILE_ASPECT,
                f"{width:.3f} x {height:.3f} um, height {height / width:.3f} times the width, "
                f"{TILE_ASPECT} within 5%")


def first_break(names, values, rising):
    for index in range(1, len(values)):
        if (values[index] <= values[index - 1]) if rising else (values[index] >= values[index - 1]):
            return f"{names[index]} is not beyond {names[index - 1]}"
    return None


def check_tile_pins(report, design):
    pins = design["pins"]
    sides = {record[2]: record for record in pin_order.pin_records(design)}
    planned = {edge: bus_bits(pins, groups) for edge, (_, groups) in TILE_EDGES.items()}

    # Sides and layers
    wrong = [f"{bit} on {sides[bit][0]} {sides[bit][3]}" for edge, bits in planned.items() for bit in bits
             if sides[bit][0] != edge or sides[bit][3] != TILE_EDGES[edge][0]]
    report.item("tile pin sides", not wrong,
                "planned " + ", ".join(f"{len(bits)} on {edge} {TILE_EDGES[edge][0]}" for edge, bits in planned.items())
                + (f"; misplaced: {', '.join(wrong[:4])}" if wrong else ""))
    unplanned = sorted(set(sides) - {bit for bits in planned.values() for bit in bits})
    report.item("tile pin plan", not unplanned,
                f"{len(sides)} signal ports" + (f"; not planned: {', '.join(unplanned[:6])}" if unplanned else ""))

    # Order along each edge
    for edge, bits in planned.items():
        if edge == "S":
            along = [sides[bit][4] for bit in bits]
            text = "west to east"
        else:
            along = [sides[bit][5] for bit in bits]
            text = "north to south"
        broken = first_break(bits, along, edge == "S")
        report.item(f"tile {edge} pin order", broken is None,
                    f"{bits[0]} to {bits[-1]}, groups and bus bits {text}" + (f"; {broken}" if broken else ""))

    # Chain partners and the clock
    west, east = planned["W"], planned["E"]
    offset = [f"{a}/{b}" for a, b in zip(west, east) if abs(sides[a][5] - sides[b][5]) > 0.001]
    report.item("tile chain partners", len(west) == len(east) and not offset,
                f"{len(west)} west and {len(east)} east pins, each pair at one height"
                + (f"; apart: {', '.join(offset[:4])}" if offset else ""))
    middle = (design["die"][0] + design["die"][2]) / 2
    clock = sides["clk"]
    report.item("tile clk pin", clock[0] == "S" and abs(clock[4] - middle) <= TRACK_M5,
                f"{clock[0]} edge at x {clock[4]:.3f}, middle {middle:.3f}, within one M5 track")


def check_strip(report, design, masters):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("strip ratio", abs(width / height - STRIP_ASPECT) <= 0.01 * STRIP_ASPECT,
                f"{width:.3f} x {height:.3f} um, {width / height:.4f} to 1, {STRIP_ASPECT} within 1%")

    components = design["components"]
    tiles = sorted((n for n, c in components.items() if c["master"] == TILE), key=first_index)
    if not tiles:
        raise Unreadable(f"no {TILE} instances in the top")
    boxes = [bbox(components[n], masters) for n in tiles]
    orients = sorted({components[n]["orient"] for n in tiles})
    report.item("tile orientation", orients == ["N"], f"{', '.join(orients)} in {len(tiles)} tiles, N (R0) wanted")

    # Tile row against the core's north edge, which is the top of the highest row
    core_north = max(row[3] for row in design["rows"])
    bottoms = {round(b[1], 3) for b in boxes}
    in_order = all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:]))
    below = core_north - min(b[3] for b in boxes)
    report.item("tile row", len(bottoms) == 1 and in_order and below < 0.05,
                f"tiles at {len(bottoms)} height{'s' if len(bottoms) > 1 else ''}, lane order from the west "
                f"{'kept' if in_order else 'broken'}, top edges within {below:.3f} um of the core's north edge")
    channels = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    if not channels:
        raise Unreadable("one tile only, so no channel")
    report.item("tile channels", CHANNEL[0] <= min(channels) and max(channels) <= CHANNEL[1],
                f"{min(channels):.3f} to {max(channels):.3f} um, {CHANNEL[0]} to {CHANNEL[1]} um")


def check_top_pins(report, design, masters):
    # Rebuild the regions that the placed top's pin check reads from the routed top
    components = design["components"]
    die = design["die"]
    tile_west = min(c["x"] for c in components.values() if c["master"] == TILE)
    memory = [bbox(c, masters) for c in components.values() if c["master"] in (DEPTH_MASTER, BANK_MASTER)]
    if not memory:
        raise Unreadable("no SRAMs in the top")
    layout = {"west": (die[0], die[1], tile_west, die[3]),
              "memory_channels": [(a, die[1], b, die[3]) for a, b in free_spans(memory, 1.0)]}
    check_pins(report, design, layout)


def check_pin_file(report, level, design, path):
    expected = {r[2]: r for r in pin_order.pin_records(design)}
    listed = {r[2]: r for r in pin_order.read_pins(path)}
    differ = []
    for name in sorted(set(expected) | set(listed)):
        if name not in listed or name not in expected:
            differ.append(f"{name} {'missing' if name not in listed else 'not in the DEF'}")
            continue
        a, b = expected[name], listed[name]
        if a[:4] != b[:4] or abs(a[4] - b[4]) > 0.0015 or abs(a[5] - b[5]) > 0.0015:
            differ.append(f"{name} listed as {' '.join(str(v) for v in b[:2] + b[3:])}, "
                          f"DEF {' '.join(str(v) for v in a[:2] + a[3:])}")
    report.item(f"{level} pin order file", not differ,
                f"{len(listed)} ports in {path}" + (f"; differ: {', '.join(differ[:4])}" if differ else " as in the DEF"))


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(report, level, folder, def_path):
    # Take the whole run's report where it exists, else the drop logs of the run's ir step
    summary = os.path.join(folder, "report.json")
    drops = {}
    if os.path.isfile(summary):
        with open(summary) as handle:
            run = json.load(handle)
        for item in run["checks"]["ir"]["items"]:
            net = re.fullmatch(r"drop/(\w+)", item["name"])
            value = re.match(r"([\d.]+) %", item["text"])
            if net and not value:
                raise Unreadable(f"unparsed drop in {summary}: {item['text']}")
            if net:
                drops[net.group(1)] = (float(value.group(1)), summary)
        layouts = [digest for name, digest in run["inputs"].items() if name.endswith(".def")]
        same = file_hash(def_path) in layouts
        report.item(f"{level} drop report", same,
                    f"{summary} was run on {def_path}" if same else f"{summary} was run on another layout than {def_path}")
        return drops
    for net in SUPPLY_NETS:
        log = os.path.join(folder, "ir", f"{net}.log")
        if not os.path.isfile(log):
            continue
        with open(log) as handle:
            value = re.search(r"^Percentage drop\s*:\s*([\d.]+) %", handle.read(), re.M)
        if not value:
            raise Unreadable(f"no drop figure in {log}")
        drops[net] = (float(value.group(1)), log)
    if drops:
        report.figure(f"{level} drop report", f"the ir step's logs in {folder}, with no whole-run report that ties "
                      "them to a layout")
    return drops


def check_drops(report, args):
    levels = {TILE: (args.tile_signoff, args.tile_def), TOP: (args.top_signoff, args.top_def)}
    figures = {}
    for level, (folder, def_path) in levels.items():
        figures[level] = {}
        try:
            figures[level] = read_drops(report, level, folder, def_path)
        except (OSError, Unreadable, KeyError, ValueError, TypeError) as error:
            report.item(f"{level} drop report", False, f"cannot be read, {type(error).__name__}: {error}")
        for net in SUPPLY_NETS:
            if net not in figures[level]:
                report.item(f"{level} drop {net}", False, f"no figure for {net} in {folder}")
                continue
            value, source = figures[level][net]
            report.item(f"{level} drop {net}", value <= DROP_LIMITS[level],
                        f"{value:.3f}%, at most {DROP_LIMITS[level]}% ({source})")

    # Sum the levels' drops on each rail, since they add
    for net in SUPPLY_NETS:
        if not all(net in figures[level] for level in levels):
            report.item(f"drop split {net}", False, "a level's figure is missing")
            continue
        tile, top = figures[TILE][net][0], figures[TOP][net][0]
        within = tile <= DROP_LIMITS[TILE] and top <= DROP_LIMITS[TOP] and tile + top <= BLOCK_DROP
        report.item(f"drop split {net}", within,
                    f"{tile:.3f}% in the tile and {top:.3f}% in the top, {tile + top:.3f}% together, "
                    f"at most {BLOCK_DROP}% split {DROP_LIMITS[TILE]} and {DROP_LIMITS[TOP]}")


def add_arguments(parser):
    parser.add_argument("--tile-def", default="build/rpc_tile/final.def", help="routed tile DEF")
    parser.add_argument("--top-def", default="build/rpc_top/final.def", help="routed top DEF")
    parser.add_argument("--tile-pins", default="build/rpc_tile/rpc_tile.pins", help="tile pin order file")
    parser.add_argument("--top-pins", default="build/rpc_top/rpc_top.pins", help="top pin order file")
    parser.add_argument("--tile-signoff", default="build/signoff-tile", help="output folder of the tile's sign-off")
    parser.add_argument("--top-signoff", default="build/signoff-top", help="output folder of the top's sign-off")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF files: technology, cells, SRAMs and the tile's abstract")


def main():
    parser = argparse.ArgumentParser(description="Check the routed tile and top against the targets that sign-off "
                                                 "does not measure.")
    add_arguments(parser)
    args = parser.parse_args()

    report = Report()
    try:
        print(f"Reading {len(args.lef)} LEF files", flush=True)
        masters = read_lefs(args.lef)
    except (OSError, Unreadable) as error:
        report.item("LEF", False, f"cannot be read, {type(error).__name__}: {error}")
        masters = {}

    # Tile
    tile = read_level(report, args.tile_def, TILE)
    guarded(report, f"{TILE} SLVT share", check_slvt, TILE, args.tile_def)
    if tile:
        guarded(report, "tile utilization", check_tile_outline, tile, masters)
        guarded(report, "tile pins", check_tile_pins, tile)
        guarded(report, f"{TILE} pin order file", check_pin_file, TILE, tile, args.tile_pins)

    # Top
    top = read_level(report, args.top_def, TOP)
    guarded(report, f"{TOP} SLVT share", check_slvt, TOP, args.top_def)
    if top:
        guarded(report, "strip and tile row", check_strip, top, masters)
        guarded(report, "top pins", check_top_pins, top, masters)
        guarded(report, f"{TOP} pin order file", check_pin_file, TOP, top, args.top_pins)

    # Static drop of both levels
    check_drops(report, args)

    print(f"Target check: {report.items} items, {report.failed} failed", flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
