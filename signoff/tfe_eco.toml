# ============================================================================
# tfe_eco.toml  Sign-off configuration of release 1.6, the ECO on rel-c
# ============================================================================

include = ["signoff/tfe.limits.toml", "signoff/tfe.power.toml", "signoff/tfe_eco.frozen.toml"]
name    = "tfe-eco"
design  = "$flow/design.json"

# The timing audit of func and capture visits every port of 1,800 under
# four clocks and needs more than the default time
patience = 6

[vars]
stage = "6_final"
flow  = "build/eco"

[files]
synth = "$flow/1_synth.v"
def   = "$flow/$stage.def"
gds   = "$flow/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfe_shift.sdc", "constraints/tfe_shift_eco.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/tfe_capture.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
modes  = ["func", "capture"]
reason = "the last flop of each chain drives scan_out, which the tester reads in shift alone"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and meets only its own two-flop synchronizer, apart from fab_rst_n, which also meets the gates of axi_arvalid, axi_awvalid and axi_wvalid, bounded to their ports"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are scan flops, and the tester holds the reset pins inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_read_fifo.*_gray_q", "u_ar_fifo.*_gray_q", "u_done_fifo.*_gray_q", "u_canvas_buffer.wr_gray_q",
          "u_canvas_buffer.rd_gray_q"]
reason = "Gray-coded FIFO pointers, which change one bit a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_canvas_buffer.g_region*.rd_gray_q"]
reason = "the canvas regions' Gray read pointers, which change one bit a read, into the core's room logic"

[[crossing]]
scheme = "qualified"
from   = ["*.storage_q"]
reason = "flop FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_*_reset.flush_req_q", "u_*_reset.ack_q"]
reason = "flush request and acknowledge levels of the reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.start_req_q", "u_ring_node.start_ack_q", "u_ring_node.status_req_q", "u_ring_node.status_ack_q"]
reason = "four-phase start and status handshakes between ring and core"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.*_addr_q", "u_ring_node.table_*_q", "u_ring_node.payload_base_q", "u_ring_node.canvas_*_q",
          "u_ring_node.tile_*_q", "u_ring_node.start_table_q", "u_ring_node.status_q", "u_ring_node.status_events_q"]
reason = "configuration captured by the core on a synchronized start request, and status captured by the ring on a synchronized status request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_read.read_error_toggle", "u_axi_write.write_error_toggle"]
reason = "error toggles of the fabric, one change per error"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_clock.trigger_toggle_q", "u_fabric_clock.trigger_toggle_q"]
reason = "capture trigger toggles on scan_clk into the controllers' sequencers on their own clocks"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# No exclusion: tfe_tb's reset_all run drives both clock controllers through
# capture and shift, so every line and branch of tfe_clock_ctrl is reached

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every read and write starts on a 16-byte beat, so the low address bits are 0"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "read bursts are at most 16 beats, so the high length bits are 0"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "canvas bursts are at most eight beats, so the high length bits are 0"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp[0]", "axi_bresp[0]"]
reason = "only SLVERR and DECERR (bit 1 set) are errors; EXOKAY counts as OKAY"

# ----------------------------------------------------------------------------
# Goals of release 1.6
# ----------------------------------------------------------------------------

# Canvas beats taken after a write stall that starts at the worst cycle of a
# stream of full bursts, as release 1.4
[[goal]]
figure = "bench_canvas_stall_beats"
min    = 56

# Register and clock-network power on the workload, as release 1.4
[[goal]]
figure = "register_clock_power_mw"
value  = "sequential_power_mw + clock_power_mw"
max    = 12.5

# Total power on the workload, as release 1.4
[[goal]]
figure = "power_mw"
max    = 73.5

# Cells at synthesis: rel-c's 54,320 and twice the change's estimate of 650
[[goal]]
figure = "synth_cells"
max    = 55620

# Canvas rate of one-beat bursts with every B response 140 ns after its
# burst, tiles of eight rows: full rate (bench's long_latency run)
[[goal]]
figure = "bench_canvas_beats_per_cycle_b140"
min    = 1.0

# At 170 ns the 16 completion entries bind: 128 bursts in 176 fabric
# cycles, 0.855, within 0.5%
[[goal]]
figure = "bench_canvas_beats_per_cycle_b170"
min    = 0.851
max    = 0.860

# A NoC that accepts 64 writes, at 90 ns: 66 bursts in 95 fabric cycles,
# 0.817, within 0.5%
[[goal]]
figure = "bench_canvas_beats_per_cycle_b90_noc64"
min    = 0.813
max    = 0.821

# ----------------------------------------------------------------------------
# Faults of the new checks
# ----------------------------------------------------------------------------

# Each patch changes the patched copy in the ECO's build folder and must
# fail the bench run that holds the check it names

# The rate at 140 ns
[[fault]]
patch = "eco/faults/tracker_64.patch"
fails = "bench:run/test=long_latency,seed=12"

# The rate at 170 ns, against the derivation
[[fault]]
patch = "eco/faults/tracker_short.patch"
fails = "bench:run/test=long_latency,seed=12"

# The rate behind a NoC of 64 writes
[[fault]]
patch = "eco/faults/w_behind_aw.patch"
fails = "bench:run/test=long_latency,seed=12"

# A tile reported done before the B of its last burst
[[fault]]
patch = "eco/faults/b_twice_when_full.patch"
fails = "bench:run/test=long_latency,seed=12"

# The drain bound of a core reset with 128 bursts owed
[[fault]]
patch = "eco/faults/bready_halved_while_flushing.patch"
fails = "bench:run/test=reset_core,seed=8"

# A start after the drain of a core reset
[[fault]]
patch = "eco/faults/flush_loses_b.patch"
fails = "bench:run/test=reset_core,seed=8"

# The tiles kept by a fabric reset with 16 completions reserved
[[fault]]
patch = "eco/faults/done_count_cleared.patch"
fails = "bench:run/test=reset_fabric,seed=9"

# The status read in the first ring cycle after a reset, alone
[[fault]]
patch = "eco/faults/status_first_after_ring_reset.patch"
fails = "bench:run/test=reset_all,seed=11"

# Viewport starts that meet the fabric's abort, at its fall and its rise
[[fault]]
patch = "eco/faults/start_in_abort_runs.patch"
fails = "bench:run/test=reset_fabric,seed=9"

# Table load starts that meet the fabric's abort
[[fault]]
patch = "eco/faults/table_start_in_abort_silent.patch"
fails = "bench:run/test=reset_all,seed=11"

# TILE_COUNT of a viewport ended by the abort before its header
[[fault]]
patch = "eco/faults/tile_count_kept_in_abort.patch"
fails = "bench:run/test=reset_fabric,seed=9"

# The done bits across a fabric reset with no job busy
[[fault]]
patch = "eco/faults/abort_clears_table_done.patch"
fails = "bench:run/test=reset_fabric,seed=9"

# The AXI valids at every fabric edge while fab_rst_n is low
[[fault]]
patch = "eco/faults/valids_ungated.patch"
fails = "bench:run/test=reset_fabric,seed=9"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/release-1.6/tfe_*.sdc"
built     = "build/eco/views/tfe_*.sdc"

[[rebuilt]]
committed = "views/release-1.6/tfe.lef"
built     = "build/eco/views/tfe.lef"

[[rebuilt]]
committed = "views/release-1.6/tfe.pins.txt"
built     = "build/eco/views/tfe.pins.txt"

[[rebuilt]]
committed = "views/release-1.6/tfe.insertion.txt"
built     = "build/eco/views/tfe.insertion.txt"
