set ::clock_tree_built 1
set load_stage 5_route.odb
source $::env(FLOW_DIR)/stages/open.tcl
source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# UNCLOCKED CLOCK GATES
# The tree builder left one of the top's 160 clock gates with its clock pin
# on no net (u_axi_read.g_id[87], run T1), without a message. Such a gate
# takes the input net of the nearest leaf buffer, and only its net is routed
# again.
set root_net [$block findNet clk]
set touched {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} { continue }
  set leaf_net [nearest_leaf_net $iterm $root_net]
  foreach load [$leaf_net getITerms] {
    if {[$load isOutputSignal]} { set leaf_buffer [$load getInst] }
  }
  set parent_net [[$leaf_buffer findITerm A] getNet]
  $iterm connect $parent_net
  lappend touched $parent_net
  utl::warn FLW 80 "[$inst getName]/CLK was on no net, joined to [$parent_net getName]"
}

if {[llength $touched]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
  foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  # Each pass goes over the whole top (8 to 10 minutes), so the router
  # stops after its second pass.
  detailed_route -output_drc $build_dir/reports/5_2_eco_drc.rpt -droute_end_iter 1 -verbose 1
}
check_supply_pins
write_db $build_dir/5_2_eco.odb
