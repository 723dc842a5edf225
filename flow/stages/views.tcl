set load_stage 3_place.odb
source $::env(FLOW_DIR)/stages/load.tcl
set view_dir $build_dir/views
file mkdir $view_dir

# ABSTRACT
# Obstructions cover every layer that the block uses, so the top routes over
# it only above M5.
if {$corner eq "ss" && ![info exists ::env(VIEW_CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  exit
}

# TIMING MODEL
# Clocks are still ideal, so the model carries no insertion delay of the bank.
estimate_parasitics -placement
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $view_dir/${design_name}_$corner.lib
