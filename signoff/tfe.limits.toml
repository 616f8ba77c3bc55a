# tfe: sign-off limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 1.0                 # clock crossings, fabric period

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ports

[[timing.port]]
name = ["pipe_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["ring_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*_clk", "*_rst_n"]
modes = ["func", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# rates and latency from the testbench's workload run

[[goal]]
figure = "bench_gather_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_canvas_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_payload_latency_cycles"
max = 5

# outline at 53% starting utilization, 1.6:1, derived from release 1.4's
# frozen scan netlist: 273.942 x 171.180 um = 46,893.4 um2, within 1%

[[goal]]
figure = "die_area_um2"
min = 46424
max = 47362
