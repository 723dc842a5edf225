set load_stage 2_floorplan.odb
source $::env(FLOW_DIR)/stages/load.tcl
source $::env(FLOW_DIR)/stages/scan.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
set block_script $::env(FLOW_DIR)/$::env(BLOCK)/global_place.tcl
if {[file exists $block_script]} { source $block_script }

check_supply_pins

# SCAN CHAINS
scan_stitch $scan_chains $build_dir/scan_chains.txt

# CONSTRAINT CHECK
# With the chains in place every port and register is in the timing graph, so
# check_setup must be clean, with two kinds of endpoint accepted as unconstrained:
# scan enable pins, which the flow constraints cut on purpose (set_false_path
# -from scan_en) and shift mode times at sign-off, and D pins of the reset
# synchronizers' first stages, which a tie cell drives.
tee -variable setup_messages {check_setup -verbose}
set scan_enable_net [[$block findBTerm scan_en] getNet]
set problems 0
set section ""
foreach line [split $setup_messages "\n"] {
  if {[string trim $line] eq ""} { continue }
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
    set section unconstrained
    continue
  }
  if {$section eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 1} {
      set net [get_nets -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set tied [expr {[llength $drivers] > 0}]
      foreach driver $drivers {
        if {![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} { set tied 0 }
      }
      if {[string match */SE $pin_name] && [get_name $net] eq [$scan_enable_net getName]} { continue }
      if {[string match */D $pin_name] && $tied} { continue }
    }
  } else {
    set section ""
  }
  puts "check_setup: $line"
  incr problems
}
if {$problems > 0} {
  utl::error FLW 40 "check_setup reports $problems problems"
}

estimate_parasitics -placement
report_wns
report_tns
write_db $build_dir/3_1_global_place.odb
