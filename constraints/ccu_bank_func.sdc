source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 1200 [get_ports clk]
set_clock_uncertainty -setup 36 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so its own arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Functional mode holds scan shift off. The bank has no reset synchronizer,
# so test_mode reaches nothing here.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# The timing views of the bank are written from a copy of this file without
# the clock port's line, because the view would count that driver in every
# arc while the top's own tree drives the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

set clk_outside [at_mean_arrival clk]

# BANK LINK
# Every link signal is registered on both sides. The top keeps 700 ps of each
# cycle for its launch, the wire to the far bank and the hash, and 750 ps on
# the way back for the wire and the answer merge.
set_input_delay {*}$clk_outside -max 700 [all_inputs -no_clocks]
set_input_delay {*}$clk_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_outside -max 750 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
