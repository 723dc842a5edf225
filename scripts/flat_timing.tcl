set path_count $::env(FLAT_PATHS)
set result_tag FLAT
source [file dirname [info script]]/flat_load.tcl

# CLOCK COVERAGE
# A register clock pin without an arrival is timed by nothing, so it fails
# here. Every register of both levels is triggered on the rising edge.
set unclocked {}
set register_count 0
foreach pin [all_registers -clock_pins] {
  incr register_count
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  record check clock_coverage FAIL "[llength $unclocked] of $register_count register clock pins have no clock arrival: [join [lrange $unclocked 0 4] {, }]"
} else {
  record check clock_coverage PASS "$register_count register clock pins, each with a clock arrival"
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check_name [expr {$side eq "max" ? "setup" : "hold"}]
sta::redirect_string_begin
report_worst_slack -$side -digits 2
set worst [sta::redirect_string_end]
if {![regexp "worst slack $side (-?\[0-9.\]+)" $worst -> slack]} {
  stop ${check_name}_slack "no constrained path, report_worst_slack gave: [string trim $worst]"
}
report_checks -path_delay $side -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $out_dir/paths.rpt
sta::redirect_string_begin
report_tns -$side -digits 2
set total [string trim [sta::redirect_string_end]]
record figure ${check_name}_slack_ps - $slack
record check ${check_name}_slack [expr {$slack >= 0 ? "PASS" : "FAIL"}] "$slack ps in $mode at $corner_name ($total)"

# CLOCK INSERTION AND SKEW
# The late arrival of the rising edge at every sink of clk, with the SDC's
# port driver and derates. Sinks are the flops and both clock pins of every
# SRAM, in the top and in every bank. Skew is the spread of those arrivals.
if {$::env(FLAT_CLOCKS)} {
  set insertion_limit 595.0            ;# ps
  set skew_limit 100.0                 ;# ps
  set bank_pin_budget 200.0            ;# ps before derate, from the clk port
  set bank_inside_budget 280.0         ;# ps before derate, from the bank pin
  set late_derate 1.05

  # The port's own arrival leaves the SDC's driving cell out, so the driver
  # is read at the first cells on the clk net, next to the port.
  set port_loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet clk]] {
    if {[get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend port_loads $arrival }
  }
  if {![llength $port_loads]} { stop clock_sinks "no clocked cell on the clk port's net" }
  set port_arrival [tcl::mathfunc::min {*}$port_loads]

  set arrivals {}
  set levels {}
  set unclocked {}
  foreach pin [clock_sink_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk" ni $clocks} continue
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    set level [expr {[regexp {^(u_bank[0-3])/} $name -> bank] ? $bank : "top"}]
    lappend arrivals [list $name $arrival]
    dict lappend levels $level $arrival
  }
  if {[llength $unclocked]} { stop clock_sinks "[llength $unclocked] sinks of clk have no arrival: [join [lrange $unclocked 0 9] {, }]" }
  if {![llength $arrivals]} { stop clock_sinks "no sink of clk found" }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]

  set clock_report [open $out_dir/clock.rpt w]
  puts $clock_report "clk sinks at $corner_name in $mode, late arrival of the rising edge (ps)\n"
  puts $clock_report [format "%-12s %6s %10s %10s %10s" level sinks earliest latest spread]
  set top_latest 0.0
  foreach level [concat top $banks] {
    if {![dict exists $levels $level]} { stop clock_sinks "$level has no sink of clk" }
    set group [lsort -real [dict get $levels $level]]
    set first [lindex $group 0]
    set last [lindex $group end]
    puts $clock_report [format "%-12s %6d %10.1f %10.1f %10.1f" $level [llength $group] $first $last [expr {$last - $first}]]
    if {$level eq "top"} { set top_latest $last } else { set bank_latest($level) $last }
  }

  # The arrival at a bank's clock pin is read at the first cells that the
  # pin drives inside the bank, since a hierarchical pin has no timing node.
  # The short wire from the pin to those cells counts as the top's. The two
  # segments are divided by the late derate to compare with their budgets.
  puts $clock_report "\nbank clock pins, before derate (budget $bank_pin_budget ps from the port, $bank_inside_budget ps inside)\n"
  puts $clock_report [format "%-12s %10s %10s  %s" bank "to pin" inside "first cell"]
  foreach bank $banks {
    set first_cells {}
    set pin_net [get_nets -quiet $bank/clk]
    if {$pin_net eq ""} { stop bank_clock_pin "no net clk inside $bank" }
    foreach pin [get_pins -quiet -of_objects $pin_net] {
      if {[get_property $pin direction] ne "input"} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend first_cells [list [get_full_name $pin] $arrival] }
    }
    if {![llength $first_cells]} { stop bank_clock_pin "no clocked cell on the clk net inside $bank" }
    lassign [lindex [lsort -real -index 1 $first_cells] 0] first_cell pin_arrival
    set to_pin [expr {($pin_arrival - $port_arrival) / $late_derate}]
    set inside [expr {($bank_latest($bank) - $pin_arrival) / $late_derate}]
    puts $clock_report [format "%-12s %10.1f %10.1f  %s" $bank $to_pin $inside $first_cell]
    record figure bank_pin_insertion_ps.$bank [expr {$to_pin <= $bank_pin_budget ? "within" : "over"}] [format %.1f $to_pin]
    record figure bank_inside_insertion_ps.$bank [expr {$inside <= $bank_inside_budget ? "within" : "over"}] [format %.1f $inside]
  }

  puts $clock_report "\nlatest sinks\n"
  foreach entry [lrange [lreverse $arrivals] 0 9] { puts $clock_report [format "%10.1f  %s" {*}[lreverse $entry]] }
  puts $clock_report "\nearliest sinks\n"
  foreach entry [lrange $arrivals 0 9] { puts $clock_report [format "%10.1f  %s" {*}[lreverse $entry]] }
  close $clock_report

  record figure clk_sinks - [llength $arrivals]
  record figure clk_port_driver_ps - [format %.1f $port_arrival]
  record figure clk_insertion_min_ps - [format %.1f $earliest]
  record figure clk_insertion_max_ps - [format %.1f $latest]
  record figure clk_skew_ps - [format %.1f $skew]
  record figure top_insertion_max_ps - [format %.1f $top_latest]
  record check clk_insertion [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] \
    [format "%.1f ps at %s, limit %.0f" $latest $latest_pin $insertion_limit]
  record check clk_skew [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] \
    [format "%.1f ps from %s to %s, limit %.0f" $skew $earliest_pin $latest_pin $skew_limit]
}

puts $result "end"
close $result
exit $failed
