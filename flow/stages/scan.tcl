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
# Follows a clock pin back through clock gates and buffers to its port.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|CKBUF)} $driver_master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

# SCAN STITCH
# Chains follow the placement. The flops of one clock are cut into vertical
# bands, one per chain, with equal counts. Inside a band the chain runs down
# and up narrow strips, so it starts and ends at the edge with the scan ports.
proc scan_stitch {chains strip_width report_file} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
  }
  set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
      utl::error FLW 33 "scan flop [$inst getName] has clock root '$root' with no chain"
    }
    dict lappend flops $root $inst
  }

  set report [open $report_file w]
  dict for {root indices} $chains {
    if {![dict exists $flops $root]} {
      utl::error FLW 34 "no scan flop on clock $root"
    }
    set members [dict get $flops $root]
    set by_x {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend by_x [list $x $y $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set count [llength $indices]
    set total [llength $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $indices $chain]
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set band [lrange $by_x $first $last]

      # Serpentine through strips, in an even number so both ends meet the port edge.
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 35 "scan ports of chain $index are missing"
      }
      set port_y [lindex [[$scan_in getBBox] yMin] 0]
      set start_down [expr {$port_y > $die_middle}]
      set x_min [lindex $band 0 0]
      set x_max [lindex $band end 0]
      set strips [expr {max(2, 2 * int(ceil(($x_max - $x_min) / double($strip_width) / 2.0)))}]
      set strip_size [expr {max(1, ($x_max - $x_min + 1) / double($strips))}]
      set order {}
      for {set strip 0} {$strip < $strips} {incr strip} {
        set column {}
        foreach entry $band {
          set position [expr {min($strips - 1, int(([lindex $entry 0] - $x_min) / $strip_size))}]
          if {$position == $strip} { lappend column $entry }
        }
        set down [expr {($strip % 2 == 0) == $start_down}]
        if {$down} {
          set column [lsort -integer -decreasing -index 1 $column]
        } else {
          set column [lsort -integer -increasing -index 1 $column]
        }
        foreach entry $column { lappend order [lindex $entry 2] }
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
