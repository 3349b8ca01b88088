# ============================================================================
# irc_top.toml  --  sign-off configuration of the top
# ============================================================================

include  = "signoff/irc_top.limits.toml"
design   = "designs/irc_top.json"
patience = 3

# ctl_clk is core_clk divided by two, delivered with its rising edge on
# every second core_clk rising edge
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/irc_top/synth/irc_top.v"
def   = "build/irc_top/final/irc_top.def"
gds   = "build/irc_top/final/irc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_top.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_top.scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "irc_slice"
lef  = "build/irc_slice/abstract/irc_slice.lef"
gds  = "build/irc_slice/final/irc_slice.gds"
lib  = { slow = "build/irc_slice/abstract/irc_slice_slow.lib", fast = "build/irc_slice/abstract/irc_slice_fast.lib", typical = "build/irc_slice/abstract/irc_slice_typical.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"
