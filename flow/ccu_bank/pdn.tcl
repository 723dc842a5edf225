# CORE GRID
# M5 straps run over the whole core, the SRAM row included, and are the
# supply pins of the partition. The top joins them from its M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M3 at twice the M4 density: in run R1 the worst drop (1.9%) was at the
# SRAM clock buffers in the pin channels, whose short rows are fed by few
# M3 straps.
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, joined to the M5 straps
# above them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
