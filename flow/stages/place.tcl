set load_stage 3_1_global_place.odb
source $::env(FLOW_DIR)/stages/load.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# Routed wires add about a fifth to a placed net's slew: runs R5 and T2 kept
# fanout buffer nets that met 320 ps here and read up to 393 ps at sign-off.
# Both levels give their fanout buffers more drive (common.tcl); the top
# also repairs slew and capacitance with a margin (its setup.tcl), which at
# the bank cost 6% of wire length and left it unroutable (run R6).
estimate_parasitics -placement
buffer_ports

# FANOUT LIMIT
# repair_design splits a net over the fanout limit from its far end back,
# one buffer each time the loads below a point reach the limit, and counts
# each buffer as a load of the net above, so a large net becomes buffers in
# series rather than a tree. With a limit of 24 at the bank, 793 of its 1,770
# buffers after repair were driven by another buffer, and one reset-like
# net ran through eight of them (-216.8 ps before setup repair on C2's
# placement); fill_valid reached the fill buffer through two. A limit of 48
# left 522 of 1,500 so driven and met setup before repair. At the top, 48
# took the total negative slack from -5,735 to -1,283 ps but the worst path
# from -125.4 to -190.2 ps (C3's placement), so the top keeps 16.
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
strengthen_fanout_buffers

# TIE CELLS AT MACRO PINS
# The soft blockages keep the global placer out of the channels beside the
# SRAM pin edges, so in run R8 the 256 tie cells that hold the data SRAMs'
# write-mask pins sat north of their SRAMs, up to 6 um above the north-east
# corners, and their wires came down over each SRAM on M5 into the pin
# edge. Eight of R8's 16 router markers were on those nets and most others
# beside them. A tie cell that drives only macro pins goes beside its first
# pin, just outside the macro's halo, where detailed placement legalizes it.
place_macro_pin_ties $macro_halo

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement

# SETUP REPAIR
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
strengthen_fanout_buffers
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

# TIMING AT SS
estimate_parasitics -placement
set timing_report $build_dir/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $timing_report
report_checks -path_delay max -group_path_count 200 -format end >> $timing_report
report_wns -digits 1
report_tns -digits 1
report_wns -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_design_area
report_design_area >> $timing_report

write_db $build_dir/3_place.odb
