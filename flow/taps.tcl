# ============================================================================
# taps.tcl  Well taps and row ends
# ============================================================================

# Sourced by floorplan.tcl after the macros. Rows stop a halo short of each
# macro, and every row piece starts and ends with a tap.

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
