foreach name {HOLD_DB HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "hold-buffers: $name is not set"
    exit 1
  }
}
if {![file readable $::env(HOLD_DB)]} {
  puts "hold-buffers: cannot read $::env(HOLD_DB)"
  exit 1
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# NETLIST WALKS
# Buffers and inverters are walked through, and so is other combinational
# logic, since repair puts a hold buffer at any driver of a failing path.
proc passes_through {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list iterm $iterm] }
  }
  return [list none ""]
}

# The clock branch of a register is the clock gate that drives its tree, or
# the clock port for the free tree.
proc clock_branch {net} {
  if {$net eq "NULL"} { return unclocked }
  set key [$net getName]
  if {[info exists ::branch_of($key)]} { return $::branch_of($key) }
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    set branch "free:$driver"
  } elseif {$kind eq "none"} {
    set branch undriven
  } else {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [$inst getName]
    } elseif {[passes_through $inst]} {
      set branch [clock_branch [[$inst findITerm A] getNet]]
    } else {
      set branch "cell:[$inst getName]"
    }
  }
  set ::branch_of($key) $branch
  return $branch
}

# The launching side of a scan input, back through buffers and inverters.
proc launch_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} { return "port:$driver" }
    if {$kind eq "none"} { return "undriven" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[passes_through $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$master isBlock]} {
      return "block:[$inst getName]"
    } elseif {[$master isSequential]} {
      return [clock_branch [[$inst findITerm CLK] getNet]]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "undriven"
}

# Every endpoint in the fan-out of a net, as a kind, a mode, a pin name and,
# for a scan input, the branches of the launching and capturing flops.
proc endpoints_of {start_net} {
  set found {}
  set pending [list $start_net]
  array set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[info exists seen($net)]} { continue }
    set seen($net) 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} { continue }
      set name [$bterm getName]
      lappend found [list port [expr {[string match scan_out* $name] ? "shift" : "func"}] $name - -]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [string map {\\ {}} "[$inst getName]/$pin"]
      if {[$master isBlock]} {
        if {[$master getName] eq "ccu_bank"} {
          lappend found [list bank [expr {[string match scan_in* $pin] ? "shift" : "func"}] $name - -]
        } else {
          lappend found [list sram func $name - -]
        }
      } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
        if {$pin eq "SI"} {
          set capture [clock_branch [[$inst findITerm CLK] getNet]]
          set launch [launch_branch $iterm]
          lappend found [list [expr {$launch eq $capture ? "scan_within" : "scan_between"}] shift $name $launch $capture]
        } else {
          lappend found [list functional func $name - -]
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>.
set out [open $::env(HOLD_OUT) w]
puts $out "database $::env(HOLD_DB)"
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} { continue }
  incr count
  set net [[$inst findITerm Y] getNet]
  set ends [expr {$net eq "NULL" ? {} : [endpoints_of $net]}]
  set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
  set modes [lsort -unique [lmap end $ends { lindex $end 1 }]]
  set kind [expr {[llength $kinds] == 0 ? "unloaded" : [join $kinds +]}]
  set mode [expr {[llength $modes] == 2 ? "both" : [expr {[llength $modes] ? [lindex $modes 0] : "none"}]}]
  set first [expr {[llength $ends] ? [lindex $ends 0] : {- - - - -}}]
  set scan [lsearch -inline -glob -index 0 $ends scan_*]
  set branches [expr {$scan eq "" ? {- -} : [lrange $scan 3 4]}]
  puts $out "buffer $name $mode $kind [llength $ends] [lindex $first 2] [string map {\\ {}} [join $branches]]"
}
puts $out "end $count"
close $out
puts "hold-buffers: $count hold buffers in $::env(HOLD_DB)"
