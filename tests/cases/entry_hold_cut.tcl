# ============================================================================
# entry_hold_cut.tcl  One queue entry's data pin cut from its select
# ============================================================================

# Expect: entry hold: dispatch queue_data has 1536 endpoints and 1535 timed paths

set block [ord::get_db_block]
set flop [$block findInst {u_dispatch.g_pipe\[2\].queue_data\[70\]$_DFF_P_}]
[$flop findITerm D] disconnect
