# CONSTRAINTS
# A constraint that matches no object only warns in OpenSTA, so every warning of
# the read is taken as an error to keep stale names out of the flow.
proc read_constraints {} {
  tee -variable sdc_messages [list read_sdc $::env(SDC)]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_messages message]} {
    utl::error FLW 1 "constraints: $message"
  }
}

# SUPPLY PIN CHECK
# Every supply pin of every instance must be on its net. Repair adds cells
# after the grid is built, so each stage that adds cells runs this.
proc check_supply_pins {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} { continue }
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 20 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# FANOUT BUFFERS
# repair_design splits a net over the fanout limit with the smallest buffer,
# BUFx2, which then drives up to the limit of 24 pins. On routed wires such
# nets broke the 320 ps slew limit at sign-off and led the bank's worst setup
# path (run R7: fanout2367, a BUFx2 with 24 loads, 235 ps at its output and
# 142 ps through the next cell). A buffer of two or three drive strengths
# with at least fanout_buffer_loads pins on its output is given the buffer
# of four, of its own flavour. Other nets keep the limits without a margin.
set fanout_buffer_loads 12
proc strengthen_fanout_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[23]_ASAP7_75t_([LR])$} $master -> flavour]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads < $::fanout_buffer_loads} { continue }
    replace_cell [$inst getName] BUFx4f_ASAP7_75t_$flavour
    incr count
  }
  utl::info FLW 90 "$count buffers with $::fanout_buffer_loads or more loads given four drive strengths"
}
