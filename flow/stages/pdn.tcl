# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(FLOW_DIR)/$::env(BLOCK)/pdn.tcl
pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# SUPPLY CHECK
# The grid must reach every supply pin from the block's own supply pins.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/grid_$net.rpt
}
