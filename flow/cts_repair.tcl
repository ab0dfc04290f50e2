# Timing repair on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] max_rc.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] balance_trees.tcl]

report_worst_slack -max
report_worst_slack -min
repair_design_helper
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] slack_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
