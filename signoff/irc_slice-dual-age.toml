# ============================================================================
# irc_slice-dual-age.toml  --  sign-off configuration of the release 2.2 slice
# ============================================================================

# The 2.0 slice's limits, unchanged, with the frozen table that the patch
# derives from the netlist difference against the routed 2.1 slice
include = ["signoff/irc_slice-dual.limits.toml", "signoff/irc_slice-dual-age.frozen.toml"]
name    = "irc_slice-dual-age"
design  = "designs/irc_slice-dual-age.json"

[files]
synth = "build/dual-age/irc_slice/synth/irc_slice.v"
def   = "build/dual-age/irc_slice/final/irc_slice.def"
gds   = "build/dual-age/irc_slice/final/irc_slice.gds"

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
committed = "signoff/irc_slice-dual-age.frozen.toml"
built     = "build/dual-age/irc_slice/patch/frozen.toml"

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
reason = "scan flops are swapped and stitched after placement, and the patch's registers join the chains; the RTL ties scan_out low"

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
# Benches of the mutant draw
# ----------------------------------------------------------------------------

# The sign-off bench reads only the top's ports and may hold twelve runs.
# Slice mutant 9 shows at the slice's credit port, which the port wrapper
# checks, so its runs count in the draw, though not at a release, and so do
# three runs of release 2.2 that reach the aligner's new age rule. The hold-rule wrapper forces the
# slice's internal congested net, which the mutant model of the RTL does
# not hold, so the steps that catch mutant 100 run in a wrapper of their
# own that reads only the slices' bcast_hold ports.
[[extra_bench]]
top      = "irc_tb_ports"
files    = ["build/dual-age/src/rtl/common/irc_reset_sync.sv",
            "build/dual-age/src/rtl/common/irc_sync_2ff.sv",
            "build/dual-age/src/rtl/top/irc_bcast_stage.sv",
            "build/dual-age/src/rtl/top/irc_collector_stage.sv",
            "build/dual-age/src/rtl/top/irc_config_stage.sv",
            "build/dual-age/src/rtl/top/irc_credit_stage.sv",
            "build/dual-age/src/rtl/top/irc_egress_arbiter.sv",
            "build/dual-age/src/rtl/top/irc_egress_fifo.sv",
            "build/dual-age/src/rtl/top/irc_egress_out.sv",
            "build/dual-age/src/rtl/top/irc_event_counters.sv",
            "build/dual-age/src/rtl/top/irc_header_decode.sv",
            "build/dual-age/src/rtl/top/irc_ingress_fifo.sv",
            "build/dual-age/src/rtl/top/irc_regfile.sv",
            "build/dual-age/src/rtl/top/irc_reset_ctrl.sv",
            "build/dual-age/src/rtl/top/irc_result_path.sv",
            "build/dual-age/src/rtl/top/irc_skid_buffer.sv",
            "build/dual-age/src/rtl/top/irc_top.sv",
            "build/dual-age/src/tb/irc_tb_pkg.sv",
            "build/dual-age/src/tb/irc_tb.sv",
            "tests/ports/irc_tb_ports.sv"]
plusargs = ["+test=workload +seed=1", "+test=latency +seed=2", "+test=resets +seed=3 +verilator+rand+reset+2",
            "+test=egress +seed=4", "+test=skew +seed=5", "+test=drops +seed=6", "+test=remap +seed=7",
            "+test=events +seed=8", "+test=backpressure +seed=9", "+test=config +seed=10",
            "+test=stall_counters +seed=11", "+test=two_carriers +seed=12",
            "+test=silent_drain +seed=37 +drain_column=3", "+test=rotating_order +seed=36",
            "+test=silent_burst +seed=40"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# Set from the netlist difference before any sign-off run, by the rules of
# release 1.1. The patch holds 8,844 cells (1,656 scan flops and 7,188
# gates), sweeps the 1,023 2.1 cells that only the old age rule read and
# moves no 2.1 cell. Repair may add at most a quarter of the patch (11,055
# cells in all). The patch connects to 11,269 nets: its 9,037 output nets,
# the 2,113 2.1 nets that it reads and the 119 data inputs that it takes
# over. Its registers also hang on 64 copied clock leaves below 14 buffers
# and join the chains in 64 groups, each with a chain link and a scan
# enable, 11,475 nets in all, and the router may move as many neighbours
# again.
[[goal]]
figure = "cells_removed"
max    = 1023

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 11055

[[goal]]
figure = "nets_rerouted"
max    = 22950

[[extra_bench]]
top      = "irc_tb_no_hold"
files    = ["build/dual-age/src/rtl/common/irc_reset_sync.sv",
            "build/dual-age/src/rtl/common/irc_sync_2ff.sv",
            "build/dual-age/src/rtl/top/irc_bcast_stage.sv",
            "build/dual-age/src/rtl/top/irc_collector_stage.sv",
            "build/dual-age/src/rtl/top/irc_config_stage.sv",
            "build/dual-age/src/rtl/top/irc_credit_stage.sv",
            "build/dual-age/src/rtl/top/irc_egress_arbiter.sv",
            "build/dual-age/src/rtl/top/irc_egress_fifo.sv",
            "build/dual-age/src/rtl/top/irc_egress_out.sv",
            "build/dual-age/src/rtl/top/irc_event_counters.sv",
            "build/dual-age/src/rtl/top/irc_header_decode.sv",
            "build/dual-age/src/rtl/top/irc_ingress_fifo.sv",
            "build/dual-age/src/rtl/top/irc_regfile.sv",
            "build/dual-age/src/rtl/top/irc_reset_ctrl.sv",
            "build/dual-age/src/rtl/top/irc_result_path.sv",
            "build/dual-age/src/rtl/top/irc_skid_buffer.sv",
            "build/dual-age/src/rtl/top/irc_top.sv",
            "build/dual-age/src/tb/irc_tb_pkg.sv",
            "build/dual-age/src/tb/irc_tb.sv",
            "tests/dual-age/irc_tb_no_hold.sv"]
plusargs = ["+test=past_bound_21 +seed=13 +past_part=steps +past_slices=81 +no_hold=1"]
