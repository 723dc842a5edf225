set level $::env(SDC_LEVEL)
set source_sdc $::env(SDC_IN)
set out_sdc $::env(SDC_OUT)

# DESIGN
source $::env(TECH_SETUP)
foreach lib [concat $libs_ss $macro_libs $::env(SDC_BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $level
read_spef $::env(SDC_SPEF)

# REFERENCE REGISTERS
# The port budgets count from the mean clock arrival, which at_mean_arrival
# of the sign-off helper finds as the register clock pin nearest it. The
# hand-off file names that pin instead, so it reads without the helper.
set ::clock_tree_built 1
source $source_sdc
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  dict set reference $clock $label
}

# WRITE
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [open $out_sdc w]
puts $out "# Written by scripts/handoff/sdc.tcl from $source_sdc on the $::env(SDC_RUN) layout; do not edit."
foreach line $lines {
  if {[regexp {^source\s+\S*/sdc\.tcl\s*$} $line]} { continue }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    if {![dict exists $reference $clock]} { error "no reference register found for $clock" }
    puts $out "# Register nearest the mean arrival of $clock at SS on the $::env(SDC_RUN) layout."
    puts $out "set $name \[list -clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]\]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    error "$source_sdc uses a clock arrival helper that this script does not resolve: $line"
  }
  puts $out $line
}
close $out
puts "sdc: $out_sdc written, references [dict values $reference]"
