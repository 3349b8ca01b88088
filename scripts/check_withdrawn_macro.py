#!/usr/bin/env python3
# =============================================================================
# check_withdrawn_macro.py  --  no netlist instantiates a 256x64 RAM
# =============================================================================
"""Fail if any netlist given instantiates the withdrawn 256x64 SRAM.

    check_withdrawn_macro.py NETLIST ...

Any cell whose name holds 256x64 counts, fakeram_256x64 among them. A netlist
that can't be read, or holds no cell at all, fails too.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic"}


def withdrawn_instances(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    cells = [(cell, name) for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS]
    found = [(cell, name) for cell, name in cells if re.search(r"256x64", cell, re.IGNORECASE)]
    return len(cells), found


def main():
    if len(sys.argv) < 2:
        print("check_withdrawn_macro: no netlist given")
        return 1
    failed = 0
    for path in sys.argv[1:]:
        try:
            count, found = withdrawn_instances(path)
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        if count == 0:
            print(f"FAIL {path}: no cell instances found")
            failed += 1
        elif found:
            names = ", ".join(f"{name} ({cell})" for cell, name in found[:5])
            print(f"FAIL {path}: {len(found)} withdrawn 256x64 RAM instance(s): {names}")
            failed += 1
        else:
            print(f"PASS {path}: {count} instances, none of a 256x64 RAM")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
