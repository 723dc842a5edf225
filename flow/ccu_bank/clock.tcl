source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 10]

# REGISTER TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# SRAM LEAF BUFFERS
sram_clock_attach $sram_clock_pins $clock_root_buffer
