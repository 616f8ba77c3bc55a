# ============================================================================
# tfe_capture.sdc  At-speed capture mode constraints
# ============================================================================

set mode_clocks {core_clk fab_clk scan_clk}
source [file join [file dirname [info script]] tfe_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture passes the controllers' pulse pairs to the core and fabric, and
# scan_clk to the ring
set_case_analysis 1 [get_ports scan_mode]

# scan_en is static within a capture. Its change from and back to shift is
# timed by the scan-enable check against the capture protocol's window.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

#                 ports                                  clock     budget  load
set interface_table {
  pipe            {pipe_*}                               core_clk     470     4
  axi             {axi_*}                                fab_clk      550     8
  ring            {ring_in_* ring_out_* ring_irq}        scan_clk    5000     8
  scan            {scan_in* scan_out* scan_en scan_mode} scan_clk    4000     8
}
source [file join [file dirname [info script]] tfe_interfaces.sdc]

# With scan_en low every scan flop takes D. The timer does not apply the
# library's SE condition to the SI checks, so they are disabled here.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

# The chains unload in shift alone, so scan_out carries nothing here
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Core and fabric are asynchronous. Gray pointers (the FIFOs', the canvas
# descriptor queue's and the eight canvas regions' read pointers), the words
# they qualify, flush handshakes and error toggles cross between them. Each
# path is held to one fabric period, and its hold check is cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# The ring runs on scan_clk here, asynchronous to the core. Its handshakes
# and captured configuration, and the core controller's trigger, are bounded
# like the fabric crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]

# The fabric controller's trigger toggle runs on scan_clk and meets a
# synchronizer on the free-running fabric clock
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks fab_clk]
