# CORE GRID
# The strips use the same lower grid as the banks. M6 straps at 10.8 um
# pitch cross every bank, so each SRAM row of a bank gets several VDD and VSS
# straps. M7 joins them, and the M8 and M9 mesh carries the supply from the
# bumps. Via cut pitches on M6-M7 and M8-M9 keep the vias apart by the deck's
# spacing, which pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 5.31 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.6 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.6 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The bank's supply pins are its M5 straps, joined to the M6 straps above.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid bank -layers {M5 M6}

# SRAM GRID
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
