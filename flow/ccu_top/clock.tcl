source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 6]

# BANK CLOCK PINS
# The builder would balance the top's flops to the bank pins plus the clock
# tree path of the bank's Liberty (193 ps at SS), but the bank's own flops
# sit 216 to 256 ps behind an ideal edge at its pin (R5, SS). The banks are
# therefore taken off the net and get a branch of their own after the tree.
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} { continue }
  set iterm [$inst findITerm clk]
  lappend bank_clock_pins $iterm
  $iterm disconnect
}
if {[llength $bank_clock_pins] != 4} {
  utl::error FLW 76 "expected 4 bank clock pins, found [llength $bank_clock_pins]"
}

# CLOCK GATE ROOTS
set gate_roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} { lappend gate_roots [list [$inst findITerm CLK] $net] }
}

# REGISTER AND GATE TREE
# The clock gates go on the macro tree. In the builder's default clusters of
# four gates up to 200 um apart, gated flops arrived up to 612 ps (SS);
# clusters of 16 within 40 um brought that to 548 ps.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 40 \
  -repair_clock_nets \
  -apply_ndr none

# CLOCK GATES LEFT ON NO NET
# In runs T1 and C1a the builder left one of the 160 gates with its clock pin
# on no net, without a message. Such a gate joins the clock net of the
# nearest gate that the builder did place, so it sits in the gate tree with
# its neighbours. Joined to the nearest register leaf instead, in C1a its
# flops came a register tree later than the other gates' (631 ps against
# 514 to 525 ps after the tree stage), and the bank pins were aimed 55 ps
# later to match.
foreach pair $gate_roots {
  set iterm [lindex $pair 0]
  if {[$iterm getNet] ne "NULL"} { continue }
  lassign [$iterm getAvgXY] found x y
  set nearest_net ""
  set nearest_distance 1e30
  foreach other $gate_roots {
    set other_iterm [lindex $other 0]
    set net [$other_iterm getNet]
    if {$net eq "NULL"} { continue }
    lassign [$other_iterm getAvgXY] found other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest_net $net
    }
  }
  if {$nearest_net eq ""} { utl::error FLW 106 "no clock gate is on a net after the tree" }
  $iterm connect $nearest_net
  utl::warn FLW 75 "[[$iterm getInst] getName]/CLK was on no net after the tree, joined to [$nearest_net getName]"
}

# REGISTERS ON TRUNK NETS
# In run C3 the builder left u_steer.op_credit_q[3]_reg on
# clknet_5_13__leaf_clk_regs, a trunk net whose ten leaf buffers sit 38 um
# away, and its clock pin read 198 ps of slew at TT at sign-off (limit 60).
# A register that shares a net with tree buffers moves to the leaf net of
# the same tree whose buffer is nearest.
proc tree_root_net {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 112 "no tree root above clock net [$net getName]"
}

proc leaf_nets_below {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend below $output }
    }
    if {[llength $below]} {
      lappend nets {*}$below
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

proc trunk_sinks {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        if {[[[$iterm getInst] findITerm Y] getNet] ne "NULL"} { incr buffers }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      }
    }
    if {$buffers && [llength $sinks]} { lappend found [list $net $sinks] }
  }
  return $found
}

foreach pair [trunk_sinks] {
  lassign $pair net sinks
  set leaves [leaf_nets_below [tree_root_net $net]]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach leaf $leaves {
      foreach term [$leaf getITerms] {
        if {![$term isOutputSignal]} { continue }
        lassign [[$term getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $leaf
        }
      }
    }
    if {$nearest eq ""} { utl::error FLW 113 "no leaf net below [$net getName]" }
    $iterm disconnect
    $iterm connect $nearest
    utl::info FLW 114 "[[$iterm getInst] getName]/CLK moved from the trunk net [$net getName] to [$nearest getName]"
  }
}

# SRAM LEAF BUFFERS
# The write clock gets a second leaf buffer beside the first, on the same
# input net. With both pins on one buffer the SRAMs came 10 to 20 ps after
# the latest flops on the placement of run T2.
sram_clock_attach $sram_clock_pins $clock_root_buffer
foreach {read_pair write_pair} $sram_clock_pins {
  set write_iterm [lindex $write_pair 0]
  foreach iterm [[$write_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set read_buffer [$iterm getInst] }
  }
  lassign [$read_buffer getLocation] x y
  set write_buffer [clock_buffer_copy $read_buffer [$read_buffer getName]_write [[$read_buffer getMaster] getName] $x $y]
  $write_iterm disconnect
  $write_iterm connect [[$write_buffer findITerm Y] getNet]
}

# TREE EDITS
set clock_cell_index 0

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer {master_name x y input_net output_net} {
  global clock_cell_index
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] clkedit_$clock_cell_index]
  incr clock_cell_index
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  utl::error FLW 77 "clock net [$net getName] has no driver"
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A chain of buffers right after the driver of a net, which then drives
# every load that the net had.
proc delay_root {net count master_name} {
  set driver [net_driver $net]
  lassign [[$driver getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    set next [clock_net clkedit_net_$::clock_cell_index]
    clock_buffer $master_name $x $y $net $next
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    set net $next
  }
  return $net
}

# The timing view of a list of pins of the database.
proc timing_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { utl::error FLW 85 "no timing pin $name" }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 78 "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $pins]}]
}

# MESSAGE BUFFER BRANCHES
# The 86 flops behind one entry's gate sit in up to two groups some 230 um
# apart, and the builder's leaf nets for them spanned up to 250 um, so they
# reached 215 ps of slew at TT (run T2). Each such gate gets a tree of its
# own instead: a buffer beside the gate and four levels of halves, each with
# a buffer at the centre of its flops. A group is cut along its longer side
# where the larger half is shortest, so a stray flop gets a branch of its
# own and does not stretch a leaf.
proc gated_tree {net} {
  set cells {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        utl::error FLW 79 "[$inst getName] ($master) on the gated clock net [$current getName]"
      }
    }
  }
  return [list $cells $sinks]
}

proc remove_cells {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} { continue }
      foreach load [$net getITerms] { $load disconnect }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

proc halves {sinks} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set axis [expr {[extent $sinks 1] >= [extent $sinks 2] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set count [llength $points]
  set first [lindex $points 0 $axis]
  set last [lindex $points end $axis]
  set best_cost 1e30
  for {set cut 1} {$cut < $count} {incr cut} {
    set lower [expr {[lindex $points $cut-1 $axis] - $first}]
    set upper [expr {$last - [lindex $points $cut $axis]}]
    set cost [expr {max($lower, $upper) + 200 * abs($count - 2 * $cut)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_cut $cut
    }
  }
  return [list [lmap point [lrange $points 0 $best_cut-1] { lindex $point 0 }] [lmap point [lrange $points $best_cut end] { lindex $point 0 }]]
}

# Along x (1) or y (2), in database units.
proc extent {sinks axis} {
  set values [lmap iterm $sinks { lindex [$iterm getAvgXY] $axis }]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A group of at most 12 flops within 20 um is not cut further. It goes on
# through single buffers instead, so that every flop of the gate sits
# behind the same number of buffers.
proc build_branch {sinks input_net levels} {
  lassign [centre $sinks] x y
  set net [clock_net clkedit_net_$::clock_cell_index]
  clock_buffer BUFx12_ASAP7_75t_L $x $y $input_net $net
  if {$levels == 0} {
    foreach iterm $sinks { $iterm connect $net }
  } elseif {[llength $sinks] < 2 || ([llength $sinks] <= 12 && [extent $sinks 1] + [extent $sinks 2] <= 20000)} {
    build_branch $sinks $net [expr {$levels - 1}]
  } else {
    foreach half [halves $sinks] {
      build_branch $half $net [expr {$levels - 1}]
    }
  }
}

set message_gates {}
foreach pair $gate_roots {
  set gate [[lindex $pair 0] getInst]
  if {![string match u_msg_arbiter.* [$gate getName]]} { continue }
  set gclk_net [[$gate findITerm GCLK] getNet]
  lassign [gated_tree $gclk_net] cells sinks
  remove_cells $cells
  foreach iterm $sinks { $iterm disconnect }
  lassign [$gate getLocation] x y
  set root_net [clock_net clkedit_net_$clock_cell_index]
  clock_buffer $clock_root_buffer $x $y $gclk_net $root_net
  foreach half [halves $sinks] {
    build_branch $half $root_net 3
  }
  lappend message_gates $gate
  utl::info FLW 80 "[$gate getName]: [llength $cells] tree cells replaced by four levels for [llength $sinks] flops"
}
if {[llength $message_gates] != 32} {
  utl::error FLW 81 "expected 32 message buffer gates, found [llength $message_gates]"
}

# MESSAGE GATES ON THE ROOT
# The builder balanced the gates to its own trees of them, with up to six
# delay buffers ahead of the compact ones, so the new trees came up to 55 ps
# late. Each group of message gates on one leaf net gets a buffer of its own
# from the net of the macro tree's root buffer instead, and the branch
# latencies below add what each gate needs.
set regrouped {}
foreach gate $message_gates {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set root_net ""
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { break }
    if {[string match clkbuf_* [$driver getName]]} { set root_net $net }
    set net [[$driver findITerm A] getNet]
  }
  if {$root_net eq "" || [$root_net getId] == [[$iterm getNet] getId]} { continue }
  dict lappend regrouped [[$iterm getNet] getName] [list $root_net $iterm]
}
dict for {leaf_name entries} $regrouped {
  set iterms [lmap entry $entries { lindex $entry 1 }]
  set root_net [lindex $entries 0 0]
  lassign [centre $iterms] x y
  set net [clock_net clkedit_net_$clock_cell_index]
  clock_buffer BUFx12_ASAP7_75t_L $x $y $root_net $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 86 "[llength $iterms] message gates moved from $leaf_name to [$root_net getName]"
}

# Tree buffers left without loads go, up the chain.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf_|clkbuf_)} [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { continue }
    remove_cells [list $inst]
    incr removed
  }
}

# LATE LEAVES
# In run C3 the builder drove nine leaves of the register tree, with port
# registers such as ret_skid_data[18]_reg, from a branch buffer 150 um away
# behind a wire repeater of the tree's own repair, and they came 166 to
# 170 ps after the mean of the port registers at the tree stage. Moved one
# by one to the nearest branch whose leaves were on time, they still came
# 54 ps late over that branch's longer wire (trial T1). The leaf buffers of
# a branch that arrive more than late_leaf_limit after the median of the
# tree's leaf buffers get a new branch buffer at their centre instead, of
# the same cell and on the same net as the on-time branch buffer nearest to
# them, so they sit as deep in the tree as the other leaves.
set late_leaf_limit 30.0              ;# ps at SS
set regs_net [$block findNet clk_regs]
if {$regs_net eq "NULL"} { utl::error FLW 82 "no register tree net clk_regs" }
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers {}
foreach leaf [leaf_nets_below $regs_net] {
  set driver [[net_driver $leaf] getInst]
  if {![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
  set input [$driver findITerm A]
  lappend leaf_buffers [list $driver $input [mean_arrival [timing_pins [list $input]]]]
}
set arrivals [lsort -real [lmap entry $leaf_buffers { lindex $entry 2 }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set branch_arrivals [dict create]
foreach entry $leaf_buffers {
  dict lappend branch_arrivals [[[lindex $entry 1] getNet] getName] [lindex $entry 2]
}
set branches_on_time {}
dict for {name values} $branch_arrivals {
  if {abs([tcl::mathfunc::max {*}$values] - $median) <= 10.0 && abs([tcl::mathfunc::min {*}$values] - $median) <= 10.0} {
    lappend branches_on_time [$block findNet $name]
  }
}
set late_groups [dict create]
foreach entry $leaf_buffers {
  lassign $entry buffer input arrival
  if {$arrival - $median <= $late_leaf_limit} { continue }
  dict lappend late_groups [[$input getNet] getName] $input
}
dict for {old_name inputs} $late_groups {
  lassign [centre $inputs] x y
  set nearest ""
  set nearest_distance 1e30
  foreach branch $branches_on_time {
    lassign [[[net_driver $branch] getInst] getLocation] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $branch
    }
  }
  if {$nearest eq ""} { utl::error FLW 116 "no branch of the register tree within 10 ps of its median $median ps" }
  set branch_buffer [[net_driver $nearest] getInst]
  set parent [[$branch_buffer findITerm A] getNet]
  set net [clock_net clkedit_net_$clock_cell_index]
  clock_buffer [[$branch_buffer getMaster] getName] $x $y $parent $net
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  utl::info FLW 117 "[llength $inputs] late leaf buffers of $old_name moved to a new branch buffer on [$parent getName], beside [$branch_buffer getName]"
}
utl::info FLW 118 "[dict size $late_groups] late branches of the register tree rebuilt, leaf median [format %.1f $median] ps"

# EARLY LEAVES
# The earliest sinks of flat timing in run C3 were leaves of the register
# tree (u_regs.bank_counts[214]_reg at 424.9 ps, against 545.4 ps for the
# latest), and the port registers of the tree stage ran from 50 ps before
# their mean. A leaf buffer whose input arrives more than early_leaf_limit
# before the median gets delay buffers of about leaf_delay_step each ahead
# of it, so that it comes within that limit.
set early_leaf_limit 20.0             ;# ps at SS
set leaf_delay_buffer BUFx4_ASAP7_75t_L
set leaf_delay_step 15.0              ;# ps at SS, one BUFx4 driving a leaf buffer
estimate_parasitics -placement
set padded 0
set pad_buffers 0
foreach entry $leaf_buffers {
  lassign $entry buffer input
  set arrival [mean_arrival [timing_pins [list $input]]]
  set count [expr {int(round(($median - $early_leaf_limit / 2 - $arrival) / $leaf_delay_step))}]
  if {$median - $arrival <= $early_leaf_limit || $count <= 0} { continue }
  lassign [$buffer getLocation] x y
  set net [$input getNet]
  for {set step 0} {$step < $count} {incr step} {
    set next [clock_net clkedit_net_$clock_cell_index]
    clock_buffer $leaf_delay_buffer $x $y $net $next
    set net $next
  }
  $input disconnect
  $input connect $net
  incr padded
  incr pad_buffers $count
}
utl::info FLW 119 "$padded early leaf buffers of the register tree delayed by $pad_buffers buffers"

# BRANCH LATENCIES
# Every gated branch is delayed to the mean arrival of the free register
# tree, which the builder balanced and which holds most of the top's flops,
# one delay buffer of about 20 ps at a time at the branch root. A branch
# that is already later stays as it is.
set delay_buffer BUFx16f_ASAP7_75t_L
set delay_step 20.0                   ;# ps at SS, one delay buffer after a tree buffer
set branches {}
foreach pair $gate_roots {
  set gate [[lindex $pair 0] getInst]
  set gclk_net [[$gate findITerm GCLK] getNet]
  lassign [gated_tree $gclk_net] cells sinks
  lappend branches [list $gclk_net [timing_pins $sinks]]
}
lassign [gated_tree $regs_net] cells sinks
set register_pins [timing_pins $sinks]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_arrival $register_pins]
foreach pass {1 2} {
  set means [lmap branch $branches { mean_arrival [lindex $branch 1] }]
  set added 0
  foreach branch $branches mean $means {
    set count [expr {int(round(($target - $mean) / $delay_step))}]
    if {$count <= 0} { continue }
    delay_root [lindex $branch 0] $count $delay_buffer
    incr added $count
  }
  utl::info FLW 83 "gated branches, pass $pass: means [format %.1f [tcl::mathfunc::min {*}$means]] to [format %.1f [tcl::mathfunc::max {*}$means]] ps against [format %.1f $target], $added delay buffers"
  estimate_parasitics -placement
}

set top_pins $register_pins
foreach branch $branches { set top_pins [concat $top_pins [lindex $branch 1]] }

# BANK BRANCH
# A buffer by the clk port drives a trunk up the vertical channel to the
# centre of the four bank pins, which are equally far from it, and a buffer
# beside each pin gives it a sharp edge. Delay buffers after the port bring
# the bank pins to the middle of the top's arrivals less the bank's own mean
# insertion at a sharp edge (20 ps of slew, SS), which the bank's views of the
# same run give (clock_insertion.txt, flow/stages/views_final.tcl).
set insertion_file $::env(BANK_VIEWS)/clock_insertion.txt
if {![file exists $insertion_file]} { utl::error FLW 101 "no bank insertion delay in $insertion_file" }
set insertion [open $insertion_file]
set insertion_line [gets $insertion]
close $insertion
if {![regexp {^mean ([0-9.]+) } $insertion_line -> bank_inside_mean]} {
  utl::error FLW 102 "unparsed bank insertion delay in $insertion_file: $insertion_line"
}
utl::info FLW 103 "bank insertion delay from $insertion_file: $insertion_line"
set arrivals [lsort -real [lmap pin $top_pins { get_property $pin arrival_max_rise }]]
set top_middle [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
set port_net [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set trunk_net [clock_net clkedit_net_$clock_cell_index]
clock_buffer $clock_root_buffer $port_x [expr {$port_y + 2000}] $port_net $trunk_net
lassign [centre $bank_clock_pins] centre_x centre_y
set split_net [clock_net clkedit_net_$clock_cell_index]
clock_buffer $clock_root_buffer $centre_x $centre_y $trunk_net $split_net
foreach iterm $bank_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set pin_net [clock_net clkedit_net_$clock_cell_index]
  clock_buffer BUFx12_ASAP7_75t_L $x $y $split_net $pin_net
  $iterm connect $pin_net
}
set bank_pins [timing_pins $bank_clock_pins]
foreach pass {1 2} {
  estimate_parasitics -placement
  set bank_mean [mean_arrival $bank_pins]
  set count [expr {int(round(($top_middle - $bank_inside_mean - $bank_mean) / $delay_step))}]
  utl::info FLW 84 "bank pins, pass $pass: [format %.1f $bank_mean] ps against [format %.1f [expr {$top_middle - $bank_inside_mean}]], $count delay buffers"
  if {$count > 0} { delay_root $trunk_net $count $delay_buffer }
}

# BANK CLOCK PINS
foreach iterm $bank_clock_pins {
  utl::info FLW 74 "[[$iterm getInst] getName]/clk on [[$iterm getNet] getName]"
}

# Every register hangs on a leaf net once the edits are done.
set left [trunk_sinks]
if {[llength $left]} {
  utl::error FLW 115 "[llength $left] clock nets drive both tree buffers and registers, first [[lindex $left 0 0] getName]"
}
