source constraints/ccu_top_func.sdc

# FLOW
# Placement, the tree and repair run on one set of constraints. Scan enable
# is left free, so the scan inputs of the flops get hold repair at the
# functional clock. The enable settles many cycles before the first shift
# edge and both sign-off modes hold it by case analysis, so it gets the whole
# cycle here. With the scan ports' 600 ps, repair chased a 550 ps enable tree
# across the die.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# Test mode is set before a test and held, and each sign-off mode holds it
# by case analysis. Under case analysis here, its port net got no buffers,
# since repair sees no slew on a constant, and it drove its loads at 686 ps
# (run T1). So the flow leaves it free and times none of its paths, which
# reach the APB outputs through the reset bypass.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$clk_outside 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# With test_mode free, presetn also reaches the APB outputs through the
# reset bypass. Those paths exist only in test modes, where the tester holds
# presetn high. With test_mode held low, presetn reaches no output.
set_false_path -from [get_ports presetn] -to [get_ports apb_* -filter "direction == output"]
