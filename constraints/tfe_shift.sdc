# ============================================================================
# tfe_shift.sdc  Scan shift mode constraints
# ============================================================================

set mode_clocks {scan_clk}
source [file join [file dirname [info script]] tfe_clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift passes scan_clk to every domain through the controllers' scan gates
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_en is held here and in capture, so neither mode times its tree. The
# capture protocol moves it at most 4 ns after a rising edge of scan_clk and
# needs it at every SE pin and both scan gates before the next one. The
# scan-enable check times that window on this file with the case removed.

# Shift times scan_clk alone. The functional clocks are held still here, so
# the controllers' own flops, which run on them, are timed in func and capture.
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports fab_clk]

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

#                 ports                                  clock     budget  load
set interface_table {
  pipe            {pipe_*}                               scan_clk    4000     4
  axi             {axi_*}                                scan_clk    4000     4
  ring            {ring_in_* ring_out_* ring_irq}        scan_clk    4000     4
  scan            {scan_in* scan_out* scan_en scan_mode} scan_clk    4000     8
}
source [file join [file dirname [info script]] tfe_interfaces.sdc]
