# CONSTRAINTS
# A constraint that matches no object only warns in OpenSTA, so every warning of
# the read is taken as an error to keep stale names out of the flow.
proc read_constraints {} {
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    utl::error FLW 1 "constraints: $message"
  }
}

# LAYER CAPACITANCE
# The kit's layer RC was correlated on other designs. On run C3's first
# routes the global route estimate read signal nets of 20 um and more 10 to
# 22% faster than the extraction (runs/rc_correlation.rst), so each level
# takes the layer capacitance fitted to its own extraction
# (layer_capacitance in setup.tcl). The kit's resistance stays: fitted as
# well, it took the estimate further from the extraction.
proc set_design_layer_rc {} {
  set file [open $::rc_script]
  set text [read $file]
  close $file
  foreach {layer capacitance} $::layer_capacitance {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $text -> resistance]} {
      utl::error FLW 120 "no resistance of $layer in $::rc_script"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# SUPPLY PIN CHECK
# Every supply pin of every instance must be on its net. Repair adds cells
# after the grid is built, so each stage that adds cells runs this.
proc check_supply_pins {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 20 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# FANOUT BUFFERS
# repair_design splits a net over the fanout limit with the smallest buffer,
# BUFx2, which then drives up to the limit of 24 pins. On routed wires such
# nets broke the 320 ps slew limit at sign-off and led the bank's worst setup
# path (run R7: fanout2367, a BUFx2 with 24 loads, 235 ps at its output and
# 142 ps through the next cell). A buffer of two or three drive strengths
# with at least fanout_buffer_loads pins on its output is given the buffer
# of four, of its own flavour.
#
# BLOCK PIN DRIVERS
# The top's 30 slew misses at sign-off in run T5 were 29 nets into bank
# pins, with one or two loads each on 110 to 240 um of wire, at 320 to
# 359 ps, where the placement estimate with a 20% margin had passed them:
# 22 BUFx2 placement repeaters, 5 BUFx4 and two inverters of two and three
# drive strengths. A buffer or inverter of at most four drive strengths that
# drives a pin of a block named in strong_drive_blocks (setup.tcl) gets six.
# Other nets keep the limits without a margin.
set fanout_buffer_loads 12
proc strengthen_fanout_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x([1-4])f?_ASAP7_75t_([LR])$} $master -> kind size flavour]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set block_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] in $::strong_drive_blocks} { set block_pin 1 }
    }
    if {$block_pin} {
      set stronger [expr {$kind eq "BUF" ? "BUFx6f" : "INVx6"}]_ASAP7_75t_$flavour
    } elseif {$kind eq "BUF" && $size in {2 3} && $loads >= $::fanout_buffer_loads} {
      set stronger BUFx4f_ASAP7_75t_$flavour
    } else {
      continue
    }
    replace_cell [$inst getName] $stronger
    incr count
  }
  utl::info FLW 90 "$count buffers and inverters given more drive strength"
}

# SLEW ON EXTRACTED WIRES
# repair_design rebuffers a net by its own wire estimate even with the SPEF
# read. In run C1 two INVx1 in the bank drove 39 um of wire into output port
# buffers (output2315/A, output2236/A): 314 and 316 ps on the first route's
# extraction, 103 and 117 ps on the estimate (0.17 fF/um against 0.56
# extracted), so the post-route round left them, and after its new route
# they read 335 and 322 ps at sign-off. The driver of a pin still above the
# limit less the margin on the extracted wires takes the next drive
# strengths of its kind and flavour until its loads are under it.
proc size_slew_drivers {margin} {
  set target [expr {[sta::max_slew_check_limit] * (1.0 - $margin / 100.0)}]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  set sized 0
  dict for {driver net} $drivers {
    set cell [get_cells -of_objects [get_pins $driver]]
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_([LR])$} $master -> kind size fast flavour]} {
      utl::warn FLW 109 "$driver ($master) drives a pin over [format %.0f $target] ps and has no drive strength in its name"
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
      if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_$flavour\$" [get_name $lib_cell] -> larger larger_fast] && $larger > $size} {
        lappend sizes [list $larger [get_name $lib_cell]]
      }
    }
    set done 0
    foreach entry [lsort -integer -index 0 -unique $sizes] {
      replace_cell [get_name $cell] [lindex $entry 1]
      set worst 0.0
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $target} {
        set done 1
        break
      }
    }
    if {$done} {
      incr sized
    } else {
      utl::warn FLW 109 "$driver ($master) still drives a pin over [format %.0f $target] ps at its largest size"
    }
  }
  utl::info FLW 108 "[dict size $drivers] drivers of pins over [format %.0f $target] ps on extracted wires, $sized sized up"
}

# NET SIGNATURES
# A net's pins with their cells and places. A round in which repair changed
# no signature keeps its wires. The kit's LVT and RVT cells of one function
# share their outline and pins, so a swap between them (the master's suffix)
# changes no signature.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_[LR]$} [[$inst getMaster] getName] {}]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The number of nets whose signature differs between two sets, or which
# only one of them has.
proc changed_nets {before after} {
  set changed 0
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} { incr changed }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} { incr changed }
  }
  return $changed
}

# A swap round keeps every wire, which holds only while no net's pins
# change: a round that changed a net stops.
proc check_kept_nets {changed} {
  if {$changed > 0} {
    utl::error FLW 104 "the swap round changed $changed nets, whose wires it would keep"
  }
}

# GLOBAL ROUTE
# The SRAM pin channels are left only on the vertical layers, so the layers
# above M2 keep more of their capacity than the platform's 25%.
#
# Around the wires that a post-route round keeps (kept_wires 1) the global
# router already counts the tracks that they hold, and a layer adjustment
# then takes its share of the few tracks left. On C3's first route of the
# bank the round's 1,072 nets routed globally over 32,761 um with the
# adjustments and 25,757 um without, and after the detailed route with them
# 54 of those nets were over 20 um longer than in the first route (42 to
# 174 um at most) and 30 pins were over the slew limit (trial B1). So the
# layers keep all of their capacity there.
proc route_globally {congestion_report congestion_option {kept_wires 0}} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set top_layer [lindex [split $::signal_layers -] end]
  if {$kept_wires} {
    set_global_routing_layer_adjustment M2-$top_layer 0
  } else {
    set_global_routing_layer_adjustment M2 0.25
    set_global_routing_layer_adjustment M3-$top_layer 0.10
  }
  global_route -congestion_report_file $congestion_report -congestion_iterations 30 -verbose {*}$congestion_option
}

# NETS AROUND CELLS
# The signal nets of every cell within margin_x and margin_y microns of one
# of the given instances, clock nets left out.
proc signal_nets_near {insts margin_x margin_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin_x [expr {round($margin_x * $dbu)}]
  set margin_y [expr {round($margin_y * $dbu)}]
  set bin [expr {4 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }

  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $margin_x}]
    set x_high [expr {[$box xMax] + $margin_x}]
    set y_low [expr {[$box yMin] - $margin_y}]
    set y_high [expr {[$box yMax] + $margin_y}]
    set near [dict create]
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} { continue }
        foreach other [dict get $bins $x,$y] { dict set near $other 1 }
      }
    }
    foreach other [dict keys $near] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high
          || [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} { continue }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# SPLIT POINTS ON PINS
# The first route leaves a wire cut where a router tile's edge crossed it,
# and writes the piece on one side with a truncated end at the cut. Such an
# end can lie on a pin of its own net (h1_line[12]_reg/SI in the bank of
# run C3: an M2 pin from 52.901 to 53.024 um, access points at 52.929 to
# 53.001 um, the cut at 53.010 um on a gcell edge). When a later route
# puts a tile's edge on that gcell line, the tile takes the pin through
# the wire's end but holds none of its access points, and the router stops
# (DRT-1231, trial E1). Each net whose kept wire has a truncated end on a
# gcell line, along the wire, and on one of its own pins is returned with
# that pin.
proc split_points_on_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] { dict set lines_x $x 1 }
  foreach y [$grid getGridY] { dict set lines_y $y 1 }

  set decoder [odb::dbWireDecoder]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    $decoder begin [$net getWire]

    # Truncated ends, each with the other end of its segment
    set ends {}
    set previous {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set previous {}
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$opcode == $::odb::dbWireDecoder_POINT} { set extension -1 }
        if {$previous ne {}} {
          lassign $previous previous_x previous_y previous_extension
          if {$previous_extension == 0} { lappend ends $previous_x $previous_y $x $y $layer }
          if {$extension == 0} { lappend ends $x $y $previous_x $previous_y $layer }
        }
        set previous [list $x $y $extension]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
        if {$previous ne {}} { set previous [lreplace $previous 2 2 -1] }
      }
    }

    foreach {x y other_x other_y layer} $ends {
      if {$y == $other_y && $x != $other_x} {
        set cut [dict exists $lines_x $x]
      } elseif {$x == $other_x && $y != $other_y} {
        set cut [dict exists $lines_y $y]
      } else {
        set cut [expr {[dict exists $lines_x $x] || [dict exists $lines_y $y]}]
      }
      if {!$cut} { continue }
      foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer rect
          if {$pin_layer eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            dict set nets [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          }
        }
      }
    }
  }
  return $nets
}

# ROUTE OF A FULL ROUND
# A router that stops on a pin without an access point (DRT-1231) keeps its
# own copy of the design and the markers of the stopped run. In trial E1 the
# bank's second route in the same session read no design, began with the
# stopped run's 367 markers and ended at 369. So the nets of the cells
# around each pin that it names lose their wires, the database is written
# unrouted, and flow/stages/eco_route.tcl routes it in a session of its own,
# at most eco_route_attempts times in all. Returns 1 once routed.
set reroute_margin 1.0                ;# um around a named pin's cell, in x
set reroute_margin_rows 0.3           ;# um around a named pin's cell, in y
set eco_route_attempts 3
proc route_round {eco_out attempt} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set route_args [list -output_drc $::build_dir/reports/${eco_out}_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} { return 1 }
  if {![string match *DRT-1231* $message]} { error $message }

  set block [ord::get_db_block]
  set pins {}
  set insts {}
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    lappend pins $pin
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term_name [string range $pin [expr {[string last / $pin] + 1}] end]
    if {$inst_name eq "PIN"} {
      lappend nets [[[$block findBTerm $term_name] getNet] getName]
      continue
    }
    set inst [$block findInst $inst_name]
    lappend insts $inst
    lappend nets [[[$inst findITerm $term_name] getNet] getName]
  }
  if {$pins eq {}} { utl::error FLW 146 "the router stopped on DRT-1231 and its log names no pin" }
  if {$attempt >= $::eco_route_attempts} {
    utl::error FLW 147 "the router still stops on pins without access points after $attempt routes: [join $pins]"
  }

  set nets [lsort -unique [concat $nets [signal_nets_near $insts $::reroute_margin $::reroute_margin_rows]]]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::warn FLW 111 "route $attempt stopped on a pin without access point ([join $pins]), so [llength $nets] nets around it are routed again in a session of its own"
  write_db $::build_dir/${eco_out}_unrouted.odb
  return 0
}

# FILL
# Rows hold LVT and RVT cells, and a filler must match the implant of its
# neighbours, so both flavours of the kit's fillers and decaps are offered.
proc place_fill {} {
  set fillers $::fill_cells
  foreach name $::fill_cells {
    lappend fillers [regsub {_L$} $name _R]
  }
  filler_placement $fillers
  check_placement -verbose
}

# RVT TO LVT SWAPS
# The kit's RVT and LVT cells of one function and size share outline and
# pins, so a swap keeps every wire. Cells on the setup paths that miss, and
# the drivers of pins over the slew limit, go to LVT in passes until nothing
# misses or a pass finds nothing left to swap. A cell goes only while the
# hold slack at each of its pins stays above the hold margin and 10 ps more,
# since LVT shortens its early delays too.
proc swap_to_lvt {hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      foreach pin [[$path_end path] pins] {
        if {[sta::Pin_is_top_level_port $pin]} { continue }
        if {[get_property $pin direction] ne "output"} { continue }
        lappend candidates [get_cells -of_objects $pin]
      }
    }
    tee -quiet -variable slew_report {report_check_types -max_slew -violators}
    foreach line [split $slew_report "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} { continue }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} { continue }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend candidates [get_cells -of_objects $driver]
      }
    }
    set count 0
    foreach cell [lsort -unique $candidates] {
      set master [get_property $cell ref_name]
      if {![regexp {^(.*)_R$} $master -> base]} { continue }
      if {[[ord::get_db] findMaster ${base}_L] eq "NULL"} { continue }
      set early_ok 1
      foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $hold_margin + 10} { set early_ok 0 }
      }
      if {!$early_ok} { continue }
      replace_cell [get_full_name $cell] ${base}_L
      incr count
    }
    incr swapped $count
    utl::info FLW 91 "swap pass $pass: $count cells to LVT"
    report_wns -digits 1
    if {$count == 0} { break }
  }
  utl::info FLW 92 "$swapped cells swapped from RVT to LVT"
}

# TIE CELL PLACES
# Each tie cell whose loads are all macro pins goes beside the first of them,
# outside the macro edge nearest to that pin, halo microns and half a micron
# out, at the pin's height or abscissa.
proc place_macro_pin_ties {halo} {
  set block [ord::get_db_block]
  set offset [ord::microns_to_dbu [expr {$halo + 0.5}]]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} { continue }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { continue }
    set pins {}
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm } else { incr others }
    }
    if {$others > 0 || [llength $pins] == 0} { continue }
    set pin [lindex $pins 0]
    set box [[$pin getInst] getBBox]
    lassign [$pin getAvgXY] found x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset - $width}] [expr {$y - $height / 2}]] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] [expr {$y - $height / 2}]] \
      [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $offset - $height}]] \
      [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 93 "$moved tie cells placed beside the macro pins that they drive"
}
