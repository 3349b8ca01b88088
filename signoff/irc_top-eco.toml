# ============================================================================
# irc_top-eco.toml  --  sign-off configuration of the release 1.1 top
# ============================================================================

# The 1.0 top's limits, unchanged, with the frozen table that the patch
# derives from the netlist difference
include  = ["signoff/irc_top.limits.toml", "signoff/irc_top.bumps.toml", "signoff/irc_top-eco.frozen.toml"]
name     = "irc_top-eco"
design   = "designs/irc_top-eco.json"
patience = 3

# ctl_clk is core_clk divided by two, delivered with its rising edge on
# every second core_clk rising edge
related_clocks = [["core_clk", "ctl_clk"]]

[vars]
slice_views = "build/irc_slice/abstract"

[files]
synth = "build/irc_top-eco/synth/irc_top.v"
def   = "build/irc_top-eco/final/irc_top.def"
gds   = "build/irc_top-eco/final/irc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_top.scan.sdc"]

# The patch keeps the supply grid, so the 1.0 bump sources stand.
[[rebuilt]]
committed = "signoff/irc_top.bumps.toml"
built     = "build/irc_top/final/bumps.toml"

# The committed frozen table is the one that the patch just derived.
[[rebuilt]]
committed = "signoff/irc_top-eco.frozen.toml"
built     = "build/irc_top-eco/patch/frozen.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "irc_slice"
lef  = "$slice_views/irc_slice.lef"
gds  = "build/irc_slice/final/irc_slice.gds"
lib  = { slow = "$slice_views/irc_slice_slow.lib", fast = "$slice_views/irc_slice_fast.lib", typical = "$slice_views/irc_slice_typical.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.write_gray", "u_ingress_fifo.read_gray"]
reason = "Gray-coded ingress FIFO pointers, each bit through an irc_sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.entries"]
reason = "FIFO words, read only at slots that the synchronized write pointer has passed"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# In functional mode the scan pins are static; each carries at least half
# the period of its chain's domain (core_clk for chains 0 to 7).
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.581]
output_ns = [0.0, 0.581]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement, the patch's registers join a core_clk chain, and the top's core_clk chains run on through the slices' chains; the RTL ties scan_out and the slices' scan_in low"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Set from the netlist difference (specification, section 19.3): the swept
# cells of the old read-data selection, no 1.0 cell moved, the patch's cells
# with at most a quarter more for repair, and at most twice the nets that
# the patch connects to
[[goal]]
figure = "cells_removed"
max    = 1034

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1420

[[goal]]
figure = "nets_rerouted"
max    = 4800
