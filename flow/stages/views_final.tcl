# One corner per session, or the fast model takes the slow clock-to-output.
# VIEW_STAGE names the routed database and its SPEF (final, or 5_route for
# the views that the top reads from its tree on), VIEW_FOLDER the folder.
set ::clock_tree_built 1
set view_stage $::env(VIEW_STAGE)
set load_stage $view_stage.odb
source $::env(FLOW_DIR)/stages/load.tcl
set view_dir $build_dir/$::env(VIEW_FOLDER)
file mkdir $view_dir

# ABSTRACT
# Obstructions cover every layer that the block uses, so the top routes over
# it only above M5.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# PARASITICS
# extract_parasitics fills the database but gives the timer no wires, and a
# model written after it had no wire delay at all (run T2). The timer reads
# the SPEF that was extracted from this same database.
read_spef $build_dir/$view_stage.spef
report_parasitic_annotation

# SLEW AXES
# The constraints set no driving cell. The top's tree brings 75 to 170 ps to
# the bank clock pins and its broadcast nets several hundred ps to the data
# pins (run T2), which the bank's first buffers turn into delay, so the
# model is written as tables over these slews. The clock tree path stays at
# the middle slew.
set clock_slews {20 60 100 140 200}         ;# ps
set middle_slew 100                         ;# ps

# TIMING MODEL
set table_dir $view_dir/tables_$corner
set view_lib $view_dir/${design_name}_$corner.lib
source $::env(FLOW_DIR)/stages/view_tables.tcl

# INSERTION DELAY
# The top's tree brings the bank clock pins to the middle of the top's
# arrivals less the bank's own mean insertion at a sharp edge (20 ps), read
# here at SS from the registers' clock pins and written for the top's tree
# stage (flow/ccu_top/clock.tcl). It is read once the model is written
# (flow/stages/view_tables.tcl).
if {$corner eq "ss"} {
  set_input_transition 20 [get_ports clk]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { utl::error FLW 100 "no register clock pin has an arrival" }
  set insertion [open $view_dir/clock_insertion.txt w]
  puts $insertion [format "mean %.1f min %.1f max %.1f pins %d" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  close $insertion
}
