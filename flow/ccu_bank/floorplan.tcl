# SRAM ROW
# The five SRAMs sit on the south edge, west to east, all mirrored (MY) so
# that every pin edge faces east into a channel of its own. Run R1 had two
# back-to-back pairs, whose two 10.8 um channels each took two facing pin
# edges (about 420 pins with their hold buffers) and overflowed at global
# route; with one pin edge a channel the load of each is halved. The last
# pin edge faces the open logic area east of the row. The tag SRAM takes the
# middle place, because its read feeds the way compare, the second tightest
# path after the update loop.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set tag_name [lsearch -inline -all -regexp $sram_names {tag}]
set data_names [lsort -dictionary [lsearch -inline -all -not -regexp $sram_names {tag}]]
if {[llength $tag_name] != 1 || [llength $data_names] != 4} {
  utl::error FLW 10 "expected one tag and four data SRAMs, found: $sram_names"
}
set sram_order [list [lindex $data_names 0] [lindex $data_names 1] $tag_name [lindex $data_names 2] [lindex $data_names 3]]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Origins sit on a multiple of the M4 pitch, so every M4 pin is on a track.
set m4_pitch [ord::dbu_to_microns [[$tech findLayer M4] getPitch]]
set sram_y [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]
set sram_places {}
for {set index 0} {$index < 5} {incr index} {
  lappend sram_places [list [expr {$core_x0 + $index * ($sram_width + $sram_channel)}] MY]
}
foreach name $sram_order place $sram_places {
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PIN CHANNELS
# The row leaves only M5 across it, so a net between an SRAM and logic placed
# in another SRAM's channel cannot get there. Run R2 overflowed over the
# SRAMs, and with the channels between SRAMs blocked run R3 packed 1,500
# cells into the strip east of the row and overflowed over the last SRAM.
# Soft blockages keep the global placer's logic out of the whole band beside
# the SRAMs; repair and hold buffers may still go there.
foreach place $sram_places {
  set x [expr {[lindex $place 0] + $sram_width}]
  set x_end [expr {min($x + $sram_channel, $core_x1)}]
  if {$place eq [lindex $sram_places end]} { set x_end $core_x1 }
  create_blockage -soft -region [list $x $sram_y $x_end [expr {$sram_y + $sram_height}]]
}

# SRAM CORNERS
# In runs R4 and R5 the router left shorts and spacing markers where nets
# from the logic to the north turn into the pin channels round the north-east
# corner of an SRAM. An L of routing obstruction on M2 to M4 outside the
# corner keeps wires a few tracks off it, and a soft blockage keeps the
# global placer's logic out of the band north of it. A hard one would cover
# the end caps of the rows that the halo cuts.
set corner_size 0.432
foreach place $sram_places {
  set x1 [expr {[lindex $place 0] + $sram_width}]
  set y1 [expr {$sram_y + $sram_height}]
  set north [list [expr {$x1 - $corner_size}] $y1 [expr {$x1 + $corner_size}] [expr {$y1 + $corner_size}]]
  set east [list $x1 [expr {$y1 - $corner_size}] [expr {$x1 + $corner_size}] $y1]
  foreach layer {M2 M3 M4} {
    foreach box [list $north $east] {
      lassign [lmap value $box {ord::microns_to_dbu $value}] bx0 by0 bx1 by1
      odb::dbObstruction_create $block [$tech findLayer $layer] $bx0 $by0 $bx1 $by1
    }
  }
  create_blockage -soft -region [list [expr {$x1 - 2.0}] $y1 [expr {min($x1 + 2.0, $core_x1)}] [expr {$y1 + 2 * $macro_halo}]]
}

# PINS
# Every signal pin is on the north edge. Operations and answers go west, the
# memory side (messages, fills, victims) goes east, and the clock with the test
# and status pins takes the middle.
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set middle [expr {$die_x1 / 2}]
set band [expr {$die_x1 / 8}]
set m5_pitch [ord::dbu_to_microns [[$tech findLayer M5] getPitch]]
set m5_offset [ord::dbu_to_microns [[$tech findLayer M5] getOffset]]
set clk_x [expr {round(($middle - $m5_offset) / $m5_pitch) * $m5_pitch + $m5_offset}]
# clk is drawn at the minimum M5 width, since an M5 shape may not be an even
# multiple of it wide (M5.W.3), and the other pins keep a micron clear on
# each side.
set clk_width [ord::dbu_to_microns [[$tech findLayer M5] getWidth]]
place_pin -pin_name clk -layer $pin_layer_v -location [list $clk_x $die_y1] -pin_size [list $clk_width 0.192] -force_to_die_boundary
set clk_clear 1.0

set west_ports [port_names {op_* ans_*}]
set east_ports [port_names {msg_* fill_* vic_credit}]
set middle_ports {}
foreach name [port_names *] {
  if {$name ni [concat clk $west_ports $east_ports]} { lappend middle_ports $name }
}
set_io_pin_constraint -pin_names $west_ports -region top:$core_x0-[expr {$middle - $band}]
set_io_pin_constraint -pin_names $east_ports -region top:[expr {$middle + $band}]-$core_x1
set half [expr {[llength $middle_ports] / 2}]
set_io_pin_constraint -pin_names [lrange $middle_ports 0 [expr {$half - 1}]] -region top:[expr {$middle - $band}]-[expr {$clk_x - $clk_clear}]
set_io_pin_constraint -pin_names [lrange $middle_ports $half end] -region top:[expr {$clk_x + $clk_clear}]-[expr {$middle + $band}]
