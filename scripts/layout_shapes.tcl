read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set kind_of_image [expr {[info exists ::env(IMAGE_KIND)] ? $::env(IMAGE_KIND) : "supply"}]
set out [open $::env(IMAGE_SHAPES) w]

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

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
  } elseif {$kind_of_image eq "clock" && [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {$kind_of_image eq "clock" && [clock_cell $inst]} {
    set kind CLOCK_CELL
  } else {
    set kind CELL
  }
  puts $out "$kind [box_microns [$inst getBBox]]"
}

# CLOCK TREE
# The clock picture leaves out the supply and signal wiring and draws the
# routed wires of the clock nets over the cells.
if {$kind_of_image eq "clock"} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} { continue }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} { continue }
        puts $out "CLOCK_WIRE [box_microns $shape]"
      }
    }
  }
}

foreach net [$block getNets] {
  if {$kind_of_image eq "clock" || ![$net isSpecial]} { continue }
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
