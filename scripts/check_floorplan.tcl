set failures 0
proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS  $item  $detail"
  } else {
    puts "FAIL  $item  $detail"
    incr failures
  }
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc overlap {a0 a1 b0 b1} {
  return [expr {$a0 < $b1 && $b0 < $a1}]
}
proc open_db {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# INPUTS
foreach name {BLOCK FLOORPLAN_DB PLACED_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs  $name is not set"
    exit 1
  }
}
set block_name $::env(BLOCK)
foreach path [list $::env(FLOORPLAN_DB) $::env(PLACED_DB) flow/$block_name/setup.tcl] {
  if {![file readable $path]} {
    puts "FAIL  inputs  cannot read $path"
    exit 1
  }
}
if {![info exists ::env(BANK_VIEWS)]} { set ::env(BANK_VIEWS) build/ccu_bank/views }
source flow/$block_name/setup.tcl
source flow/stages/scan.tcl

# TARGETS
if {$block_name eq "ccu_bank"} {
  set target_utilization 0.53
  set target_aspect 1.0
  set top_signal_layer 5
  set top_supply_layer 5
  set target_chains {clk {0 1}}
} elseif {$block_name eq "ccu_top"} {
  set target_utilization 0.52
  set target_aspect [expr {1 / 1.5}]
  set top_signal_layer 7
  set top_supply_layer 9
  set target_chains {clk {8 9} pclk {10}}
} else {
  puts "FAIL  inputs  unknown block $block_name"
  exit 1
}
set pin_layers {M4 M5}
set halo_min 1.0
set channel_max 12.0

# STARTING UTILIZATION
# Standard cells and macros over the core, taps left out, on the floorplan
# database with the scan flops swapped in.
set block [open_db $::env(FLOORPLAN_DB)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} { continue }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
result [expr {abs($utilization - $target_utilization) <= 0.01}] utilization \
  [format "%.3f against %.2f" $utilization $target_utilization]
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect / $target_aspect - 1) <= 0.02}] aspect \
  [format "height/width %.3f against %.3f" $aspect $target_aspect]

# PLACED DESIGN
set block [open_db $::env(PLACED_DB)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# ROUTING LAYERS
set signal_max [lindex [split $signal_layers -] 1]
set clock_max [lindex [split $clock_layers -] 1]
result [expr {[string range $signal_max 1 end] <= $top_signal_layer && [string range $clock_max 1 end] <= $top_signal_layer}] \
  routing_layers "flow signals $signal_layers, clock $clock_layers, limit M$top_signal_layer"
set highest_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      set highest_supply [expr {max($highest_supply, [[$wire getTechLayer] getRoutingLevel])}]
    }
  }
}
result [expr {$highest_supply == $top_supply_layer}] supply_layers "highest strap M$highest_supply, target M$top_supply_layer"
set bad_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $pin_layers} { lappend bad_pins [$bterm getName] }
    }
  }
}
result [expr {[llength $bad_pins] == 0}] pin_layers "[llength $bad_pins] pins off $pin_layers [lrange $bad_pins 0 4]"

# KEEP-OUTS
# No standard cell closer than the halo to a macro.
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [expr {round($halo_min * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[overlap [$cell xMin] [$cell xMax] $x0 $x1] && [overlap [$cell yMin] [$cell yMax] $y0 $y1]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] keepouts "[llength $intruders] cells inside a $halo_min um macro halo [lrange $intruders 0 2]"

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
proc check_pins {item patterns side {x_min ""} {x_max ""}} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set matched 1 }
    }
    if {!$matched} { continue }
    incr count
    set box [$bterm getBBox]
    set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[pin_side $bterm] ne $side || ($x_min ne "" && $centre < $x_min) || ($x_max ne "" && $centre > $x_max)} {
      lappend wrong [$bterm getName]
    }
  }
  result [expr {$count > 0 && [llength $wrong] == 0}] pins:$item "$count pins, [llength $wrong] misplaced [lrange $wrong 0 4]"
}

# MACROS, PINS AND SUPPLY BY LEVEL
if {$block_name eq "ccu_bank"} {
  # Five SRAMs in one row on the south edge, R0 or MY, every pin edge facing
  # a channel of at least 8 um or the open area, backs abutted.
  set row_y [$core yMin]
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  result [expr {[llength $srams] == 5}] macros:count "[llength $srams] SRAMs"
  set misplaced {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] ni {R0 MY}} { lappend misplaced "[$sram getName] [$sram getOrient]" }
    if {[microns [expr {[$box yMin] - $row_y}]] > 0.1} { lappend misplaced "[$sram getName] not on the south edge" }
  }
  result [expr {[llength $misplaced] == 0}] macros:orientation "[llength $misplaced] off the row or rotated [lrange $misplaced 0 2]"
  set narrow {}
  for {set index 0} {$index < [llength $srams]} {incr index} {
    set sram [lindex $srams $index]
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
      set edge [$box xMin]
      set facing [$core xMin]
      foreach other $srams {
        if {[[$other getBBox] xMax] <= $edge} { set facing [expr {max($facing, [[$other getBBox] xMax])}] }
      }
      set gap [microns [expr {$edge - $facing}]]
    } else {
      set edge [$box xMax]
      set facing [$core xMax]
      foreach other $srams {
        if {[[$other getBBox] xMin] >= $edge} { set facing [expr {min($facing, [[$other getBBox] xMin])}] }
      }
      set gap [microns [expr {$facing - $edge}]]
    }
    if {$gap < 8.0} { lappend narrow "[$sram getName] [format %.2f $gap]" }
  }
  result [expr {[llength $narrow] == 0}] macros:pin_channels "[llength $narrow] pin edges facing less than 8 um [lrange $narrow 0 2]"

  set middle [expr {$die_x1 / 2}]
  check_pins west {op_* ans_*} north 0 $middle
  check_pins east {msg_* fill_* vic_credit} north $middle $die_x1
  check_pins clock {clk} north [expr {$middle - 2}] [expr {$middle + 2}]
  check_pins other {rst_n scan_* test_mode clean_* ready idle hit_pulse miss_pulse} north
} else {
  # Four banks in a 2 x 2 cluster, south R0 and north MX, channels at most 12 um.
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set bank($name) [$block findInst $name]
  }
  set missing [llength [lsearch -all -exact [list $bank(u_bank0) $bank(u_bank1) $bank(u_bank2) $bank(u_bank3)] NULL]]
  result [expr {$missing == 0}] macros:banks "$missing of four banks missing"
  if {$missing == 0} {
    set b0 [$bank(u_bank0) getBBox]
    set b1 [$bank(u_bank1) getBBox]
    set b2 [$bank(u_bank2) getBBox]
    set b3 [$bank(u_bank3) getBBox]
    set orientations "[$bank(u_bank0) getOrient] [$bank(u_bank1) getOrient] [$bank(u_bank2) getOrient] [$bank(u_bank3) getOrient]"
    result [expr {$orientations eq "R0 MX R0 MX"}] macros:orientation "u_bank0..3 $orientations"
    set grid [expr {[$b0 xMin] == [$b1 xMin] && [$b2 xMin] == [$b3 xMin] && [$b0 yMin] == [$b2 yMin] && [$b1 yMin] == [$b3 yMin] && [$b2 xMin] > [$b0 xMin] && [$b1 yMin] > [$b0 yMin]}]
    result $grid macros:cluster "u_bank0 south-west, u_bank1 north-west, u_bank2 south-east, u_bank3 north-east"
    set channel_x [microns [expr {[$b2 xMin] - [$b0 xMax]}]]
    set channel_y [microns [expr {[$b1 yMin] - [$b0 yMax]}]]
    result [expr {$channel_x > 0 && $channel_x <= $channel_max && $channel_y > 0 && $channel_y <= $channel_max}] macros:channels \
      [format "%.2f um between columns, %.2f um between rows, limit %.1f" $channel_x $channel_y $channel_max]
    set cluster_x0 [microns [$b0 xMin]]
    set cluster_x1 [microns [$b2 xMax]]
    set centre [expr {($cluster_x0 + $cluster_x1) / 2}]

    # A VDD and a VSS M6 strap over the SRAM row of every bank, the south
    # 36 um of its own frame, across all of the bank's M5 pins of its net.
    # The straps stop short of the bank's east and west edges, so they are
    # held to the pins' span. R0 and MX keep the master's x.
    set uncovered {}
    foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
      set box [$bank($name) getBBox]
      if {[$bank($name) getOrient] eq "R0"} {
        set row_y0 [$box yMin]
        set row_y1 [expr {[$box yMin] + 36 * $dbu}]
      } else {
        set row_y0 [expr {[$box yMax] - 36 * $dbu}]
        set row_y1 [$box yMax]
      }
      foreach net_name {VDD VSS} {
        set pin_xs {}
        foreach mpin [[[$bank($name) getMaster] findMTerm $net_name] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M5"} { continue }
            lappend pin_xs [expr {[$box xMin] + [$geometry xMin]}] [expr {[$box xMin] + [$geometry xMax]}]
          }
        }
        if {![llength $pin_xs]} {
          lappend uncovered "$name $net_name (no M5 pin)"
          continue
        }
        set pin_x0 [tcl::mathfunc::min {*}$pin_xs]
        set pin_x1 [tcl::mathfunc::max {*}$pin_xs]
        set found 0
        foreach swire [[$block findNet $net_name] getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} { continue }
            if {[$wire yMin] >= $row_y0 && [$wire yMax] <= $row_y1 && [$wire xMin] <= $pin_x0 && [$wire xMax] >= $pin_x1} {
              set found 1
            }
          }
        }
        if {!$found} { lappend uncovered "$name $net_name" }
      }
    }
    result [expr {[llength $uncovered] == 0}] supply:sram_rows "[llength $uncovered] SRAM rows without an M6 strap [lrange $uncovered 0 3]"

    # SRAMs: held-return queue in the west strip at its south end, the other
    # two in the east strip.
    set wrong {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne $sram_master} { continue }
      set box [$macro getBBox]
      set name [$macro getName]
      if {[string match *held* $name]} {
        if {[microns [$box xMax]] > $cluster_x0 || [microns [$box yMin]] > [microns [$core yMin]] + 20} { lappend wrong $name }
      } elseif {[microns [$box xMin]] < $cluster_x1} {
        lappend wrong $name
      }
      if {[$macro getOrient] ni {R0 MY}} { lappend wrong "$name [$macro getOrient]" }
    }
    result [expr {[llength $wrong] == 0}] macros:srams "[llength $wrong] SRAMs out of their strip [lrange $wrong 0 2]"

    check_pins west {chk_* rsp_*} west
    check_pins south {ret_*} south 0 $cluster_x0
    check_pins east {m_axi_*} east
    check_pins north {apb_* pclk presetn} north $cluster_x1 $die_x1
    check_pins clock {clk} south [expr {$centre - 2}] [expr {$centre + 2}]
    check_pins test {rst_n scan_* test_mode} south $cluster_x0 $cluster_x1
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, across any
# buffers that repair added, to its scan_out port.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $current] >= 0} { continue }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set on_chain {}
set lengths {}
dict for {root indices} $target_chains {
  foreach index $indices {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      result 0 scan:chain$index "scan_in\[$index\] missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set chain {}
    set problem ""
    while {1} {
      set next [loads_through_buffers $net]
      set flops [lsearch -all -inline -index 0 $next flop]
      set ports [lsearch -all -inline -index 0 $next port]
      if {[llength $flops] > 1} { set problem "a net drives [llength $flops] SI pins"; break }
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        if {[lsearch -exact $chain $inst] >= 0} { set problem "loop"; break }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} { set problem "[$inst getName] QN unconnected"; break }
        continue
      }
      if {[lsearch -exact [lsearch -all -inline -index 0 $ports port] [list port "scan_out\[$index\]"]] < 0} {
        set problem "ends without reaching scan_out\[$index\]"
      }
      break
    }
    set wrong_clock 0
    foreach inst $chain {
      if {[scan_clock_root [$inst findITerm CLK]] ne $root} { incr wrong_clock }
    }
    if {$problem eq "" && $wrong_clock > 0} { set problem "$wrong_clock flops off clock $root" }
    if {$problem eq "" && [llength $chain] > 0 && [scan_is_sync_first [lindex $chain end] $root]} {
      set problem "ends on a synchronizer's first stage"
    }
    if {$problem eq "" && [llength $chain] == 0} { set problem "no flops" }
    result [expr {$problem eq ""}] scan:chain$index "[llength $chain] flops on $root $problem"
    dict lappend lengths $root [llength $chain]
    set on_chain [concat $on_chain $chain]
  }
}
dict for {root counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  result [expr {$spread <= 1}] scan:balance:$root "lengths $counts"
}
result [expr {[llength [lsort -unique $on_chain]] == [llength $scan_flops] && [llength $on_chain] == [llength $scan_flops]}] scan:coverage \
  "[llength $on_chain] chained of [llength $scan_flops] scan flops"
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach entry [loads_through_buffers $scan_enable] { }
set enable_loads {}
set nets [list $scan_enable]
set seen {}
while {[llength $nets] > 0} {
  set current [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[lsearch -exact $seen $current] >= 0} { continue }
  lappend seen $current
  foreach iterm [$current getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} { incr enabled }
    if {[regexp {^(BUF|HB)} $master]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
  }
}
result [expr {$enabled == [llength $scan_flops]}] scan:enable "$enabled of [llength $scan_flops] SE pins on scan_en"

puts "[expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed: $failures items"}]"
exit [expr {$failures == 0 ? 0 : 1}]
