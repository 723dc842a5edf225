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
