# The SRAM clock pins are taken off the net for the build and get leaf
# buffers of their own afterwards, as in the bank, so that the tree builder
# does not clock them early on a macro tree. The bank clock pins stay on the net.
# Their timing models give the bank's own insertion delay as the clock tree
# path, and the builder starts each bank that much ahead of the top's flops.

# SRAM CLOCK PINS
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 6} {
  utl::error FLW 70 "expected six SRAM clock pins, found [llength $sram_clock_pins]"
}

# REGISTER AND BANK TREE
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# SRAM LEAF BUFFERS
# The two clock pins of an SRAM load about 50 fF, several flop leaves' worth,
# so its leaf buffer is the largest clock buffer.
source $::env(FLOW_DIR)/stages/clock_leaves.tcl
set sram_index 0
foreach {read_pair write_pair} $sram_clock_pins {
  lassign $read_pair read_iterm root_net
  lassign $write_pair write_iterm
  set buffer [clock_own_leaf clkbuf_sram_$sram_index $clock_root_buffer [list $read_iterm $write_iterm] $root_net]
  utl::info FLW 71 "[[$read_iterm getInst] getName] clocked by [$buffer getName] ([[$buffer getMaster] getName]) from [[[$buffer findITerm A] getNet] getName]"
  incr sram_index
}

# BANK CLOCK PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  utl::info FLW 74 "[$inst getName]/clk on [[[$inst findITerm clk] getNet] getName]"
}
