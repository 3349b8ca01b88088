#!/usr/bin/env python3
# =============================================================================
# share_state.py  --  mutant's equal registers read from the original's
# =============================================================================
"""Reduce the miter of mutant 95 for the induction.

    share_state.py IN.json OUT.json

Every flip-flop bit of the mutant that the invariants call equal reads the
original's bit instead, and an assertion that their next-state values agree
takes its place. The arrival clock, the header and sweep stamps and
bcast_hold_q keep their own flip-flops. From equal starts, these assertions
holding in every cycle keep the unreduced copies equal.
"""

import json
import re
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"]["m95_miter"]
cells, nets = module["cells"], module["netnames"]

def own(name, index):
    if name in ("u_m.bcast_hold_q", "u_m.u_aligner.stamp_now") or name.startswith("u_m.u_aligner.sweep_stamp"):
        return True
    return re.fullmatch(r"u_m\.u_aligner\.g_site\[\d\]\.g_slot\[\d+\]\.header_q", name) is not None and index >= 32

bit_names = {}
for name, net in nets.items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_names.setdefault(bit, []).append((name, index))

flop_q = {}
for name, cell in cells.items():
    if cell["type"] == "$dff":
        for index, bit in enumerate(cell["connections"]["Q"]):
            flop_q[bit] = (name, index)

next_bit = 1 + max(max(b for b in net["bits"] if isinstance(b, int)) for net in nets.values() if any(isinstance(b, int) for b in net["bits"]))
next_bit = max(next_bit, 1 + max(b for c in cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)))

replace = {}
pairs = []
kept = unmatched = 0
for bit, (cell_name, index) in flop_q.items():
    names = [(n, i) for n, i in bit_names.get(bit, []) if n.startswith("u_m.")]
    if not names:
        continue
    if any(own(n, i) for n, i in names):
        kept += 1
        continue
    partner = None
    for n, i in names:
        other = nets.get("u_o." + n[4:])
        if other and i < len(other["bits"]) and other["bits"][i] in flop_q:
            partner = other["bits"][i]
            break
    if partner is None:
        unmatched += 1
        print("no partner for", names[0])
        continue
    replace[bit] = partner
    o_cell, o_index = flop_q[partner]
    pairs.append((cells[o_cell]["connections"]["D"][o_index], cells[cell_name]["connections"]["D"][index]))

for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input":
            cell["connections"][port] = [replace.get(b, b) for b in bits]

def param(value):
    return format(value, "032b")

for number, (d_o, d_m) in enumerate(pairs):
    result = next_bit
    next_bit += 1
    cells[f"$share_eq{number}"] = {
        "hide_name": 1, "type": "$eq", "attributes": {},
        "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(1), "B_SIGNED": param(0), "B_WIDTH": param(1), "Y_WIDTH": param(1)},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [d_o], "B": [d_m], "Y": [result]}}
    cells[f"$share_assert{number}"] = {
        "hide_name": 1, "type": "$assert", "attributes": {"src": "share_state.py"},
        "parameters": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [result], "EN": ["1"]}}

json.dump(design, open(sys.argv[2], "w"))
print(f"{len(replace)} flip-flop bits of the mutant read from the original, {kept} kept, {unmatched} without a partner")
