name,figure,value
tfe,bench_canvas_beats_per_aw,2
tfe,bench_canvas_beats_per_cycle,1
tfe,bench_canvas_stall_beats,70
tfe,bench_canvas_stall_beats_empty,143
tfe,bench_canvas_stall_beats_short,14
tfe,bench_cycles,21635
tfe,bench_gather_beats_per_cycle,1
tfe,bench_gather_beats_per_cycle_long_latency,0.994
tfe,bench_payload_latency_cycles,3
tfe,cell_area_um2,11572.6
tfe,core_area_um2,45936.6
tfe,die_area_um2,46893.4
tfe,excepted_endpoints,3146
tfe,exceptions,36
tfe,hold_slack_ns,0.001153
tfe,max_delays_ns,1
tfe,period_ns,1.176
tfe,power_mw,69.9133
tfe,register_clock_power_mw,9.58232
tfe,setup_slack_ns,0.037061
tfe,synth_cells,54320
tfe,timed_endpoints,79760
tfe,wire_length_um,653803
tfe-eco,bench_canvas_beats_per_aw,2
tfe-eco,bench_canvas_beats_per_cycle,1
tfe-eco,bench_canvas_beats_per_cycle_b140,1
tfe-eco,bench_canvas_beats_per_cycle_b170,0.855
tfe-eco,bench_canvas_beats_per_cycle_b70,1
tfe-eco,bench_canvas_beats_per_cycle_b90,1
tfe-eco,bench_canvas_beats_per_cycle_b90_noc64,0.817
tfe-eco,bench_canvas_stall_beats,70
tfe-eco,bench_canvas_stall_beats_empty,143
tfe-eco,bench_canvas_stall_beats_short,14
tfe-eco,bench_cycles,21635
tfe-eco,bench_gather_beats_per_cycle,1
tfe-eco,bench_gather_beats_per_cycle_long_latency,0.994
tfe-eco,bench_payload_latency_cycles,3
tfe-eco,cell_area_um2,11689.5
tfe-eco,core_area_um2,45936.6
tfe-eco,die_area_um2,46893.4
tfe-eco,excepted_endpoints,3780
tfe-eco,exceptions,37
tfe-eco,hold_slack_ns,0.000589
tfe-eco,max_delays_ns,1
tfe-eco,period_ns,1.176
tfe-eco,power_mw,70.1753
tfe-eco,register_clock_power_mw,9.72424
tfe-eco,setup_slack_ns,0.05154
tfe-eco,synth_cells,54541
tfe-eco,timed_endpoints,80401
tfe-eco,wire_length_um,675134
