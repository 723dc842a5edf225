# The bank clock pins stay on the net, unlike the SRAM clock pins. Their
# timing models give the bank's own insertion delay as the clock tree
# path, and the builder starts each bank that much ahead of the top's flops.

source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 6]

# REGISTER AND BANK TREE
# The clock gates go on the macro tree with the banks. In the builder's
# default clusters of four gates up to 200 um apart, gated flops arrived up
# to 612 ps (SS); clusters of 16 within 40 um brought that to 548 ps.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets \
  -apply_ndr none

# SRAM LEAF BUFFERS
sram_clock_attach $sram_clock_pins $clock_root_buffer

# BANK CLOCK PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  utl::info FLW 74 "[$inst getName]/clk on [[[$inst findITerm clk] getNet] getName]"
}
