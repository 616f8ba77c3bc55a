# ============================================================================
# tfe_func.sdc  Functional mode constraints
# ============================================================================

set mode_clocks {core_clk fab_clk ring_clk scan_clk}
source [file join [file dirname [info script]] tfe_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects each domain's own clock and keeps scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

#                 ports                                  clock     budget  load
set interface_table {
  pipe            {pipe_*}                               core_clk     470     4
  axi             {axi_*}                                fab_clk      550     8
  ring            {ring_in_* ring_out_* ring_irq}        ring_clk    5000     8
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

# Core and ring are asynchronous. Start and count handshakes, the captured
# configuration, status and flush handshakes cross between them, bounded
# like the fabric crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The controllers' trigger toggles run on scan_clk and meet a synchronizer
# on the free-running core and fabric clocks. Bounded like the others.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks fab_clk]
