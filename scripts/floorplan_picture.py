#!/usr/bin/env python3
"""Floorplan picture of the top."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Groups by master, drawn in this order, with fill and frame colors
GROUPS = [
    ("straps", "power straps", None, 0xececec, 0xececec),
    ("logic", "top-level standard cells", None, 0xd62728, 0xd62728),
    ("tiles", "tiles", re.compile(r"rpc_tile$"), 0x9ecae1, 0x2171b5),
    ("depth", "depth copies", re.compile(r"fakeram_256x128$"), 0xfdae6b, 0xd94801),
    ("banks", "color banks", re.compile(r"fakeram7_256x32$"), 0xa1d99b, 0x238b45),
]
LEGEND = ("tiles", "depth", "banks", "logic", "straps")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}


def read_lef_sizes(paths):
    """Return {master: (width um, height um, class)} from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        kind = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master, kind = words[1], ""
                elif master and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]), kind)
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    if master in sizes:
                        sizes[master] = sizes[master][:2] + (kind,)
                    master = None
    return sizes


def statements(handle, first):
    """Yield the statements of a DEF section as word lists, up to its END line."""
    words = first
    for line in handle:
        if line.startswith("END "):
            return
        words = words + line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path, strap_layers):
    """Return units, die box, components and strap boxes of a DEF, in DEF units."""
    units = None
    die = None
    components = []
    straps = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "COMPONENTS":
                for statement in statements(handle, []):
                    if statement[0] != "-":
                        continue
                    name, master = statement[1], statement[2]
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            x, y = int(statement[index + 2]), int(statement[index + 3])
                            components.append((name, master, x, y, statement[index + 5]))
                            break
            elif words[0] == "SPECIALNETS":
                for line in handle:
                    if line.startswith("END SPECIALNETS"):
                        break
                    wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(.*)", line)
                    if not wire or wire.group(1) not in strap_layers or int(wire.group(2)) == 0:
                        continue
                    ends = point.findall(wire.group(3))
                    if len(ends) != 2:
                        continue
                    half = int(wire.group(2)) // 2
                    x0, y0 = int(ends[0][0]), int(ends[0][1])
                    x1 = x0 if ends[1][0] == "*" else int(ends[1][0])
                    y1 = y0 if ends[1][1] == "*" else int(ends[1][1])
                    straps.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            elif words[0] == "NETS":
                break
    if units is None or die is None:
        sys.exit(f"FAIL {path}: no UNITS or DIEAREA line")
    return units, die, components, straps


def main():
    parser = argparse.ArgumentParser(description="Draw the top's macros and standard cells by group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once for each")
    parser.add_argument("--output", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--strap-layers", default="M8 M9", help="layers of the power straps, empty for none")
    args = parser.parse_args()

    # Read the outlines and the placement
    sizes = read_lef_sizes(args.lef)
    print(f"read {len(sizes)} masters from {len(args.lef)} LEF files")
    units, die, components, straps = read_def(args.def_file, set(args.strap_layers.split()))
    print(f"read {len(components)} placed instances and {len(straps)} strap segments from {args.def_file}")

    # Sort the instances into their groups
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    layers = {key: layout.layer(index + 1, 0) for index, (key, *_) in enumerate(GROUPS)}
    counts = dict.fromkeys(layers, 0)
    missing = set()
    for _, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if orient in SWAPPED_ORIENTS:
            width, height = height, width
        group = "logic"
        for key, _, pattern, _, _ in GROUPS:
            if pattern and pattern.match(master):
                group = key
        top.shapes(layers[group]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[group] += 1
    if missing:
        sys.exit(f"FAIL no LEF outline for {len(missing)} masters, such as {sorted(missing)[:3]}")
    for box in straps:
        top.shapes(layers["straps"]).insert(db.Box(*box))
    counts["straps"] = len(straps)
    for key, label, *_ in GROUPS:
        print(f"{label}: {counts[key]}")
    for key in ("tiles", "depth", "banks", "logic"):
        if counts[key] == 0:
            sys.exit(f"FAIL no instance in group {key}")

    # Add the die outline and a legend strip below the die, sized in pixels of the picture
    outline = layout.layer(100, 0)
    die_box = db.Box(*die)
    top.shapes(outline).insert(die_box)
    margin = die_box.width() // 100
    pixel = (die_box.width() + 2 * margin) / args.width
    legend = layout.layer(101, 0)
    swatch = round(16 * pixel)
    text_size = round(13 * pixel)
    legend_top = die_box.bottom - swatch
    x = die_box.left
    font = db.TextGenerator.default_generator()
    labels = {key: label for key, label, *_ in GROUPS}
    for key in LEGEND:
        if counts[key] == 0:
            continue
        label = labels[key]
        top.shapes(layers[key]).insert(db.Box(x, legend_top - swatch, x + swatch, legend_top))
        letters = font.text(label, layout.dbu, text_size * layout.dbu / font.dheight())
        letters.move(x + swatch * 3 // 2, legend_top - swatch + round(2 * pixel))
        top.shapes(legend).insert(letters)
        x = letters.bbox().right + round(40 * pixel)

    # Draw each group as a filled outline, later groups over earlier ones
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    drawn = [(layers[key], fill, frame, 0) for key, _, _, fill, frame in GROUPS]
    drawn += [(outline, 0xffffff, 0x000000, 1), (legend, 0x000000, 0x000000, 0)]
    for layer, fill, frame, hollow in drawn:
        properties = lay.LayerProperties()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    # Write the picture, with a margin around the die and the legend
    picture_box = db.Box(die_box.left - margin, legend_top - swatch - margin, die_box.right + margin,
                         die_box.top + margin)
    height = round(picture_box.height() / pixel)
    view.save_image_with_options(args.output, args.width, height, 0, 1, 0,
                                 db.DBox(picture_box.left / units, picture_box.bottom / units,
                                         picture_box.right / units, picture_box.top / units), False)
    print(f"wrote {args.output}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
