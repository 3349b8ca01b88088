# irc_top-dual: common logic and eight two-carrier slices of release 2.0

kind  = "block"
kit   = "asap7"
cells = 56900                  # ceiling: twice the top's own size of about 28,430 at release 1.1

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# core_clk at 860.16 MHz, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.162574
uncertainty_ns = [0.008, 0.035]

# ctl_clk is core_clk divided by two
[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 2.325149
uncertainty_ns = [0.008, 0.070]

# link_clk from the MAC, asynchronous
[[timing.clock]]
name           = "link_clk"
modes          = ["func"]
period_ns      = 2.560
uncertainty_ns = [0.008, 0.077]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# egress to the equalizer cluster, across the die with no repeater flops
[[timing.port]]
name      = ["egr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.756]
output_ns = [0.0, 0.756]

# ingress from the adjacent MAC
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 1.024]
output_ns = [0.0, 1.024]

# AXI4-Lite on ctl_clk
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 1.046]
output_ns = [0.0, 1.046]

# tester pins in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["scan"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every pin
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained throughput of one slice: NUM_CMUL = 2 serves two carriers
# (112.5 cycles per RB) with 8% to spare
[[goal]]
figure = "bench_rb_interval_cycles"
max    = 104

# outline at the derivative's RTL freeze: 660.960 x 264.330 um, two rows of
# four slices along the spine, 5:2
[[goal]]
figure = "die_area_um2"
max    = 174712
