# ============================================================================
# entry_hold_cut.tcl  One queue entry's data pin cut from its select
# ============================================================================

# Expect: entry hold: dispatch queue_data[2] to queue_data[1] has 512 endpoints and 511 timed paths

set block [ord::get_db_block]
set flop [$block findInst {u_dispatch.g_pipe\[2\].queue_data\[70\]$_DFF_P_}]
[$flop findITerm D] disconnect
