source $::env(TECH_SETUP)
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# VIEWS
foreach lib [concat $libs_ss $macro_libs $::env(SYNTH_BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design $top

# PATHS
# Ideal clocks and no wires, so these figures only rank the logic depth.
read_sdc $::env(SYNTH_SDC)
report_checks -path_delay max -group_path_count 5 -format end > $out/synth_timing.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $out/synth_timing.txt
report_tns >> $out/synth_timing.txt
report_wns >> $out/synth_timing.txt
