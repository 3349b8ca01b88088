# irc_slice-dual: the two-carrier slice of release 2.0, hardened once

kind  = "block"
kit   = "asap7"
cells = 82400                  # ceiling: twice the derivative's own size of about 41,200

[limits]
ir_drop_pct = 1.0              # the slice's share of 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0 # estimate at full activity, no characterized power

# core_clk at 860.16 MHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.162574
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name           = "*"
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# sustained throughput of one slice: NUM_CMUL = 2 serves two carriers
# (112.5 cycles per RB) with 8% to spare
[[goal]]
figure = "bench_rb_interval_cycles"
max    = 104

# outline at the derivative's RTL freeze: 152.658 x 102.330 um, 53% start
# utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max    = 15622
