set failures {}
set figures {}

proc fail { message } {
  lappend ::failures $message
}

proc figure { name value } {
  lappend ::figures [list $name $value]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

# Utilization at the first floorplan
set first [odb::dbDatabase_create]
odb::read_db $first $::env(RESULTS_DIR)/2_1_floorplan.odb
set first_block [[$first getChip] getBlock]
set first_core [$first_block getCoreArea]
set used 0.0
foreach inst [$first_block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" || [string match CORE* [$master getType]] } {
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
}
set core_area [expr { double([$first_core dx]) * [$first_core dy] }]
set utilization [expr { 100.0 * $used / $core_area }]
figure first_utilization_pct [format %.1f $utilization]
if { abs($utilization - 53.0) > 1.5 } {
  fail "utilization at the first floorplan is [format %.1f $utilization] %, not 53 %"
}

# Placed design
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
figure die_um "[microns [$die dx]] x [microns [$die dy]]"
figure core_um "[microns [$core dx]] x [microns [$core dy]]"

# Core height and stack gap
set channel [ord::microns_to_dbu 120.0]
if { $::env(MACRO_CHANNEL) != 120 } {
  fail "MACRO_CHANNEL is $::env(MACRO_CHANNEL) um, not 120 um"
}
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_height [$sram_master getHeight]
set sram_width [$sram_master getWidth]
set stack_gap [expr { [$core dy] - 4 * $sram_height - 2 * $channel }]
figure stack_gap_um [microns $stack_gap]
if { [microns [$core dy]] < 1250.0 } {
  fail "core is [microns [$core dy]] um tall, less than 1250 um"
}

# Macros
set srams {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $sram_master } {
    if { [regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> column] } {
      dict set srams $column $inst
    } else {
      fail "SRAM [$inst getName] belongs to no column"
    }
  }
}
figure srams [dict size $srams]
if { [lsort -integer [dict keys $srams]] != {0 1 2 3 4 5 6 7} } {
  fail "SRAM columns found: [lsort -integer [dict keys $srams]]"
}

dict for {column inst} $srams {
  set box [$inst getBBox]
  set name "SRAM $column"
  set expected [expr { $column % 2 == 0 ? "R0" : "MX" }]
  if { [$inst getOrient] != $expected } {
    fail "$name has orientation [$inst getOrient], not $expected"
  }
  if { $column < 4 && [$box xMin] != [$core xMin] } {
    fail "$name is not flush with the west core edge"
  }
  if { $column >= 4 && [$box xMax] != [$core xMax] } {
    fail "$name is not flush with the east core edge"
  }
  switch [expr { $column % 4 }] {
    0 { set y [expr { [$core yMax] - $sram_height }] }
    1 { set y [expr { [$core yMax] - 2 * $sram_height - $channel }] }
    2 { set y [expr { [$core yMin] + $sram_height + $channel }] }
    3 { set y [$core yMin] }
  }
  if { [$box yMin] != $y } {
    fail "$name stands at y [microns [$box yMin]] um, not [microns $y] um"
  }
}

# Keep-outs
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  } else {
    incr hard
  }
}
figure hard_blockages $hard
figure soft_blockages $soft
dict for {column inst} $srams {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if { ![$blockage isSoft]
         && [$keepout xMin] <= [$box xMin] && [$keepout yMin] <= [$box yMin]
         && [$keepout xMax] >= [$box xMax] && [$keepout yMax] >= [$box yMax]
         && ([$keepout getDX] > [$box getDX] || [$keepout getDY] > [$box getDY]) } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "SRAM $column has no keep-out"
  }
}
foreach {upper lower} {0 1 2 3 4 5 6 7} {
  if { ![dict exists $srams $upper] || ![dict exists $srams $lower] } {
    continue
  }
  set top [[dict get $srams $upper] getBBox]
  set bottom [[dict get $srams $lower] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if { [$blockage isSoft] && [$area yMin] <= [$bottom yMax] && [$area yMax] >= [$top yMin]
         && [$area xMin] <= [$top xMin] && [$area xMax] >= [$top xMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "channel between SRAMs $upper and $lower has no soft blockage"
  }
}

# Pad sides
# Pad map of the architecture: signal pads by name, supply pads by their edge suffix.
set pad_sides {
  {^u_pad_west_}                 west
  {^u_pad_test_spare_[01]$}      west
  {^u_pad_east_}                 east
  {^u_pad_test_spare_2$}         east
  {^u_pad_test_spare_[345]$}     north
  {^u_pad_test_spare_([6-9]|1[0-5])$} south
  {^u_pad_(core_clk|rst_n|spi_|test_mode|test_scan_en|test_bist_)} north
  {^u_pad_(io)?v(dd|ss)_west}    west
  {^u_pad_(io)?v(dd|ss)_east}    east
  {^u_pad_(io)?v(dd|ss)_north}   north
  {^u_pad_(io)?v(dd|ss)_south}   south
}
set edge_counts [dict create west 0 east 0 north 0 south 0]
set signal_offsets [dict create west {} east {} north {} south {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match u_pad_* $name] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= [$core xMin] } {
    set side west
    set offset [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yCenter] }]
  } elseif { [$box xMin] >= [$core xMax] } {
    set side east
    set offset [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yCenter] }]
  } elseif { [$box yMax] <= [$core yMin] } {
    set side south
    set offset [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xCenter] }]
  } else {
    set side north
    set offset [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xCenter] }]
  }
  dict incr edge_counts $side
  set expected ""
  foreach {pattern pad_side} $pad_sides {
    if { $expected == "" && [regexp $pattern $name] } {
      set expected $pad_side
    }
  }
  if { $expected == "" } {
    fail "pad $name is not in the pad map"
  } elseif { $expected != $side } {
    fail "pad $name is on the $side edge, not $expected"
  }
  if { ![regexp {v(dd|ss)} [[$inst getMaster] getName]] } {
    dict lappend signal_offsets $side $offset
  }
}
dict for {side count} $edge_counts {
  figure pads_$side $count
  if { $count != 18 } {
    fail "$side edge holds $count pads, not 18"
  }
  set offsets [dict get $signal_offsets $side]
  if { [llength $offsets] > 0 } {
    set centre [expr { ([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0 }]
    figure signal_centre_${side}_um [format %.1f [microns [expr { round($centre) }]]]
    if { abs([microns [expr { round($centre) }]]) > $::env(IO_PAD_PITCH) / 2.0 } {
      fail "signal pads of the $side edge are not centred"
    }
  }
}

# Routing layers
figure routing_layers "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if { $::env(MAX_ROUTING_LAYER) != "Metal5" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not Metal5"
}
if { [lsearch {Metal1 Metal2} $::env(MIN_ROUTING_LAYER)] < 0 } {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}

# Report
foreach row $figures {
  puts [format "%-28s %s" {*}$row]
}
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  puts "Floorplan check failed: [llength $failures] findings."
  exit 1
}
puts "Floorplan check passed."
exit 0
