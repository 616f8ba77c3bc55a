# ============================================================================
# tfe.toml  Sign-off configuration of the tfe block
# ============================================================================

include = ["signoff/tfe.limits.toml", "signoff/tfe.power.toml"]
design = "design.json"

# An earlier stage can be judged with -D stage=3_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/$stage.def"
gds   = "build/flow/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfe_shift.sdc"]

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
reason = "each reset pin is asynchronous and meets only its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fab_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in the test modes the reset synchronizers are scan flops, and the tester holds the reset pins inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["*.wr_gray_q", "*.fetch_gray_q", "*.rd_gray_q"]
reason = "Gray-coded FIFO pointers, which change one bit a step"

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
