#!/usr/bin/env python3
# DRC windows drawn by sign-off runs

import argparse
import math
import pathlib
import sys

import klayout.db as kdb


def windows(folder, size, total):
    drawn = set()
    files = sorted(pathlib.Path(folder).glob("window*.gds"))
    if not files:
        sys.exit(f"FAIL no window GDS in {folder}")
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()

        # Split the die into windows of at most the given size, as many as the deck reports
        die = top.dbbox()
        columns = math.ceil(die.width() / size)
        rows = math.ceil(die.height() / size)
        if columns * rows != total:
            sys.exit(f"FAIL {path}: a die of {die.width()} x {die.height()} um splits into {columns * rows} windows, not {total}")

        # Locate the window as the one whose centre the most layers cover
        # A clip keeps every shape that it touches whole, so rails and straps reach far beyond it.
        pitch_x = die.width() / columns
        pitch_y = die.height() / rows
        extents = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
        extents = [extent for extent in extents if not extent.empty()]
        column = max(range(columns), key=lambda index: sum(
            extent.left <= die.left + (index + 0.5) * pitch_x <= extent.right for extent in extents))
        row = max(range(rows), key=lambda index: sum(
            extent.bottom <= die.bottom + (index + 0.5) * pitch_y <= extent.top for extent in extents))
        drawn.add((column, row))
    return len(files), drawn, (columns, rows)


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows that sign-off runs drew")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--size", type=float, default=10.0, help="largest window edge in um")
    parser.add_argument("--total", type=int, required=True, help="windows of the die")
    parser.add_argument("--list", action="store_true", help="print every window as column,row")
    parser.add_argument("--map", action="store_true",
                        help="print the die with each window that some run drew as # and the rest as ., north up")
    args = parser.parse_args()

    union = set()
    grids = set()
    for folder in args.folders:
        count, drawn, grid = windows(folder, args.size, args.total)
        grids.add(grid)
        if len(drawn) != count:
            sys.exit(f"FAIL {folder}: {count} window files fall into {len(drawn)} windows")
        print(f"{folder}: {count} windows, {len(drawn - union)} of them not drawn before")
        if args.list:
            print("  " + " ".join(f"{column},{row}" for column, row in sorted(drawn)))
        union |= drawn
    print(f"together: {len(union)} of {args.total} windows ({100.0 * len(union) / args.total:.1f}%)")
    if args.map:
        if len(grids) != 1:
            sys.exit(f"FAIL the runs split the die into different grids: {sorted(grids)}")
        columns, rows = grids.pop()
        for row in reversed(range(rows)):
            line = "".join("#" if (column, row) in union else "." for column in range(columns))
            print(f"  {row:3d} {line}")


if __name__ == "__main__":
    main()
