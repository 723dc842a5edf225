# ROUTER INPUT
# In run T2 the router stopped in its third pass on a pin of a net that
# repair had not touched (DRT-1231, op_ret_set[23]_reg/SI has no access
# point), after ripping up its wires next to a repaired cell. At the top,
# every signal net therefore loses its wires before the router runs and is
# routed again from its guides.
rename detailed_route eco_detailed_route
proc detailed_route {args} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eco_detailed_route {*}$args
}

source $::env(FLOW_DIR)/stages/eco.tcl
