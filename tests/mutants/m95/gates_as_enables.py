#!/usr/bin/env python3
# =============================================================================
# gates_as_enables.py  --  kit clock gates of a Yosys netlist read as enables
# =============================================================================
"""Move the flip-flops of each kit clock gate to its CLK, enabled by ENA | SE.

    gates_as_enables.py IN.json OUT.json MODULE

The gate's latch holds the enable over the high phase, so on a single clock
this is the gate's function. The gates are removed.
"""

import json
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"][sys.argv[3]]
cells = module["cells"]
next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int))
next_bit = max(next_bit, 1 + max(bit for net in module["netnames"].values()
                                 for bit in net["bits"] if isinstance(bit, int)))

gates = {tuple(cell["connections"]["GCLK"]): (name, cell) for name, cell in cells.items()
         if cell["type"] == "ICGx1_ASAP7_75t_R"}
moved = 0
for name, cell in list(cells.items()):
    if cell["type"] != "$dff" or tuple(cell["connections"]["CLK"]) not in gates:
        continue
    gate_name, gate = gates[tuple(cell["connections"]["CLK"])]
    enable = next_bit
    next_bit += 1
    cells[name + "$enable"] = {
        "hide_name": 1, "type": "$or", "attributes": {},
        "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": [enable]}}
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = gate["connections"]["CLK"]
    cell["connections"]["EN"] = [enable]
    moved += 1

for name, cell in list(cells.items()):
    if cell["type"] == "ICGx1_ASAP7_75t_R":
        del cells[name]
design["modules"].pop("ICGx1_ASAP7_75t_R", None)

json.dump(design, open(sys.argv[2], "w"))
print(f"{len(gates)} clock gates read as enables of {moved} flip-flop cells")
