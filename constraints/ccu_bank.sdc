source constraints/ccu_bank_func.sdc

# FLOW
# Placement, the tree and repair run on one set of constraints. Scan enable
# is left free, so the scan inputs of the flops get hold repair at the
# functional clock. The enable settles many cycles before the first shift
# edge and both sign-off modes hold it by case analysis, so it gets the whole
# cycle, as at the top. With the link's 700 ps, repair chased its tree of
# 5,000 loads to -114 ps at global route (run R6, first try).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
