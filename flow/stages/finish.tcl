set ::clock_tree_built 1
set load_stage 5_3_eco.odb
set constraints_after_parasitics 1
source $::env(FLOW_DIR)/stages/open.tcl

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
check_supply_pins
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read one SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/final.spef
}

# CONSTRAINTS ON EXTRACTED WIRES
# As in the post-route rounds, the port budgets take their reference
# registers from the extracted clock wires.
read_stage_constraints
write_sdc -no_timestamp $build_dir/final.sdc

# TIMING ON EXTRACTED WIRES
report_clock_latency -scenes ss -digits 1 > $build_dir/reports/final_clock.rpt
report_clock_latency -scenes ff -digits 1 >> $build_dir/reports/final_clock.rpt
report_clock_skew -scenes ss -digits 1 >> $build_dir/reports/final_clock.rpt
report_stage_timing final
report_design_area
report_design_area >> $build_dir/reports/final_timing.rpt
