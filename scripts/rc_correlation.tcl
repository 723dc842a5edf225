set kind $::env(RC_KIND)
set out_dir $::env(RC_OUT)
file mkdir $out_dir

proc refuse {message} {
  puts stderr "rc_correlation: $message"
  exit 1
}

if {$kind ni {estimate extract}} { refuse "RC_KIND must be estimate or extract, not $kind" }

# SPEF HEADER
# Checked before the design is loaded, so that a SPEF of the other level is
# refused at once and never annotated.
if {$kind eq "extract"} {
  set spef $::env(RC_SPEF)
  if {![file readable $spef] || [file size $spef] == 0} { refuse "missing or empty SPEF $spef" }
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> spef_design]} { refuse "$spef has no *DESIGN line" }
  if {$spef_design ne $::env(BLOCK)} { refuse "$spef is of $spef_design, not $::env(BLOCK)" }
}

# DESIGN AT THE SLOW CORNER
# The flow's own session setup, with one corner (load.tcl reads SS) and the
# constraints of a built tree.
set ::clock_tree_built 1
set load_stage [expr {$kind eq "estimate" ? "5_1_grt.odb" : "5_route.odb"}]
source $::env(FLOW_DIR)/stages/load.tcl
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { refuse "the session's time unit is not 1 ps" }

# PARASITICS
# The estimate is that of grt.tcl: the routing layers of route_globally and
# the guides that the global route stage wrote with its database. A layer RC
# file given in RC_LAYER_RC is read over the kit's values, to try proposed
# values on the same guides.
if {$kind eq "estimate"} {
  if {[info exists ::env(RC_LAYER_RC)] && $::env(RC_LAYER_RC) ne ""} {
    source $::env(RC_LAYER_RC)
    puts "rc_correlation: layer RC read from $::env(RC_LAYER_RC)"
  }
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} { incr guided }
  }
  if {$guided == 0} { refuse "$build_dir/$load_stage holds no global route guides" }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
  report_wire_length -net * -global_route -verbose -file $out_dir/global_route_layers.csv
} else {
  read_spef $spef
  tee -file $out_dir/annotation.txt {report_parasitic_annotation}
  write_def $out_dir/route.def
}

# VIA LAYERS
# The route's vias by name with the cut layer that each one crosses.
set channel [open $out_dir/vias.tsv w]
foreach via [concat [$tech getVias] [$block getVias]] {
  set cut ""
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set cut [$layer getName] }
  }
  puts $channel "[$via getName]\t$cut\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]"
}
close $channel

# NETS
# Pin and wire capacitance as the timer sees them, and the wire delay from
# the driver to each load, of which the largest over rise and fall is kept.
set scene [sta::cmd_scene]
set channel [open $out_dir/nets.tsv w]
puts $channel "net\tclass\tdrivers\tloads\tpin_cap_ff\twire_cap_ff\tworst_sink\tdelay_ps"
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type in {POWER GROUND}} { continue }
  set class [expr {$type eq "CLOCK" ? "clock" : "signal"}]

  set drivers {}
  set loads {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      lappend drivers $pin
    } elseif {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish

  set worst_sink -
  set worst_delay -1.0
  if {[llength $drivers] == 1} {
    foreach load $loads {
      foreach edge [get_timing_edges -from [lindex $drivers 0] -to $load] {
        foreach property {delay_max_rise delay_max_fall} {
          set delay [get_property $edge $property]
          if {[string is double -strict $delay] && $delay > $worst_delay} {
            set worst_delay $delay
            set worst_sink [get_full_name $load]
          }
        }
      }
    }
  }
  set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
  set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
  puts $channel [join [list [get_full_name $net] $class [llength $drivers] [llength $loads] \
    [format %.5f $pin_cap] [format %.5f $wire_cap] $worst_sink [format %.5f $worst_delay]] \t]
  incr count
}
close $channel
puts "rc_correlation: $count nets written to $out_dir/nets.tsv"

# TIMING
tee -variable wns {report_wns -digits 1}
tee -variable tns {report_tns -digits 1}
set channel [open $out_dir/timing.txt w]
puts $channel [string trim $wns]
puts $channel [string trim $tns]
close $channel
