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


def rewrite_sdc(source, names):
    """Return an SDC's text with its sources read beside it, and the absolute paths it sources."""
    # The committed constraints source each other by their path from the project's root, which fails once the
    # copies are read from the hand-off folder.
    lines = []
    external = []
    with open(source) as handle:
        for number, line in enumerate(handle, 1):
            match = SOURCE_LINE.match(line)
            if match and not match.group(2).startswith("["):
                path = match.group(2)
                if os.path.isabs(path):
                    external.append(path)
                elif os.path.basename(path) in names:
                    line = (f"{match.group(1)}[file join [file dirname [info script]] "
                            f"{os.path.basename(path)}]{match.group(3)}\n")
                else:
                    raise ValueError(f"{source}:{number} sources {path}, which the hand-off does not hold")
            lines.append(line)
    return "".join(lines), external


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

    # Copy the files, with the SDC source lines pointing into the folder
    if os.path.exists(args.out):
        return stop(f"{args.out} exists already")
    os.makedirs(args.out)
    names = {name for name, _ in items}
    external = set()
    for name, source in items:
        target = os.path.join(args.out, name)
        if name.endswith(".sdc"):
            try:
                text, outside = rewrite_sdc(source, names)
            except ValueError as error:
                return stop(str(error))
            external.update(outside)
            with open(target, "w") as handle:
                handle.write(text)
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
    for path in sorted(external):
        lines.append(f"External: the SDC files source {path}, which this folder does not hold.")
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
