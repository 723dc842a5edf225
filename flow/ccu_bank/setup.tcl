set design_name ccu_bank
set block_lefs {}
set block_libs_ss {}
set block_libs_tt {}
set block_libs_ff {}

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.0                   ;# height over width
set core_margin 1.08                  ;# die edge to core, four rows
set sram_master fakeregfile_128x64
set sram_channel 10.8                 ;# east of each SRAM pin edge
set macro_halo 1.08                   ;# rows cut around every macro

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set clock_estimate_layer M5           ;# clock wire resistance and capacitance before routing
set layer_capacitance {M2 0.198 M3 0.174 M4 0.220 M5 0.170}  ;# fF/um, fitted to run C3's first route
set pin_layer_h M4
set pin_layer_v M5

# POWER
set supply_pin_layer M5
set tap_distance 25

# PLACEMENT
set place_density 0.62
set max_fanout 48                     ;# repair only; fanout repair chains its buffers (flow/stages/place.tcl)
set repair_slew_margin 0              ;# percent, before routing
set repair_cap_margin 0               ;# percent, before routing
set eco_slew_margin 10                ;# percent, in the post-route round, which routes again
set eco_cap_margin 10                 ;# percent, in the post-route round
set eco_kept_wires unchanged      ;# the post-route round keeps every wire that repair left alone
set strong_drive_blocks {}            ;# drivers of these blocks' pins get six drive strengths

# SCAN
set scan_chains {clk {0 1}}           ;# clock port and its chain indices
