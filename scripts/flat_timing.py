#!/usr/bin/env python3
"""Flat timing against timing on the tile views"""

import argparse
import csv
import math
import re
import sys

CHECKS = ("setup", "hold")


def read_table(path):
    pins = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["pin", "direction", "setup_ps", "hold_ps"]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            slacks = {}
            for check in CHECKS:
                value = row[f"{check}_ps"]
                if value == "INF":
                    slacks[check] = None
                    continue
                number = float(value)
                if not math.isfinite(number):
                    raise ValueError(f"{path}: {row['pin']} has {check} slack {value}")
                slacks[check] = number
            pins[row["pin"]] = slacks
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def port_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])


def text(slack):
    return "no path" if slack is None else f"{slack:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner")
    parser.add_argument("flat", help="table of the flat analysis")
    parser.add_argument("views", help="table of the analysis on the tile views")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--differences", help="file that takes every pin over the limit")
    args = parser.parse_args()
    corner = args.corner

    # Read both tables
    try:
        flat = read_table(args.flat)
        views = read_table(args.views)
    except (OSError, ValueError) as error:
        print(f"FAIL  {corner}: {error}")
        return 1
    print(f"tile boundary at {corner}: {len(flat)} pins in flat timing, {len(views)} on the views")

    # Find pins that only one analysis has
    failed = False
    for name, ours, theirs in (("flat timing", flat, views), ("the views", views, flat)):
        missing = sorted(set(theirs) - set(ours))
        if missing:
            print(f"FAIL  {corner}: {len(missing)} pins missing in {name}: {', '.join(missing[:5])}")
            failed = True

    # Compare the slacks of every pin
    compared = dict.fromkeys(CHECKS, 0)
    untimed = dict.fromkeys(CHECKS, 0)
    worst = dict.fromkeys(CHECKS)
    failures = []
    for pin in sorted(set(flat) & set(views)):
        for check in CHECKS:
            flat_slack = flat[pin][check]
            view_slack = views[pin][check]
            if flat_slack is None and view_slack is None:
                untimed[check] += 1
                continue
            if flat_slack is None or view_slack is None:
                failures.append((math.inf, check, pin, flat_slack, view_slack))
                continue
            compared[check] += 1
            difference = view_slack - flat_slack
            if worst[check] is None or abs(difference) > abs(worst[check]):
                worst[check] = difference
            if abs(difference) > args.limit_ps:
                failures.append((abs(difference), check, pin, flat_slack, view_slack))

    # Keep every failing pin
    failures.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    if args.differences:
        with open(args.differences, "w") as listing:
            listing.write("check\tpin\tflat_ps\tviews_ps\n")
            for _, check, pin, flat_slack, view_slack in failures:
                listing.write(f"{check}\t{pin}\t{text(flat_slack)}\t{text(view_slack)}\n")

    # List the failing ports, each with its worst pin
    if failures:
        failed = True
        print(f"FAIL  {corner}: {len(failures)} slacks differ by more than {args.limit_ps:.0f} ps or are timed in"
              f" one analysis only")
        groups = {}
        for entry in failures:
            key = (entry[1], port_of(entry[2]))
            groups.setdefault(key, []).append(entry)
        print(f"  {'check':5s} {'port':20s} {'pins':>5s}  {'worst pin':42s} {'flat':>8s} {'views':>8s} {'difference':>10s}")
        for (check, port), entries in sorted(groups.items(), key=lambda item: -item[1][0][0]):
            _, _, pin, flat_slack, view_slack = entries[0]
            difference = "-" if None in (flat_slack, view_slack) else f"{view_slack - flat_slack:+.1f}"
            print(f"  {check:5s} {port:20s} {len(entries):5d}  {pin:42s} {text(flat_slack):>8s}"
                  f" {text(view_slack):>8s} {difference:>10s}")

    # Summarize the corner
    print(f"tile boundary at {corner}: pins compared, largest difference (views - flat) and worst slack, in ps")
    print(f"  {'check':5s} {'compared':>8s} {'no path':>8s} {'largest':>8s} {'over':>6s} {'flat':>8s} {'views':>8s}")
    for check in CHECKS:
        flat_worst = min((slacks[check] for slacks in flat.values() if slacks[check] is not None), default=None)
        view_worst = min((slacks[check] for slacks in views.values() if slacks[check] is not None), default=None)
        largest = "-" if worst[check] is None else f"{worst[check]:+.1f}"
        over = sum(1 for entry in failures if entry[1] == check)
        print(f"  {check:5s} {compared[check]:8d} {untimed[check]:8d} {largest:>8s} {over:6d}"
              f" {text(flat_worst):>8s} {text(view_worst):>8s}")
    if not compared["setup"] or not compared["hold"]:
        print(f"FAIL  {corner}: no slack compared")
        failed = True

    if failed:
        print(f"FAIL  tile boundary at {corner}: flat timing and the views differ")
        return 1
    print(f"PASS  tile boundary at {corner}: flat timing and the views agree within {args.limit_ps:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
