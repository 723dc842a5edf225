# ROUNDS
# Each round reads the database that the round before it routed, with the
# parasitics extracted from it in a session of their own, and writes the
# next: 5_route to 5_2_eco, then 5_2_eco to 5_3_eco.
set ::clock_tree_built 1
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set load_stage $eco_in.odb
set constraints_after_parasitics 1
source $::env(FLOW_DIR)/stages/open.tcl
set eco_mode full
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} { set eco_mode $::env(ECO_MODE) }
if {$eco_mode ni {full swap}} { utl::error FLW 87 "ECO_MODE must be full or swap, not $eco_mode" }

# The route sessions after this one run only while the round's database is
# missing (flow/route.mk), so one left by an earlier run goes first.
file delete $build_dir/$eco_out.odb $build_dir/${eco_out}_unrouted.odb

# UNCLOCKED CLOCK GATES
# The top's tree stage joins any gate that the tree builder left on no net,
# so one found here is an error.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    utl::error FLW 80 "[$inst getName]/CLK is on no net after routing"
  }
}

# EXTRACTED PARASITICS
# Nets that repair makes or changes have no extracted wires. Estimated from
# placement first, and then overwritten by the SPEF where it has the net,
# they are timed with an estimate of their wire; read from the SPEF alone
# they were timed as bare pins, and in run T7c a BUFx2 that repair put on
# 163 um of new wire (wire20678, about 30 fF) read 417 ps of slew at
# sign-off and sat on the worst setup path. Read that way, the same repair
# of T7c's first route gives that net a BUFx16f. A swap round makes no net,
# and keeps the extracted wires of the nets of the cells that it swaps.
# The fillers go first: removed after the estimate, they left the estimator
# in a state that repair_design refused (EST-0104).
if {$eco_mode eq "full"} {
  remove_fillers
  estimate_parasitics -placement
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$eco_in.spef
}

# CONSTRAINTS ON EXTRACTED WIRES
# at_mean_arrival fixes the reference register of every port budget when the
# constraints are read, and sign-off chooses it with its extraction read.
# Read before the SPEF, the round chose chk_skid_data[14]_reg on bare clock
# wires, which on trial K17f's final extraction sat 18 ps under the mean at SS
# and 12 ps under it at FF, so m_axi_wready to m_axi_wdata[6]_reg read +3.7 ps
# here and -15.9 ps at sign-off.
read_stage_constraints
report_stage_timing ${eco_out}_pre_repair

# NET SIGNATURES
# Taken before repair and compared after it (common.tcl).
set signatures_before [net_signatures]
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# REPAIR ON EXTRACTED WIRES
# A full round (ECO_MODE full) repairs slew, capacitance, setup and hold, and
# may add, move and resize cells. A swap round (ECO_MODE swap) only moves
# cells between the kit's RVT and LVT, which share outline and pins, so it
# keeps every wire. In R8 the bank's second full round took setup from
# -6.5 to -5.3 ps for a whole route of the block, and in T5 the top's second
# full round took it from -49.7 to -56.4 ps; the last round is a swap round.
# A swap round stays out of incremental global routing: in run T7c its
# closing step took the wires of the nets of the nine swapped cells, and
# sign-off found those 12 nets open. It moves no cell and keeps the fill.
#
# The full round repairs slew and capacitance with the margins of
# eco_slew_margin and eco_cap_margin (setup.tcl), since it routes again
# after repair: in R9 two pins repaired on the first route's wires read
# 323 ps (limit 320) on the second route's.
if {$eco_mode eq "full"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  size_slew_drivers $eco_slew_margin
  strengthen_fanout_buffers
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin

  # Cells that repair left alone are locked while the new and resized ones
  # are legalized, so that only those move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} { continue }
    set master [[$inst getMaster] getName]
    if {[regsub {_[LR]$} [dict get $masters_before $name] {}] ne [regsub {_[LR]$} $master {}]} { continue }
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
} else {
  swap_to_lvt $hold_margin
}

set signatures_after [net_signatures]
set touched [changed_nets $signatures_before $signatures_after]
utl::info FLW 81 "$touched nets changed in repair"

if {$eco_mode eq "swap"} { check_kept_nets $touched }

# ROUTER INPUT
# A full round keeps the first route's wires of every net that repair left
# alone, clock nets included, and routes the rest from a new global route.
# In run C2 the round routed every net again: the clock nets' new wires
# cost hold at both levels and the bank's clock slew, and the other nets'
# new detours cost up to 50 ps of setup on paths that repair never touched
# (trial CK, clock wires kept and the rest routed again). In trial E2 the
# bank kept only its clock wires, and the new route of every signal net
# left 13 pins over the slew limit that repair had not seen.
#
# Routing only the changed nets once stopped the router on pins of nets
# beside them (DRT-1231, no access point: op_ret_set[23]_reg/SI at the top
# in run T2, u_mshr.entry_data[1466]_reg/D in the bank in run R8), and the
# signal nets of every cell within 1 um of a new, moved or resized cell were
# routed again too. R8's two pins and h1_line[12]_reg/SI in trial E1 turned
# out to be ends of kept wires that the first route had cut on the pin
# (split_points_on_pins in common.tcl finds all three on those first
# routes), so such nets are routed again instead. The nets beside edited
# cells keep their wires: routed again, 1,087 of them on C4's first route
# left 32 pins over the slew limit (trial B4). Should the router still
# stop, route_round takes the wires around the pins that it names and
# routes again in a session of its own.
#
# Incremental global routing around the repair stopped setup repair at the
# top in run C1 (GRT-0703, a moved pin without a route segment), so the new
# global route runs after repair and legalization.
set routed 1
if {$eco_mode eq "full"} {
  if {$touched > 0} {
    set edited {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places_before $name]
          || [dict get $places_before $name] ne [$inst getLocation]
          || [regsub {_[LR]$} [dict get $masters_before $name] {}] ne [regsub {_[LR]$} [[$inst getMaster] getName] {}]} {
        lappend edited $inst
      }
    }

    set reroute_set [dict create]
    dict for {name signature} $signatures_after {
      if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $signature} {
        dict set reroute_set $name 1
      }
    }

    # A level whose eco_kept_wires is clock keeps only the clock wires;
    # the other keeps every wire of a net that repair left alone.
    if {$eco_kept_wires eq "clock"} {
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        dict set reroute_set [$net getName] 1
      }
    }

    set reroute 0
    set clock_rerouted 0
    foreach name [dict keys $reroute_set] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { continue }
      if {[$net getSigType] eq "CLOCK"} { incr clock_rerouted }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr reroute
    }
    utl::info FLW 110 "routing $reroute nets again ($clock_rerouted clock nets) around [llength $edited] new, moved or resized cells"

    # The global router counts the tracks that the kept wires hold. Where
    # the rest cannot take the new nets it overflows (109 of 582,000 edges
    # in a trial on C2's first route of the bank) and leaves them to the
    # detailed router, and what that cannot mend shows as markers.
    route_globally $build_dir/reports/${eco_out}_congestion.rpt -allow_congestion [expr {$eco_kept_wires ne "clock"}]

    # Cuts on pins are found on the router's own gcell grid, which the
    # global route has just set. Every net has a guide by now.
    set split [split_points_on_pins]
    dict for {name pin} $split {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    utl::info FLW 144 "[dict size $split] nets whose kept wire is cut on one of their own pins are routed again: [join [dict values $split]]"
  }

  # Fill before the router, as in the first route.
  place_fill
  if {$touched > 0} {
    set routed [route_round $eco_out 1]
  }
}

if {$routed} {
  check_placement -verbose
  check_supply_pins
  report_design_area
  write_db $build_dir/$eco_out.odb
} else {
  utl::info FLW 145 "$eco_out is written unrouted and routed again by flow/stages/eco_route.tcl"
}
