set block [ord::get_db_block]

# Members of each chain, from the scan step's report.
set chains {}
set chain_file [open $::env(SCAN_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  }
}
close $chain_file

# Chain 0 loses its output port, which is left undriven. The old net is
# renamed too, since it carries the port's name into the written netlist.
set scan_out [$block findBTerm "scan_out\[0\]"]
set old_net [$scan_out getNet]
$scan_out disconnect
$old_net rename scan_out_cut_last
$scan_out connect [odb::dbNet_create $block scan_out_cut]

# Chain 1 skips its hundredth flop, so it is one stage short.
set skipped [$block findInst [lindex [dict get $chains 1] 99]]
set next_si [[$block findInst [lindex [dict get $chains 1] 100]] findITerm SI]
$next_si disconnect
$next_si connect [[$skipped findITerm SI] getNet]
puts "scan case: scan_out\[0\] cut, [$skipped getName] bypassed in chain 1"
