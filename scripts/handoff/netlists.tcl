source $::env(TECH_DIR)/tech.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set level [$block getName]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# PHYSICAL-ONLY CELLS
# Fill, decap and tap cells of both flavours, since the flow fills LVT and
# RVT rows alike.
set physical {}
foreach name [concat $fill_cells $tap_cell] {
  lappend physical $name [regsub {_L$} $name _R]
}
set used {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} { dict incr used $master }
}
if {![dict size $used]} { utl::error HND 1 "$level has no fill, decap or tap cell" }
dict for {master count} $used { puts "physical $master $count" }

# NETLISTS
# The physical netlist carries the supply pins, since fill, decap and tap
# cells connect to nothing else.
write_verilog -remove_cells $physical $out_dir/$level.v
write_verilog -include_pwr_gnd $out_dir/${level}_physical.v
