#!/usr/bin/env python3
"""Hand-off folder and manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

SOURCE_LINE = re.compile(r"^(\s*source\s+)(\S+)(.*)$")
HELPER_CALL = re.compile(r"\[\s*at_mean_arrival\s+([^\]\s]*)\s*\]")
HELPER_WORDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


def fail(message):
    print(f"FAIL {message}")
    return 1


def stop(message):
    fail(message)
    print("hand-off not written")
    return 1


def extraction_models(rules):
    """Count the extraction models of an OpenRCX rules file."""
    with open(rules) as handle:
        return sum(1 for line in handle if re.match(r"\s*DensityModel\s+\d+", line))


def sourced_names(source, names):
    """Return the hand-off SDC files that an SDC sources by name."""
    found = []
    with open(source) as handle:
        for line in handle:
            match = SOURCE_LINE.match(line)
            if match and os.path.basename(match.group(2)) in names:
                found.append(os.path.basename(match.group(2)))
    return found


def rewrite_sdc(source, names, helper, pins):
    """Return an SDC's text with its sources read beside it and the helper's budgets resolved to their pins."""
    # The committed constraints source each other by their path from the project's root, which fails once the
    # copies are read from the hand-off folder.
    lines = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            place = f"{source}:{number}"
            match = SOURCE_LINE.match(line)
            if match and not match.group(2).startswith("["):
                path = match.group(2)
                if helper and os.path.abspath(path) == os.path.abspath(helper):
                    line = "# Reference pins as resolved on the routed layout, written by scripts/handoff.py\n"
                elif os.path.isabs(path):
                    raise ValueError(f"{place} sources {path}, outside the hand-off")
                elif os.path.basename(path) in names:
                    line = (f"{match.group(1)}[file join [file dirname [info script]] "
                            f"{os.path.basename(path)}]{match.group(3)}\n")
                else:
                    raise ValueError(f"{place} sources {path}, which the hand-off does not hold")
            for clock in HELPER_CALL.findall(line):
                if clock not in pins:
                    raise ValueError(f"{place} asks at_mean_arrival for {clock or 'no clock'}, "
                                     "which has no resolved reference pin")
                if len(pins[clock]) > 1:
                    raise ValueError(f"{place} asks at_mean_arrival for {clock} in modes whose reference pins "
                                     f"differ ({', '.join(sorted(pins[clock]))})")
            line = HELPER_CALL.sub(lambda call: resolved_words(call.group(1), *pins[call.group(1)]), line)
            code = line.split("#", 1)[0]
            if HELPER_WORDS.search(code):
                raise ValueError(f"{place} calls the sign-off helper in a form that cannot be resolved")
            lines.append(line)
    return "".join(lines)


def resolved_words(clock, pin):
    return f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]"


def read_pins(level_mode, table):
    """Read a resolved pin table into {clock: (pin, {corner: offset})}."""
    pins = {}
    with open(table) as handle:
        heading = handle.readline().rstrip("\n").split("\t")
        corners = [column[:-len("_offset_ps")] for column in heading if column.endswith("_offset_ps")]
        if heading[:2] != ["clock", "pin"] or not corners:
            raise ValueError(f"{table} is not a table of reference pins")
        for number, line in enumerate(handle, 2):
            values = line.rstrip("\n").split("\t")
            row = dict(zip(heading, values))
            if len(values) != len(heading) or re.search(r"[{}\\\s]", row["pin"]):
                raise ValueError(f"{table}:{number} is not a clock, a pin name and the figures of each corner")
            offsets = {corner: float(row[f"{corner}_offset_ps"]) for corner in corners}
            pins[row["clock"]] = (row["pin"], offsets)
    if not pins:
        raise ValueError(f"{table} holds no reference pin for {level_mode}")
    return pins


def check_header(name, path):
    """Check that a SPEF or Liberty file names the level or view its hand-off name says."""
    stem = os.path.splitext(name)[0]
    with open(path, errors="replace") as handle:
        head = handle.read(4096)
    if name.endswith(".spef"):
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.MULTILINE)
        if not design or not stem.startswith(design.group(1)):
            return f"{path}: SPEF of design {design.group(1) if design else 'unnamed'}, not of {stem}"
    elif name.endswith(".lib"):
        library = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", head, re.MULTILINE)
        if not library or library.group(1) != stem:
            return f"{path}: library {library.group(1) if library else 'unnamed'}, not {stem}"
    return None


def commit_of(folder):
    """Return HEAD of the repository, with '+' if the working tree differs from it."""
    head = subprocess.run(["git", "-C", folder, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "-C", folder, "status", "--porcelain"], capture_output=True, text=True,
                            check=True)
    return head.stdout.strip() + ("+" if status.stdout.strip() else "")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views of both levels into one folder.")
    parser.add_argument("--out", required=True, help="hand-off folder, which must not exist yet")
    parser.add_argument("--rules", required=True, help="extraction rules of the SPEF files")
    parser.add_argument("--repository", default=".", help="repository whose commit the manifest names")
    parser.add_argument("--helper", help="the sign-off's SDC helper, whose budgets the copies take resolved")
    parser.add_argument("--pins", action="append", default=[], metavar="LEVEL.MODE=TABLE",
                        help="reference pins of one level and mode, as resolved on its routed layout")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE", help="hand-off name and source of each file")
    args = parser.parse_args()

    # Read the list and check every source
    items = []
    failed = 0
    for entry in args.files:
        name, separator, source = entry.partition("=")
        if not separator or not name or "/" in name or not source:
            failed += fail(f"entry {entry!r} is not NAME=SOURCE")
            continue
        if any(name == other for other, _ in items):
            failed += fail(f"{name} is listed twice")
            continue
        items.append((name, source))
        if not os.path.isfile(source):
            failed += fail(f"{name}: input {source} is missing")
        elif os.path.getsize(source) == 0:
            failed += fail(f"{name}: input {source} is empty")
        else:
            problem = check_header(name, source)
            if problem:
                failed += fail(f"{name}: {problem}")
    if not os.path.isfile(args.rules):
        failed += fail(f"extraction rules {args.rules} are missing")
    if failed:
        print(f"hand-off not written: {failed} failed")
        return 1

    # One extraction serves every corner only while the rules hold one model
    models = extraction_models(args.rules)
    if models != 1:
        return stop(f"{args.rules} holds {models} extraction models, so each corner needs an extraction of its own")
    print(f"PASS {os.path.basename(args.rules)} holds one extraction model, the same at every corner")

    # Read the reference pins of each level and mode
    names = {name for name, _ in items}
    sources = dict(items)
    resolved = {}
    for entry in args.pins:
        level_mode, separator, table = entry.partition("=")
        if not separator or f"{level_mode}.sdc" not in names:
            failed += fail(f"pins {entry!r} are not LEVEL.MODE=TABLE for a mode's SDC of the hand-off")
            continue
        try:
            resolved[level_mode] = read_pins(level_mode, table)
        except (OSError, ValueError) as error:
            failed += fail(str(error))
            continue
        for clock, (pin, offsets) in resolved[level_mode].items():
            figures = ", ".join(f"{corner} {offset:+.2f} ps" for corner, offset in offsets.items())
            print(f"{level_mode}: {clock} counts from {pin} ({figures})")
    if failed:
        print(f"hand-off not written: {failed} failed")
        return 1

    # Give each SDC the pins of every mode that reads it
    # A file that two modes read can name one pin per clock only, which the rewrite checks.
    pins = {}
    for level_mode, clocks in resolved.items():
        reached = [f"{level_mode}.sdc"]
        for name in reached:
            reached += [other for other in sourced_names(sources[name], names) if other not in reached]
        for name in reached:
            for clock, (pin, _) in clocks.items():
                pins.setdefault(name, {}).setdefault(clock, set()).add(pin)

    # Resolve the SDC files, with their source lines pointing into the folder
    texts = {}
    for name, source in items:
        if name.endswith(".sdc"):
            try:
                texts[name] = rewrite_sdc(source, names, args.helper, pins.get(name, {}))
            except (OSError, ValueError) as error:
                return stop(str(error))

    # Copy the files
    if os.path.exists(args.out):
        return stop(f"{args.out} exists already")
    os.makedirs(args.out)
    for name, source in items:
        target = os.path.join(args.out, name)
        if name in texts:
            with open(target, "w") as handle:
                handle.write(texts[name])
        else:
            shutil.copyfile(source, target)
        print(f"copied {name} from {source}")

    # Write the manifest
    corners = []
    for name, _ in items:
        match = re.search(r"_([A-Z]+)\.spef$", name)
        if match and match.group(1) not in corners:
            corners.append(match.group(1))
    corner_list = ", ".join(corners) or "no corner"
    lines = [
        "Bridleway-RPC hand-off",
        "",
        f"Commit: {commit_of(args.repository)}",
        f"Parasitics: {os.path.basename(args.rules)} holds one extraction model. The SPEF files of {corner_list} "
        "are therefore the same extraction, and a SPEF without a corner in its name serves every corner.",
    ]
    if resolved:
        lines.append("Port budgets: each counts from the clock pin of the register nearest the mean clock arrival at "
                     "every corner, resolved on the routed layout with these SPEF files. The figures are that pin's "
                     "arrival less the mean.")
    for level_mode, clocks in sorted(resolved.items()):
        level, mode = level_mode.split(".", 1)
        for clock, (pin, offsets) in sorted(clocks.items()):
            figures = ", ".join(f"{corner} {offset:+.2f} ps" for corner, offset in offsets.items())
            lines.append(f"Reference pin of {clock} in {level}, {mode}: {pin} ({figures})")
    lines += ["", "Size (bytes)\tSHA-256\tFile"]
    for name, _ in sorted(items):
        path = os.path.join(args.out, name)
        lines.append(f"{os.path.getsize(path)}\t{sha256_of(path)}\t{name}")
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PASS hand-off of {len(items)} files in {args.out}, manifest in {args.out}/manifest.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
