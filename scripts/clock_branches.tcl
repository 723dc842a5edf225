set result_tag BRANCHES
source [file dirname [info script]]/flat_load.tcl

# CLOCK SOURCE OF A TOP SINK
# Back from a clock pin through buffers and inverters to the clock gate that
# drives it, or to the port for the free tree.
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      return $pin
    }
  }
  return ""
}

proc clock_source {pin} {
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne ""} {
    if {[get_ports -quiet -of_objects $net] ne ""} { return free }
    set driver [net_driver $net]
    if {$driver eq ""} { return undriven }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_property $cell liberty_cell]
    if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} { return "cell [get_full_name $cell]" }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return undriven
}

# SINKS BY BRANCH
# Sinks are the register and memory clock pins of clk, as in the flat
# insertion figures. A clock pin that no clock reaches counts as a sink without
# arrival. A gated sink is grouped by the
# RTL instance of its gate, with the indices of generate loops left out.
set groups {}
set gates {}
set unclocked {}
foreach pin [clock_sink_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] && "clk" ni $clocks} continue
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(u_bank[0-3])/} $name -> bank]} {
    set group "$bank inside"
  } elseif {[get_property [get_property $cell liberty_cell] is_memory]} {
    set group "top SRAM"
  } else {
    set source [clock_source $pin]
    if {$source eq "free"} {
      set group "top free tree"
    } elseif {[string match "cell *" $source] || $source eq "undriven"} {
      set group "top behind $source"
    } else {
      set group [regsub -all {\[[0-9]+\]} [regsub {\.[^.]*$} $source {}] {[*]}]
      dict set gates $group $source 1
    }
  }
  dict lappend groups $group [list $name $arrival]
}
if {[llength $unclocked]} { stop clock_sinks "[llength $unclocked] sinks of clk have no arrival: [join [lrange $unclocked 0 9] {, }]" }
if {![dict size $groups]} { stop clock_sinks "no sink of clk found" }

# BANK CLOCK PINS
# A hierarchical pin has no timing node, so the arrival at a bank's clock
# pin is read at the first cells that it drives inside the bank.
set bank_pins {}
foreach bank $banks {
  set first_cells {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]] {
    if {[get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend first_cells [list [get_full_name $pin] $arrival] }
  }
  if {![llength $first_cells]} { stop bank_clock_pin "no clocked cell on the clk net inside $bank" }
  lappend bank_pins [lindex [lsort -real -index 1 $first_cells] 0]
}

# REPORT
set order [concat {{top free tree}} \
  [lsort [lsearch -all -inline -not -regexp [dict keys $groups] {^(top |u_bank)}]] \
  [lsearch -all -inline [dict keys $groups] {top behind *}] {{top SRAM}}]
set bank_groups [lmap bank $banks { string cat $bank " inside" }]
foreach group [concat $order $bank_groups] {
  if {![dict exists $groups $group]} { stop clock_sinks "no sink in group $group" }
}

set report [open $out_dir/clock_branches.rpt w]
puts $report "clk sinks by clock branch at [string toupper $corner] in $mode, late arrival of the rising edge (ps)\n"
set row "%-58s %5s %6s %8s %8s  %s"
puts $report [format $row group gates sinks earliest latest "earliest and latest sink"]
proc report_group {group gate_count sinks} {
  set sinks [lsort -real -index 1 $sinks]
  lassign [lindex $sinks 0] first_name first
  lassign [lindex $sinks end] last_name last
  puts $::report [format $::row $group $gate_count [llength $sinks] [format %.1f $first] [format %.1f $last] $first_name]
  puts $::report [format $::row "" "" "" "" "" $last_name]
}
set all {}
foreach group $order {
  set gate_count [expr {[dict exists $gates $group] ? [dict size [dict get $gates $group]] : "-"}]
  report_group $group $gate_count [dict get $groups $group]
  lappend all {*}[dict get $groups $group]
}
report_group "bank clock pins (first cell inside)" - $bank_pins
foreach group $bank_groups {
  report_group $group - [dict get $groups $group]
  lappend all {*}[dict get $groups $group]
}
report_group "all sinks" - $all
close $report

set all [lsort -real -index 1 $all]
record figure clk_sinks - [llength $all]
record figure clk_insertion_min_ps - [format %.1f [lindex $all 0 1]]
record figure clk_insertion_max_ps - [format %.1f [lindex $all end 1]]
record check clock_branches PASS "[dict size $groups] groups, [llength $all] sinks"
puts $result "end"
close $result
exit $failed
