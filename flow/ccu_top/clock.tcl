# The bank clock pins stay on the net, unlike the SRAM clock pins. Their
# timing models give the bank's own insertion delay as the clock tree
# path, and the builder starts each bank that much ahead of the top's flops.

source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 6]

# CLOCK GATE ROOTS
set gate_roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { lappend gate_roots [list [$inst findITerm CLK] $net] }
}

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

# CLOCK GATES LEFT ON NO NET
# In run T1 the builder left one of the 160 gates with its clock pin on no
# net, without a message. Such a gate joins the leaf net nearest to it, as
# its neighbours are, before repair sees the timing.
foreach pair $gate_roots {
  lassign $pair iterm root_net
  if {[$iterm getNet] ne "NULL"} { continue }
  set leaf_net [nearest_leaf_net $iterm $root_net]
  $iterm connect $leaf_net
  utl::warn FLW 75 "[[$iterm getInst] getName]/CLK was on no net after the tree, joined to [$leaf_net getName]"
}

# SRAM LEAF BUFFERS
sram_clock_attach $sram_clock_pins $clock_root_buffer

# BANK CLOCK PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  utl::info FLW 74 "[$inst getName]/clk on [[[$inst findITerm clk] getNet] getName]"
}
