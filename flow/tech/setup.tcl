if {[llength $argv] != 2} {
  puts stderr "usage: setup.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform out
set platform [file normalize $platform]

proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc copy_view {source target} {
  if {![file exists $source]} { fail "missing in the kit: $source" }
  file mkdir [file dirname $target]
  if {[string match *.gz $source]} {
    set in [open $source rb]
    zlib push gunzip $in
    set data [read $in]
    close $in
    set output [open $target wb]
    puts -nonewline $output $data
    close $output
  } else {
    file copy -force $source $target
  }
  file attributes $target -permissions 0644
  return $target
}

proc read_text {path} {
  set channel [open $path r]
  set data [read $channel]
  close $channel
  return $data
}

proc write_text {path data} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $data
  close $channel
}

# START CLEAN
# Nothing of an earlier build may survive, so no SLVT view can linger.
file delete -force $out
file mkdir $out

# FLAVOURS
# The SLVT implant mask is not available, so only LVT and RVT are built.
set flavours {L LVT R RVT}
set corners {SS TT FF}
set groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# TECHNOLOGY LEF
# Kept as shipped. Its SLVTN and SLVTP implant layers carry no cell here.
set tech_lef [copy_view $platform/lef/asap7_tech_1x_201209.lef $out/lef/asap7_tech_1x_201209.lef]

# CELL LEF AND GDS
set cell_lefs {}
set cell_gds {}
foreach {tag vt} $flavours {
  lappend cell_lefs [copy_view $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef $out/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef]
  lappend cell_gds [copy_view $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds $out/gds/asap7sc7p5t_28_${tag}_220121a.gds]
}

# CELL LIBERTY
foreach corner $corners {
  set libs($corner) {}
  foreach {tag vt} $flavours {
    foreach {group date} $groups {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib
      set source $platform/lib/NLDM/$name
      if {![file exists $source]} { set source $source.gz }
      lappend libs($corner) [copy_view $source $out/lib/$name]
    }
  }
}

# REGISTER FILE MACRO
# The kit ships a typical view only (0.7 V, 25 C), so every corner reads the
# same file and sign-off derates it by 10%.
set macro_lef [copy_view $platform/lef/fakeregfile_128x64.lef $out/lef/fakeregfile_128x64.lef]
set macro_lib [copy_view $platform/lib/NLDM/fakeregfile_128x64.lib $out/lib/fakeregfile_128x64.lib]

# LAYER MAPS
set lyt [read_text $platform/KLayout/asap7.lyt]
if {![regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> pairs]} {
  fail "no LEF/DEF layer map in asap7.lyt"
}
set map ""
foreach pair [regexp -all -inline {'[^']+'} $pairs] {
  if {![regexp {'(\S+) : (\d+)/(\d+)'} $pair -> layer number datatype]} { fail "unread layer map entry $pair" }
  set purpose NET
  regexp {^(\S+)\.(PIN|LABEL)$} $layer -> layer purpose
  append map "$layer $purpose $number $datatype\n"
}
write_text $out/klayout/asap7.map $map
copy_view $platform/KLayout/asap7.lyp $out/klayout/asap7.lyp

# A streamed GDS keeps its vias only if KLayout finds the LEFs from the
# folder of the DEF, so these paths are absolute.
set root [pwd]
set lef_entries "<lef-files>$root/$tech_lef</lef-files>"
foreach lef [concat $cell_lefs [list $macro_lef]] {
  append lef_entries "\n   <lef-files>$root/$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$root/$out/klayout</base-path>" lyt
write_text $out/klayout/asap7.lyt $lyt

# RC AND TRACKS
# The kit gives M8 and M9 no resistance, which stops a drop analysis. The
# values below are those of the extraction rules.
set rc [read_text $platform/setRC.tcl]
append rc "set_layer_rc -layer M8 -resistance 8.4E-03\n"
append rc "set_layer_rc -layer M9 -resistance 8.9E-03\n"
write_text $out/rc/set_rc.tcl $rc
copy_view $platform/rcx_patterns.rules $out/rc/rcx_patterns.rules
copy_view $platform/openRoad/make_tracks.tcl $out/rc/make_tracks.tcl

# SLVT GUARD
foreach path [glob -directory $out -types f */*] {
  if {[regexp {SLVT|_SL_} [file tail $path]]} { fail "SLVT file in the build: $path" }
}
foreach path [concat $cell_lefs $libs(SS) $libs(TT) $libs(FF)] {
  if {[regexp {_ASAP7_75t_SL\M} [read_text $path]]} { fail "SLVT cell in $path" }
}

# SETUP FOR THE FLOW
# Sourced by OpenROAD, OpenSTA and Yosys scripts. Written last, so make can
# take it as the sign of a complete build.
set setup "set tech_dir $out\n"
append setup "set tech_lef $tech_lef\n"
append setup "set cell_lefs [list $cell_lefs]\n"
append setup "set cell_gds [list $cell_gds]\n"
append setup "set macro_lefs [list [list $macro_lef]]\n"
append setup "set macro_libs [list [list $macro_lib]]\n"
foreach corner $corners {
  append setup "set libs_[string tolower $corner] [list $libs($corner)]\n"
}
append setup "set site asap7sc7p5t\n"
append setup "set tie_high {TIEHIx1_ASAP7_75t_L H}\n"
append setup "set tie_low {TIELOx1_ASAP7_75t_L L}\n"
append setup "set port_driver BUFx4_ASAP7_75t_R\n"
append setup "set tap_cell TAPCELL_ASAP7_75t_L\n"
append setup "set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}\n"
append setup "set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}\n"
append setup "set rc_script $out/rc/set_rc.tcl\n"
append setup "set rcx_rules $out/rc/rcx_patterns.rules\n"
append setup "set tracks_script $out/rc/make_tracks.tcl\n"
append setup "set klayout_tech $out/klayout/asap7.lyt\n"
append setup "set layer_map $out/klayout/asap7.map\n"
write_text $out/tech.tcl $setup

puts "tech: [llength [glob -directory $out -types f */*]] views in $out, flavours LVT RVT, corners $corners"
