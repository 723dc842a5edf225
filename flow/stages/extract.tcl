set ::clock_tree_built 1
set load_stage $::env(EXTRACT_STAGE).odb
source $::env(FLOW_DIR)/stages/open.tcl

# PARASITICS OF A ROUTED DATABASE
# In a session of its own, because extraction drops the router's patches,
# and the post-route repair then routes on the database as it was.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$::env(EXTRACT_STAGE).spef
