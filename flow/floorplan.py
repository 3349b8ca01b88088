#!/usr/bin/env python3
# =============================================================================
# floorplan.py  --  slice and top floorplans from the data flow
# =============================================================================
"""Floorplan fragments of one level for the flow and its checks."""

import argparse
import json
import math
import os
import re
import sys

# -----------------------------------------------------------------------------
# Kit grid
# -----------------------------------------------------------------------------

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M4_PITCH   = 0.048
M5_PITCH   = 0.048
M7_PITCH   = 0.064
M7_OFFSET  = 0.016

# Slice origins sit on a common multiple of the site width and the M5 pitch,
# so that every copy's pins land on the top's M5 tracks.
SLICE_X_GRID = 0.432

CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
SRAM_MASTER = "fakeram7_128x64"

# -----------------------------------------------------------------------------
# Slice plan
# -----------------------------------------------------------------------------

SLICE_UTILIZATION = 0.53
SLICE_ASPECT      = 1.5
SLICE_CORE_MARGIN = 1.08
SLICE_KEEPOUT_X   = 2.16
SLICE_KEEPOUT_Y   = 1.08
SLICE_BANK_GAP    = 0.48

# Site A's banks stack in the north-west corner and site B's in the north-east
# corner. The macro's pins are on its west edge in R0, so site A is mirrored
# (MY) to face the centre.
SLICE_BANKS = [
    ("site_a_bank0", r"u_buffer_a\W+u_bank0\W", "west", 0, "MY"),
    ("site_a_bank1", r"u_buffer_a\W+u_bank1\W", "west", 1, "MY"),
    ("site_b_bank0", r"u_buffer_b\W+u_bank0\W", "east", 0, "R0"),
    ("site_b_bank1", r"u_buffer_b\W+u_bank1\W", "east", 1, "R0"),
]

# Spine edge, west to east: credits and the broadcast bus up to the clock at
# the centre, then results, events, configuration and test.
SLICE_CLOCK = "core_clk"
SLICE_PIN_GROUPS_WEST = [
    ("cred", ["cred_*"]),
    ("bcast", ["bcast_*", "rst"]),
]
SLICE_PIN_GROUPS_EAST = [
    ("res", ["res_*"]),
    ("evt", ["evt_*"]),
    ("cfg", ["cfg_*"]),
    ("test", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]

# -----------------------------------------------------------------------------
# Top plan
# -----------------------------------------------------------------------------

TOP_ASPECT        = 2.5
TOP_CORE_MARGIN   = 1.08
TOP_CHANNEL       = 10.0
TOP_CHANNEL_LIMIT = 12.0
TOP_SPINE         = 43.0
TOP_KEEPOUT       = 1.08
TOP_COLUMNS       = 4

# North row R0 (u_slice0..3 west to east), south row MX (u_slice4..7).
TOP_ROWS = [("north", "R0", 0), ("south", "MX", 4)]

TOP_CLOCK      = "core_clk"
TOP_NORTH_PINS = ["core_clk", "ctl_clk", "core_rst_n", "ctl_rst_n", "s_axil_*"]
TOP_PIN_GROUPS = [
    ("ingress", "left", ["s_axis_*", "link_clk", "link_rst_n"]),
    ("egress", "right", ["egr_*"]),
    ("test", "bottom", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-9)
    elif mode == "down":
        steps = math.floor(steps + 1e-9)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


# -----------------------------------------------------------------------------
# Reading LEF and netlist
# -----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_lef_pins(path, macro_name):
    """Signal pins of one macro with the centre of their first shape."""
    pins = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro == macro_name and words[0] == "PIN":
                pin = words[1]
            elif macro == macro_name and pin and words[0] == "USE":
                if words[1] in ("POWER", "GROUND"):
                    pin = None
            elif macro == macro_name and pin and words[0] == "RECT":
                x0, y0, x1, y1 = (float(w) for w in words[1:5])
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
                pin = None
    return pins


def read_instances(netlist, masters):
    """Instance name and master of every cell in the netlist."""
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    instances = []
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def port_names(netlist, top):
    """Bit-level port names of the top module."""
    text = open(netlist).read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("floorplan: module %s not in %s" % (top, netlist))
    body = text[start.start():text.index("endmodule", start.start())]
    names = []
    decl = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);")
    for match in decl.finditer(body):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append("%s[%d]" % (name, bit))
            else:
                names.append(name)
    return names


def matches(name, patterns):
    base = name.split("[")[0]
    for pattern in patterns:
        if pattern.endswith("*"):
            if base.startswith(pattern[:-1]):
                return True
        elif base == pattern:
            return True
    return False


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

def plan_slice(args, lef_dir):
    sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in CELL_LEFS + [SRAM_MASTER + ".lef"]])
    instances = read_instances(args.netlist, sizes)
    srams = [(name, master) for name, master in instances if master == SRAM_MASTER]
    cells = [(name, master) for name, master in instances if master != SRAM_MASTER]
    cell_area = sum(sizes[master][0] * sizes[master][1] for _, master in cells)
    sram_w, sram_h = sizes[SRAM_MASTER]
    sram_area = len(srams) * sram_w * sram_h

    # Core from utilization and aspect
    core_area = (cell_area + sram_area) / SLICE_UTILIZATION
    core_h = snap(math.sqrt(core_area / SLICE_ASPECT), ROW_HEIGHT)
    core_w = snap(core_area / core_h, SITE_WIDTH)
    core = (SLICE_CORE_MARGIN, SLICE_CORE_MARGIN,
            round(SLICE_CORE_MARGIN + core_w, 4), round(SLICE_CORE_MARGIN + core_h, 4))
    die = (0.0, 0.0, round(core[2] + SLICE_CORE_MARGIN, 4), round(core[3] + SLICE_CORE_MARGIN, 4))

    # Banks flush with the core's north and side edges. The SRAM's pins lie on
    # M4 tracks only when its origin is on the M4 pitch, so the stack is moved
    # down to the pitch below the edge. Abutted banks leave the top pin's wire
    # against the upper bank's M4 obstruction, so a gap of ten tracks parts them.
    macros = []
    for role, pattern, side, level, orient in SLICE_BANKS:
        x = core[0] if side == "west" else round(core[2] - sram_w, 4)
        y = snap(core[3] - (level + 1) * sram_h - level * SLICE_BANK_GAP, M4_PITCH, "down")
        macros.append({"role": role, "pattern": pattern, "master": SRAM_MASTER,
                       "x": x, "y": y, "orient": orient, "pins": "centre"})
    found = [name for name, _ in srams]
    for macro in macros:
        hits = [name for name in found if re.search(macro["pattern"], name)]
        if len(hits) != 1:
            sys.exit("floorplan: %s matches %d SRAMs among %s" % (macro["role"], len(hits), found))

    # Spine edge, each half split by pin count
    ports = port_names(args.netlist, "irc_slice")
    clock_x = snap((die[0] + die[2]) / 2, M5_PITCH)
    halves = [(SLICE_PIN_GROUPS_WEST, core[0] + 1.0, clock_x - 1.0),
              (SLICE_PIN_GROUPS_EAST, clock_x + 1.0, core[2] - 1.0)]
    pins = []
    grouped = 1
    for groups, begin, end in halves:
        counts = [len([port for port in ports if matches(port, patterns)]) for _, patterns in groups]
        grouped += sum(counts)
        position = begin
        for (name, patterns), count in zip(groups, counts):
            span = (end - begin) * count / sum(counts)
            pins.append({"group": name, "side": "bottom", "patterns": patterns,
                         "begin": round(position, 3), "end": round(position + span, 3)})
            position += span
    if grouped != len(ports):
        everything = [patterns for _, patterns in SLICE_PIN_GROUPS_WEST + SLICE_PIN_GROUPS_EAST]
        loose = [port for port in ports if port != SLICE_CLOCK and not any(matches(port, p) for p in everything)]
        sys.exit("floorplan: ports without a group: %s" % loose[:8])
    fixed_pins = [{"name": SLICE_CLOCK, "layer": "M5", "x": clock_x, "y": die[1]}]

    return {
        "level": "irc_slice",
        "die": die, "core": core,
        "cells": len(cells), "cell_area": round(cell_area, 2),
        "macro_area": round(sram_area, 2),
        "utilization": round((cell_area + sram_area) / (core_w * core_h), 4),
        "target_utilization": SLICE_UTILIZATION,
        "keepout": (SLICE_KEEPOUT_X, SLICE_KEEPOUT_Y),
        "macros": macros, "pin_groups": pins, "fixed_pins": fixed_pins,
        "row_cuts": [], "pin_layers": {"hor": "M4", "ver": "M5"},
    }


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

def plan_top(args):
    slice_w, slice_h = read_lef_sizes([args.slice_lef])["irc_slice"]
    slice_pins = read_lef_pins(args.slice_lef, "irc_slice")
    if any(y > slice_h / 2 for _, y in slice_pins.values()):
        sys.exit("floorplan: irc_slice has ports off its spine edge")

    # Width from the slices and channels, height from the aspect ratio
    die_w = snap(TOP_COLUMNS * slice_w + (TOP_COLUMNS + 1) * TOP_CHANNEL, SLICE_X_GRID, "up")
    die_h = snap(die_w / TOP_ASPECT, ROW_HEIGHT)
    edge_y = snap((die_h - 2 * slice_h - TOP_SPINE) / 2, ROW_HEIGHT, "down")
    spine = round(die_h - 2 * slice_h - 2 * edge_y, 4)
    channel_x = (die_w - TOP_COLUMNS * slice_w) / (TOP_COLUMNS + 1)
    if not 0 < edge_y <= TOP_CHANNEL_LIMIT or channel_x > TOP_CHANNEL_LIMIT:
        sys.exit("floorplan: channels %.2f and %.2f um outside the limit" % (channel_x, edge_y))
    die = (0.0, 0.0, die_w, die_h)
    core = (TOP_CORE_MARGIN, TOP_CORE_MARGIN,
            snap(die_w - TOP_CORE_MARGIN, SITE_WIDTH, "down"), snap(die_h - TOP_CORE_MARGIN, ROW_HEIGHT, "down"))

    # Slices in two rows of four, ports facing the spine
    macros = []
    columns = []
    for column in range(TOP_COLUMNS):
        x = snap(channel_x + column * (slice_w + channel_x), SLICE_X_GRID, "down")
        columns.append(x)
        for row, orient, first in TOP_ROWS:
            y = die_h - edge_y - slice_h if row == "north" else edge_y
            index = first + column
            macros.append({"role": "u_slice%d" % index, "pattern": r"^u_slice%d$" % index,
                           "master": "irc_slice", "x": x, "y": round(y, 4), "orient": orient,
                           "pins": "spine"})
    spine_low = round(edge_y + slice_h, 4)
    spine_high = round(die_h - edge_y - slice_h, 4)

    # Channels carry wires only: rows stay in the spine.
    row_cuts = [
        {"name": "south_rows", "box": (die[0], die[1], die[2], round(spine_low - TOP_KEEPOUT, 4))},
        {"name": "north_rows", "box": (die[0], round(spine_high + TOP_KEEPOUT, 4), die[2], die[3])},
    ]

    # North pins come down the central channel on M7, the clock at the centre
    # and the rest in name order on either side.
    ports = port_names(args.netlist, "irc_top")
    centre = round(M7_OFFSET + snap(die_w / 2 - M7_OFFSET, M7_PITCH), 4)
    north = sorted(port for port in ports if matches(port, TOP_NORTH_PINS) and port != TOP_CLOCK)
    half = len(north) // 2
    fixed_pins = [{"name": TOP_CLOCK, "layer": "M7", "x": centre, "y": die_h}]
    for index, port in enumerate(north):
        slot = index - half if index < half else index - half + 1
        fixed_pins.append({"name": port, "layer": "M7", "x": round(centre + slot * 2 * M7_PITCH, 4), "y": die_h})

    pins = []
    for name, side, patterns in TOP_PIN_GROUPS:
        if side in ("left", "right"):
            begin, end = spine_low + 1.0, spine_high - 1.0
        else:
            half = TOP_CHANNEL * 2
            begin, end = die_w / 2 - half, die_w / 2 + half
        pins.append({"group": name, "side": side, "patterns": patterns,
                     "begin": round(begin, 3), "end": round(end, 3)})
    loose = [port for port in ports
             if not matches(port, TOP_NORTH_PINS) and not any(matches(port, g["patterns"]) for g in pins)]
    if loose:
        sys.exit("floorplan: ports without a side: %s" % loose[:8])

    return {
        "level": "irc_top",
        "die": die, "core": core,
        "slice": (slice_w, slice_h), "channel_x": round(channel_x, 3), "channel_y": edge_y,
        "spine": (spine_low, spine_high, spine), "columns": columns,
        "keepout": (TOP_KEEPOUT, TOP_KEEPOUT),
        "macros": macros, "pin_groups": pins, "fixed_pins": fixed_pins,
        "row_cuts": row_cuts, "pin_layers": {"hor": "M4 M6", "ver": "M5"},
    }


# -----------------------------------------------------------------------------
# Fragments
# -----------------------------------------------------------------------------

def coords(box):
    return " ".join("%.3f" % value for value in box)


def write_fragments(plan, out):
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(out, "floorplan.mk"), "w") as mk:
        mk.write("export DIE_AREA          = %s\n" % coords(plan["die"]))
        mk.write("export CORE_AREA         = %s\n" % coords(plan["core"]))
        mk.write("export MACRO_ROWS_HALO_X = %.3f\n" % plan["keepout"][0])
        mk.write("export MACRO_ROWS_HALO_Y = %.3f\n" % plan["keepout"][1])
        mk.write("export IO_PLACER_H       = %s\n" % plan["pin_layers"]["hor"])
        mk.write("export IO_PLACER_V       = %s\n" % plan["pin_layers"]["ver"])

    with open(os.path.join(out, "floorplan.tcl"), "w") as tcl:
        tcl.write("set floorplan_macros {\n")
        for macro in plan["macros"]:
            tcl.write("  {%-14s {%s} %-16s %9.3f %9.3f %s}\n" % (
                macro["role"], macro["pattern"], macro["master"], macro["x"], macro["y"], macro["orient"]))
        tcl.write("}\n\nset floorplan_pin_groups {\n")
        for group in plan["pin_groups"]:
            tcl.write("  {%-8s %-6s %9.3f %9.3f {%s}}\n" % (
                group["group"], group["side"], group["begin"], group["end"], " ".join(group["patterns"])))
        tcl.write("}\n\nset floorplan_fixed_pins {\n")
        for pin in plan["fixed_pins"]:
            tcl.write("  {%-16s %s %9.3f %9.3f}\n" % (pin["name"], pin["layer"], pin["x"], pin["y"]))
        tcl.write("}\n\nset floorplan_row_cuts {\n")
        for cut in plan["row_cuts"]:
            tcl.write("  {%-10s %s}\n" % (cut["name"], coords(cut["box"])))
        tcl.write("}\n")

    with open(os.path.join(out, "floorplan.json"), "w") as summary:
        json.dump(plan, summary, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["irc_slice", "irc_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-lef")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.level == "irc_slice":
        plan = plan_slice(args, os.path.join(args.platform, "lef"))
        print("irc_slice: %d cells, %.0f um2 of cells and %.0f of SRAM, core %.3f x %.3f um, %.1f%%" % (
            plan["cells"], plan["cell_area"], plan["macro_area"],
            plan["core"][2] - plan["core"][0], plan["core"][3] - plan["core"][1], 100 * plan["utilization"]))
    else:
        if not args.slice_lef:
            sys.exit("floorplan: irc_top needs --slice-lef")
        plan = plan_top(args)
        print("irc_top: die %.3f x %.3f um, spine %.2f um, channels %.2f and %.2f um" % (
            plan["die"][2], plan["die"][3], plan["spine"][2], plan["channel_x"], plan["channel_y"]))
    write_fragments(plan, args.out)


if __name__ == "__main__":
    main()
