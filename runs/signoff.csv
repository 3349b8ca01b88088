name,figure,value
irc_slice,bench_rb_interval_cycles,168
irc_slice,cell_area_um2,7683.02
irc_slice,core_area_um2,14565.5
irc_slice,die_area_um2,15102.3
irc_slice,excepted_endpoints,0
irc_slice,exceptions,4
irc_slice,hold_slack_ns,0.006148
irc_slice,period_ns,1.16257
irc_slice,power_mw,33.912
irc_slice,setup_slack_ns,0.054284
irc_slice,synth_cells,39392
irc_slice,timed_endpoints,44974
irc_slice,wire_length_um,331346
irc_slice-dual,bench_rb_interval_cycles,91
irc_slice-dual,cell_area_um2,7987.26
irc_slice-dual,core_area_um2,15075.4
irc_slice-dual,die_area_um2,15621.5
irc_slice-dual,excepted_endpoints,0
irc_slice-dual,exceptions,4
irc_slice-dual,hold_slack_ns,0.008065
irc_slice-dual,period_ns,1.16257
irc_slice-dual,power_mw,35.7807
irc_slice-dual,setup_slack_ns,0.035606
irc_slice-dual,synth_cells,41139
irc_slice-dual,timed_endpoints,44424
irc_slice-dual,wire_length_um,334172
irc_slice-dual-age,bench_rb_interval_cycles,91
irc_slice-dual-age,cell_area_um2,9340.46
irc_slice-dual-age,core_area_um2,15075.4
irc_slice-dual-age,die_area_um2,15621.5
irc_slice-dual-age,excepted_endpoints,0
irc_slice-dual-age,exceptions,4
irc_slice-dual-age,hold_slack_ns,0.003951
irc_slice-dual-age,period_ns,1.16257
irc_slice-dual-age,power_mw,39.0984
irc_slice-dual-age,setup_slack_ns,0.016672
irc_slice-dual-age,synth_cells,48830
irc_slice-dual-age,timed_endpoints,51052
irc_slice-dual-age,wire_length_um,415265
irc_slice-dual-eco,bench_rb_interval_cycles,91
irc_slice-dual-eco,cell_area_um2,7988.69
irc_slice-dual-eco,core_area_um2,15075.4
irc_slice-dual-eco,die_area_um2,15621.5
irc_slice-dual-eco,excepted_endpoints,0
irc_slice-dual-eco,exceptions,4
irc_slice-dual-eco,hold_slack_ns,0.008066
irc_slice-dual-eco,period_ns,1.16257
irc_slice-dual-eco,power_mw,35.7831
irc_slice-dual-eco,setup_slack_ns,0.035612
irc_slice-dual-eco,synth_cells,41210
irc_slice-dual-eco,timed_endpoints,44428
irc_slice-dual-eco,wire_length_um,334448
irc_top,bench_rb_interval_cycles,168
irc_top,cell_area_um2,6608.46
irc_top,core_area_um2,29568.2
irc_top,die_area_um2,169048
irc_top,excepted_endpoints,1180
irc_top,exceptions,18
irc_top,hold_slack_ns,0.009394
irc_top,max_delays_ns,3.72257
irc_top,period_ns,1.16257
irc_top,power_mw,285.298
irc_top,setup_slack_ns,0.036174
irc_top,synth_cells,27836
irc_top,timed_endpoints,37457
irc_top,wire_length_um,493064
irc_top-dual,bench_rb_interval_cycles,91
irc_top-dual,cell_area_um2,6957.93
irc_top-dual,core_area_um2,30061
irc_top-dual,die_area_um2,174712
irc_top-dual,excepted_endpoints,1180
irc_top-dual,exceptions,18
irc_top-dual,hold_slack_ns,0.002396
irc_top-dual,max_delays_ns,3.72257
irc_top-dual,period_ns,1.16257
irc_top-dual,power_mw,303.258
irc_top-dual,setup_slack_ns,0.028813
irc_top-dual,synth_cells,28431
irc_top-dual,timed_endpoints,37721
irc_top-dual,wire_length_um,520899
irc_top-dual-age,bench_rb_interval_cycles,91
irc_top-dual-age,cell_area_um2,6967.52
irc_top-dual-age,core_area_um2,30061
irc_top-dual-age,die_area_um2,174712
irc_top-dual-age,excepted_endpoints,1180
irc_top-dual-age,exceptions,18
irc_top-dual-age,hold_slack_ns,0.002753
irc_top-dual-age,max_delays_ns,3.72257
irc_top-dual-age,period_ns,1.16257
irc_top-dual-age,power_mw,329.852
irc_top-dual-age,setup_slack_ns,0.019086
irc_top-dual-age,synth_cells,28340
irc_top-dual-age,timed_endpoints,37721
irc_top-dual-age,wire_length_um,522424
irc_top-dual-eco,bench_rb_interval_cycles,91
irc_top-dual-eco,cell_area_um2,6963.79
irc_top-dual-eco,core_area_um2,30061
irc_top-dual-eco,die_area_um2,174712
irc_top-dual-eco,excepted_endpoints,1180
irc_top-dual-eco,exceptions,18
irc_top-dual-eco,hold_slack_ns,0.002752
irc_top-dual-eco,max_delays_ns,3.72257
irc_top-dual-eco,period_ns,1.16257
irc_top-dual-eco,power_mw,303.28
irc_top-dual-eco,setup_slack_ns,0.028845
irc_top-dual-eco,synth_cells,28371
irc_top-dual-eco,timed_endpoints,37721
irc_top-dual-eco,wire_length_um,521921
irc_top-eco,bench_rb_interval_cycles,168
irc_top-eco,cell_area_um2,6644.16
irc_top-eco,core_area_um2,29568.2
irc_top-eco,die_area_um2,169048
irc_top-eco,excepted_endpoints,1180
irc_top-eco,exceptions,18
irc_top-eco,hold_slack_ns,0.015168
irc_top-eco,max_delays_ns,3.72257
irc_top-eco,period_ns,1.16257
irc_top-eco,power_mw,285.41
irc_top-eco,setup_slack_ns,0.0294
irc_top-eco,synth_cells,28428
irc_top-eco,timed_endpoints,37721
irc_top-eco,wire_length_um,503553
