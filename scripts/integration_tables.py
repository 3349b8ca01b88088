#!/usr/bin/env python3
# =============================================================================
# integration_tables.py  --  integration note tables from a final build
# =============================================================================
"""Print reStructuredText tables for the integration notes.

    integration_tables.py --build BUILD pins|power|drop|bumps|layers|all LEVEL

LEVEL is irc_slice or irc_top. The tables are read from BUILD/LEVEL/final,
the sign-off runs in BUILD/signoff and the repository's flow and sign-off
settings. A file or figure that is missing stops the script with a message
naming it, and nothing is printed.
"""

import argparse
import json
import os
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

LEVELS = ("irc_slice", "irc_top")
TABLES = ("pins", "power", "drop", "bumps", "layers")
RAILS = ("VDD", "VSS")
EDGES = ("north", "south", "east", "west")
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unusable(Exception):
    pass


class Inputs:
    def __init__(self, build, repo):
        self.build = build
        self.repo = repo
        self.read = []
        self.designs = {}

    def path(self, where, relative):
        root = self.build if where == "build" else self.repo
        return os.path.join(root, relative)

    def open(self, where, relative, what):
        path = self.path(where, relative)
        if not os.path.isfile(path):
            raise Unusable("missing %s (%s)" % (path, what))
        shown = path if where == "build" else relative
        if shown not in self.read:
            self.read.append(shown)
        return open(path)

    def text(self, where, relative, what):
        with self.open(where, relative, what) as handle:
            return handle.read()

    def toml(self, where, relative, what):
        text = self.text(where, relative, what)
        try:
            return tomllib.loads(text)
        except tomllib.TOMLDecodeError as error:
            raise Unusable("%s: not TOML (%s)" % (self.path(where, relative), error))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)\s+(.*)$")
SPECIAL = re.compile(r"^(\d+)\s+\+\s+SHAPE\s+(\w+)\s+(.*)$")


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.tracks = []
        self.pins = []
        self.masters = Counter()
        self.instances = defaultdict(list)
        self.straps = []
        self.wiring = Counter()


def section(text, name, path):
    match = re.search(r"^%s\s+\d+\s*;\s*$" % name, text, re.MULTILINE)
    if not match:
        raise Unusable("%s: no %s section" % (path, name))
    end = text.find("\nEND %s" % name, match.end())
    if end < 0:
        raise Unusable("%s: %s section has no END" % (path, name))
    return text[match.end():end]


def place(point, orient, box):
    (x, y), (left, bottom, right, top) = point, box
    corners = [(left, bottom), (right, top)]
    turned = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "E": lambda u, v: (v, -u), "W": lambda u, v: (-v, u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FE": lambda u, v: (v, u), "FW": lambda u, v: (-v, -u),
    }[orient]
    moved = [turned(u, v) for u, v in corners]
    xs = [x + u for u, _ in moved]
    ys = [y + v for _, v in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pins(body, path):
    pins = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        fields = dict(re.findall(r"\+\s*(NET|DIRECTION|USE)\s+(\S+)", statement))
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement):
            layers = re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            spot = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not layers:
                continue
            if not spot:
                raise Unusable("%s: pin %s has a port with no placement" % (path, name))
            point = (int(spot.group(1)), int(spot.group(2)))
            for layer, *box in layers:
                shapes.append((layer, place(point, spot.group(3), tuple(int(v) for v in box))))
        if not shapes:
            raise Unusable("%s: pin %s has no placed shape" % (path, name))
        pins.append({"name": name, "direction": fields.get("DIRECTION", "INPUT"),
                     "use": fields.get("USE", "SIGNAL"), "shapes": shapes})
    return pins


def parse_components(body, design):
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.MULTILINE):
        design.masters[master] += 1
        design.instances[master].append(name.replace("\\", ""))


def parse_specialnets(body, design):
    net = None
    for line in body.splitlines():
        head = re.match(r"^\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        wire = WIRE.match(line)
        if not wire:
            continue
        shape = SPECIAL.match(wire.group(2))
        if not shape:
            continue
        points = POINT.findall(shape.group(3))
        if len(points) != 2:
            continue
        (x0, y0), (x1, y1) = points
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        design.straps.append({"net": net, "layer": wire.group(1), "width": int(shape.group(1)),
                              "shape": shape.group(2),
                              "ends": ((int(x0), int(y0)), (int(x1), int(y1)))})


def parse_nets(body, design):
    for line in body.splitlines():
        wire = WIRE.match(line)
        if not wire:
            continue
        layer, rest = wire.groups()
        if "RECT" in rest or "VIRTUAL" in rest:
            continue
        x, y = None, None
        for px, py in POINT.findall(rest):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                design.wiring[layer] += abs(nx - x) + abs(ny - y)
            x, y = nx, ny


def def_file(level):
    return "%s/final/%s.def" % (level, level)


def read_def(inputs, level):
    if level in inputs.designs:
        return inputs.designs[level]
    relative = def_file(level)
    path = inputs.path("build", relative)
    text = inputs.text("build", relative, "final DEF of %s" % level)
    design = Design()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.MULTILINE)
    if not units:
        raise Unusable("%s: no UNITS DISTANCE MICRONS" % path)
    if not die:
        raise Unusable("%s: no DIEAREA" % path)
    design.units = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    for layer in re.findall(r"^TRACKS\s+[XY]\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+(\S+)", text, re.MULTILINE):
        if layer not in design.tracks:
            design.tracks.append(layer)
    if not design.tracks:
        raise Unusable("%s: no TRACKS" % path)

    design.pins = parse_pins(section(text, "PINS", path), path)
    parse_components(section(text, "COMPONENTS", path), design)
    parse_specialnets(section(text, "SPECIALNETS", path), design)
    parse_nets(section(text, "NETS", path), design)
    inputs.designs[level] = design
    return design


# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------

class Report:
    def __init__(self, inputs, level):
        self.relative = "signoff/%s/report.json" % level
        self.path = inputs.path("build", self.relative)
        text = inputs.text("build", self.relative, "sign-off report of %s" % level)
        try:
            self.data = json.loads(text)
        except json.JSONDecodeError as error:
            raise Unusable("%s: not JSON (%s)" % (self.path, error))
        self.inputs = inputs
        self.level = level

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Unusable("%s: no figure %s" % (self.path, name))
        return float(value)

    def check(self, name):
        check = self.data.get("checks", {}).get(name)
        if not check:
            raise Unusable("%s: no check %s" % (self.path, name))
        return check

    def item(self, check, name, pattern):
        for item in self.check(check).get("items", []):
            if item.get("name") == name:
                match = re.search(pattern, item.get("text", ""))
                if not match:
                    raise Unusable("%s: %s item %s reads '%s', not the expected form"
                                   % (self.path, check, name, item.get("text")))
                return match
        raise Unusable("%s: no %s item %s" % (self.path, check, name))

    def notes(self, check):
        return self.check(check).get("notes", [])

    def log(self, relative, pattern, what):
        path = "signoff/%s/%s" % (self.level, relative)
        match = re.search(pattern, self.inputs.text("build", path, what), re.MULTILINE)
        if not match:
            raise Unusable("%s: no %s" % (self.inputs.path("build", path), what))
        return match


def limits_files(inputs, level):
    config = inputs.toml("repo", "signoff/%s.toml" % level, "sign-off settings of %s" % level)
    include = config.get("include", [])
    include = [include] if isinstance(include, str) else include
    merged = [config]
    for relative in include:
        merged.append(inputs.toml("repo", relative, "included by signoff/%s.toml" % level))
    return merged


def flow_setting(inputs, level, name):
    relative = "flow/%s/config.mk" % level
    text = inputs.text("repo", relative, "flow settings of %s" % level)
    match = re.search(r"^\s*(?:export\s+)?%s\s*[:?]?=\s*(\S+)" % name, text, re.MULTILINE)
    if not match:
        raise Unusable("%s: no %s" % (inputs.path("repo", relative), name))
    return match.group(1)


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def um(value, design):
    return "%.3f" % (value / design.units)


def mw(value):
    return "%.2f" % value


def share(part, whole):
    percent = 100.0 * part / whole
    return "%.1f" % percent if percent >= 0.05 else "<0.1"


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distance = {"west": centre_x - die[0], "east": die[2] - centre_x,
                "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(EDGES, key=lambda edge: distance[edge]), (centre_x, centre_y)


def bus_name(base, indices):
    if indices == [None]:
        return base
    ordered = sorted(indices, reverse=True)
    runs, start = [], ordered[0]
    for previous, current in zip(ordered, ordered[1:] + [None]):
        if current is None or current != previous - 1:
            runs.append("%d" % start if start == previous else "%d:%d" % (start, previous))
            start = current
    return "%s[%s]" % (base, ",".join(runs))


def pins_tables(inputs, level):
    design = read_def(inputs, level)
    groups = defaultdict(list)
    for pin in design.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        edge, centre = edge_of(box, design.die)
        along = centre[0] - design.die[0] if edge in ("north", "south") else centre[1] - design.die[1]
        bus = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"], pin["direction"].lower())
        groups[(edge, base, direction)].append((index, along, layer))
    if not groups:
        raise Unusable("%s: no signal pins" % inputs.path("build", def_file(level)))

    width = (design.die[2] - design.die[0]) / design.units
    height = (design.die[3] - design.die[1]) / design.units
    out = []
    for edge in EDGES:
        rows = []
        for (side, base, direction), members in groups.items():
            if side != edge:
                continue
            positions = sorted(along for _, along, _ in members)
            layers = ", ".join(sorted({layer for _, _, layer in members}))
            rows.append((positions[0], [bus_name(base, [index for index, _, _ in members]), direction, layers,
                                        um(positions[0], design), um(positions[-1], design), len(members)]))
        if not rows:
            continue
        rows.sort(key=lambda row: row[0])
        axis = "from the west edge" if edge in ("north", "south") else "from the south edge"
        count = sum(row[1][5] for row in rows)
        out.append("The %s edge of %s (%.3f x %.3f um) holds %d signal pins. Positions are pin centres "
                   "in um, %s." % (edge, level, width, height, count, axis))
        out.append(table(["Pins", "Dir", "Layer", "First", "Last", "Count"], [row[1] for row in rows]))
        out.append("")
    return out


# -----------------------------------------------------------------------------
# Power and drop
# -----------------------------------------------------------------------------

KINDS = (("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
         ("leakage_power_mw", "Leakage"))
GROUPS = (("clock_power_mw", "Clock network"), ("sequential_power_mw", "Sequential"),
          ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macros"))
DROP = r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)"


def close(a, b, tolerance=0.01):
    return abs(a - b) <= max(tolerance, 0.002 * max(abs(a), abs(b)))


def outside_liberty(inputs, level, report, design, rest):
    macro_mw = {}
    for config in limits_files(inputs, level):
        macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    parts, expected = [], 0.0
    for master, watts in sorted(macro_mw.items()):
        count = design.masters.get(master, 0)
        if count:
            parts.append("%s estimate, %d x %s mW" % (master, count, mw(watts)))
            expected += count * watts
    for config in limits_files(inputs, level):
        for macro in config.get("macro", []):
            count = design.masters.get(macro.get("name"), 0)
            if not count or "lef" not in macro:
                continue
            # The top's report counts each hardened block at its own run's total, outside the Liberty split.
            block = Report(inputs, macro["name"]).figure("power_mw")
            counted = [float(found.group(1)) for note in report.notes("power")
                       for found in [re.search(r"each %s counts with the ([\d.]+) mW" % macro["name"], note)]
                       if found]
            if not counted:
                raise Unusable("%s: power notes do not say how %s is counted" % (report.path, macro["name"]))
            if not close(counted[0], block):
                raise Unusable("%s counts %s at %s mW, but its own report gives %s mW"
                               % (report.path, macro["name"], mw(counted[0]), mw(block)))
            parts.append("%s own runs, %d x %s mW" % (macro["name"], count, mw(block)))
            expected += count * block
    if not close(rest, expected):
        raise Unusable("%s: total less internal, switching and leakage leaves %s mW, which the macro "
                       "estimates and hardened blocks (%s mW) do not account for"
                       % (report.path, mw(rest), mw(expected)))
    return "; ".join(parts) or "not split by the report"


def power_tables(inputs, level):
    report = Report(inputs, level)
    design = read_def(inputs, level)
    total = report.figure("power_mw")
    run = report.item("power", "total", r"on the run (\S+), mode (\S+), corner (\S+)")
    length = report.figure("workload_ns")

    kinds = [(label, report.figure(name)) for name, label in KINDS]
    rest = total - sum(value for _, value in kinds)
    if rest > 0.005:
        kinds.append((outside_liberty(inputs, level, report, design, rest), rest))
    elif rest < -0.005:
        raise Unusable("%s: internal, switching and leakage add up to more than the total %s mW"
                       % (report.path, mw(total)))
    groups = [(label, report.figure(name)) for name, label in GROUPS]
    if not close(sum(value for _, value in groups), total):
        raise Unusable("%s: the power groups add up to %s mW, not the total %s mW"
                       % (report.path, mw(sum(value for _, value in groups)), mw(total)))

    out = ["The power of %s on the run %s over %s ns, mode %s, corner %s, is split by kind and by group "
           "below." % (level, run.group(1), "{:,.0f}".format(length), run.group(2), run.group(3))]
    rows = [["Kind", label, mw(value), share(value, total)] for label, value in kinds]
    rows += [["Group", label, mw(value), share(value, total)] for label, value in groups]
    rows.append(["Total", "", mw(total), "100.0"])
    out.append(table(["Split", "Part", "Power (mW)", "Share (%)"], rows))
    out.append("")
    return out


def drop_tables(inputs, level):
    report = Report(inputs, level)
    supply = float(report.log("ir/VDD.log", r"^Supply voltage\s*:\s*(\S+)\s*V", "supply voltage of VDD").group(1))
    rows = []
    worst = {}
    for rail in RAILS:
        drop = report.item("ir", "drop/%s" % rail, DROP)
        logged = float(report.log("ir/%s.log" % rail, r"^Worstcase IR drop\s*:\s*(\S+)\s*V",
                                  "worst drop of %s" % rail).group(1)) * 1000
        if not close(logged, float(drop.group(3)), 0.05):
            raise Unusable("%s: ir/%s.log gives %.2f mV, the report %s mV"
                           % (report.path, rail, logged, drop.group(3)))
        worst[rail] = drop
        rows.append([rail, "%.2f" % float(drop.group(3)), "%.2f" % float(drop.group(1)), drop.group(2),
                     "%s (%s, %s)" % (drop.group(4), drop.group(5), drop.group(6))])

    out = ["The worst static drop of each rail of %s at the power of its workload run, with the supply "
           "at %.2f V, is given below. The place is the instance and its point in um." % (level, supply),
           table(["Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "At"], rows), ""]
    if level == "irc_top":
        out += drop_shares(inputs, report, read_def(inputs, level), supply, worst)
    return out


def worst_voltages(inputs, rail, supply, blocks):
    relative = "signoff/irc_top/ir/%s.voltage.csv" % rail
    worst = {"block": None, "cells": None}
    with inputs.open("build", relative, "node voltages of %s" % rail) as handle:
        header = handle.readline().strip().split(",")
        if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
            raise Unusable("%s: unexpected header %s" % (inputs.path("build", relative), header))
        for line in handle:
            fields = line.rstrip("\n").split(",")
            # A VSS node rises above 0 V, so its voltage is its drop.
            drop = (supply - float(fields[-1])) if rail == "VDD" else float(fields[-1])
            kind = "block" if fields[0].replace("\\", "") in blocks else "cells"
            worst[kind] = drop if worst[kind] is None else max(worst[kind], drop)
    for kind, what in (("block", "a slice"), ("cells", "a cell of the top")):
        if worst[kind] is None:
            raise Unusable("%s: no node of %s" % (inputs.path("build", relative), what))
    return worst


def drop_shares(inputs, report, design, supply, worst):
    slices = design.instances.get("irc_slice")
    if not slices:
        raise Unusable("%s: no irc_slice instance" % inputs.path("build", def_file("irc_top")))
    inner = Report(inputs, "irc_slice")
    rows = []
    for rail in RAILS:
        voltages = worst_voltages(inputs, rail, supply, set(slices))
        if not close(max(voltages.values()) * 1000, float(worst[rail].group(3)), 0.05):
            raise Unusable("%s: %s.voltage.csv's worst drop %.2f mV is not the report's %s mV"
                           % (report.path, rail, max(voltages.values()) * 1000, worst[rail].group(3)))
        own = inner.item("ir", "drop/%s" % rail, DROP)
        path = voltages["block"] * 1000 + float(own.group(3))
        budget = float(worst[rail].group(2)) + float(own.group(2))
        rows.append([rail, "%.2f" % (voltages["cells"] * 1000), "%.2f" % (voltages["block"] * 1000),
                     "%.2f" % float(own.group(3)), "%.2f" % path, "%.2f" % (100 * path / (supply * 1000)),
                     "%g" % budget])
    out = ["The drop from the bumps to a slice's cells is the top's drop at the slice's supply pins "
           "plus the slice's drop in its own run, which is fed at its M6 pins. The top's drop at its "
           "own cells is given beside it. Figures are in mV, and the sum is also given in percent of "
           "%.2f V." % supply]
    out.append(table(["Rail", "Top cells", "Top at slices", "Slice grid", "Bump to slice cells",
                      "Sum (%)", "Budget (%)"], rows))
    out.append("")
    return out


# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

def pads_of(points, net, path):
    if len(points) % 4:
        raise Unusable("%s: %s has %d feed points, not a multiple of four" % (path, net, len(points)))
    pads = []
    for start in range(0, len(points), 4):
        group = points[start:start + 4]
        layers = {layer for layer, _, _ in group}
        xs = {round(x, 3) for _, x, _ in group}
        ys = sorted(y for _, _, y in group)
        steps = {round(b - a, 3) for a, b in zip(ys, ys[1:])}
        if len(layers) != 1 or len(xs) != 1 or len(steps) != 1:
            raise Unusable("%s: %s points %d to %d are not one pad's four feeds in a line"
                           % (path, net, start + 1, start + 4))
        pads.append((layers.pop(), xs.pop(), round(sum(ys) / 4, 3), steps.pop()))
    return pads


def spacing(values):
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 0.001)
    if not steps:
        return None
    return steps.most_common(1)[0][0]


def bumps_tables(inputs, level):
    if level != "irc_top":
        raise Unusable("%s has no bumps: only irc_top is fed from bumps" % level)
    relative = "signoff/irc_top.bumps.toml"
    path = inputs.path("repo", relative)
    text = inputs.text("repo", relative, "supply feed points of irc_top")
    sources = inputs.toml("repo", relative, "supply feed points of irc_top").get("power", {}).get("sources", {})
    built = inputs.toml("build", "irc_top/final/bumps.toml", "feed points that the layout gives")
    if built.get("power", {}).get("sources") != sources:
        raise Unusable("%s differs from %s" % (path, inputs.path("build", "irc_top/final/bumps.toml")))
    size = re.search(r"each ([\d.]+) um pad", text)
    if not size:
        raise Unusable("%s: no pad size in its header ('each N um pad')" % path)
    size = float(size.group(1))

    pattern = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise Unusable("%s: no sources.%s" % (path, rail))
        pads = pads_of(points, rail, path)
        rows = sorted({y for _, _, y, _ in pads})
        columns = {y: sorted(x for _, x, row, _ in pads if row == y) for y in rows}
        along = {spacing(row) for row in columns.values() if len(row) > 1}
        shifts = [round(columns[b][0] - columns[a][0], 3) for a, b in zip(rows, rows[1:])]
        if len(along) != 1:
            raise Unusable("%s: %s pads are not evenly spaced along their rows" % (path, rail))
        if len({abs(shift) for shift in shifts}) != 1 or any(a != -b for a, b in zip(shifts, shifts[1:])):
            raise Unusable("%s: %s rows are not shifted alternately by one distance" % (path, rail))
        feeds = {step for _, _, _, step in pads}
        layers = {layer for layer, _, _, _ in pads}
        if len(feeds) != 1 or 4 * min(feeds) > size + 0.001:
            raise Unusable("%s: %s feed points do not fit a %.1f um pad" % (path, rail, size))
        pattern[rail] = [
            len(pads),
            "%.1f x %.1f" % (size, size),
            "4 on %s, %.1f um apart in y" % ("/".join(sorted(layers)), feeds.pop()),
            len(rows),
            "%.1f" % spacing(rows),
            "/".join(str(n) for n in sorted({len(row) for row in columns.values()})),
            "%.1f" % along.pop(),
            "%.1f" % abs(shifts[0]),
            "%.3f, %.3f" % (columns[rows[0]][0], rows[0]),
        ]
        pattern[rail + " rows"] = (rows, columns)

    (vdd_rows, vdd_columns), (vss_rows, vss_columns) = pattern["VDD rows"], pattern["VSS rows"]
    pitch = float(pattern["VDD"][6])
    offsets = {round((vss_columns[y][0] - vdd_columns[y][0]) % pitch, 3) for y in vdd_rows if y in vss_columns}
    if vss_rows != vdd_rows or len(offsets) != 1:
        raise Unusable("%s: VSS pads do not follow VDD's rows at one offset" % path)

    labels = ["Pads", "Pad size (um)", "Feed points per pad", "Rows", "Row pitch, y (um)", "Pads per row",
              "Pitch along a row, x (um)", "Shift of alternate rows, x (um)", "First pad centre, x and y (um)"]
    rows = [[label, vdd, vss] for label, vdd, vss in zip(labels, pattern["VDD"], pattern["VSS"])]
    rows.append(["Offset from VDD, x and y (um)", "reference", "%+.1f, 0.0" % offsets.pop()])
    out = ["The supply bumps of irc_top are given below. Both rails share the rows, and coordinates "
           "are in um from the die's lower left corner."]
    out.append(table(["Item", "VDD", "VSS"], rows))
    out.append("")
    return out


# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

def strap_summary(design, layer):
    found = {}
    for net in RAILS:
        straps = [s for s in design.straps if s["net"] == net and s["layer"] == layer
                  and s["shape"] in ("STRIPE", "FOLLOWPIN")]
        if not straps:
            continue
        across = Counter()
        centres = set()
        for strap in straps:
            (x0, y0), (x1, y1) = strap["ends"]
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            across["horizontal" if horizontal else "vertical"] += 1
            centres.add(y0 if horizontal else x0)
        widths = sorted({s["width"] for s in straps})
        shapes = sorted({s["shape"].lower() for s in straps})
        pitch = spacing(sorted(centres))
        found[net] = {"widths": widths, "direction": across.most_common(1)[0][0], "pitch": pitch,
                      "shapes": shapes}
    return found


def covered(design, layer):
    area = 0
    for strap in design.straps:
        if strap["layer"] != layer or strap["shape"] not in ("STRIPE", "FOLLOWPIN"):
            continue
        (x0, y0), (x1, y1) = strap["ends"]
        area += (abs(x1 - x0) + abs(y1 - y0)) * strap["width"]
    die = (design.die[2] - design.die[0]) * (design.die[3] - design.die[1])
    return 100.0 * area / die


def layers_tables(inputs, level):
    design = read_def(inputs, level)
    lowest = flow_setting(inputs, level, "MIN_ROUTING_LAYER")
    highest = flow_setting(inputs, level, "MAX_ROUTING_LAYER")
    order = sorted(design.tracks, key=lambda name: int(name[1:]) if re.fullmatch(r"M\d+", name) else 99)
    for layer in (lowest, highest):
        if layer not in order:
            raise Unusable("flow/%s/config.mk: routing layer %s is not a layer of the DEF" % (level, layer))
    span = order[order.index(lowest):order.index(highest) + 1]
    for layer, length in design.wiring.items():
        if length and layer not in span:
            raise Unusable("%s: signal wiring on %s, outside %s to %s of config.mk"
                           % (inputs.path("build", def_file(level)), layer, lowest, highest))
    supply_pins = Counter(layer for pin in design.pins if pin["use"] in ("POWER", "GROUND")
                          for layer, _ in pin["shapes"])

    if not sum(design.wiring.values()):
        raise Unusable("%s: no routed signal wiring" % inputs.path("build", def_file(level)))
    signal_pins = Counter(layer for pin in design.pins if pin["use"] not in ("POWER", "GROUND")
                          for layer, _ in pin["shapes"])
    rows = []
    for layer in order:
        length = design.wiring.get(layer, 0)
        straps = strap_summary(design, layer)
        uses = [use for use, present in (("signals", length), ("supply", straps),
                                         ("supply pins", supply_pins.get(layer)),
                                         ("signal pins", signal_pins.get(layer))) if present]
        if not straps:
            shapes, width, pitch, cover = "none", "-", "-", "-"
        else:
            kinds = {(item["direction"], "rails" if "followpin" in item["shapes"] else "straps",
                      "/".join("%.3f" % (width / design.units) for width in item["widths"]),
                      "%.2f" % (item["pitch"] / design.units) if item["pitch"] else "single")
                     for item in straps.values()}
            if len(kinds) != 1 or len(straps) != len(RAILS):
                raise Unusable("%s: VDD and VSS differ on %s" % (inputs.path("build", def_file(level)), layer))
            direction, kind, width, pitch = kinds.pop()
            shapes = "%s %s" % (direction, kind)
            cover = "%.0f" % covered(design, layer)
        rows.append([layer, "%.0f" % (length / design.units) if length else "-", shapes, width, pitch, cover,
                     ", ".join(uses) or "free"])
    out = ["The layers of %s are given below. Signals are routed on %s to %s, and the wire length is "
           "that of the routed signal nets in the final DEF. The supply pitch is that of one net, "
           "coverage is the share of the die under supply shapes, and a free layer holds no shape of "
           "the level." % (level, lowest, highest)]
    out.append(table(["Layer", "Signal wire (um)", "Supply", "Width (um)", "Pitch (um)", "Coverage (%)", "Use"],
                     rows))
    out.append("")
    return out


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

BUILDERS = {"pins": pins_tables, "power": power_tables, "drop": drop_tables, "bumps": bumps_tables,
            "layers": layers_tables}


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' tables from a final build.")
    parser.add_argument("--build", required=True, help="build folder holding LEVEL/final and signoff/")
    parser.add_argument("--repo", default=REPO, help="repository root (default: this script's)")
    parser.add_argument("table", choices=TABLES + ("all",))
    parser.add_argument("level", choices=LEVELS)
    args = parser.parse_args()

    inputs = Inputs(args.build, args.repo)
    wanted = [t for t in TABLES if t != "bumps" or args.level == "irc_top"] if args.table == "all" else [args.table]
    body = []
    try:
        for name in wanted:
            body += BUILDERS[name](inputs, args.level)
    except Unusable as error:
        print("integration_tables: %s" % error, file=sys.stderr)
        return 1

    print(".. Generated by scripts/integration_tables.py from:")
    for path in inputs.read:
        print("   %s" % path)
    print()
    while body and not body[-1]:
        body.pop()
    for block in body:
        print(block if block.startswith("=") else textwrap.fill(block, 74) + ("\n" if block else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
