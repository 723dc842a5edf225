set load_stage netlist
source $::env(FLOW_DIR)/stages/load.tcl

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} { break }
}
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set margin [ord::microns_to_dbu $core_margin]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width_dbu [expr {int(ceil([ord::microns_to_dbu [expr {sqrt($core_area / $core_aspect)}]] / (4.0 * $site_width))) * 4 * $site_width}]
set core_height_dbu [expr {int(ceil($core_width_dbu * $core_aspect / (2.0 * $row_height))) * 2 * $row_height}]
set core_width [ord::dbu_to_microns $core_width_dbu]
set core_height [ord::dbu_to_microns $core_height_dbu]
set die_width [ord::dbu_to_microns [expr {$core_width_dbu + 2 * $margin}]]
set die_height [ord::dbu_to_microns [expr {$core_height_dbu + 2 * $margin}]]

set size_report [open $build_dir/reports/floorplan_size.rpt w]
puts $size_report [format "standard cells with scan flops  %10.1f um2" $cell_area]
puts $size_report [format "macros                          %10.1f um2" $macro_area]
puts $size_report [format "target utilization              %10.3f" $core_utilization]
puts $size_report [format "core                            %10.3f x %.3f um" $core_width $core_height]
puts $size_report [format "die                             %10.3f x %.3f um" $die_width $die_height]
puts $size_report [format "starting utilization            %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $size_report

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [ord::dbu_to_microns [expr {$margin + $core_width_dbu}]] [ord::dbu_to_microns [expr {$margin + $core_height_dbu}]]] \
  -site $site
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND PIN CONSTRAINTS
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl

# MACRO LEGALITY
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 2 "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 3 "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % [$tech getManufacturingGrid] != 0 || $y % [$tech getManufacturingGrid] != 0} {
    utl::error FLW 4 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 5 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# TIE CELLS
repair_tie_fanout [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
write_db $build_dir/2_1_floorplan.odb

# POWER GRID
source $::env(FLOW_DIR)/stages/pdn.tcl

# PINS
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -min_distance_in_tracks
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 6 "pin [$bterm getName] is not placed"
  }
}

write_db $build_dir/2_floorplan.odb
report_design_area
