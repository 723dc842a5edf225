set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set handoff $::env(HANDOFF_DIR)
set out_dir $::env(READBACK_OUT)
file mkdir $out_dir
set result [open $out_dir/result.txt w]
puts $result "session $level $mode $corner"

set result_tag READBACK
source [file dirname [info script]]/../check_session.tcl

# Runs a command with its messages caught, and stops on any warning or error.
proc quiet {name command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set messages [sta::redirect_string_end]
  if {$code} { stop $name [string trim "$messages $message"] }
  set found [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $found]} { stop $name "[llength $found] messages, first: [lindex $found 0]" }
}

# INPUTS
# The kit's rules have one extraction corner, so TT reads the SS file.
source $::env(TECH_SETUP)
set view_dir $handoff/$level
set netlist $view_dir/$level.v
set lef $view_dir/$level.lef
set model $view_dir/${level}_$corner.lib
set spef $view_dir/${level}_[expr {$corner eq "tt" ? "ss" : $corner}].spef
set sdc $view_dir/${level}_$mode.sdc
set block_libs {}
if {$level eq "ccu_top"} { set block_libs [list $handoff/ccu_bank/ccu_bank_$corner.lib] }
set libs [concat [set libs_$corner] $macro_libs $block_libs]
set missing {}
foreach file [concat $libs $netlist $lef $model $spef $sdc] {
  if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing]} { stop inputs "missing or empty: [join $missing {, }]" }
record check inputs PASS "$netlist, $spef, $sdc, [llength $libs] Liberty files"

# LINK
# Every cell of the netlist must come from a Liberty file: the cells of the
# kit, the register file and, at the top, the bank's hand-off model.
suppress_msg 1212
quiet liberty { foreach lib $libs { read_liberty $lib } }
quiet netlist [list read_verilog $netlist]
quiet link [list link_design -no_black_boxes $level]
set unlinked {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  incr leaf_count
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  stop link "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 9] {, }]"
}
record check link PASS "$leaf_count instances, each a Liberty cell"

# PINS
# The netlist's ports, the model's pins and the abstract's signal pins must
# be one set, and the abstract must carry both supply pins.
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set channel [open $model]
set model_text [read $channel]
close $channel
if {![regexp "cell \\(\"?$level\"?\\)" $model_text]} { stop pins "$model has no cell $level" }
set model_pins [lsort -unique [regexp -all -inline {pin\("[^"]+"\)} $model_text]]
set model_pins [lmap pin $model_pins { string range $pin 5 end-2 }]
set channel [open $lef]
set lef_text [read $channel]
close $channel
if {![regexp -line "^MACRO $level\\s*$" $lef_text]} { stop pins "$lef has no macro $level" }
set lef_pins {}
set supplies {}
set pin ""
foreach line [split $lef_text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
    set use SIGNAL
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> word]} {
    set use $word
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
    if {$use in {POWER GROUND}} { lappend supplies $pin:$use } else { lappend lef_pins $pin }
    set pin ""
  }
}
set lef_pins [lsort -unique $lef_pins]

# write_timing_model lists the supply pins as inputs without arcs.
set supply_names [lmap supply $supplies { lindex [split $supply :] 0 }]
set model_pins [lmap pin $model_pins { expr {$pin in $supply_names ? [continue] : $pin} }]
set differences {}
foreach {label pins} [list Liberty $model_pins LEF $lef_pins] {
  foreach pin $ports { if {$pin ni $pins} { lappend differences "$pin not in the $label" } }
  foreach pin $pins { if {$pin ni $ports} { lappend differences "$label pin $pin not in the netlist" } }
}
foreach supply {VDD:POWER VSS:GROUND} {
  if {$supply ni $supplies} { lappend differences "LEF has no supply pin [lindex [split $supply :] 0]" }
}
if {[llength $differences]} {
  stop pins "[llength $differences] differences: [join [lrange $differences 0 9] {, }]"
}
record check pins PASS "[llength $ports] signal pins in netlist, Liberty and LEF, supplies [join $supplies {, }]"

# PARASITICS
quiet spef [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
check_annotation [sta::redirect_string_end]

# CONSTRAINTS
# The hand-off SDC must read without a message: a name that matches nothing
# only warns in OpenSTA.
quiet sdc [list read_sdc $sdc]
set_propagated_clock [all_clocks]
record check sdc PASS "$sdc read without a message"

# CLOCK COVERAGE
# In shift mode scan_en is held high, and OpenSTA drops the CLK to GCLK arc
# of the kit's clock gate, whose when condition names SE. The registers
# behind the gates are then left untimed, which is counted and not failed.
set unclocked 0
set registers 0
foreach pin [all_registers -clock_pins] {
  incr registers
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { incr unclocked }
}
record figure unclocked_registers - $unclocked
if {$mode eq "func"} {
  record check clocks [expr {$unclocked ? "FAIL" : "PASS"}] "$unclocked of $registers register clock pins without a clock arrival"
}

# SLACK
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 2
  set worst [sta::redirect_string_end]
  if {![regexp "worst slack $side (-?\[0-9.\]+)" $worst -> slack]} {
    stop timing "no constrained path: [string trim $worst]"
  }
  sta::redirect_string_begin
  report_tns -$side -digits 2
  set total [lindex [string trim [sta::redirect_string_end]] end]
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  record figure ${name}_slack_ps - $slack
  record figure ${name}_tns_ps - $total
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $out_dir/paths.rpt

# CLOCK INSERTION
# report_clock_latency adds the clock tree paths of the bank's model to the
# arrival at its clock pin, so at the top it reaches the banks' registers too.
sta::redirect_string_begin
report_clock_latency -clock [get_clocks clk] -digits 1
set latency [sta::redirect_string_end]
set channel [open $out_dir/clock_latency.rpt w]
puts $channel $latency
close $channel
set section ""
foreach line [split $latency \n] {
  if {[regexp {^(rise|fall) -> (rise|fall)} $line edges]} { set section $edges }
  if {$section ne "rise -> rise"} continue
  regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $line -> low high
  if {[regexp {^\s*(-?[0-9.]+)\s+skew} $line -> skew]} break
}
if {![info exists low] || ![info exists skew]} {
  stop clock_latency "report_clock_latency of clk not read: [string range $latency 0 300]"
}
record figure clk_latency_min_ps - $low
record figure clk_latency_max_ps - $high
record figure clk_skew_ps - $skew
record check timing PASS "timed in $mode at [string toupper $corner]"

puts $result "end"
close $result
exit $failed
