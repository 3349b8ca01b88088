#!/usr/bin/env python3
# ============================================================================
# pin_moves.py  --  pin positions of one top against another, by side
# ============================================================================
# Usage: pin_moves.py OLD.def NEW.def [--out FILE]
# Fails when a pin is missing from either layout or changes its side.

import argparse
import re
import sys


def read_pins(path):
    die = None
    pins = {}
    layers = {}
    name = None
    layer = None
    with open(path) as text:
        for line in text:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = tuple(int(value) for value in found.groups())
            found = re.match(r"\s*- (\S+) \+ NET", line)
            if found:
                name = found.group(1)
                layer = None
            found = re.search(r"\+ LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and name:
                pins[name] = (int(found.group(1)), int(found.group(2)))
                layers[name] = layer
                name = None
            if line.startswith("END PINS"):
                break
    if die is None or not pins:
        sys.exit("pin_moves.py: no die area or no pins in %s" % path)
    return die, pins, layers


def side(point, die):
    x, y = point
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--out")
    args = parser.parse_args()
    old_die, old, old_layers = read_pins(args.old)
    new_die, new, new_layers = read_pins(args.new)

    faults = sorted(set(old) ^ set(new))
    moves = {}
    for name in sorted(set(old) & set(new)):
        before, after = side(old[name], old_die), side(new[name], new_die)
        if before != after:
            faults.append("%s moves from the %s side to the %s side" % (name, before, after))
            continue
        dx = (new[name][0] - old[name][0]) / 1000.0
        dy = (new[name][1] - old[name][1]) / 1000.0
        moves.setdefault(before, []).append((dx, dy))

    lines = ["die %.3f x %.3f um against %.3f x %.3f um, %d pins" % (
        (new_die[2] - new_die[0]) / 1000.0, (new_die[3] - new_die[1]) / 1000.0,
        (old_die[2] - old_die[0]) / 1000.0, (old_die[3] - old_die[1]) / 1000.0, len(new))]
    lines.append("%-6s %5s  %-18s  %-18s" % ("side", "pins", "x move, um", "y move, um"))
    for name in ("north", "south", "west", "east"):
        if name not in moves:
            continue
        dxs = [dx for dx, dy in moves[name]]
        dys = [dy for dx, dy in moves[name]]
        lines.append("%-6s %5d  %+8.3f to %+8.3f  %+8.3f to %+8.3f" % (
            name, len(moves[name]), min(dxs), max(dxs), min(dys), max(dys)))
    changed = sum(1 for name in set(old) & set(new) if old_layers[name] != new_layers[name])
    lines.append("%d of %d pins on another layer" % (changed, len(set(old) & set(new))))
    for fault in faults:
        lines.append("FAIL " + (fault if " " in fault else fault + " is in one layout only"))
    lines.append("pin moves: %s" % ("FAIL" if faults else "every pin keeps its side"))
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
