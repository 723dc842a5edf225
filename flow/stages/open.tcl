source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# LIBERTY
# From the tree on, repair sees the slow and the fast corner together, so
# setup and hold are fixed in one pass. The register file has one typical
# view, which serves both corners.
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [set libs_$corner] $macro_libs [set block_libs_$corner]] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $build_dir/$load_stage
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
# Port budgets follow the tree, so a stage after the tree sets
# clock_tree_built before the constraints are read again. A stage that times
# extracted wires sets constraints_after_parasitics and reads them itself once
# its SPEF is read (eco.tcl, finish.tcl).
source $::env(FLOW_DIR)/stages/common.tcl
proc read_stage_constraints {} {
  read_constraints
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      utl::info FLW 154 "port budgets of $clock count from $pin"
    }
  }
}
if {![info exists constraints_after_parasitics]} { read_stage_constraints }
source $rc_script
set_design_layer_rc
set_dont_use $dont_use

# REPAIR MARGIN
# Hold inside a block reads a few ps worse in flat timing than alone.
set hold_margin 10                    ;# ps

# TIMING SUMMARY
# Worst setup and hold over both corners to the log, and the worst paths of
# each corner to the stage's report.
proc report_stage_timing {stage} {
  set report $::build_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes ss -group_path_count 1 -digits 1 >> $report
  foreach command {{report_wns -digits 1} {report_tns -digits 1} {report_worst_slack -min -digits 1}} {
    {*}$command
    {*}$command >> $report
  }
}
