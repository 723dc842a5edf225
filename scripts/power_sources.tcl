# Writes the IR feed points of both levels from the top's database:
# bump points on the top's M9 mesh, and the crossings of the top's M6 straps
# with the M5 supply pins of u_bank0, in the bank's own frame.
# openroad -exit scripts/power_sources.tcl, with TOP_ODB, TOP_OUT and BANK_OUT.

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_pitch 50.4                   ;# um, between bumps of one rail
set bump_start_x 12.6                 ;# um, first column of both rails from the core's west edge
set bump_start_y {VSS 12.6 VDD 37.8}  ;# um, first row of each rail from the core's south edge
set bump_pad 16.0                     ;# um, feed points lie on the straps under the pad
set bump_points {-8 -4 0 4 8}

proc microns {value} { return [expr {double($value) / $::dbu}] }

proc strap_boxes {net_name layer_name} {
  set boxes {}
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 150 "no net $net_name" }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      if {[[$sbox getTechLayer] getName] ne $layer_name} { continue }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  if {[llength $boxes] == 0} { utl::error FLW 151 "net $net_name has no $layer_name straps" }
  return $boxes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} { return {} }
  return [list $x0 $y0 $x1 $y1]
}

proc point_list {points} {
  set items {}
  foreach point $points {
    lassign $point layer x y
    lappend items [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  return "\[\n  [join $items ",\n  "]\n\]"
}

# BUMPS
# The M8 and M9 straps are finer than the bump pitch, so a bump is placed at
# the crossing of its net nearest each site of the bump map. It feeds every
# M9 strap of its net under the pad, at points along the strap. Both rails
# share the columns and alternate in the rows, so every SRAM has a bump of
# each rail within about 20 um.
proc centres {boxes axis} {
  set result {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x"} { lappend result [expr {($x0 + $x1) / 2}] } else { lappend result [expr {($y0 + $y1) / 2}] }
  }
  return [lsort -integer -unique $result]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}

set core [$block getCoreArea]
set pad_half [expr {round($bump_pad / 2 * $dbu)}]
set top_file [open $::env(TOP_OUT) w]
puts $top_file "# Written by scripts/power_sources.tcl from the top's layout; do not edit."
puts $top_file "\[power\]"
foreach net_name {VDD VSS} {
  set columns [centres [strap_boxes $net_name M9] x]
  set rows [centres [strap_boxes $net_name M8] y]
  set start_x [expr {round($bump_start_x * $dbu)}]
  set start_y [expr {round([dict get $bump_start_y $net_name] * $dbu)}]
  set pitch [expr {round($bump_pitch * $dbu)}]
  set points {}
  set bumps 0
  for {set site_x [expr {[$core xMin] + $start_x}]} {$site_x < [$core xMax]} {incr site_x $pitch} {
    for {set site_y [expr {[$core yMin] + $start_y}]} {$site_y < [$core yMax]} {incr site_y $pitch} {
      set bump_x [nearest $columns $site_x]
      set bump_y [nearest $rows $site_y]
      incr bumps
      foreach column $columns {
        if {abs($column - $bump_x) > $pad_half} { continue }
        foreach offset $bump_points {
          set py [expr {$bump_y + round($offset * $dbu)}]
          if {$py < [$core yMin] || $py > [$core yMax]} { continue }
          lappend points [list M9 [microns $column] [microns $py]]
        }
      }
    }
  }
  if {[llength $points] == 0} { utl::error FLW 152 "no bump points on $net_name" }
  puts $top_file "sources.$net_name = [point_list $points]"
  utl::info FLW 153 "top $net_name: $bumps bumps, [llength $points] feed points"
}
close $top_file

# BANK FEED POINTS
# The crossings lie in the top's frame; the bank's R0 copy u_bank0 gives
# them in the bank's own frame by moving the origin.
set bank [$block findInst u_bank0]
if {$bank eq "NULL" || [$bank getOrient] ne "R0"} { utl::error FLW 94 "u_bank0 missing or not R0" }
lassign [$bank getOrigin] origin_x origin_y
set bank_box [$bank getBBox]
set bank_area [list [$bank_box xMin] [$bank_box yMin] [$bank_box xMax] [$bank_box yMax]]
set bank_file [open $::env(BANK_OUT) w]
puts $bank_file "# Written by scripts/power_sources.tcl from the top's layout; do not edit."
puts $bank_file "\[power\]"
foreach net_name {VDD VSS} {
  set pins {}
  foreach bterm [[[$bank getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$bterm getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M5"} { continue }
      set box [list [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
        [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}]]
      lappend pins $box
    }
  }
  if {[llength $pins] == 0} { utl::error FLW 95 "u_bank0 has no M5 $net_name pins" }
  set points {}
  foreach m6 [strap_boxes $net_name M6] {
    if {[overlap $m6 $bank_area] eq ""} { continue }
    foreach pin $pins {
      set cross [overlap $m6 $pin]
      if {$cross eq ""} { continue }
      lassign $cross cx0 cy0 cx1 cy1
      lappend points [list M5 [microns [expr {($cx0 + $cx1) / 2 - $origin_x}]] [microns [expr {($cy0 + $cy1) / 2 - $origin_y}]]]
    }
  }
  if {[llength $points] == 0} { utl::error FLW 96 "no M6 crossings over the $net_name pins of u_bank0" }
  puts $bank_file "sources.$net_name = [point_list $points]"
  utl::info FLW 97 "bank $net_name: [llength $points] feed points"
}
close $bank_file
