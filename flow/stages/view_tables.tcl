# Sourced by a view session once its SPEF is read, with clock_slews,
# middle_slew, table_dir and view_lib set, and with arrival_load
# and view_spef where the clock-to-output tables are pinned to the output
# pins. Every clock of the constraints is defined on a port, and those ports
# take the clock slews together. Every other input takes the data slews.
# The data axis takes the kit's own table points up to 320 ps, between which
# each margin is close to linear. With points at 50 and 150 ps, setup at
# scan_in[1] read 1.1 ps optimistic at 65 ps of slew (run V2).
set data_slews {10 20 40 80 160 320 800}    ;# ps

file delete -force $table_dir
file mkdir $table_dir
source [file dirname [info script]]/port_timing.tcl
set port_clocks [port_clocks]
set clock_ports {}
foreach clock $port_clocks {
  foreach source [get_property $clock sources] { lappend clock_ports [get_ports [get_full_name $source]] }
}
set data_ports [all_inputs -no_clocks]

# CLOCK TO OUTPUT
# Clocks are propagated, so each arc carries the level's own insertion delay.
# write_timing_model sets the derates aside, and the level above derates
# these arcs as cell delays. It must give the session its first timing
# update: after report_clock_latency it wrote the top's clock-to-output at
# SS 14.5 ps later (scan_out[9]), and 12 to 16 ps later in the bank after
# a read of the register clock arrivals.
set base_lib ""
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  set_input_transition $middle_slew $data_ports
  set lib $table_dir/${design_name}_clock$clock_slew.lib
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $lib
  if {$clock_slew == $middle_slew} { set base_lib $lib }
}

# INPUT CAPACITANCE
# write_timing_model gives each input the largest capacitance of its net,
# and flat timing loads early paths with the least. The bank's clk pin read
# 9.12 fF in the model against 7.85 fF on the early clock path, which put the
# top's last clock buffer 1.4 ps late into the bank (run V2). Each input
# keeps both, and view_tables.py writes them as its capacitance range.
set scene [sta::cmd_scene]
set capacitances [open $table_dir/capacitances.txt w]
foreach port [concat $clock_ports $data_ports] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {$net eq ""} { utl::error FLW 136 "input $name has no net of its own name" }
  puts $capacitances [format "%s %.4f %.4f" $name \
    [expr {[$net capacitance $scene min] * 1e15}] [expr {[$net capacitance $scene max] * 1e15}]]
}
close $capacitances

# SETUP AND HOLD AT THE DATA PINS
# The level above applies no derate to a model's check arcs, while flat
# timing derates the clock and data paths behind the pin. Each margin is
# therefore read from derated slacks: a virtual clock of the capturing
# clock's period launches every data pin at 0 ps, and with no uncertainty
# the setup margin is the period less the slack and the hold margin the
# negated hold slack. One clock is read at a time, and paths from its
# virtual clock into the other clocks are cut, since those clocks are
# asynchronous to it.
set_clock_uncertainty 0 [all_clocks]
set margins [open $table_dir/margins.txt w]
foreach clock $port_clocks {
  set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
  set period [get_property $clock period]
  set launch [launch_data_ports $clock $port_clocks $data_ports]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_ports
      foreach port $data_ports {
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
          set setup [get_property $pin slack_max_$edge]
          set hold [get_property $pin slack_min_$edge]
          if {[string is double -strict $setup] && abs($setup) < 1e6} {
            puts $margins [format "%s %s setup %s %s %s %.3f" [get_full_name $port] $clock_pin $edge $clock_slew $data_slew [expr {$period - $setup}]]
          }
          if {[string is double -strict $hold] && abs($hold) < 1e6} {
            puts $margins [format "%s %s hold %s %s %s %.3f" [get_full_name $port] $clock_pin $edge $clock_slew $data_slew [expr {-$hold}]]
          }
        }
      }
    }
  }
  unset_input_delay -clock [get_clocks $launch] $data_ports
}
close $margins

# An input without an input delay still starts an unclocked arrival, which
# reaches an output through a combinational arc (rst_n to the AXI valids at
# the top). The inputs are cut off, so the spreads see clock launches alone.
set_disable_timing $data_ports

# EARLIEST CLOCK TO OUTPUT
# write_timing_model keeps only the latest arrival at each output, which
# read hold at the top up to 11 ps optimistic where an output is fed from
# several registers. The fast corner binds hold, so its tables move by the
# spread between the latest and the earliest arrival, read without derates
# like the model's own values.
#
# ARRIVAL AT THE OUTPUT PINS
# write_timing_model gives each output its own wire and pins as the pin's
# capacitance, which a reader adds to the load, but it leaves out the
# wire's resistance: the top's m_axi_wdata[0] read 9.1 ps early at SS. Where
# the view script sets arrival_load, each row of a table is moved to the
# latest arrival at the pin with that load. The SPEF is read again first,
# because write_timing_model leaves the output nets without their wires
# (m_axi_wdata[2] arrived 14.4 ps early after it). The bank's spreads are
# read without it, as those of its signed-off views were.
set spreads [open $table_dir/spreads.txt w]
set arrivals [open $table_dir/arrivals.txt w]
set read_arrivals [info exists arrival_load]
if {$read_arrivals} { read_spef $view_spef }
if {$corner eq "ff" || $read_arrivals} {
  unset_timing_derate
  set_input_transition $middle_slew $data_ports
  if {$read_arrivals} { set_load $arrival_load [all_outputs] }
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach arrival [output_arrivals] {
      lassign $arrival port edge latest earliest
      if {$corner eq "ff"} {
        puts $spreads [format "%s %s %s %.3f" $port $edge $clock_slew [expr {$latest - $earliest}]]
      }
      if {$read_arrivals} {
        puts $arrivals [format "%s %s %s %.3f" $port $edge $clock_slew $latest]
      }
    }
  }
}
close $spreads
close $arrivals

# TIMING MODEL
# The tables replace the single values of the model at the middle slews.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
puts [exec $python $::env(FLOW_DIR)/stages/view_tables.py --base $base_lib --clock-slews {*}$clock_slews \
  --clock-libs {*}[lmap slew $clock_slews { string cat $table_dir/${design_name}_clock$slew.lib }] \
  --data-slews {*}$data_slews --margins $table_dir/margins.txt --spreads $table_dir/spreads.txt \
  --capacitances $table_dir/capacitances.txt \
  {*}[expr {$read_arrivals ? [list --arrivals $table_dir/arrivals.txt --arrival-load $arrival_load] : {}}] --out $view_lib]
