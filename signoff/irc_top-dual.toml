# ============================================================================
# irc_top-dual.toml  --  sign-off configuration of the release 2.0 top
# ============================================================================

include  = ["signoff/irc_top-dual.limits.toml", "signoff/irc_top-dual.bumps.toml"]
name     = "irc_top-dual"
design   = "designs/irc_top-dual.json"
patience = 3

# ctl_clk is core_clk divided by two, delivered with its rising edge on
# every second core_clk rising edge
related_clocks = [["core_clk", "ctl_clk"]]

# The slice's views: the routed slice's, or its placed abstract for an early run
[vars]
slice_views = "build/dual/irc_slice/abstract"

[files]
synth = "build/dual/irc_top/synth/irc_top.v"
def   = "build/dual/irc_top/final/irc_top.def"
gds   = "build/dual/irc_top/final/irc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_top.scan.sdc"]

# The committed bump sources are the ones that the layout's bump sites give.
[[rebuilt]]
committed = "signoff/irc_top-dual.bumps.toml"
built     = "build/dual/irc_top/final/bumps.toml"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "irc_slice"
lef  = "$slice_views/irc_slice.lef"
gds  = "build/dual/irc_slice/final/irc_slice.gds"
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

# ----------------------------------------------------------------------------
# Inserted scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_slice*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement, and the top's core_clk chains run on through the slices' chains; the RTL ties scan_out and the slices' scan_in low"
