# ROUTE AGAIN
# A full round whose router stopped on a pin without an access point wrote
# its database unrouted around that pin (route_round, common.tcl). This
# session routes it with a router of its own.
set ::clock_tree_built 1
set eco_out $::env(ECO_OUT)
set load_stage ${eco_out}_unrouted.odb
source $::env(FLOW_DIR)/stages/open.tcl

if {[route_round $eco_out $::env(ECO_ROUTE_ATTEMPT)]} {
  check_placement -verbose
  check_supply_pins
  report_design_area
  write_db $build_dir/$eco_out.odb
}
