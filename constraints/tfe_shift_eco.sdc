# ============================================================================
# tfe_shift_eco.sdc  Shift mode additions for the ECO's layout
# ============================================================================

# Read after tfe_shift.sdc in release 1.6, whose fab_rst_n gates the three
# AXI valids at the ports. The tester holds the reset pins high through
# shift (integration notes, section 9.1), so the gate passes the valids.
# Without the case the pin's bound of 1.0 ns would also hold the paths to
# those outputs, which take the scan budget of 4 ns in this mode.
set_case_analysis 1 [get_ports fab_rst_n]
