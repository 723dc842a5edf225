# BANK CLUSTER
# The four banks form a 2 x 2 cluster. The south banks are R0 and the north
# banks MX, so every bank's pins and clock pin face the channel between the
# rows. The west and east strips share the remaining width, with the larger
# part east for the AXI master and its two SRAMs.
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]
set cluster_width [expr {2 * $bank_width + $bank_channel_x}]
set cluster_height [expr {2 * $bank_height + $bank_channel_y}]
set side_width [expr {$core_x1 - $core_x0 - $cluster_width}]
if {$side_width < 40 || $core_y1 - $core_y0 < $cluster_height + 4} {
  utl::error FLW 50 "the core ([expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um) does not hold the bank cluster"
}

# Bank origins sit on a multiple of 0.432 um in x (M5 pitch and site width
# both divide it), so the bank pins stay on the top's M5 tracks.
set grid_x 0.432
set row_height 0.27
set cluster_x [expr {ceil(($core_x0 + $side_width * $west_share) / $grid_x) * $grid_x}]
set cluster_y [expr {round(($core_y0 + ($core_y1 - $core_y0 - $cluster_height) / 2) / $row_height) * $row_height}]
set east_x [expr {ceil(($cluster_x + $bank_width + $bank_channel_x) / $grid_x) * $grid_x}]
set north_y [expr {$cluster_y + $bank_height + $bank_channel_y}]
set bank_places [list \
  u_bank0 [list $cluster_x $cluster_y R0] \
  u_bank1 [list $cluster_x $north_y MX] \
  u_bank2 [list $east_x $cluster_y R0] \
  u_bank3 [list $east_x $north_y MX]]
foreach {name place} $bank_places {
  lassign $place x y orientation
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 51 "bank instance $name is missing"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set cluster_x1 [expr {$east_x + $bank_width}]
set channel_y [expr {$cluster_y + $bank_height + $bank_channel_y / 2}]

# CHANNELS
# Soft blockages keep the strips' logic out of the channels during global
# placement, because the channels carry every bank link and the clock trunk.
# Repair and tree buffers may still be legalized into them.
create_blockage -soft -region [list $cluster_x [expr {$cluster_y + $bank_height}] $cluster_x1 $north_y]
create_blockage -soft -region [list [expr {$cluster_x + $bank_width}] $cluster_y $east_x [expr {$north_y + $bank_height}]]

# SRAMS
# The held-return queue sits at the south end of the west strip, mirrored so
# that its pins face the return ingress. The miss request queue and the victim
# writeback buffer form a back-to-back pair in the east strip, level with the
# bank channel, the first facing the bank messages and the second the AXI master.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set pair_x [expr {ceil((($cluster_x1 + $core_x1) / 2 - $sram_width) / $grid_x) * $grid_x}]
set pair_y [expr {round(($channel_y - $sram_height / 2) / $m4_pitch) * $m4_pitch}]
set sram_places [list \
  held [list $core_x0 [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}] MY] \
  miss [list $pair_x $pair_y R0] \
  victim [list [expr {$pair_x + $sram_width}] $pair_y MY]]
foreach {role place} $sram_places {
  lassign $place x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [string match "*${role}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 52 "expected one $role SRAM, found [llength $found]"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# PINS
# Checks and answers on the west edge, returns on the south edge under the
# west strip, AXI on the east edge, APB with its clock and reset on the north
# edge above the east strip. The clock enters the south edge on the centre
# line of the cluster, beside the reset and test ports.
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set m5_offset [ord::dbu_to_microns [[$tech findLayer M5] getOffset]]
set centre_x [expr {($cluster_x + $cluster_x1) / 2}]
set clk_x [expr {round(($centre_x - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
# clk is drawn at the minimum M5 width, since an M5 shape may not be an even
# multiple of it wide (M5.W.3).
set clk_width [ord::dbu_to_microns [[$tech findLayer M5] getWidth]]
place_pin -pin_name clk -layer $pin_layer_v -location [list $clk_x 0] -pin_size [list $clk_width 0.192] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {chk_* rsp_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {ret_*}] -region bottom:$core_x0-[expr {$cluster_x - 2}]
set_io_pin_constraint -pin_names [port_names {rst_n scan_en test_mode scan_in* scan_out*}] \
  -region bottom:[expr {$cluster_x + 2}]-[expr {$cluster_x1 - 2}]
set_io_pin_constraint -pin_names [port_names {m_axi_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region top:[expr {$cluster_x1 + 2}]-$core_x1
