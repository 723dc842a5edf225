set load_stage 3_place.odb
source $::env(FLOW_DIR)/stages/open.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, where M5 has about 19.
# The top's tree was estimated on its top clock layer, M7, until run T5, and
# its extracted wires did not bear that out: a gated tree stage that the
# estimate took for a short one came to 161 ps (flat timing of T5), and six
# leaf pins of the read ID table broke the 60 ps clock slew limit at TT.
# The bank estimates clock wires on M5, and the top on M4 across and M5 up
# and down (clock_estimate_layer, setup.tcl). Estimated on M5 alone, a far
# message half of the top came 80 ps later at global routing, whose long
# runs across lie on M4 and M6 with about 75% more capacitance (trial K7).
if {[llength $clock_estimate_layer] > 1} {
  set_wire_rc -clock -layers $clock_estimate_layer
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
}
estimate_parasitics -placement

# CLOCK TREE
# The block's own script builds the tree and hangs the SRAM clock pins on it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
source $::env(FLOW_DIR)/$::env(BLOCK)/clock.tcl
set_placement_padding -global -left 1 -right 1
detailed_placement
check_supply_pins

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again with the clocks propagated.
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
report_clock_skew -scenes ss -digits 1
report_stage_timing 4_cts_pre_repair

# REPAIR AT BOTH CORNERS
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
strengthen_fanout_buffers
repair_timing -setup -repair_tns 100 -skip_last_gasp
strengthen_fanout_buffers
# Scan paths between gated and free branches took over 8,000 hold buffers at
# the top, past the default cap of 20% of the cells (RSZ-0060).
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1 > $build_dir/reports/4_cts_clock.rpt
report_clock_latency -scenes ff -digits 1 >> $build_dir/reports/4_cts_clock.rpt
report_stage_timing 4_cts
report_design_area
write_db $build_dir/4_cts.odb
