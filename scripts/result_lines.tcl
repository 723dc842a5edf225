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
