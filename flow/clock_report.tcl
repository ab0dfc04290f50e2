# Quadrant trees
source [file join [file dirname [info script]] clock_groups.tcl]
set block [ord::get_db_block]
# Pin arrivals are read only once timing is up to date.
report_worst_slack -max

set lines {}
set failures 0
set group_means {}
set all_late {}
for { set group 0 } { $group < 4 } { incr group } {
  lassign [clock_group_sinks $group] sinks buffers

  set late {}
  set early {}
  foreach name $sinks {
    set pin [get_pins $name]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  lappend group_means $mean
  lappend all_late {*}$late
  lappend lines [format "group %d: %d sinks, %d buffers, late arrival %.3f to %.3f ns (mean %.3f), early from %.3f ns" \
    $group [llength $sinks] $buffers [lindex $late 0] [lindex $late end] $mean [lindex $early 0]]

  # SRAMs of columns 2g and 2g+1
  foreach name $sinks {
    if { [regexp {g_column\\?\[([0-9])\\?\].*/A_CLK$} $name -> column] } {
      set pin [get_pins $name]
      lappend lines [format "  SRAM of column %d on group %d, late arrival %.3f ns" $column $group \
        [get_property $pin arrival_max_rise]]
      if { $column / 2 != $group } {
        incr failures
        lappend lines "  FAIL SRAM of column $column is on group $group"
      }
    }
  }
}

set group_means [lsort -real $group_means]
set all_late [lsort -real $all_late]
lappend lines [format "skew between group means %.3f ns, spread of all sink arrivals %.3f ns" \
  [expr { [lindex $group_means end] - [lindex $group_means 0] }] \
  [expr { [lindex $all_late end] - [lindex $all_late 0] }]]
report_clock_skew -setup
report_clock_skew -hold

set file [open $::env(REPORTS_DIR)/clock_groups.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if { $failures > 0 } {
  utl::error FLW 150 "$failures SRAM clock pins are off their quadrant's tree."
}
