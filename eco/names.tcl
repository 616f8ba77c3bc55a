# ============================================================================
# names.tcl  Names that the ECO gives its new cells
# ============================================================================

# The database keeps the brackets of instance names escaped
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {name} {
  string map {\\ ""} $name
}

# An inferred gate of the new netlist whose number rel-c already uses
proc eco_gate_name {name} {
  if {[[ord::get_db_block] findInst [db_name $name]] eq "NULL"} { return [db_name $name] }
  return "eco_[string map {$ _} $name]"
}
