# One corner per session, or the fast model takes the slow clock-to-output.
set ::clock_tree_built 1
set load_stage final.odb
source $::env(FLOW_DIR)/stages/load.tcl
set view_dir $build_dir/views_final
file mkdir $view_dir

# ABSTRACT
# Obstructions cover every layer that the block uses, so the top routes over
# it only above M5.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# TIMING MODEL
# Clocks are propagated, so every arc and the clock tree path of the model
# carry the bank's own insertion delay.
extract_parasitics -ext_model_file $rcx_rules
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
