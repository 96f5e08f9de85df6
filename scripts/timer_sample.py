#!/usr/bin/env python3
"""Flat timing of the router's session against OpenROAD's timer on a sample of tile pins

'pick' chooses the sample from the router's flat table: every pin of the given ports, the pin with the worst
setup slack and the one with the worst hold slack of each port, and every 500th pin. 'compare' holds the
router's flat slacks to those that OpenROAD's timer gave for the same pins.
"""

import argparse
import csv
import math
import re
import sys

CHECKS = ("setup", "hold")


def number(value):
    if value == "INF":
        return None
    result = float(value)
    if not math.isfinite(result) or abs(result) > 1e20:
        return None
    return result


def read_table(path):
    pins = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for field in ("pin", "setup_ps", "hold_ps"):
            if field not in (reader.fieldnames or []):
                raise ValueError(f"{path}: no column {field}")
        for row in reader:
            pins[row["pin"]] = {check: number(row[f"{check}_ps"]) for check in CHECKS}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])


def pick(args):
    flat = read_table(args.flat)
    chosen = set()
    for pattern in args.ports:
        matched = [pin for pin in flat if re.fullmatch(pattern, pin)]
        if not matched:
            print(f"FAIL  no pin matches {pattern}")
            return 1
        chosen.update(matched)
    worst = {}
    for pin, slacks in flat.items():
        for check in CHECKS:
            slack = slacks[check]
            if slack is None:
                continue
            key = (check, port_of(pin))
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, pin)
    chosen.update(pin for _, pin in worst.values())
    chosen.update(sorted(flat)[::500])
    with open(args.pins, "w") as listing:
        listing.write("\n".join(sorted(chosen)) + "\n")
    ports = len({port_of(pin) for pin in chosen})
    print(f"timer sample: {len(chosen)} pins of {ports} ports written to {args.pins}")
    return 0


def text(slack):
    return "no path" if slack is None else f"{slack:.1f}"


def compare(args):
    try:
        flat = read_table(args.flat)
        timer = read_table(args.timer)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    missing = sorted(set(timer) - set(flat))
    if missing:
        print(f"FAIL  {len(missing)} sampled pins missing in the flat table: {', '.join(missing[:5])}")
        return 1
    compared = 0
    largest = 0.0
    failures = []
    for pin in sorted(timer):
        for check in CHECKS:
            ours = flat[pin][check]
            theirs = timer[pin][check]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                failures.append((math.inf, check, pin, ours, theirs))
                continue
            compared += 1
            difference = ours - theirs
            largest = max(largest, abs(difference))
            if abs(difference) > args.limit_ps:
                failures.append((abs(difference), check, pin, ours, theirs))
    print(f"timer sample: {len(timer)} pins, {compared} slacks compared, largest difference {largest:.2f} ps")
    if not compared:
        print("FAIL  no slack compared")
        return 1
    if failures:
        failures.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
        print(f"FAIL  {len(failures)} slacks of the flat session differ from OpenROAD's timer by more than"
              f" {args.limit_ps} ps")
        for _, check, pin, ours, theirs in failures[:10]:
            print(f"  {check:5s} {pin:46s} flat {text(ours):>8s}  OpenROAD {text(theirs):>8s}")
        return 1
    print(f"PASS  the flat session's slacks equal OpenROAD's timer's within {args.limit_ps} ps on every sampled pin")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("pick", help="choose the sampled pins")
    chooser.add_argument("flat", help="the router's flat table")
    chooser.add_argument("pins", help="file that takes the sampled pins")
    chooser.add_argument("--ports", nargs="+", default=[], help="patterns of pins that are all sampled")
    checker = commands.add_parser("compare", help="compare the sampled slacks")
    checker.add_argument("flat", help="the router's flat table")
    checker.add_argument("timer", help="OpenROAD's table of the sampled pins")
    checker.add_argument("--limit-ps", type=float, default=1.0)
    args = parser.parse_args()
    return pick(args) if args.command == "pick" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
