# RESULT LINES
# Every check and figure goes to the result file, which the report script
# reads. A session that stops early still writes its failure and the end line.
set failed 0
proc record {kind name status text} {
  if {$status eq "FAIL"} { set ::failed 1 }
  puts $::result "$kind $name $status $text"
  flush $::result
  puts "$::result_tag $kind $name $status $text"
}

proc stop {name text} {
  record check $name FAIL $text
  puts $::result "end"
  close $::result
  exit 1
}

# ANNOTATION
# A driver without parasitics matters only when its net has loads. Unread
# inputs and the tree's dummy loads are left out of the count.
proc check_annotation {annotation} {
  set section ""
  set counts {}
  set loaded {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
      continue
    }
    if {[string trim $line] eq ""} continue
    if {$section eq ""} { stop annotation "unexpected line in report_parasitic_annotation: $line" }
    set name [string trim $line]
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin eq "NULL"} {
      set loads -1
    } else {
      foreach vertex [$pin vertices] {
        if {$vertex eq "NULL"} continue
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
      }
    }
    if {$loads != 0} { lappend loaded "$name ($section)" }
  }
  if {[dict size $counts] != 2} { stop annotation "report_parasitic_annotation gave no counts of unannotated drivers" }
  set text "[dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}] partially annotated drivers, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    stop annotation "$text: [join [lrange $loaded 0 9] {, }]"
  }
  record check annotation PASS $text
}
