# One corner per session, or the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
set load_stage final.odb
source $::env(FLOW_DIR)/stages/load.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ABSTRACT
# Obstructions cover every layer that the level uses.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# PARASITICS
# The sign-off extraction is read into the timer. extract_parasitics keeps
# its result in the database and leaves every driver of the timer
# unannotated, which put the bank's latest clock arrival at SS 53 ps early
# in the views of run R5 (203 ps against 256 ps).
set view_spef $::env(VIEW_SPEF)
read_spef $view_spef
report_parasitic_annotation

# SLEW AXES
# Chip integration times the top as one cell from its own paths, so its
# model is written as tables over the port slews, as the bank's views are.
# The clock axis starts lower than the bank's, since the constraints'
# driving cell gives clk 34 ps at SS and 17 ps at FF in flat timing. The
# data axis is the bank's (flow/stages/view_tables.tcl).
set clock_slews {10 40 100 140 200}         ;# ps
set middle_slew 100                         ;# ps

# The clock-to-output tables are pinned to the arrival at the output pins
# with the load that the constraints give every output.
set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
if {![regexp -line {^set_load (\S+) \[all_outputs\]$} $constraints -> arrival_load]} {
  utl::error FLW 107 "$::env(SDC) gives no single load to all outputs"
}

# TIMING MODEL
set table_dir $::env(VIEW_TABLES)/${design_name}_tables_$corner
set view_lib $view_dir/${design_name}_$corner.lib
source $::env(FLOW_DIR)/stages/view_tables.tcl

# CLOCK LATENCY
report_clock_latency -digits 1
