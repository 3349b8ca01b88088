#!/usr/bin/env python3
# =============================================================================
# handoff_timing_table.py  --  flow and read-back slack side by side
# =============================================================================
"""Compare the slack of the final database with that of the hand-off views.

    handoff_timing_table.py --level LEVEL --out TABLE FIGURES ...

Each FIGURES file holds one line, 'reference MODE CORNER: KEY VALUE ...' from
the final database or 'readback MODE CORNER: KEY VALUE ...' from the hand-off
views. Every reference needs its read-back. A slack that differs by more than
the limit, or another count of drivers without parasitics, fails.
"""

import argparse
import re
import sys

LINE = re.compile(r"^(reference|readback) (\w+) (\w+): (.*)$")
SLACKS = ["setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold"]


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            match = LINE.match(handle.readline().strip())
        if not match:
            raise ValueError(f"{path}: no figures")
        kind, mode, corner, text = match.groups()
        words = text.split()
        figures[(kind, mode, corner)] = dict(zip(words[0::2], words[1::2]))
    return figures


def difference(flow, handoff):
    if flow == "none" or handoff == "none":
        return 0.0 if flow == handoff else float("inf")
    return abs(float(flow) - float(handoff))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-ps", type=float, default=1.0)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        figures = read_figures(args.files)
    except (OSError, ValueError) as error:
        print(f"FAIL read-back: {error}")
        return 1

    lines = [f"{args.level}: worst slack in ps of the final database under the sign-off constraints (flow)",
             "and of the hand-off views read back alone (hand-off). Ports gives the largest difference",
             "in the worst slack of the input and output paths.",
             "",
             f"{'mode':5} {'corner':6} {'setup flow':>11} {'hand-off':>9} {'hold flow':>10} {'hand-off':>9} "
             f"{'ports':>7} {'unannotated':>12}  result"]
    failed = 0
    references = [key for key in figures if key[0] == "reference"]
    for _, mode, corner in references:
        flow = figures[("reference", mode, corner)]
        handoff = figures.get(("readback", mode, corner))
        if handoff is None:
            print(f"FAIL read-back {mode} {corner}: no read-back")
            failed += 1
            continue
        try:
            differences = {key: difference(flow[key], handoff[key]) for key in SLACKS}
            drivers = (flow["unannotated"], handoff["unannotated"])
        except KeyError as error:
            print(f"FAIL read-back {mode} {corner}: no figure {error}")
            failed += 1
            continue
        passed = max(differences.values()) <= args.limit_ps and drivers[0] == drivers[1]
        ports = max(differences[key] for key in SLACKS[2:])
        lines.append(f"{mode:5} {corner:6} {flow['setup']:>11} {handoff['setup']:>9} {flow['hold']:>10} "
                     f"{handoff['hold']:>9} {ports:7.3f} {drivers[0] + '/' + drivers[1]:>12}  "
                     f"{'pass' if passed else 'FAIL'}")
        if not passed:
            worst = max(differences, key=differences.get)
            print(f"FAIL read-back {mode} {corner}: {worst} differs by {differences[worst]:.3f} ps, "
                  f"unannotated drivers {drivers[0]} and {drivers[1]}")
            failed += 1
    if not references:
        print("FAIL read-back: no reference figures")
        failed += 1
    for key in figures:
        if key[0] == "readback" and ("reference",) + key[1:] not in figures:
            print(f"FAIL read-back {key[1]} {key[2]}: no reference")
            failed += 1

    table = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(table)
    if failed:
        print(table, end="")
        return 1
    print(f"read-back of {args.level}: {len(references)} modes and corners within {args.limit_ps:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
