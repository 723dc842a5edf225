# ROUNDS
# Each round reads the database that the round before it routed, with the
# parasitics extracted from it in a session of their own, and writes the
# next: 5_route to 5_2_eco, then 5_2_eco to 5_3_eco.
set ::clock_tree_built 1
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set load_stage $eco_in.odb
source $::env(FLOW_DIR)/stages/open.tcl

# UNCLOCKED CLOCK GATES
# The top's tree stage joins any gate that the tree builder left on no net,
# so one found here is an error.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 80 "[$inst getName]/CLK is on no net after routing"
  }
}

# EXTRACTED PARASITICS
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$eco_in.spef
}
report_stage_timing ${eco_out}_pre_repair

# NET SIGNATURES
# A net's pins with their cells and places. A net whose signature changes
# in repair loses its wires and is routed again. The kit's LVT and RVT cells
# of one function share their outline and pins, so a swap between them
# (the master's suffix) keeps the wires.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_[LR]$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set signatures_before [net_signatures]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR ON EXTRACTED WIRES
# The routed databases miss setup by up to 66 ps through placement fanout
# buffers, and the scan enable and test mode nets break the slew limit; no
# stage repairs them after detailed routing.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design
strengthen_fanout_buffers
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Cells that repair left alone are locked while the new and resized ones
# are legalized, so that only their nets need new wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} { continue }
  set master [[$inst getMaster] getName]
  if {[regsub {_[LR]$} [dict get $masters_before $name] {}] ne [regsub {_[LR]$} $master {}]} { continue }
  if {[$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched 0
set changed_cells {}
dict for {name signature} [net_signatures] {
  if {[dict exists $signatures_before $name] && [dict get $signatures_before $name] eq $signature} { continue }
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set old_master [expr {[dict exists $masters_before [$inst getName]] ? [dict get $masters_before [$inst getName]] : ""}]
    if {$old_master eq "" || [regsub {_[LR]$} $old_master {}] ne [regsub {_[LR]$} [[$inst getMaster] getName] {}]} {
      dict set changed_cells [$inst getName] $inst
    }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
utl::info FLW 81 "$touched nets changed in repair and are routed again"

# NEIGHBOURS OF NEW CELLS
# In run R8 the router stopped on pins of untouched flops next to new hold
# buffers (DRT-1231, u_mshr.entry_data[1466]_reg/D has no access point),
# whose wires left no way into the pin. Every net of a cell in the rows of a
# new or resized cell and the rows beside it, up to 1 um to each side, is
# routed again as well; clock nets keep their wires, since moving them
# shifts the clock arrivals that hold was repaired against (run R7).
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round(1.0 * $dbu)}]
set reach_y [expr {round(0.27 * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]
set areas [dict create]
dict for {name inst} $changed_cells {
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
  for {set bx [expr {[lindex $area 0] / $bin}]} {$bx <= [lindex $area 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $area 1] / $bin}]} {$by <= [lindex $area 3] / $bin} {incr by} {
      dict lappend areas "$bx $by" $area
    }
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $changed_cells [$inst getName]]} { continue }
  set box [$inst getBBox]
  set near 0
  foreach bx [lsort -unique [list [expr {[$box xMin] / $bin}] [expr {[$box xMax] / $bin}]]] {
    foreach by [lsort -unique [list [expr {[$box yMin] / $bin}] [expr {[$box yMax] / $bin}]]] {
      if {$near || ![dict exists $areas "$bx $by"]} { continue }
      foreach area [dict get $areas "$bx $by"] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set near 1; break }
      }
    }
  }
  if {!$near} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr neighbours
    }
  }
}
utl::info FLW 83 "[dict size $changed_cells] new or resized cells; $neighbours nets of their neighbours are routed again too"
global_route -end_incremental

# DETAILED ROUTE
# Each pass goes over the whole block, so the markers that the first route
# left are worked on too. A round that changed no net keeps its wires.
if {$touched > 0} {
  detailed_route \
    -output_drc $build_dir/reports/${eco_out}_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -verbose 1
}

# FILL
set fillers $fill_cells
foreach name $fill_cells {
  lappend fillers [regsub {_L$} $name _R]
}
filler_placement $fillers
check_placement -verbose
check_supply_pins
report_design_area
write_db $build_dir/$eco_out.odb
