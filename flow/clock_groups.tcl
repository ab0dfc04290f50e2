# Sinks of a quadrant tree
# Sinks are found downstream of a group mux through buffers, inverters and clock gates. The test muxes pass other
# clocks outside test mode, so their trees are left out. Returns the sink pin names and the number of buffers.
proc clock_group_sinks { group } {
  set block [ord::get_db_block]
  set mux [$block findInst u_core.u_clock_reset.u_mux_group$group.u_cell]
  set nets [list [[$mux findITerm X] getNet]]
  set sinks {}
  set buffers 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master] } {
        if { [regexp {^sg13g2_(buf|inv)} $master] } {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      } elseif { $pin in {CLK A_CLK A_BIST_CLK} } {
        lappend sinks "[$inst getName]/$pin"
      }
    }
  }
  return [list $sinks $buffers]
}

proc clock_group_mean { sinks } {
  set total 0.0
  foreach name $sinks {
    set total [expr { $total + [get_property [get_pins $name] arrival_max_rise] }]
  }
  return [expr { $total / [llength $sinks] }]
}
