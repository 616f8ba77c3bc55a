name,figure,value
tfe,bench_canvas_beats_per_cycle,1
tfe,bench_cycles,21635
tfe,bench_gather_beats_per_cycle,1
tfe,bench_gather_beats_per_cycle_long_latency,0.994
tfe,bench_payload_latency_cycles,3
tfe,cell_area_um2,11871.3
tfe,core_area_um2,48337.2
tfe,die_area_um2,49318.2
tfe,excepted_endpoints,5090
tfe,exceptions,36
tfe,hold_slack_ns,0.004239
tfe,max_delays_ns,1
tfe,period_ns,1.176
tfe,power_mw,106.441
tfe,register_clock_power_mw,15.3592
tfe,setup_slack_ns,0.022085
tfe,synth_cells,57395
tfe,timed_endpoints,78606
tfe,wire_length_um,666408
