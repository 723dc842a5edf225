source constraints/ccu_top_func.sdc

# FLOW
# Placement, the tree and repair run on one set of constraints. Scan enable
# is left free, so the scan inputs of the flops get hold repair at the
# functional clock and the enable itself gets the budget of the scan ports.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 600 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
