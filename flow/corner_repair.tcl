# Timing repair in a session of one corner and one mode
# With two corners loaded, the divided and forwarded clocks get latencies from both, so each corner and each mode
# is repaired in a session of its own, as sign-off times them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
if { $::env(CORNERS) == "fast" } {
  source [file join [file dirname [info script]] min_rc.tcl]
} else {
  source [file join [file dirname [info script]] max_rc.tcl]
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set check $::env(REPAIR_CHECK)
set margin $::env(REPAIR_MARGIN)
set label "[file rootname [file tail $::env(REPAIR_SDC)]] at $::env(CORNERS)"
set buffers_before [llength [get_cells -quiet hold*]]

puts "before repair, $label: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
report_checks -path_delay [expr {$check == "hold" ? "min" : "max"}] -group_path_count 5 -format end

if { $check == "report" } {
  report_checks -path_delay min -group_path_count 5 -format end
  report_tns
  report_tns -min
  exit
}

if { $check == "hold" } {
  repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose
} else {
  repair_timing -setup -setup_margin $margin -verbose
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set buffers_after [llength [get_cells -quiet hold*]]
puts "after repair, $label: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, [expr {$buffers_after - $buffers_before}] hold buffers added"
report_checks -path_delay [expr {$check == "hold" ? "min" : "max"}] -group_path_count 5 -format end

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
