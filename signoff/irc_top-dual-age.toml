# ============================================================================
# irc_top-dual-age.toml  --  sign-off configuration of the release 2.2 top
# ============================================================================

# The 2.0 top's limits, unchanged, with the frozen table that the patch
# derives from the netlist difference against the routed 2.1 top
include  = ["signoff/irc_top-dual.limits.toml", "signoff/irc_top-dual.bumps.toml", "signoff/irc_top-dual-age.frozen.toml"]
name     = "irc_top-dual-age"
design   = "designs/irc_top-dual-age.json"
patience = 3

# ctl_clk is core_clk divided by two, delivered with its rising edge on
# every second core_clk rising edge
related_clocks = [["core_clk", "ctl_clk"]]

# The 2.2 slice's views and its own sign-off run
[vars]
slice_views = "build/dual-age/irc_slice/abstract"
slice_run   = "build/signoff/irc_slice-dual-age"

[files]
synth = "build/dual-age/irc_top/synth/irc_top.v"
def   = "build/dual-age/irc_top/final/irc_top.def"
gds   = "build/dual-age/irc_top/final/irc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_top.scan.sdc"]

# The patch keeps the supply grid, so the 2.0 bump sources stand.
[[rebuilt]]
committed = "signoff/irc_top-dual.bumps.toml"
built     = "build/dual/irc_top/final/bumps.toml"

# The committed frozen table is the one that the patch just derived.
[[rebuilt]]
committed = "signoff/irc_top-dual-age.frozen.toml"
built     = "build/dual-age/irc_top/patch/frozen.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name   = "irc_slice"
lef    = "$slice_views/irc_slice.lef"
gds    = "build/dual-age/irc_slice/final/irc_slice.gds"
lib    = { slow = "$slice_views/irc_slice_slow.lib", fast = "$slice_views/irc_slice_fast.lib", typical = "$slice_views/irc_slice_typical.lib" }
report = "$slice_run/report.json"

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
reason = "scan flops are swapped and stitched after placement, and the top's core_clk chains run on through the slices' chains; the RTL ties scan_out and the slices' scan_in low"

# ----------------------------------------------------------------------------
# Benches of the mutant draw
# ----------------------------------------------------------------------------

# The slice's own mutants stand in the top's draw too, so the port
# wrapper's runs count here as in the slice's configuration, though not at
# a release. The hold-rule steps can't stand here, as in the slice's.
[[extra_bench]]
top      = "irc_tb_ports"
files    = ["build/dual-age/src/tb/irc_tb_pkg.sv",
            "build/dual-age/src/tb/irc_tb.sv",
            "tests/ports/irc_tb_ports.sv"]
plusargs = ["+test=workload +seed=1", "+test=latency +seed=2", "+test=resets +seed=3 +verilator+rand+reset+2",
            "+test=egress +seed=4", "+test=skew +seed=5", "+test=drops +seed=6", "+test=remap +seed=7",
            "+test=events +seed=8", "+test=backpressure +seed=9", "+test=config +seed=10",
            "+test=stall_counters +seed=11", "+test=two_carriers +seed=12"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Set from the netlist difference before any sign-off run, by the rules of
# release 1.1. The patch copies the cones of read-data bits 0 and 1 (166
# cells, 13 of them buffers), sweeps the 125 2.1 cells that only the old
# cones read and moves no 2.1 cell. Repair may add at most a quarter of the
# patch (207 cells in all). The patch connects to 265 nets (its 166 output
# nets, the 97 2.1 nets that it reads and the data inputs of rdata[0] and
# rdata[1]), and the router may move as many neighbours again.
[[goal]]
figure = "cells_removed"
max    = 125

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 207

[[goal]]
figure = "nets_rerouted"
max    = 530
