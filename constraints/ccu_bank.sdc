source constraints/ccu_bank_func.sdc

# FLOW
# Placement, the tree and repair run on one set of constraints. Scan enable
# is left free, so the scan inputs of the flops get hold repair at the
# functional clock and the enable itself keeps the bank's input budget.
unset_case_analysis [get_ports scan_en]
