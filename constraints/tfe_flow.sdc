# ============================================================================
# tfe_flow.sdc  Constraints for placement, clock tree and repair
# ============================================================================

set mode_clocks {core_clk fab_clk ring_clk scan_clk}
source [file join [file dirname [info script]] tfe_clocks.sdc]

# In capture the ring runs on scan_clk, whose longer path to the ring's tree
# takes about 12 ps more of the early derate than ring_clk's. Repair holds
# the ring's paths to 15 ps more hold uncertainty to cover that case.
set_clock_uncertainty -hold 23 [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode and scan_en stay free, so the shift paths get hold repair too.
# The controllers' muxes pass either scan_clk or a functional clock to the
# sinks, never both.
set_clock_groups -physically_exclusive \
  -group [get_clocks {core_clk fab_clk ring_clk}] \
  -group [get_clocks scan_clk]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Core and fabric are asynchronous, bounded to one fabric period with the
# hold check cut, as in functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Core and ring are asynchronous, bounded the same way
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
