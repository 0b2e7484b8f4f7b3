name,figure,value
eq_feedline,bench_latency_cycles,25
eq_feedline,bench_latency_spread_cycles,0
eq_feedline,bench_tone_update_interval_cycles,4
eq_feedline,cell_area_um2,474418
eq_feedline,core_area_um2,1.15569e+06
eq_feedline,die_area_um2,1.16993e+06
eq_feedline,excepted_endpoints,0
eq_feedline,exceptions,8
eq_feedline,hold_slack_ns,0.085996
eq_feedline,period_ns,7.142
eq_feedline,power_mw,36.689
eq_feedline,setup_slack_ns,0.041494
eq_feedline,synth_cells,33427
eq_feedline,timed_endpoints,29324
eq_feedline,wire_length_um,1.56265e+06
eq_feedline_eco,bench_latency_cycles,25
eq_feedline_eco,bench_latency_spread_cycles,0
eq_feedline_eco,bench_tone_update_interval_cycles,4
eq_feedline_eco,cell_area_um2,477033
eq_feedline_eco,core_area_um2,1.15569e+06
eq_feedline_eco,die_area_um2,1.16993e+06
eq_feedline_eco,excepted_endpoints,0
eq_feedline_eco,exceptions,8
eq_feedline_eco,hold_slack_ns,0.088196
eq_feedline_eco,period_ns,7.142
eq_feedline_eco,power_mw,36.6158
eq_feedline_eco,setup_slack_ns,0.053988
eq_feedline_eco,synth_cells,33429
eq_feedline_eco,timed_endpoints,29292
eq_feedline_eco,wire_length_um,1.56765e+06
eq_top,bench_latency_cycles,25
eq_top,bench_latency_spread_cycles,0
eq_top,bench_tone_update_interval_cycles,4
eq_top,cell_area_um2,383869
eq_top,core_area_um2,5.94107e+06
eq_top,die_area_um2,5.94107e+06
eq_top,excepted_endpoints,14512
eq_top,exceptions,40
eq_top,hold_slack_ns,0.090404
eq_top,latency_spread_over_runs_cycles,0
eq_top,max_delays_ns,7.142
eq_top,period_ns,7.142
eq_top,power_mw,178.451
eq_top,setup_slack_ns,0.126988
eq_top,synth_cells,15892
eq_top,timed_endpoints,40944
eq_top,wire_length_um,2.09253e+06
eq_top_eco,bench_latency_cycles,25
eq_top_eco,bench_latency_spread_cycles,0
eq_top_eco,bench_tone_update_interval_cycles,4
eq_top_eco,cell_area_um2,359643
eq_top_eco,core_area_um2,5.94107e+06
eq_top_eco,die_area_um2,5.94107e+06
eq_top_eco,excepted_endpoints,12520
eq_top_eco,exceptions,40
eq_top_eco,hold_slack_ns,0.07411
eq_top_eco,latency_spread_over_runs_cycles,0
eq_top_eco,max_delays_ns,7.142
eq_top_eco,period_ns,7.142
eq_top_eco,power_mw,176.877
eq_top_eco,setup_slack_ns,0.111696
eq_top_eco,synth_cells,15367
eq_top_eco,timed_endpoints,38260
eq_top_eco,wire_length_um,2.05888e+06
