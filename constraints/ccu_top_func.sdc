source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1200 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every path between them ends in a two-flop
# synchronizer or in data that the register bridge changes only while the
# other half cannot sample it, whichever reset falls, so it is bounded to one
# core cycle without clock latency and has no hold check.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1200 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has a typical view only, so its own arcs get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Functional mode holds scan shift off and keeps the reset synchronizers in
# the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# RESETS
# rst_n and presetn are asynchronous. Each enters two-flop synchronizers, and
# rst_n also the asynchronous clear of the synchronizer that gates the AXI
# port. Every path from them is bounded to one core cycle without a hold or
# removal check. The zero input delays only give those paths a start clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 1200 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The timer skips the asynchronous clear arcs of flops by default. They are
# enabled so the reset gating bound below has its path.
set sta_preset_clear_arcs_enabled 1

# rst_n pulls the AXI valids and readies low in the cycle it falls, through
# the asynchronous clear of the synchronizer that gates the AXI port. The
# bound is one core cycle, from which the timer takes the ports' 600 ps
# output delay, so the valids are low 600 ps after rst_n falls and the
# slave sees them low at the next edge.
set_max_delay 1200 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_rready m_axi_bready}]

# SCHEDULER CHECKS AND ANSWERS (WEST)
set_input_delay {*}$clk_outside -max 540 [get_ports chk_* -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0 [get_ports chk_* -filter "direction == input"]
set_output_delay {*}$clk_outside -max 480 [get_ports {chk_ready rsp_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {chk_ready rsp_*}]

# PARSER RETURNS (SOUTH)
set_input_delay {*}$clk_outside -max 660 [get_ports ret_* -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0 [get_ports ret_* -filter "direction == input"]
set_output_delay {*}$clk_outside -max 660 [get_ports ret_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ret_ready]

# AXI4 MASTER (EAST)
set_input_delay {*}$clk_outside -max 600 [get_ports m_axi_* -filter "direction == input"]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$clk_outside -max 600 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$clk_outside -min 0 [get_ports m_axi_* -filter "direction == output"]

# APB3 SLAVE (NORTH)
set_input_delay {*}$pclk_outside -max 4000 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$pclk_outside -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$pclk_outside -max 4000 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$pclk_outside -min 0 [get_ports apb_* -filter "direction == output"]

# SCAN CHAINS
# Chain 10 runs through the pclk domain, the others through clk.
set_input_delay {*}$clk_outside -max 600 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$clk_outside -max 600 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$pclk_outside -max 600 [get_ports {scan_in[10]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$pclk_outside -max 600 [get_ports {scan_out[10]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[10]}]
