source constraints/ccu_bank.sdc

# A port that the bank does not have. The flow must stop on it.
set_false_path -to [get_ports no_such_port]
