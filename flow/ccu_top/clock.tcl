# The bank clock pins stay on the net, unlike the SRAM clock pins. Their
# timing models give the bank's own insertion delay as the clock tree
# path, and the builder starts each bank that much ahead of the top's flops.

source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 6]

# REGISTER AND BANK TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# SRAM LEAF BUFFERS
sram_clock_attach $sram_clock_pins $clock_root_buffer

# BANK CLOCK PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  utl::info FLW 74 "[$inst getName]/clk on [[[$inst findITerm clk] getNet] getName]"
}
