source $::env(FLOW_DIR)/stages/clock_leaves.tcl

# SRAM CLOCK PINS
set sram_clock_pins [sram_clock_detach $sram_master 6]

# BANK CLOCK PINS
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

# CLOCK EDITS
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

# Earliest, mean and latest clock arrival over pins, in ps.
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 78 "no clock arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  set mean [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args { set total [expr {$total + $value}] }
  return $total
}

# GATED NETS
# Placement's repair may have buffered a gated net as a signal net. Those
# buffers go, and every flop behind them is returned.
proc gated_sinks {net} {
  set sinks {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend cells $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 79 "[$inst getName] ([$master getName]) on the gated clock net [$net getName]"
      }
    }
  }
  foreach iterm $sinks { $iterm disconnect }
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $net} { odb::dbNet_destroy $output }
  }
  return $sinks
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

# A group of at most leaf sinks within 20 um is not cut further. It goes on
# through single buffers instead, so that every sink of the branch sits
# behind the same number of buffers.
proc build_branch {sinks input_net levels {leaf 12}} {
  lassign [centre $sinks] x y
  set net [clock_net clkedit_net_$::clock_cell_index]
  clock_buffer BUFx12_ASAP7_75t_L $x $y $input_net $net
  if {$levels == 0} {
    foreach iterm $sinks { $iterm connect $net }
  } elseif {[llength $sinks] < 2 || ([llength $sinks] <= $leaf && [extent $sinks 1] + [extent $sinks 2] <= 20000)} {
    build_branch $sinks $net [expr {$levels - 1}] $leaf
  } else {
    foreach half [halves $sinks] {
      build_branch $half $net [expr {$levels - 1}] $leaf
    }
  }
}

# A net from (x, y) to a point, with a buffer at least every trunk step on
# the way, x first. Returns the net at the far end.
proc reach {input_net from to} {
  set step [expr {$::clock_trunk_step * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign $from x y
  lassign $to to_x to_y
  set run_x [expr {abs($to_x - $x)}]
  set length [expr {$run_x + abs($to_y - $y)}]
  set count [expr {int(ceil($length / $step))}]
  set net $input_net
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= $run_x} {
      set point [list [expr {$x + ($to_x >= $x ? $along : -$along)}] $y]
    } else {
      set point [list $to_x [expr {$y + ($to_y >= $y ? 1 : -1) * ($along - $run_x)}]]
    }
    set next [clock_net clkedit_net_$::clock_cell_index]
    clock_buffer $::clock_root_buffer {*}$point $net $next
    set net $next
  }
  return $net
}

# The wrapper's gate is the smallest RVT one. As a clock cell it becomes the
# LVT gate of clock_gate_master, which drives the first buffers of its own
# tree some 40 ps sooner at SS.
set clk_net [[$block findBTerm clk] getNet]
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gate_roots {}
set gate_sinks [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} { continue }
  $inst swapMaster $gate_master
  lappend gate_roots $iterm
  dict set gate_sinks [$inst getName] [gated_sinks [[$inst findITerm GCLK] getNet]]
}
if {[llength $gate_roots] != 160} {
  utl::error FLW 122 "expected 160 clock gates on clk, found [llength $gate_roots]"
}

# MESSAGE GATES
# The placer puts a west bank's message entry gate in the east strip beside
# the arbiter, while up to 60% of its 87 flops sit in the west strip, so
# the far flops came 280 um after the gate and 360 ps after its clock pin
# (trial K2). Each message gate moves to the centre of its flops, which for
# the west banks lies in the central channel, and drives both groups from
# there. Its enable has most of a cycle to get there.
set moved_gates 0
foreach iterm $gate_roots {
  set gate [$iterm getInst]
  if {![string match u_msg_arbiter.* [$gate getName]]} { continue }
  lassign [centre [dict get $gate_sinks [$gate getName]]] x y
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved_gates
}
utl::info FLW 134 "$moved_gates message entry gates moved to the centre of their flops"

# REGIONS
# Every sink of the clk net is given a region by its placed location. The
# cluster's vertical centre line splits west from east, and the band along
# the south edge west of it holds the return ingress and the held-return
# queue, which the south branch reaches below the banks. The clock gates
# form regions of their own on either side of the centre line.
set dbu [$block getDbUnitsPerMicron]
lassign [centre $bank_clock_pins] hub_x hub_y
set south_limit [expr {$clock_south_band * $dbu}]
proc region_of {x y} {
  if {$x >= $::hub_x} { return east }
  if {$y < $::south_limit} { return south }
  return west
}

set region_sinks [dict create west {} south {} east {}]
set gate_region [dict create]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  lassign [$iterm getAvgXY] found x y
  set region [region_of $x $y]
  if {[lsearch -exact $gate_roots $iterm] >= 0} {
    set region gates_$region
    dict set gate_region [[$iterm getInst] getName] $region
  }
  dict lappend region_sinks $region $iterm
  $iterm disconnect
}
set region_srams [dict create west {} south {} east {}]
foreach {read_pair write_pair} $sram_clock_pins {
  lassign [[lindex $read_pair 0] getAvgXY] found x y
  dict lappend region_srams [region_of $x $y] $read_pair $write_pair
}
dict for {region sinks} $region_sinks {
  utl::info FLW 121 "region $region: [llength $sinks] sinks"
}

# TRUNK
# A root buffer by the port drives the trunk up the vertical channel to the
# hub, at the centre of the bank pins, and the south branch below the banks.
# Each branch starts with a buffer of its own, so that delay added after it
# moves that branch alone. Along the trunk and every branch a buffer stands
# at least every trunk step, so buffers rather than wires set the delay and
# the estimate on M5 stays close to the routed wires.
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set root_y [expr {$port_y + 2 * $dbu}]
set root_net [clock_net clk_root]
clock_buffer $clock_root_buffer $port_x $root_y $clk_net $root_net
set hub_net [clock_net clk_hub]
clock_buffer $clock_root_buffer $hub_x $hub_y [reach $root_net [list $port_x $root_y] [list $hub_x $hub_y]] $hub_net

set branch_start [dict create]
set tap_nets [dict create]
dict for {region sinks} $region_sinks {
  lassign [centre $sinks] tap_x tap_y
  if {$region eq "south"} {
    lassign [list $root_net $port_x $root_y] input_net x y
  } else {
    lassign [list $hub_net $hub_x $hub_y] input_net x y
  }
  set start_net [clock_net clk_${region}_start]
  clock_buffer $clock_root_buffer $x $y $input_net $start_net
  set tap_net [clock_net clk_$region]
  clock_buffer $clock_root_buffer $tap_x $tap_y [reach $start_net [list $x $y] [list $tap_x $tap_y]] $tap_net
  dict set branch_start $region $start_net
  dict set tap_nets $region $tap_net
  foreach iterm $sinks { $iterm connect $tap_net }
  utl::info FLW 123 "branch $region: tap at ([format %.1f [expr {$tap_x / $dbu}]], [format %.1f [expr {$tap_y / $dbu}]]) um"
}

# LOCAL TREES
# The builder makes the tree under each flop tap and the pclk tree, and
# nothing else: the trunk, the gate taps' trees, the gated nets and the bank
# branch stay as built here. Left to itself the builder chose clusters of 30
# flops for C4's register tree where it had chosen 10 for C3's, and that
# tree came about 95 ps later, so the flop clusters are set.
set flop_regions [lsearch -all -inline -not -glob [dict keys $tap_nets] gates_*]
set builder_nets [lmap region $flop_regions { [dict get $tap_nets $region] getName }]
if {[$block findNet pclk] ne "NULL"} { lappend builder_nets pclk }
clock_tree_synthesis \
  -clk_nets $builder_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 50 \
  -repair_clock_nets \
  -apply_ndr none

# Tree buffers of one region, from its tap net down.
proc tree_nets {root_net} {
  set found [list $root_net]
  set nets [list $root_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        lappend found $output
      }
    }
  }
  return $found
}

# Whether a pin is the input of a tree buffer. The builder's dummy loads
# are buffers whose output is on no net, and they don't count.
proc drives_buffer {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  return [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
}

# Leaf nets of one region: nets below its tap that drive no tree buffer.
proc region_leaves {root_net} {
  set leaves {}
  foreach net [tree_nets $root_net] {
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [drives_buffer $iterm]} { incr buffers }
    }
    if {!$buffers} { lappend leaves $net }
  }
  return $leaves
}

proc nearest_net_driver {nets x y} {
  set nearest ""
  set nearest_distance 1e30
  foreach net $nets {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $net
    }
  }
  return $nearest
}

# SINKS LEFT ON NO NET OR ON A TRUNK NET
# In runs T1 and C1a the builder left a clock gate on no net, and in C3 it
# left u_steer.op_credit_q[3]_reg on a net whose leaf buffers were 38 um
# away (198 ps of slew at TT). Such a sink gets a copy of the nearest leaf
# buffer of its own region beside it. Joined to that leaf itself, K11's
# u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg hung 90 um from its buffer
# and read 77 ps of slew at TT on the extraction.
set moved_index 0
foreach region $flop_regions {
  set tap_net [dict get $tap_nets $region]
  set leaves [region_leaves $tap_net]
  set moved 0
  foreach iterm [dict get $region_sinks $region] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $leaves $net] >= 0} { continue }
    lassign [$iterm getAvgXY] found x y
    set nearest [nearest_net_driver $leaves $x $y]
    if {$nearest eq ""} { utl::error FLW 113 "no leaf net below [$tap_net getName]" }
    set leaf_buffer [[net_driver $nearest] getInst]
    if {$net ne "NULL"} { $iterm disconnect }
    set buffer [clock_buffer_copy $leaf_buffer clkbuf_moved_$moved_index [[$leaf_buffer getMaster] getName] $x $y]
    $iterm connect [[$buffer findITerm Y] getNet]
    if {$moved < 3} {
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
      utl::info FLW 130 "[[$iterm getInst] getName]/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}] ($loads pins) moved to [$buffer getName], a copy of [$leaf_buffer getName]"
    }
    incr moved
    incr moved_index
  }
  if {$moved} { utl::warn FLW 114 "region $region: $moved sinks off a leaf net after the tree, each on a copy of the nearest leaf buffer" }
}

# SRAM LEAF BUFFERS
# Each SRAM gets a buffer for each clock pin, copies of the nearest leaf
# buffer of its own region on the same input net. With both pins on one
# buffer the SRAMs came 10 to 20 ps after the latest flops on the placement
# of run T2.
set sram_index 0
dict for {region pairs} $region_srams {
  foreach {read_pair write_pair} $pairs {
    set read_iterm [lindex $read_pair 0]
    set write_iterm [lindex $write_pair 0]
    lassign [$read_iterm getAvgXY] found x y
    set leaf [nearest_net_driver [region_leaves [dict get $tap_nets $region]] $x $y]
    set leaf_buffer [[net_driver $leaf] getInst]
    foreach iterm [list $read_iterm $write_iterm] kind {read write} {
      set buffer [clock_buffer_copy $leaf_buffer clkbuf_sram_${sram_index}_$kind [[$leaf_buffer getMaster] getName] $x $y]
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    dict lappend region_sinks $region $read_iterm $write_iterm
    utl::info FLW 137 "[[$read_iterm getInst] getName] ($region) clocked beside [$leaf_buffer getName] from [[[$leaf_buffer findITerm A] getNet] getName]"
    incr sram_index
  }
}

# Every gate's tree ends in leaves of at most about 12 flops. In trial K9
# leaves of 22 and 43 flops under BUFx12 read up to 126 ps of clock slew at
# TT on the first route's extraction (722 pins over 60 ps). The gate, or the
# end of a far half's run, drives as many first buffers as that takes, so
# the leaves get smaller without a deeper tree: depth is the number of
# buffer levels below the driving net.
proc plant {sinks input_net depth {leaf 12}} {
  set room [expr {$leaf * (1 << ($depth - 1))}]
  set groups [list $sinks]
  while {[llength $groups] * $room < [llength $sinks]} {
    set groups [concat {*}[lmap group $groups { expr {[llength $group] > 1 ? [halves $group] : [list $group]} }]]
  }
  foreach group $groups {
    build_branch $group $input_net [expr {$depth - 1}] $leaf
  }
}

# GATE TAPS
# The gates hang on two levels of the script's own buffers below their tap,
# with leaves of at most 6 gates within 20 um. The builder's macro trees
# ignored their cluster size and left up to 18 gates (41 fF of clock pins)
# on one BUFx16f whose net spanned 30 to 90 um, and on K11's extraction 36
# gate clock pins read 61 to 109 ps of slew at TT. With five levels the
# latest gate came 55 ps later and M with it (trial K12).
set gate_leaf 6
foreach region {gates_west gates_east} {
  set sinks [dict get $region_sinks $region]
  foreach iterm $sinks { $iterm disconnect }
  plant $sinks [dict get $tap_nets $region] 2 $gate_leaf
}

# GATED TREES
# A gate whose flops fall in two groups more than a trunk step apart, as the
# halves of a message entry up to 230 um apart, starts each half with a
# buffer of its own beside the gate, so that the far half and the near half
# can be balanced apart. Other gates drive their tree directly.
#
# A flop of such a gate that lies nearer the gate than the centre of its
# half goes to a near group with a first buffer of its own. On K11's
# extraction one to three flops of a west bank's entry in the central
# channel came 20 to 40 ps before the rest of a far half on a branch of their
# own within its tree, and the balance then put the rest of the half more
# than 25 ps after M.
set branches {}
set step [expr {$clock_trunk_step * $dbu}]
set near_count 0
foreach iterm $gate_roots {
  set gate [$iterm getInst]
  set gclk_net [[$gate findITerm GCLK] getNet]
  set sinks [dict get $gate_sinks [$gate getName]]
  lassign [$gate getLocation] x y
  set depth [expr {[string match u_msg_arbiter.* [$gate getName]] ? 2 : 1}]
  set split 0
  foreach half [halves $sinks] {
    lassign [centre $half] half_x half_y
    if {abs($half_x - $x) + abs($half_y - $y) > $step} { set split 1 }
  }
  if {!$split} {
    plant $sinks $gclk_net $depth
    lappend branches [list gate [$gate getName] $gclk_net $sinks [$gate getName]]
    continue
  }
  set near {}
  set bodies {}
  foreach half [halves $sinks] {
    lassign [centre $half] half_x half_y
    set body {}
    foreach sink $half {
      lassign [$sink getAvgXY] found sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) < abs($sink_x - $half_x) + abs($sink_y - $half_y)} {
        lappend near $sink
      } else {
        lappend body $sink
      }
    }
    lappend bodies $body
  }
  set half_index 0
  foreach half $bodies {
    if {![llength $half]} continue
    set half_net [clock_net clkedit_net_$clock_cell_index]
    clock_buffer $clock_root_buffer $x $y $gclk_net $half_net
    plant $half [reach $half_net [list $x $y] [centre $half]] $depth
    lappend branches [list gate [$gate getName]/$half_index $half_net $half [$gate getName]]
    incr half_index
  }
  if {[llength $near]} {
    set near_net [clock_net clkedit_net_$clock_cell_index]
    clock_buffer $clock_root_buffer $x $y $gclk_net $near_net
    plant $near [reach $near_net [list $x $y] [centre $near]] $depth
    lappend branches [list gate [$gate getName]/near $near_net $near [$gate getName]]
    incr near_count [llength $near]
  }
}
utl::info FLW 139 "$near_count flops of split gates in near groups"

# BANK BRANCH
# The hub's bank branch splits to a buffer beside each pin, which gives it a
# sharp edge. The bank's own mean insertion at a sharp edge (20 ps of slew,
# SS) comes from its views of the same run (clock_insertion.txt, written by
# flow/stages/views_final.tcl).
set insertion_file $::env(BANK_VIEWS)/clock_insertion.txt
if {![file exists $insertion_file]} { utl::error FLW 101 "no bank insertion delay in $insertion_file" }
set insertion [open $insertion_file]
set insertion_line [gets $insertion]
close $insertion
if {![regexp {^mean [0-9.]+ min ([0-9.]+) max ([0-9.]+) } $insertion_line -> bank_inside_min bank_inside_max]} {
  utl::error FLW 102 "unparsed bank insertion delay in $insertion_file: $insertion_line"
}
utl::info FLW 103 "bank insertion delay from $insertion_file: $insertion_line"
set bank_inside_middle [expr {($bank_inside_min + $bank_inside_max) / 2}]
set split_net [clock_net clk_banks]
clock_buffer $clock_root_buffer $hub_x $hub_y $hub_net $split_net
foreach iterm $bank_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set pin_net [clock_net clkedit_net_$clock_cell_index]
  clock_buffer BUFx12_ASAP7_75t_L $x $y $split_net $pin_net
  $iterm connect $pin_net
}
set bank_pins [timing_pins $bank_clock_pins]

# BALANCE
# Every group is brought to one arrival M at SS, taken halfway between its
# earliest and latest sink so that each group's spread is centred on M: a
# leaf net of a free region by delay buffers at its leaf buffer, a half of a
# gated branch by delay buffers after its own first buffer, and the bank
# pins so that the bank's flops come as near M as the pin trim allows but
# never more than bank_over after it. M is the latest group middle, or the
# earliest that the bank pins allow, so no group is made earlier than its
# own tree allows.
#
# The free regions are balanced leaf by leaf because the builder's own
# leaves spread 18 to 34 ps on the estimate within a region (K11's east
# region: 439.7 to 473.4 ps), which the region's single delay could not
# take out.
set delay_buffer $clock_root_buffer
set delay_step 20.0                   ;# ps at SS, one delay buffer after a tree buffer
set bank_over 2.0                     ;# ps that the bank pins may stand past M - I
set bank_trim_down 4.0                ;# ps that a stronger pin buffer takes back at least
set groups {}
foreach region {west south east} {
  set count 0
  foreach leaf [region_leaves [dict get $tap_nets $region]] {
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^BUF} [$master getName]] && ([$master isSequential] || [$master isBlock])} { lappend sinks $iterm }
    }
    if {![llength $sinks]} continue
    lappend groups [list leaf $region/[$leaf getName] $leaf $sinks $region]
    incr count [llength $sinks]
  }
  if {$count != [llength [dict get $region_sinks $region]]} {
    utl::error FLW 116 "region $region: $count sinks on its leaf nets, [llength [dict get $region_sinks $region]] in the region"
  }
}
set groups [concat $groups $branches]
set group_pins [lmap group $groups { timing_pins [lindex $group 3] }]

# The region whose branch start carries the delay that its groups share.
proc shared_region {group} {
  if {[lindex $group 0] eq "gate"} { return [dict get $::gate_region [lindex $group 4]] }
  return [lindex $group 4]
}

proc middle {pins} {
  lassign [arrivals $pins] earliest mean latest
  return [expr {($earliest + $latest) / 2}]
}

set_propagated_clock [all_clocks]
foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set middles [lmap pins $group_pins { middle $pins }]
  set bank_mean [lindex [arrivals $bank_pins] 1]
  if {$pass == 1} {
    set order [lsort -real -decreasing -indices $middles]
    foreach index [concat [lrange $order 0 3] [lrange $order end-2 end]] {
      set group [lindex $groups $index]
      utl::info FLW 132 "natural middle of [lindex $group 0] [lindex $group 1]: [format %.1f [lindex $middles $index]] ps"
    }
    set gate_arrivals [arrivals [timing_pins $gate_roots]]
    utl::info FLW 133 "clock gate pins [format %.1f [lindex $gate_arrivals 0]] / [format %.1f [lindex $gate_arrivals 1]] / [format %.1f [lindex $gate_arrivals 2]] ps"
    set target [tcl::mathfunc::max {*}$middles [expr {$bank_mean + $bank_inside_middle}]]
  }
  set added 0
  set counts [lmap value $middles { expr {int(round(($target - $value) / $delay_step))} }]

  # In the first pass the delay that every group of a region needs goes
  # ahead of the region, once, after the first buffer of its branch. The
  # gates then see their clock later and their enables get that time.
  set shared [dict create]
  if {$pass == 1} {
    foreach group $groups count $counts {
      set region [shared_region $group]
      if {![dict exists $shared $region] || $count < [dict get $shared $region]} { dict set shared $region $count }
    }
    dict for {region count} $shared {
      if {$count <= 0} { continue }
      delay_root [dict get $branch_start $region] $count $delay_buffer
      incr added $count
    }
  }
  foreach group $groups count $counts {
    set region [shared_region $group]
    if {[dict exists $shared $region]} { set count [expr {$count - max([dict get $shared $region], 0)}] }
    if {$count <= 0} { continue }
    delay_root [lindex $group 2] $count $delay_buffer
    incr added $count
  }
  # The bank pins never go more than bank_over past M - I, since their budget
  # binds from above: rounded, one more buffer put C4's placement 6 ps past it
  # (trial K10). A buffer that overshoots by less than bank_trim_down is
  # taken, since the pin trim below brings it back.
  set count [expr {int(floor(($target - $bank_inside_middle - $bank_mean + $bank_over + $bank_trim_down) / $delay_step))}]
  if {$count > 0} {
    delay_root $split_net $count $delay_buffer
    incr added $count
  }
  utl::info FLW 124 "balance pass $pass: group middles [format %.1f [tcl::mathfunc::min {*}$middles]] to [format %.1f [tcl::mathfunc::max {*}$middles]] ps, bank pins [format %.1f $bank_mean] ps, M [format %.1f $target] ps, $added delay buffers"
  if {!$added} { break }
}

# BANK PIN TRIM
# The drive of the four pin buffers is the bank branch's last and finer
# step: from BUFx12f to BUFx4 it moves the bank's flops by about -6 to +13
# ps at SS, where a delay buffer moves them by 20. Left one delay buffer
# short, C4's bank flops stood 10 ps before M (trial K14). The bank's flops
# follow the pin by about 0.2 ps for each ps of slew at it, and the pins'
# slew is kept within 40 ps at SS.
set pin_buffers {}
foreach iterm $bank_clock_pins { lappend pin_buffers [[net_driver [$iterm getNet]] getInst] }
set bank_target [expr {$target - $bank_inside_middle}]
set best_error 1e30
foreach master_name {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
  foreach buffer $pin_buffers { $buffer swapMaster [[ord::get_db] findMaster $master_name] }
  estimate_parasitics -placement
  set bank_mean [lindex [arrivals $bank_pins] 1]
  set slew [expr {[tcl::mathfunc::sum {*}[lmap pin $bank_pins { get_property $pin slew_max_rise }]] / 4}]
  set effective [expr {$bank_mean + 0.2 * ($slew - 20.0)}]
  if {$slew > 40.0 || $effective > $bank_target + $bank_over || $bank_mean > $bank_target + $bank_over} { continue }
  if {abs($effective - $bank_target) < $best_error} {
    set best_error [expr {abs($effective - $bank_target)}]
    set best_master $master_name
    set best_line "pins [format %.1f $bank_mean] ps with [format %.1f $slew] ps of slew, as [format %.1f $effective] ps at a 20 ps edge against [format %.1f $bank_target] ps"
  }
}
if {![info exists best_master]} { utl::error FLW 118 "no pin buffer keeps the bank pins within [format %.1f [expr {$bank_target + $bank_over}]] ps" }
foreach buffer $pin_buffers { $buffer swapMaster [[ord::get_db] findMaster $best_master] }
utl::info FLW 117 "bank pin buffers $best_master: $best_line"
foreach iterm $bank_clock_pins {
  utl::info FLW 74 "[[$iterm getInst] getName]/clk on [[$iterm getNet] getName]"
}

# WINDOW
# Every group must land within the window around M, and the bank pins within
# their budget, or the stage stops here.
estimate_parasitics -placement
set half_window [expr {$clock_window / 2.0}]
set missed 0
set region_pins [dict create west {} south {} east {}]
foreach group $groups pins $group_pins {
  if {[lindex $group 0] eq "leaf"} { dict lappend region_pins [lindex $group 4] {*}$pins }
  lassign [arrivals $pins] earliest mean latest
  set line "[lindex $group 0] [lindex $group 1]: [llength $pins] pins, [format %.1f $earliest] / [format %.1f $mean] / [format %.1f $latest] ps"
  if {$earliest < $target - $half_window || $latest > $target + $half_window} {
    utl::warn FLW 125 "$line, outside [format %.1f [expr {$target - $half_window}]] to [format %.1f [expr {$target + $half_window}]]"
    foreach pin $pins {
      set value [get_property $pin arrival_max_rise]
      if {$value < $target - $half_window || $value > $target + $half_window} {
        utl::info FLW 135 "  [get_full_name $pin] at [format %.1f $value] ps"
      }
    }
    incr missed
  }
}
dict for {region pins} $region_pins {
  lassign [arrivals $pins] earliest mean latest
  utl::info FLW 126 "region $region: [llength $pins] pins, [format %.1f $earliest] / [format %.1f $mean] / [format %.1f $latest] ps"
}
lassign [arrivals $bank_pins] bank_earliest bank_mean bank_latest
utl::info FLW 127 "M [format %.1f $target] ps, bank pins [format %.1f $bank_earliest] to [format %.1f $bank_latest] ps, bank flops about [format %.1f [expr {$bank_mean + $bank_inside_min}]] to [format %.1f [expr {$bank_mean + $bank_inside_max}]] ps"
# A trial can keep the database that the checks below judge.
if {[info exists ::env(CLOCK_TRIAL_DB)]} { write_db $::env(CLOCK_TRIAL_DB) }
if {$missed} {
  utl::error FLW 128 "$missed clock groups outside M +- [format %.1f $half_window] ps at the tree stage"
}
if {$bank_latest > $bank_pin_limit} {
  utl::error FLW 129 "bank pins at up to [format %.1f $bank_latest] ps, past their limit of $bank_pin_limit ps"
}
if {$bank_mean > $bank_target + $bank_over || $bank_mean < $bank_target - $delay_step} {
  utl::error FLW 131 "bank pins at [format %.1f $bank_mean] ps, not within a delay step below M less the bank's insertion ([format %.1f $bank_target] ps)"
}

# Every register hangs on a leaf net once the edits are done.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set buffers 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[drives_buffer $iterm]} {
      incr buffers
    } elseif {[$master isSequential] || [$master isBlock]} {
      incr registers
    }
  }
  if {$buffers && $registers} {
    utl::error FLW 115 "clock net [$net getName] drives both tree buffers and $registers clock pins"
  }
}
