# Grid connectivity
# Cells are not on rows yet, so the check runs in floorplanning mode. It still covers the grid, the
# pads and the macros.
set failures 0
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    puts "FAIL grid: $net: $message"
    incr failures
  }
}
if { $failures > 0 } {
  utl::error FLW 130 "Power grid check failed on $failures supply nets."
}
