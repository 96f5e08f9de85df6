# Layout readers of the checks

import os
import re
from collections import defaultdict

ROW_HEIGHT = 0.27


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.items = 0

    def item(self, name, ok, detail):
        self.items += 1
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    def figure(self, name, detail):
        print(f"     {name}: {detail}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_config(path):
    values = dict(os.environ)
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value.strip())
        if operator == "?=" and name in os.environ:
            value = os.environ[name]
        values[name] = value
        settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings or "$(" in settings[name]:
        raise Unreadable(f"setting {name} is missing or unresolved in the flow configuration")
    return settings[name]


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no size")
            cls = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": cls.group(1) if cls else "CORE", "pins": pins}
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"the DEF has no {name} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_text(path, nets):
    with open(path) as handle:
        if nets:
            return handle.read()
        lines = []
        for line in handle:
            if line.startswith("SPECIALNETS"):
                break
            lines.append(line)
        return "".join(lines)


def read_def(path, nets=True):
    # Stop before the wiring when nets is false, because a routed top holds about two million lines of it.
    text = read_text(path, nets)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable("the DEF has no units or die area")
    scale = float(units.group(1))
    design_name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    design = {"name": design_name.group(1) if design_name else None,
              "die": [int(v) / scale for v in die.groups()], "rows": [], "components": {},
              "pins": {}, "special": defaultdict(list), "nets": {}, "wire_layers": set()}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + ROW_HEIGHT))
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][plain(name)] = {
            "master": master, "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}
    for statement in section(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layers or not place:
            raise Unreadable(f"pin {name} has no layer or place")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["pins"][plain(name)] = {"layer": layers[0][0], "x": int(place.group(1)) / scale,
                                       "direction": direction.group(1) if direction else "INOUT",
                                       "use": use.group(1) if use else "SIGNAL",
                                       "y": int(place.group(2)) / scale,
                                       "orient": place.group(3),
                                       "layers": {layer[0] for layer in layers},
                                       "shape": tuple(int(v) / scale for v in layers[0][1:]),
                                       "net": re.search(r"\+ NET (\S+)", statement).group(1)}
    if not nets:
        return design
    for statement in section(text, "SPECIALNETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+) (?:\+ SHAPE (\w+) )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            layer, width, shape, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"][name].append((layer, int(width) / scale, shape,
                                            int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    for statement in section(text, "NETS"):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"unparsed net: {statement[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
        design["nets"][name] = [(plain(inst), plain(pin)) for inst, pin in connections]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
    return design


def bbox(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def first_index(name):
    match = re.search(r"\[(\d+)\]", name)
    if not match:
        raise Unreadable(f"no lane or bank index in {name}")
    return int(match.group(1))


def bus_bits(pins, names):
    bits = []
    for name in names:
        found = sorted((int(m.group(1)), pin) for pin in pins
                       for m in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if m)
        if name in pins:
            found = [(0, name)]
        if not found:
            raise Unreadable(f"no port {name}")
        bits += [pin for _, pin in found]
    return bits


def free_spans(boxes, least):
    # Gaps wider than least between boxes that stand in one row, west to east
    spans = []
    edges = sorted((b[0], b[2]) for b in boxes)
    for (_, west_edge), (east_edge, _) in zip(edges, edges[1:]):
        if east_edge - west_edge > least:
            spans.append((west_edge, east_edge))
    return spans
