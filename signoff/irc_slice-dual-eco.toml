# ============================================================================
# irc_slice-dual-eco.toml  --  sign-off configuration of the release 2.1 slice
# ============================================================================

# The 2.0 slice's limits, unchanged, with the frozen table that the patch
# derives from the netlist difference
include = ["signoff/irc_slice-dual.limits.toml", "signoff/irc_slice-dual-eco.frozen.toml"]
name    = "irc_slice-dual-eco"
design  = "designs/irc_slice-dual-eco.json"

[files]
synth = "build/dual-eco/irc_slice/synth/irc_slice.v"
def   = "build/dual-eco/irc_slice/final/irc_slice.def"
gds   = "build/dual-eco/irc_slice/final/irc_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_slice.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_slice.scan.sdc"]

# The committed frozen table is the one that the patch just derived.
[[rebuilt]]
committed = "signoff/irc_slice-dual-eco.frozen.toml"
built     = "build/dual-eco/irc_slice/patch/frozen.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement, and the patch's register joins a chain; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port faces a top register across a channel and the spine:
# 465 ps outside the slice, 40% of the period (specification, section on
# the slice's port budgets).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name      = ["*"]
modes     = ["scan"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Set from the netlist difference before any sign-off run, by the rules of
# release 1.1. The patch holds 15 cells (the congestion mark and 14 gates),
# sweeps one 2.0 gate of cred_paired's old next state and moves no 2.0
# cell. Repair may add at most a quarter of the patch (19 cells in all).
# The patch connects to 33 nets: its 15 output nets, the 17 2.0 nets that
# it reads and cred_paired's data input. The mark also joins a clock leaf,
# the scan enable and a chain link, 36 nets in all, and the router may move
# as many neighbours again.
[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 19

[[goal]]
figure = "nets_rerouted"
max    = 72
