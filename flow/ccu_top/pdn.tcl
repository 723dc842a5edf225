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

# UPPER MESH
# Each M7 strap lies on an M5 strap of its own net, so an SRAM's current
# rises through stacked vias instead of running along M6. M8 and M9 are at
# the deck's largest width (2 um) on a 7.2 um pitch, which divides the bump
# pitch, so every bump sits on a crossing of its net. With M8 and M9 at
# 1.6 um on the bump pitch, the drop was 14.1% (run T1).
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 5.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 5.2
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
