set design_name ccu_top
set block_lefs [list $::env(BANK_VIEWS)/ccu_bank.lef]
set block_libs_ss [list $::env(BANK_VIEWS)/ccu_bank_ss.lib]
set block_libs_tt [list $::env(BANK_VIEWS)/ccu_bank_tt.lib]
set block_libs_ff [list $::env(BANK_VIEWS)/ccu_bank_ff.lib]

# FLOORPLAN
set core_utilization 0.52
set core_aspect [expr {1 / 1.5}]      ;# height over width
set core_margin 1.08
set bank_master ccu_bank
set bank_channel_x 8.1                ;# between west and east banks, carries the clock trunk
set bank_channel_y 11.88              ;# between south and north banks, all bank pins face it
set west_share [expr {45.0 / 120.0}]  ;# of the width left beside the cluster
set sram_master fakeregfile_128x64
set macro_halo 1.08

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set clock_estimate_layer {M4 M5}     ;# clock wire resistance and capacitance before routing, across and up
set layer_capacitance {M2 0.182 M3 0.142 M4 0.224 M5 0.128 M6 0.223}  ;# fF/um, fitted to run C3's first route
set pin_layer_h M4
set pin_layer_v M5

# CLOCK TREE
set clock_south_band 40.0             ;# um from the south edge: return ingress and held-return queue
set clock_trunk_step 90.0             ;# um, longest trunk run between two buffers
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_window 70.0                 ;# ps at SS, every group within M +- half of it after the tree
# The tree stage reads the bank pins with the port driver and the 5% late
# derate, which the 200 ps budget leaves out: C3's read 265 ps there and 201
# to 203 ps in flat timing's budget figure. Flat timing checks the budget.
set bank_pin_limit 230.0              ;# ps at SS, with driver and derate, on the tree stage's estimate

# POWER
set supply_pin_layer M9
set tap_distance 25

# PLACEMENT
set place_density 0.62
set max_fanout 16                     ;# repair only, so scan enable becomes a tree and not a chain
set repair_slew_margin 20             ;# percent, before routing
set repair_cap_margin 20              ;# percent, before routing
set eco_slew_margin 10                ;# percent, in the post-route round, which routes again
set eco_cap_margin 10                 ;# percent, in the post-route round
set eco_kept_wires unchanged      ;# the post-route round keeps every wire that repair left alone
set strong_drive_blocks [list $bank_master]  ;# drivers of these blocks' pins get six drive strengths

# SCAN
set scan_chains {clk {8 9} pclk {10}}  ;# clock port and its chain indices
