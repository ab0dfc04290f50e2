# Slack at each corner
foreach name $::env(CORNERS) {
  set scene [sta::find_scene $name]
  set lines [list "corner $name"]
  foreach {check min_max} {setup max hold min} {
    lappend lines [format "  %s worst slack %.3f ns, total negative slack %.3f ns" $check \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
  }
  puts [join $lines "\n"]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
