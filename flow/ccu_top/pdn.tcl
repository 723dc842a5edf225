# CORE GRID
# The strips use the same lower grid as the banks. M3 straps of each net
# stand 5.4 um apart, so the last row beside a macro reaches a via of its
# net within a few microns. M6 straps at 10.8 um pitch feed the M5 straps,
# M7 joins them, and the M8 and M9 mesh carries the supply from the bumps.
# Via cut pitches on M6-M7 and M8-M9 keep the vias apart by the deck's
# spacing, which pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.12 -spacing 5.28 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7

# UPPER MESH
# Each M7 strap lies on an M5 strap of its own net, so a cell row's current
# rises through stacked vias instead of running along M6. M8 and M9 are at
# the deck's largest width (2 um) on a 7.2 um pitch, which divides the bump
# pitch.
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

# Core straps stop 0.81 um short of a macro. At the rows' halo of 1.08 um
# they would end on the rail of the last row, which then gets no via.
set grid_halo {0.81 0.81 0.81 0.81}

# BANK PINS
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [[ord::get_db] findMaster $bank_master]
set bank_pins {}
foreach mpin [[$bank findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M5"} { lappend bank_pins $box }
  }
}
if {[llength $bank_pins] == 0} { utl::error FLW 60 "$bank_master has no M5 VSS pins" }
set first_pin [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bank_pins] 0]
set pin_x [expr {([$first_pin xMin] + [$first_pin xMax]) / 2.0 / $dbu}]
set pin_middle [expr {([$first_pin yMin] + [$first_pin yMax]) / 2.0 / $dbu}]

# BANK GRID
# The bank draws about 4 mA through the middle of each M5 pin, and a V5
# array on a pin holds one row of four cuts. Eight M6 straps, VDD and VSS in
# turn, cross the pin middles to share that current, and an M7 strap lies
# over every pin, so it rises through stacked vias.
# The other M6 straps are centred on the pin middles and stay 3.6 um clear
# of the north and south edges, to keep M6 free at the clk pin.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset [expr {$pin_middle - 2.7 - 8 * 5.4}] -number_of_straps 9
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.112 -pitch 0.8 -offset [expr {$pin_middle - 1.4}] -number_of_straps 4
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $pin_x -starts_with GROUND
add_pdn_connect -grid bank -layers {M5 M6}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}

# SRAM GRID
# The SRAM's supply pins are M4 bars loaded at their middle, which a VDD and
# a VSS M5 strap straddle.
set sram [[ord::get_db] findMaster $sram_master]
set sram_middle [expr {[$sram getWidth] / 2.0 / $dbu}]
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.324 -pitch 2.16 -offset [expr {$sram_middle - 0.27 - 2.16}]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
