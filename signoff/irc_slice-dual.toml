# ============================================================================
# irc_slice-dual.toml  --  sign-off configuration of the two-carrier slice
# ============================================================================

include = "signoff/irc_slice-dual.limits.toml"
name    = "irc_slice-dual"
design  = "designs/irc_slice-dual.json"

[files]
synth = "build/dual/irc_slice/synth/irc_slice.v"
def   = "build/dual/irc_slice/final/irc_slice.def"
gds   = "build/dual/irc_slice/final/irc_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irc_slice.func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/irc_slice.scan.sdc"]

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
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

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
