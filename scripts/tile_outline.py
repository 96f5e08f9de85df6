#!/usr/bin/env python3
"""Tile outline from a synthesized netlist."""

import argparse
import collections
import glob
import gzip
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_AREA = 0.02916
TAP_PITCH = 20.0


def liberty_areas(folder):
    areas = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_*VT_SS_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for match in re.finditer(r"cell \((\w+)\) \{\s*area : ([\d.]+)", handle.read()):
                areas[match.group(1)] = float(match.group(2))
    if not areas:
        sys.exit(f"tile_outline: no Liberty files in {folder}")
    return areas


def main():
    parser = argparse.ArgumentParser(description="Size the tile for a utilization after the scan swap.")
    parser.add_argument("netlist")
    parser.add_argument("--routed", help="routed DEF of the tile, whose cells and taps then give the area")
    parser.add_argument("--utilization", type=float, default=0.68)
    parser.add_argument("--aspect", type=float, default=4.0, help="height over width of the die")
    parser.add_argument("--margin", type=float, default=0.54, help="core inset on every side, um")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    areas = liberty_areas(args.libraries)
    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] += 1
    missing = [cell for cell in counts if cell not in areas]
    if missing:
        sys.exit(f"tile_outline: no area for {', '.join(missing[:5])}")

    logic = sum(areas[cell] * count for cell, count in counts.items())
    scan = 0.0
    flops = 0
    for cell, count in counts.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            flops += count
            scan += count * (areas["SDFHx%s_ASAP7_75t_%s" % match.groups()] - areas[cell])

    # Take the routed area in place of the netlist's, fill and decap cells aside
    # The clock tree, hold repair and resizing add about a tenth to the area after the scan swap.
    routed = None
    if args.routed:
        routed = 0.0
        placed = collections.Counter()
        with open(args.routed) as handle:
            for line in handle:
                match = re.match(r"\s*-\s+\S+\s+(\w+_ASAP7_75t_\w+)\s", line)
                if match and not match.group(1).startswith(("FILLER", "DECAP")):
                    placed[match.group(1)] += 1
        for cell, count in placed.items():
            if cell.startswith("TAPCELL"):
                routed += count * TAP_AREA
            elif cell in areas:
                routed += count * areas[cell]
            else:
                sys.exit(f"tile_outline: no area for {cell}")
        print(f"routed cells {sum(placed.values())}, {routed:.1f} um2 with taps")

    # Widen the die a site at a time until the utilization falls to the target
    die_width = math.ceil((2 * args.margin + 1.0) / SITE_WIDTH) * SITE_WIDTH
    while True:
        die_height = math.ceil(args.aspect * die_width / ROW_HEIGHT - 1e-9) * ROW_HEIGHT
        core_width = die_width - 2 * args.margin
        core_height = die_height - 2 * args.margin
        rows = round(core_height / ROW_HEIGHT)
        taps = rows * (2 + core_width / (2 * TAP_PITCH))
        area = routed if routed is not None else logic + scan + taps * TAP_AREA
        utilization = area / (core_width * core_height)
        if utilization <= args.utilization:
            break
        die_width += SITE_WIDTH

    print(f"cells {sum(counts.values())}, flops {flops}")
    print(f"area {logic:.1f} um2, scan swap {scan:+.1f} um2, taps about {taps * TAP_AREA:.1f} um2")
    print(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}% {'routed' if routed is not None else 'after the scan swap'}")
    print(f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"CORE_AREA = {args.margin:.2f} {args.margin:.2f} {die_width - args.margin:.3f} {die_height - args.margin:.3f}")


if __name__ == "__main__":
    main()
