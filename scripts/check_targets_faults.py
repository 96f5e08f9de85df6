#!/usr/bin/env python3
# Planted faults for the target check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

from check_targets import add_arguments
from layout_db import plain

HERE = os.path.dirname(os.path.abspath(__file__))
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def edit_vt(line):
    return line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ") if line.startswith("    - ") else line


def every_other_row():
    rows = [0]

    def edit(line):
        if line.startswith("ROW "):
            rows[0] += 1
            return line if rows[0] % 2 else ""
        return line
    return edit


def stretch_die(x_factor, y_factor):
    def edit(line):
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if not match:
            return line
        x1, y1, x2, y2 = (int(v) for v in match.groups())
        return f"DIEAREA ( {x1} {y1} ) ( {round(x2 * x_factor)} {round(y2 * y_factor)} ) ;\n"
    return edit


def move_component(name, dx=0, dy=0, orient=None):
    def edit(line):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-" or plain(fields[1]) != name:
            return line
        place = PLACE.search(line)
        if not place:
            return line
        return line[:place.start()] + (f"+ {place.group(1)} ( {int(place.group(2)) + dx} {int(place.group(3)) + dy} ) "
                                       f"{orient or place.group(4)}") + line[place.end():]
    return edit


def move_pins(moves):
    # Pin statements span lines, so the pin in hand is kept until its placement line
    current = [None]

    def edit(line):
        start = re.match(r"    - (\S+) \+ NET ", line)
        if start:
            current[0] = plain(start.group(1))
        place = PLACE.search(line)
        if place and current[0] in moves:
            x, y = moves[current[0]](int(place.group(2)), int(place.group(3)))
            line = line[:place.start()] + f"+ {place.group(1)} ( {x} {y} ) {place.group(4)}" + line[place.end():]
            current[0] = None
        return line
    return edit


def pin_places(path, names):
    places = {}
    current = None
    with open(path) as handle:
        for line in handle:
            start = re.match(r"    - (\S+) \+ NET ", line)
            if start:
                current = plain(start.group(1))
            place = PLACE.search(line)
            if place and current in names:
                places[current] = (int(place.group(2)), int(place.group(3)))
                current = None
            if line.startswith("END PINS"):
                break
    return places


def die_width(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", line)
            if match:
                return int(match.group(2)) - int(match.group(1))
    raise SystemExit(f"no DIEAREA in {path}")


def swap_pins(path, first, second):
    places = pin_places(path, {first, second})
    return move_pins({first: lambda x, y: places[second], second: lambda x, y: places[first]})


def copy_edited(source, target, edit):
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            writing.write(edit(line))


def copy_drops(source, target, percent):
    # Raise every drop figure of a sign-off folder's copy, in its whole-run report or in its ir logs
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    summary = os.path.join(source, "report.json")
    if os.path.isfile(summary):
        with open(summary) as handle:
            run = json.load(handle)
        for item in run["checks"]["ir"]["items"]:
            item["text"] = re.sub(r"^[\d.]+ %", f"{percent} %", item["text"])
        with open(os.path.join(target, "report.json"), "w") as handle:
            json.dump(run, handle)
        return
    for net in ("VDD", "VSS"):
        copy_edited(os.path.join(source, "ir", f"{net}.log"), os.path.join(target, "ir", f"{net}.log"),
                    lambda line: re.sub(r"^(Percentage drop\s*:\s*)[\d.]+", rf"\g<1>{percent}", line))


def main():
    parser = argparse.ArgumentParser(description="Plant one fault at a time in copies of the target check's inputs "
                                                 "and see the check fail on each.")
    add_arguments(parser)
    parser.add_argument("--work", default="build/check-targets-faults", help="folder for the broken copies")
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    tile_copy = os.path.join(args.work, "rpc_tile.def")
    top_copy = os.path.join(args.work, "rpc_top.def")
    pins_copy = os.path.join(args.work, "rpc_tile.pins")
    signoff_copy = os.path.join(args.work, "signoff")
    micron = 1000

    # Fault name, option and broken copy, and the items that must fail
    faults = [
        ("SLVT cells in the tile", "tile_def", lambda: copy_edited(args.tile_def, tile_copy, edit_vt),
         ["rpc_tile SLVT share"]),
        ("half the tile's rows", "tile_def", lambda: copy_edited(args.tile_def, tile_copy, every_other_row()),
         ["tile utilization"]),
        ("tile 30% taller", "tile_def", lambda: copy_edited(args.tile_def, tile_copy, stretch_die(1.0, 1.3)),
         ["tile shape", "rpc_tile drop report"]),
        ("two depth address pins swapped", "tile_def",
         lambda: copy_edited(args.tile_def, tile_copy, swap_pins(args.tile_def, "depth_addr[0]", "depth_addr[1]")),
         ["tile S pin order", "rpc_tile pin order file"]),
        ("setup_in_valid on the east edge", "tile_def",
         lambda: copy_edited(args.tile_def, tile_copy,
                             move_pins({"setup_in_valid": lambda x, y: (die_width(args.tile_def) - x, y)})),
         ["tile pin sides"]),
        ("result_in_valid one track above its partner", "tile_def",
         lambda: copy_edited(args.tile_def, tile_copy, move_pins({"result_in_valid": lambda x, y: (x, y + 48)})),
         ["tile chain partners"]),
        ("clk 0.2 um off the middle", "tile_def",
         lambda: copy_edited(args.tile_def, tile_copy, move_pins({"clk": lambda x, y: (x + 200, y)})),
         ["tile clk pin"]),
        ("a line of the pin order file changed", "tile_pins",
         lambda: copy_edited(args.tile_pins, pins_copy,
                             lambda line: line.replace(" clk M5 ", " clk M4 ")),
         ["rpc_tile pin order file"]),
        ("tile DEF without END COMPONENTS", "tile_def",
         lambda: copy_edited(args.tile_def, tile_copy, lambda line: line if not line.startswith("END COMPONENTS") else ""),
         ["rpc_tile DEF"]),
        ("SLVT cells in the top", "top_def", lambda: copy_edited(args.top_def, top_copy, edit_vt),
         ["rpc_top SLVT share"]),
        ("strip 5% wider", "top_def", lambda: copy_edited(args.top_def, top_copy, stretch_die(1.05, 1.0)),
         ["strip ratio"]),
        ("last tile 1.5 um east", "top_def",
         lambda: copy_edited(args.top_def, top_copy, move_component("g_lane[15].u_tile", dx=3 * micron // 2)),
         ["tile channels"]),
        ("last tile 2.5 um west", "top_def",
         lambda: copy_edited(args.top_def, top_copy, move_component("g_lane[15].u_tile", dx=-5 * micron // 2)),
         ["tile channels"]),
        ("tile 3 mirrored", "top_def",
         lambda: copy_edited(args.top_def, top_copy, move_component("g_lane[3].u_tile", orient="FN")),
         ["tile orientation"]),
        ("tile 5 2 um lower", "top_def",
         lambda: copy_edited(args.top_def, top_copy, move_component("g_lane[5].u_tile", dy=-2 * micron)),
         ["tile row"]),
        ("two output data pins swapped", "top_def",
         lambda: copy_edited(args.top_def, top_copy, swap_pins(args.top_def, "out_data[0]", "out_data[1]")),
         ["north pin order", "rpc_top pin order file"]),
        ("no top sign-off", "top_signoff", lambda: os.makedirs(signoff_copy, exist_ok=True),
         ["rpc_top drop VDD", "rpc_top drop VSS", "drop split VDD"]),
        ("top drop at 2.3%", "top_signoff", lambda: copy_drops(args.top_signoff, signoff_copy, "2.30"),
         ["rpc_top drop VDD", "rpc_top drop VSS", "drop split VSS"]),
        ("tile drop at 0.6%", "tile_signoff", lambda: copy_drops(args.tile_signoff, signoff_copy, "0.60"),
         ["rpc_tile drop VDD", "drop split VDD"]),
    ]
    copies = {"tile_def": tile_copy, "top_def": top_copy, "tile_pins": pins_copy,
              "top_signoff": signoff_copy, "tile_signoff": signoff_copy}

    missed = 0
    for number, (name, option, plant, items) in enumerate(faults, 1):
        print(f"fault {number}: {name}", flush=True)
        plant()
        inputs = dict(vars(args))
        inputs[option] = copies[option]
        command = [sys.executable, os.path.join(HERE, "check_targets.py")]
        for key in ("tile_def", "top_def", "tile_pins", "top_pins", "tile_signoff", "top_signoff"):
            command += [f"--{key.replace('_', '-')}", inputs[key]]
        for lef in args.lef:
            command += ["--lef", lef]
        run = subprocess.run(command, capture_output=True, text=True)
        failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        for item in items:
            seen = [line for line in failed if line.startswith(f"FAIL {item}:")]
            if seen and run.returncode == 1:
                print(f"  caught: {seen[0]}", flush=True)
            else:
                print(f"  MISSED: no FAIL {item} (exit {run.returncode})", flush=True)
                missed += 1
        shutil.rmtree(signoff_copy, ignore_errors=True)
        for path in (tile_copy, top_copy, pins_copy):
            if os.path.exists(path):
                os.remove(path)

    caught = sum(len(fault[3]) for fault in faults) - missed
    print(f"Target check faults: {caught} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
