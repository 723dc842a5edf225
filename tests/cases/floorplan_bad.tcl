read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# SRAM TURNED TO R180
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# CLOCK PIN MOVED TO THE SOUTH EDGE
set clock_pin [$block findBTerm clk]
foreach pin [$clock_pin getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $clock_pin]
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus PLACED

# ONE SCAN LINK CUT
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
