read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

puts $out "DIE [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind MACRO
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind TAP
  } else {
    set kind CELL
  }
  puts $out "$kind [box_microns [$inst getBBox]]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} { continue }
      puts $out "[[$wire getTechLayer] getName] [box_microns $wire]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "PIN [box_microns $box]"
    }
  }
}
close $out
