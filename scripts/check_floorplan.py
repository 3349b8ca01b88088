#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  --  placed design against floorplan and scan targets
# =============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS    = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_128x64.lef"]
LAYER_ORDER  = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

START_UTILIZATION     = 0.53
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT         = 12.0
ROUTING_LAYERS        = {"irc_slice": ("M2", "M6"), "irc_top": ("M2", "M7")}
SCAN_CHAINS           = {"irc_slice": 4, "irc_top": 10}
PARTITION_CHAINS      = {"irc_slice": 4}
M4_PITCH              = 0.048

# Top pins by prefix and side; the slice has every port on its spine edge.
TOP_SIDES = [
    ("s_axis_", "west"), ("link_", "west"),
    ("egr_", "east"),
    ("s_axil_", "north"), ("core_clk", "north"), ("ctl_clk", "north"),
    ("core_rst_n", "north"), ("ctl_rst_n", "north"),
    ("scan_", "south"), ("test_mode", "south"),
]
TOP_CLOCK_TOLERANCE = 1.0

# DEF orientation as a 2x2 matrix on (x, y)
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and signal pin centres of every macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        use_signal = True
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif key == "CLASS" and pin is None:
                    masters[macro]["class"] = words[1]
                elif key == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin, use_signal = words[1], True
                elif key == "USE" and pin:
                    use_signal = words[1] not in ("POWER", "GROUND")
                elif key == "RECT" and pin and use_signal and pin not in masters[macro]["pins"]:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    masters[macro]["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {"master": master, "status": status,
                                                  "x": int(x) / units, "y": int(y) / units, "orient": orient}

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = {
                "layer": layer.group(1) if layer else "", "use": use.group(1) if use else "SIGNAL",
                "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}

    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = [(inst.replace("\\", ""), pin)
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_make_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        for line in open(path):
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def netlist_area(netlist, masters):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    area = 0.0
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_direction(component, masters):
    """Unit step from the macro's centre towards the side that holds its pins."""
    master = masters[component["master"]]
    width, height = master["size"]
    if not master["pins"]:
        return (0, 0)
    mean_x = sum(x for x, _ in master["pins"].values()) / len(master["pins"]) - width / 2
    mean_y = sum(y for _, y in master["pins"].values()) / len(master["pins"]) - height / 2
    a, b, c, d = ORIENT.get(component["orient"], (1, 0, 0, 1))
    dx, dy = a * mean_x + b * mean_y, c * mean_x + d * mean_y
    if abs(dx) >= abs(dy):
        return (1 if dx > 0 else -1, 0)
    return (0, 1 if dy > 0 else -1)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_side(pin, die):
    distances = {"west": abs(pin["x"] - die[0]), "east": abs(die[2] - pin["x"]),
                 "south": abs(pin["y"] - die[1]), "north": abs(die[3] - pin["y"])}
    return min(distances, key=distances.get)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print("%-4s %-22s %s" % ("ok" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def check_utilization(report, args, design, masters, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if args.netlist:
        start = netlist_area(args.netlist, masters) / core_area
        report.check(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "start utilization",
                     "%.1f%% of the core (target %.0f%%)" % (100 * start, 100 * START_UTILIZATION))
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and not component["master"].startswith(("FILLER", "DECAP")):
            placed += master["size"][0] * master["size"][1]
    print("     placed utilization     %.1f%% of the core" % (100 * placed / core_area))


def check_macros(report, design, masters, core, plan):
    macros = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    report.check(len(macros) == len(plan["macros"]), "macro count",
                 "%d placed, %d planned" % (len(macros), len(plan["macros"])))
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    keep_x, keep_y = plan["keepout"]
    cells = [(name, placed_box(c, masters)) for name, c in design["components"].items()
             if c["master"] in masters and masters[c["master"]]["class"] == "CORE"]

    for entry in plan["macros"]:
        hits = [name for name in macros if re.search(entry["pattern"], name)]
        if len(hits) != 1:
            report.check(False, "macro " + entry["role"], "pattern matches %d macros" % len(hits))
            continue
        component = macros[hits[0]]
        box = placed_box(component, masters)
        where = abs(box[0] - entry["x"]) < 0.01 and abs(box[1] - entry["y"]) < 0.01
        report.check(where and component["status"] in ("FIXED", "FIRM"), "macro " + entry["role"],
                     "%s at (%.3f, %.3f) %s" % (hits[0], box[0], box[1], component["status"]))

        # Pins face the centre of the core.
        step = pin_direction(component, masters)
        mid = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        toward = (centre[0] - mid[0]) * step[0] + (centre[1] - mid[1]) * step[1]
        report.check(toward > 0, "orientation " + entry["role"],
                     "%s, pins toward %s" % (component["orient"], {(1, 0): "east", (-1, 0): "west",
                                                                   (0, 1): "north", (0, -1): "south"}.get(step)))

        # Keep-out clear of cells
        keepout = (box[0] - keep_x, box[1] - keep_y, box[2] + keep_x, box[3] + keep_y)
        intruders = [name for name, cell in cells if overlaps(cell, keepout)]
        report.check(not intruders, "keep-out " + entry["role"],
                     "%d cells within %.2f/%.2f um%s" % (len(intruders), keep_x, keep_y,
                                                        (": " + intruders[0]) if intruders else ""))

    if plan["level"] == "irc_slice":
        for entry in plan["macros"]:
            hits = [name for name in macros if re.search(entry["pattern"], name)]
            if len(hits) != 1:
                continue
            box = placed_box(macros[hits[0]], masters)
            flush = abs(box[0] - core[0]) < M4_PITCH or abs(box[2] - core[2]) < M4_PITCH
            report.check(flush, "flush " + entry["role"], "edges %.3f and %.3f against core %.3f..%.3f" % (
                box[0], box[2], core[0], core[2]))
        # The banks stand on the M4 track grid, so flush means within one track.
        top = max(placed_box(c, masters)[3] for c in macros.values())
        report.check(abs(top - core[3]) < M4_PITCH, "flush north", "macro top %.3f, core top %.3f" % (top, core[3]))
    else:
        boxes = sorted(placed_box(c, masters) for c in macros.values())
        die = design["die"]
        gaps = [boxes[0][0] - die[0], die[2] - max(b[2] for b in boxes)]
        for left, right in zip(boxes, boxes[1:]):
            if right[0] >= left[2] - 1e-6:
                gaps.append(right[0] - left[2])
        gaps += [min(b[1] for b in boxes) - die[1], die[3] - max(b[3] for b in boxes)]
        report.check(max(gaps) <= CHANNEL_LIMIT, "channels", "widest %.2f um (limit %.0f)" % (
            max(gaps), CHANNEL_LIMIT))


def check_pins(report, design, level):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    wrong = []
    for name, pin in signals.items():
        side = pin_side(pin, die)
        if level == "irc_slice":
            expected = "south"
        else:
            expected = next((s for prefix, s in TOP_SIDES if name.startswith(prefix)), None)
        if side != expected:
            wrong.append("%s on %s" % (name, side))
    report.check(signals and not wrong, "pin sides", "%d pins, %d misplaced%s" % (
        len(signals), len(wrong), (": " + ", ".join(wrong[:4])) if wrong else ""))
    if level == "irc_top" and "core_clk" in signals:
        offset = signals["core_clk"]["x"] - (die[0] + die[2]) / 2
        report.check(abs(offset) <= TOP_CLOCK_TOLERANCE, "clock pin", "core_clk %.2f um from the north centre" % offset)


def check_layers(report, design, settings, level):
    low, high = ROUTING_LAYERS[level]
    got = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report.check(got == (low, high), "routing layers", "%s to %s (target %s to %s)" % (got + (low, high)))
    above = [name for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"
             and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(high)]
    report.check(not above, "pin layers", "%d pins above %s" % (len(above), high))


def check_scan(report, design, level):
    components = design["components"]
    plain = [name for name, c in components.items() if c["master"].startswith("DFFHQN")]
    scan = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    report.check(not plain and scan, "scan flops", "%d SDFH, %d DFFHQN left" % (len(scan), len(plain)))

    by_pin = {}
    for net, members in design["nets"].items():
        for member in members:
            by_pin[member] = net

    def reachable(net):
        """Nets reached from a net through buffers and inverters."""
        seen, frontier = {net}, [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    master = components.get(inst, {}).get("master", "")
                    if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        output = by_pin.get((inst, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return seen

    # A partition's chain k is entered at its scan_in[k] and left at its
    # scan_out[k].
    partitions = {name for name, c in components.items() if c["master"] in PARTITION_CHAINS}
    joined = {}
    chained = 0
    for chain in range(SCAN_CHAINS[level]):
        net = by_pin.get(("PIN", "scan_in[%d]" % chain))
        length, ended, through = 0, False, []
        while net and length <= len(scan):
            nets = reachable(net)
            if any(("PIN", "scan_out[%d]" % chain) in design["nets"].get(n, []) for n in nets) and length:
                ended = True
                break
            successors = [(inst, pin) for n in nets for inst, pin in design["nets"].get(n, [])
                          if (pin == "SI" and inst in scan) or (inst in partitions and pin.startswith("scan_in["))]
            if len(successors) != 1:
                break
            inst, pin = successors[0]
            if inst in partitions:
                index = pin[len("scan_in["):-1]
                if (inst, index) in joined:
                    break
                joined[(inst, index)] = chain
                through.append("%s/%s" % (inst, pin))
                net = by_pin.get((inst, "scan_out[%s]" % index))
                continue
            length += 1
            net = by_pin.get((inst, "QN"))
        chained += length
        report.check(ended, "scan chain %d" % chain, "%d flops%s, %s" % (
            length, " and %d partition chains" % len(through) if through else "",
            "reaches scan_out" if ended else "broken"))
    report.check(chained == len(scan), "scan coverage", "%d of %d scan flops on chains" % (chained, len(scan)))
    for inst in sorted(partitions):
        count = PARTITION_CHAINS[components[inst]["master"]]
        missing = [index for index in range(count) if (inst, str(index)) not in joined]
        report.check(not missing, "partition chains %s" % inst, "%d of %d on the top's chains" % (
            count - len(missing), count))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["irc_slice", "irc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    masters = read_lefs([os.path.join(PLATFORM_LEF, name) for name in CELL_LEFS] + args.lef)
    design = read_def(args.def_file)
    plan = json.load(open(args.floorplan))
    floorplan_mk = os.path.join(os.path.dirname(args.floorplan), "floorplan.mk")
    settings = read_make_settings([args.config, floorplan_mk])
    unknown = {c["master"] for c in design["components"].values()} - set(masters)
    if unknown:
        sys.exit("check_floorplan: no LEF for %s" % sorted(unknown)[:4])

    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)

    report = Report()
    if args.level == "irc_slice":
        check_utilization(report, args, design, masters, core)
    check_macros(report, design, masters, core, plan)
    check_pins(report, design, args.level)
    check_layers(report, design, settings, args.level)
    check_scan(report, design, args.level)

    print("check_floorplan: %s, %d failures" % (args.level, report.failures))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
