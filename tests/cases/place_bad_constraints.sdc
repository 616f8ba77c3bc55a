# ============================================================================
# place_bad_constraints.sdc  Functional SDC with a misspelt port
# ============================================================================

# Expect: constraint matches nothing
source [file join [file dirname [info script]] .. .. constraints tfe_func.sdc]

# A misspelt port, which matches nothing
set_false_path -from [get_ports pipe_pay_redy*]
