# Slew and capacitance at the SRAM pins, and every violator of the design
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]]
set worst_slew {}
foreach pin $sram_pins {
  if { [get_property $pin direction] != "input" || [get_property [get_nets -quiet -of_objects $pin] full_name] == "" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew != "" } {
    lappend worst_slew [list [format %.3f $slew] [get_full_name $pin]]
  }
}
set worst_slew [lsort -real -decreasing -index 0 $worst_slew]
puts "SRAM input pins, worst slew at [lindex $::env(CORNERS) 0]:"
foreach entry [lrange $worst_slew 0 4] {
  puts "  [lindex $entry 0] ns [lindex $entry 1]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
