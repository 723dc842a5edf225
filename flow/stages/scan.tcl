# SCAN FLOP SWAP
# Synthesis maps to DFFHQN flops, and each becomes the SDFH of the same drive
# strength under the same name. The asynchronous-reset flops of the reset
# synchronizers have no scan twin and stay as they are.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([LR])$} $master_name -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      if {$scan_master eq "NULL"} {
        utl::error FLW 30 "no scan flop for $master_name"
      }
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      $inst rename ${name}_unscanned
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      odb::dbInst_destroy $inst
      incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
  }
  foreach flop $kept {
    if {![string match *ASYNC* $flop] && ![string match *DFFASR* $flop]} {
      utl::error FLW 31 "flop without a scan twin: $flop"
    }
  }
  utl::info FLW 32 "scan: $swapped flops swapped, [llength $kept] asynchronous flops kept"
}

# CLOCK ROOT
# Follows a clock pin back through clock gates and buffers to its port, and
# gives the port with the first gate on the way, or with "" on a free branch.
proc scan_clock_branch {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gate] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match ICG* $driver_master]} {
      if {$gate eq ""} { set gate [$driver_inst getName] }
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $driver_master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_clock_root {iterm} {
  return [lindex [scan_clock_branch $iterm] 0]
}

# SYNCHRONIZER FIRST STAGE
# Recognized by name, and by a D input taken straight from a flop of another
# clock, so a chain never ends on a flop that can go metastable.
proc scan_is_sync_first {inst root} {
  if {[regexp {(^|[./])(u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*)[./].*stage1} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver_inst [$iterm getInst]
    if {![[$driver_inst getMaster] isSequential]} { continue }
    set clock_pin [$driver_inst findITerm CLK]
    if {$clock_pin ne "NULL" && [scan_clock_root $clock_pin] ne $root} {
      return 1
    }
  }
  return 0
}

# NEAREST FLOP
# The index of the flop {x y inst} nearest to (x, y), and its distance.
proc scan_nearest {entries x y} {
  set best_distance 1e30
  set best 0
  set index 0
  foreach entry $entries {
    lassign $entry entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return [list $best $best_distance]
}

# From (x, y) to the nearest flop of a group, and on to the nearest one left
# until the group is done.
proc scan_tour {entries x y} {
  set tour {}
  while {[llength $entries] > 0} {
    set index [lindex [scan_nearest $entries $x $y] 0]
    lappend tour [lindex $entries $index]
    lassign [lindex $entries $index] x y
    set entries [lreplace $entries $index $index]
  }
  return $tour
}

# SCAN STITCH
# A hop between two clock branches needs hold delay unless the capturing
# branch is clearly the earlier one. In placement order alone, run C1's top
# crossed branches at two hops in three and its tree took 9,168 hold buffers,
# so the flops behind one gate follow one another. Gated branches come first
# because the top's tree stage delays each to at least the free flops' mean.
# Each step goes to the nearest flop of the branch, then of the nearest gated
# branch left, and each clock's sequence is cut into chains of equal length.
proc scan_stitch {chains report_file} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }

  set branches {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [scan_clock_branch [$inst findITerm CLK]] root gate
    if {![dict exists $chains $root]} {
      utl::error FLW 33 "scan flop [$inst getName] has clock root '$root' with no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend branches [list $root $gate] [list $x $y $inst]
  }

  set report [open $report_file w]
  dict for {root indices} $chains {
    set gated {}
    set free {}
    dict for {key entries} $branches {
      lassign $key branch_root gate
      if {$branch_root ne $root} { continue }
      if {$gate eq ""} {
        set free $entries
      } else {
        lappend gated $entries
      }
    }
    if {[llength $gated] == 0 && [llength $free] == 0} {
      utl::error FLW 34 "no scan flop on clock $root"
    }
    utl::info FLW 36 "scan: clock $root, [llength $gated] gated branches ahead of [llength $free] free flops"

    # Branches in order, from the first chain's input port.
    set scan_in [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
    if {$scan_in eq "NULL"} {
      utl::error FLW 35 "scan ports of chain [lindex $indices 0] are missing"
    }
    lassign [$scan_in getFirstPinLocation] found x y
    set sequence {}
    while {[llength $gated] > 0} {
      set best_distance 1e30
      for {set index 0} {$index < [llength $gated]} {incr index} {
        set distance [lindex [scan_nearest [lindex $gated $index] $x $y] 1]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
      }
      lappend sequence {*}[scan_tour [lindex $gated $best] $x $y]
      set gated [lreplace $gated $best $best]
      lassign [lindex $sequence end] x y
    }
    lappend sequence {*}[scan_tour $free $x $y]

    set count [llength $indices]
    set total [llength $sequence]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $indices $chain]
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set order [lmap entry [lrange $sequence $first $last] { lindex $entry 2 }]
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 35 "scan ports of chain $index are missing"
      }

      # Never end on a synchronizer's first stage.
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [scan_is_sync_first [lindex $order $tail] $root]} {
        incr tail -1
      }
      if {$tail < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
      }

      # Connect the chain.
      set previous [$scan_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
      }
      puts $report "chain $index clock $root flops [llength $order]"
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_enable
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
        puts $report "  [$inst getName]"
      }
      set old_net [$scan_out getNet]
      if {$old_net ne "NULL"} {
        $scan_out disconnect
        scan_drop_tie $old_net
      }
      $scan_out connect $previous
    }
  }
  close $report
}

# A scan output was tied low in the RTL. Its tie cell goes once nothing else
# uses it.
proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$tie ne ""} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}
