set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set bank_dir $::env(FLAT_BANK_DIR)
set top_dir $::env(FLAT_TOP_DIR)
file mkdir $out_dir
set result [open $out_dir/result.txt w]
puts $result "session $mode $corner"

source [file dirname [info script]]/check_session.tcl

# INPUTS
source $::env(FLAT_TECH)
set corner_name [string toupper $corner]
set libs [concat [set libs_$corner] $macro_libs]
set bank_netlist $bank_dir/layout/final.v
set top_netlist $top_dir/layout/final.v
set bank_spef [expr {[info exists ::env(FLAT_BANK_SPEF)] ? $::env(FLAT_BANK_SPEF) : "$bank_dir/parasitics/$corner_name.spef"}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$top_dir/parasitics/$corner_name.spef"}]
set sdc_files $::env(FLAT_SDC)
set missing {}
foreach file [concat $libs $bank_netlist $top_netlist $bank_spef $top_spef $sdc_files] {
  if {![file readable $file] || [file size $file] == 0} { lappend missing $file }
}
if {[llength $missing]} { stop inputs "missing or empty: [join $missing {, }]" }
record check inputs PASS "[llength $libs] Liberty files, both netlists, both SPEF files, $sdc_files"

# SPEF HEADERS
# The design name and the divider are read from the header, so a SPEF of the
# wrong level or with another divider is refused before it is annotated.
foreach {spef design} [list $top_spef ccu_top $bank_spef ccu_bank] {
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> found]} { stop spef_header "$spef has no *DESIGN line" }
  if {$found ne $design} { stop spef_header "$spef is of $found, not $design" }
  if {![regexp {\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} { stop spef_header "$spef does not use / as its divider" }
}

# CLOCK GATE ARCS
# The kit's clock gates give their CLK to GCLK arc a when condition on ENA
# and SE, and OpenSTA drops the arc once case analysis holds either high.
# Shift mode holds scan_en high, which would leave every register behind a
# gate without a clock. The session reads its own copy of each library
# with that condition removed.
file mkdir $out_dir/lib
set gate_arcs 0
set session_libs {}
foreach lib $libs {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {} text]
  if {$count} {
    set lib $out_dir/lib/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    incr gate_arcs $count
  }
  lappend session_libs $lib
}
if {!$gate_arcs} { stop clock_gate_arcs "no clock gate arc with the ENA and SE condition found in [join $libs {, }]" }
record check clock_gate_arcs PASS "$gate_arcs conditions removed from CLK to GCLK arcs in a copy of the libraries"

# LIBERTY AND NETLISTS
# The bank comes from its own netlist, so no Liberty view of ccu_bank is read.
suppress_msg 1212
foreach lib $session_libs { read_liberty $lib }
read_verilog $bank_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes ccu_top} linked] || $linked != 1} {
  stop link "ccu_top does not link, and the log names the missing modules"
}

# LINK CHECK
set unlinked {}
set leaf_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_count
  if {[get_property $cell liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $cell] }
}
set banks {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set cell [get_cells -quiet $bank]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "ccu_bank"} {
    lappend unlinked "$bank (not a ccu_bank netlist)"
  } else {
    lappend banks $bank
  }
}
if {[llength $unlinked]} {
  stop link "[llength $unlinked] instances have no Liberty cell or netlist: [join [lrange $unlinked 0 9] {, }]"
}
record check link PASS "$leaf_count leaf instances, banks [join $banks {, }] from the bank netlist"
record figure leaf_instances - $leaf_count

# The SDC and every figure below are in ps.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { stop units "the session's time unit is not 1 ps" }

# PARASITICS
read_spef $top_spef
foreach bank $banks { read_spef -path $bank $bank_spef }

report_parasitic_annotation -report_unannotated > $out_dir/annotation.txt
set channel [open $out_dir/annotation.txt]
set annotation [read $channel]
close $channel
check_annotation $annotation

# CLOCK SINKS
# all_registers gives only the read clock of the register file, whose write
# clock has checks but no arc to an output, so the write clock pins of every
# memory are added to the sinks.
proc clock_sink_pins {} {
  set pins [all_registers -clock_pins]
  set names [dict create]
  foreach pin $pins { dict set names [get_full_name $pin] 1 }
  set memories {}
  foreach lib_cell [get_lib_cells */*] {
    if {[get_property $lib_cell is_memory]} { lappend memories [get_name $lib_cell] }
  }
  foreach memory [lsort -unique $memories] {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $memory"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[dict exists $names [get_full_name $pin]] || ![llength [get_property $pin clocks]]} continue
        lappend pins $pin
      }
    }
  }
  return $pins
}

# CONSTRAINTS
# The trees are built, so the SDC's port budgets count from the mean clock
# arrival of the registers of both levels.
set ::clock_tree_built 1
foreach sdc $sdc_files { source $sdc }
set_propagated_clock [all_clocks]
