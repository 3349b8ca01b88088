#!/usr/bin/env python3
# =============================================================================
# check_targets.py  --  final layouts against the targets sign-off omits
# =============================================================================
"""Hold both final layouts and the sign-off reports to the project's own targets."""

import argparse
import hashlib
import json
import os
import re
import sys

from check_floorplan import CELL_LEFS, PLATFORM_LEF, netlist_area, read_def, read_lefs

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

START_UTILIZATION     = 53.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM      = 12.0
SLVT_LIMIT_PCT        = 32.0
IR_SHARE_PCT          = {"irc_slice": 1.0, "irc_top": 2.0}
IR_TOTAL_PCT          = 3.0

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX     = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print("%-4s %-28s %s" % ("ok" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1

    def note(self, name, detail):
        print("     %-28s %s" % (name, detail))


# -----------------------------------------------------------------------------
# Layout figures
# -----------------------------------------------------------------------------

def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows in the DEF")
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def cell_counts(design, masters):
    """Logic cells by threshold voltage; fill, decap and tap cells left out."""
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        if masters.get(master, {}).get("class") == "BLOCK" or PHYSICAL_ONLY.match(master):
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            raise ValueError("cell %s has no threshold suffix" % master)
        counts[match.group(1)] += 1
    return counts


def check_utilization(report, design, masters, netlist):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 100.0 * netlist_area(netlist, masters) / core_area
    if start == 0:
        raise ValueError("no cells of a known size in %s" % netlist)
    final = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in masters and not master.startswith(("FILLER", "DECAP")):
            width, height = masters[master]["size"]
            final += width * height
    final = 100.0 * final / core_area
    report.check(abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "slice start utilization",
                 "%.1f%% of %.0f um2 core (target %.0f%% +- %.0f)" % (
                     start, core_area, START_UTILIZATION, UTILIZATION_TOLERANCE))
    report.note("slice final utilization", "%.1f%% (cells, taps and macros; fill and decap left out)" % final)


def check_channels(report, design, masters, block):
    die = design["die"]
    boxes = []
    for name, component in design["components"].items():
        if component["master"] != block:
            continue
        width, height = masters[block]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height, name))
    if len(boxes) != 8:
        raise ValueError("%d instances of %s in the top, 8 expected" % (len(boxes), block))

    rows = {}
    for box in boxes:
        rows.setdefault(round(box[1], 3), []).append(box)
    if len(rows) != 2:
        raise ValueError("slices stand in %d rows, 2 expected" % len(rows))

    channels = []
    for y, row in sorted(rows.items()):
        row.sort()
        channels.append(("west edge to %s" % row[0][4], row[0][0] - die[0]))
        for left, right in zip(row, row[1:]):
            channels.append(("%s to %s" % (left[4], right[4]), right[0] - left[2]))
        channels.append(("%s to east edge" % row[-1][4], die[2] - row[-1][2]))
    south, north = (rows[y] for y in sorted(rows))
    channels.append(("south edge to south row", min(b[1] for b in south) - die[1]))
    channels.append(("north row to north edge", die[3] - max(b[3] for b in north)))

    for where, width in channels:
        report.check(0 <= width <= CHANNEL_LIMIT_UM, "channel", "%6.2f um  %s" % (width, where))
    spine = min(b[1] for b in north) - max(b[3] for b in south)
    report.note("spine", "%.2f um between the rows (logic, not a channel)" % spine)


def check_slvt(report, level, counts):
    total = sum(counts.values())
    if total == 0:
        raise ValueError("no logic cells at %s" % level)
    share = 100.0 * counts["SL"] / total
    report.check(share <= SLVT_LIMIT_PCT, "SLVT share " + level, "%.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" % (
        share, total, counts["R"], counts["L"], counts["SL"]))
    return total


# -----------------------------------------------------------------------------
# Static drop from the sign-off reports
# -----------------------------------------------------------------------------

def check_ir(report, reports, layouts):
    """Each report must be of the layout given, so that a stale run never passes."""
    drops = {}
    for level, path in reports.items():
        try:
            run = json.load(open(path))
            figures = run["figures"]
            digest = hashlib.sha256(open(layouts[level], "rb").read()).hexdigest()
        except (OSError, ValueError, KeyError, TypeError) as error:
            report.check(False, "IR drop " + level, "no report: %s" % error)
            continue
        judged = [value for name, value in (run.get("inputs") or {}).items()
                  if os.path.basename(name) == os.path.basename(layouts[level])]
        if judged != [digest]:
            report.check(False, "IR drop " + level, "%s is not of %s" % (path, layouts[level]))
            continue
        drop = figures.get("ir_drop_pct")
        if not isinstance(drop, (int, float)):
            report.check(False, "IR drop " + level, "ir_drop_pct missing from %s" % path)
            continue
        drops[level] = drop
        report.check(drop <= IR_SHARE_PCT[level], "IR drop " + level, "%.2f%% (share %.1f%%, %s)" % (
            drop, IR_SHARE_PCT[level], path))
    if len(drops) == len(reports):
        total = sum(drops.values())
        report.check(total <= IR_TOTAL_PCT, "IR drop slice plus top", "%.2f%% (limit %.0f%% a rail)" % (
            total, IR_TOTAL_PCT))
    else:
        report.check(False, "IR drop slice plus top", "a level's figure is missing")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-report", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs([os.path.join(PLATFORM_LEF, name) for name in CELL_LEFS] + [args.slice_lef])
        slice_design = read_def(args.slice_def)
        top_design = read_def(args.top_def)
        for path, design in ((args.slice_def, slice_design), (args.top_def, top_design)):
            unknown = {c["master"] for c in design["components"].values()} - set(masters)
            if unknown or not design["components"]:
                raise ValueError("%s: no components, or no LEF for %s" % (path, sorted(unknown)[:4]))

        check_utilization(report, slice_design, masters, args.slice_netlist)
        check_channels(report, top_design, masters, "irc_slice")
        slice_counts = cell_counts(slice_design, masters)
        top_counts = cell_counts(top_design, masters)
        check_slvt(report, "irc_slice", slice_counts)
        check_slvt(report, "irc_top", top_counts)
        chip = {vt: top_counts[vt] + 8 * slice_counts[vt] for vt in top_counts}
        check_slvt(report, "chip (top and 8 slices)", chip)
    except (OSError, ValueError, AttributeError) as error:
        report.check(False, "layout", str(error))

    check_ir(report, {"irc_slice": args.slice_report, "irc_top": args.top_report},
             {"irc_slice": args.slice_def, "irc_top": args.top_def})

    print("check_targets: %d failures" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
