# Delay cells for what repair_timing -hold leaves
# repair_timing -hold leaves a few endpoints under its margin (RSZ-0064), among them the scan link into
# u_column.copy_stale at +0.019 ns in the closure run's sign-off, and the west_data[7] input at +0.019 ns in the
# base_layers_2 run (the resizer reported it and added nothing). Each such endpoint with at least 1 ns of setup
# slack gets a sg13g2_dlygate4sd1_1 in front of its pin. The caller has read the extraction again, since the
# resizer's own estimate hid that endpoint from this report.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set margin $::env(REPAIR_MARGIN)

utl::teeStringBegin
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -slack_max $margin
set report [utl::teeStringEnd]
set endpoints {}
foreach line [split $report "\n"] {
  if { [regexp {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin_name slack] } {
    dict set endpoints $pin_name $slack
  }
}

set added 0
dict for {pin_name slack} $endpoints {
  set pin [get_pins $pin_name]
  set setup_slack [get_property $pin slack_max]
  if { $setup_slack == "" || $setup_slack < 1.0 } {
    utl::warn FLW 150 "Hold at $pin_name is $slack ns, but its setup slack of $setup_slack ns leaves no room for a delay cell."
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name "eco_hold_[incr added]"
  set delay [odb::dbInst_create $block $delay_master $name]
  set load_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $load_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $load_net
  $delay setLocation {*}[[$iterm getInst] getLocation]
  $delay setPlacementStatus PLACED
  utl::info FLW 151 "Delay cell in front of $pin_name (hold $slack ns, setup $setup_slack ns)."
}
utl::info FLW 152 "ECO delay cells: $added of [dict size $endpoints] endpoints under the hold margin."
