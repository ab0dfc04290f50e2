# Quadrant tree balance
# The tree builder balances each quadrant tree on its own, and the tree that reaches the north pads comes out
# about 0.4 ns later than the others. Paths between quadrants see that as skew, so buffers are added at the roots
# of the earlier trees, one at a time, until every tree mean lies within 0.05 ns of the latest.
source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]
set group_sinks {}
for { set group 0 } { $group < 4 } { incr group } {
  lappend group_sinks [lindex [clock_group_sinks $group] 0]
}

set added 0
for { set round 0 } { $round < 40 } { incr round } {
  estimate_parasitics -placement
  set means {}
  foreach sinks $group_sinks {
    lappend means [clock_group_mean $sinks]
  }
  set latest [tcl::mathfunc::max {*}$means]
  puts "tree means: [join [lmap mean $means { format %.3f $mean }] { }] ns"
  set earliest [lsearch -real $means [tcl::mathfunc::min {*}$means]]
  if { $latest - [lindex $means $earliest] <= 0.05 } {
    break
  }

  set mux [$block findInst u_core.u_clock_reset.u_mux_group$earliest.u_cell]
  set location [$mux getLocation]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[[$mux findITerm X] getNet] getName]] \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name clock_balance_$added
  incr added
}
puts "Added $added buffers at the quadrant tree roots."
