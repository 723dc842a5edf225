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
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

# TIMING MODEL
# Clocks are propagated, so the clock tree paths of the model carry the
# insertion delay from the clock pin, of the banks too at the top.
report_clock_latency -digits 1
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
