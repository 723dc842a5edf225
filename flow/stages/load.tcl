source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# LIBERTY
# One corner per session. Placement is judged at the slow corner, and each
# timing view is written in a session of its own corner.
set corner ss
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
}
foreach lib [concat [set libs_$corner] $macro_libs [set block_libs_$corner]] {
  read_liberty $lib
}

# DESIGN
if {$load_stage eq "netlist"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design_name

  # Scan flops go in before the constraints, so that these name the new instances.
  source $::env(FLOW_DIR)/stages/scan.tcl
  scan_swap
} else {
  read_db $build_dir/$load_stage
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
source $::env(FLOW_DIR)/stages/common.tcl
read_constraints
source $rc_script
set_design_layer_rc
set_dont_use $dont_use

# Port names matching any of the patterns, for pin constraints.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}
