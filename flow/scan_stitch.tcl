# Scan chains
# This runs after global placement, so that groups and chains follow the cells' locations.
set block [ord::get_db_block]
set chains_per_group 2
set band_width [ord::microns_to_dbu 40]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Group clocks
# Each test mux passes one group clock in test mode, the one on its A1 input.
set group_nets {}
set group_of_net {}
for { set group 0 } { $group < 4 } { incr group } {
  set mux [$block findInst u_core.u_clock_reset.u_mux_group$group.u_cell]
  set net [[$mux findITerm X] getNet]
  dict set group_nets $group $net
  dict set group_of_net [$net getName] $group
}
set hub_net [dict get $group_nets 0]
set test_muxes {}
foreach name {u_mux_west u_mux_spi u_mux_east_div u_mux_east_data} {
  set mux [$block findInst u_core.u_clock_reset.$name.u_cell]
  set group [dict get $group_of_net [[[$mux findITerm A1] getNet] getName]]
  dict set test_muxes [$mux getName] $group
}

# Scan flops and their groups
# A flop's clock is traced back through clock gates, buffers and inverters to a group mux or a test mux. The
# last pin on that path is the one that a move to another group reconnects.
set flops {}
set group_of {}
set domain_of {}
set leaf_pin_of {}
set inverted_flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst
  set pin [$inst findITerm CLK]
  set group ""
  while { $group == "" } {
    set net [$pin getNet]
    set source [driver_of $net]
    if { $source == "NULL" } {
      utl::error FLW 130 "Clock of [$inst getName] ends on undriven net [$net getName]."
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if { [dict exists $group_of_net [$net getName]] } {
      set group [dict get $group_of_net [$net getName]]
    } elseif { [dict exists $test_muxes [$cell getName]] } {
      set group [dict get $test_muxes [$cell getName]]
      dict set domain_of $inst [$cell getName]
      set pin NULL
    } elseif { [string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master] } {
      set pin [$cell findITerm CLK]
    } elseif { [string match sg13g2_buf* $master] } {
      set pin [$cell findITerm A]
    } elseif { [string match sg13g2_inv* $master] } {
      set pin [$cell findITerm A]
      incr inverted_flops
    } else {
      utl::error FLW 131 "Clock of [$inst getName] passes $master [$cell getName]."
    }
  }
  dict set group_of $inst $group
  dict set leaf_pin_of $inst $pin
}
if { $inverted_flops > 0 } {
  utl::error FLW 132 "$inverted_flops scan flops take an inverted group clock."
}

# Movable flops
# Flops outside the columns on the hub clock may take the clock of their quadrant's group, since all four
# group muxes pass core_clk outside shift. A clock gate moves with all of its flops.
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set units {}
foreach inst $flops {
  set pin [dict get $leaf_pin_of $inst]
  if { $pin == "NULL" || [$pin getNet] != $hub_net } {
    continue
  }
  dict lappend units $pin $inst
}
dict for {pin members} $units {
  foreach inst $members {
    if { [regexp {g_column\\?\[} [$inst getName]] } {
      dict unset units $pin
      break
    }
  }
}

proc quadrant_group { x y } {
  set west [expr { $x < $::scan_centre_x }]
  set north [expr { $y >= $::scan_centre_y }]
  return [expr { $west ? ($north ? 0 : 1) : ($north ? 2 : 3) }]
}
set ::scan_centre_x $centre_x
set ::scan_centre_y $centre_y

# Distance from a point to a group's quadrant
proc quadrant_distance { x y group } {
  set west [expr { $group < 2 }]
  set north [expr { $group % 2 == 0 }]
  set dx [expr { $west ? max(0, $x - $::scan_centre_x) : max(0, $::scan_centre_x - $x) }]
  set dy [expr { $north ? max(0, $::scan_centre_y - $y) : max(0, $y - $::scan_centre_y) }]
  return [expr { $dx + $dy }]
}

set counts {0 0 1 0 2 0 3 0}
foreach inst $flops {
  dict incr counts [dict get $group_of $inst]
}
set unit_group {}
set unit_place {}
set unit_size {}
dict for {pin members} $units {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set size [llength $members]
  set x [expr { $sum_x / $size }]
  set y [expr { $sum_y / $size }]
  set group [quadrant_group $x $y]
  dict set unit_group $pin $group
  dict set unit_place $pin [list $x $y]
  dict set unit_size $pin $size
  dict incr counts 0 [expr { -$size }]
  dict incr counts $group $size
}

# Balance
# Quadrants alone leave the groups uneven. The fullest group gives the emptiest the units nearest to its
# quadrant until each is within a unit of a quarter.
set target [expr { [llength $flops] / 4.0 }]
for { set round 0 } { $round < 100 } { incr round } {
  set full [lindex [lsort -stride 2 -index 1 -real -decreasing $counts] 0]
  set empty [lindex [lsort -stride 2 -index 1 -real -increasing $counts] 0]
  set surplus [expr { min([dict get $counts $full] - $target, $target - [dict get $counts $empty]) }]
  if { $surplus < 1 } {
    break
  }
  set candidates {}
  dict for {pin group} $unit_group {
    if { $group == $full } {
      lassign [dict get $unit_place $pin] x y
      lappend candidates [list $pin [quadrant_distance $x $y $empty]]
    }
  }
  if { [llength $candidates] == 0 } {
    break
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    set pin [lindex $candidate 0]
    set size [dict get $unit_size $pin]
    if { $size > $surplus + 0.5 } {
      continue
    }
    dict set unit_group $pin $empty
    dict incr counts $full [expr { -$size }]
    dict incr counts $empty $size
    set surplus [expr { $surplus - $size }]
    if { $surplus < 1 } {
      break
    }
  }
}

# Clock moves
set moved 0
dict for {pin group} $unit_group {
  if { $group == 0 } {
    continue
  }
  $pin disconnect
  $pin connect [dict get $group_nets $group]
  foreach inst [dict get $units $pin] {
    dict set group_of $inst $group
  }
  incr moved [dict get $unit_size $pin]
}
utl::info FLW 133 "Scan flops moved off the hub clock: $moved."

# Chains
# Each group splits at its median height into a lower and an upper chain. A chain runs from west to east in
# bands 40 um wide, up and down in turn, because its scan input comes from a west pad and its output goes to
# a mux near the east pads. Flops behind a test mux keep other clocks outside test mode, so each such set
# takes one stretch inside the chain, after the nearest flop of the group's own tree. Neither end of a chain
# may lie on such a stretch, since its scan input is timed on west_clk and its output on east_clk.
proc serpentine { members band_width } {
  set placed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr { $x / $band_width }]
    set key [expr { $band % 2 == 0 ? $y : -$y }]
    lappend placed [list $inst $band $key]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $placed]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc nearest { tree members } {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set x [expr { $sum_x / [llength $members] }]
  set y [expr { $sum_y / [llength $members] }]
  set best ""
  set best_distance inf
  foreach inst [lrange $tree 0 end-1] {
    lassign [$inst getLocation] tree_x tree_y
    set distance [expr { abs($tree_x - $x) + abs($tree_y - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set chains {}
for { set group 0 } { $group < 4 } { incr group } {
  set members {}
  foreach inst $flops {
    if { [dict get $group_of $inst] == $group } {
      lassign [$inst getLocation] x y
      lappend members [list $inst $y]
    }
  }
  set members [lsort -integer -index 1 $members]
  set size [llength $members]
  for { set part 0 } { $part < $chains_per_group } { incr part } {
    set first [expr { $size * $part / $chains_per_group }]
    set last [expr { $size * ($part + 1) / $chains_per_group - 1 }]
    set domains {}
    foreach entry [lrange $members $first $last] {
      set inst [lindex $entry 0]
      set domain tree
      if { [dict exists $domain_of $inst] } {
        set domain [dict get $domain_of $inst]
      }
      dict lappend domains $domain $inst
    }
    set tree {}
    if { [dict exists $domains tree] } {
      set tree [serpentine [dict get $domains tree] $band_width]
    }
    set order $tree
    if { [llength $tree] < 2 } {
      utl::error FLW 141 "Chain [expr { $group * $chains_per_group + $part }] has too few flops on its group's tree."
    }
    dict for {domain domain_members} $domains {
      if { $domain == "tree" } {
        continue
      }
      set after [lsearch -exact $order [nearest $tree $domain_members]]
      set order [linsert $order [expr { $after + 1 }] {*}[serpentine $domain_members $band_width]]
    }
    dict set chains [expr { $group * $chains_per_group + $part }] $order
  }
}

# Scan enable
set scan_enable [[[$block findInst u_pad_test_scan_en] findITerm p2c] getNet]
set old_enables {}
foreach inst $flops {
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if { $net != "NULL" && $net != $scan_enable } {
    dict set old_enables [$net getName] $net
  }
  $pin disconnect
  $pin connect $scan_enable
}

# Tie cells left without loads
proc remove_unloaded_tie { net } {
  if { [$net getITermCount] != 1 } {
    return 0
  }
  set tie [driver_of $net]
  if { $tie == "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]] } {
    return 0
  }
  odb::dbInst_destroy [$tie getInst]
  odb::dbNet_destroy $net
  return 1
}

# Stitching
# The first flop takes its pad's core side, each next flop the output of the one before, and the chain's scan
# output mux takes the last flop in place of its tie cell.
set ties_removed 0
set report {}
dict for {chain members} $chains {
  set previous [[[$block findInst u_pad_west_data_$chain] findITerm p2c] getNet]
  foreach inst $members {
    set input [$inst findITerm SCD]
    set old [$input getNet]
    $input disconnect
    if { $old != "NULL" } {
      incr ties_removed [remove_unloaded_tie $old]
    }
    $input connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  set last [lindex $members end]
  if { [regexp {sync_stage1} [$last getName]] } {
    utl::error FLW 134 "Chain $chain ends on synchronizer stage [$last getName]."
  }
  set mux [$block findInst u_core.u_test_ctrl.u_scan_out_mux$chain]
  set select [$mux findITerm A1]
  set tie_net [$select getNet]
  $select disconnect
  $select connect $previous
  incr ties_removed [remove_unloaded_tie $tie_net]

  set group [expr { $chain / $chains_per_group }]
  lappend report [list $chain $group [llength $members] [[lindex $members 0] getName] [$last getName]]
}
dict for {name net} $old_enables {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    incr ties_removed [remove_unloaded_tie $net]
  }
}
utl::info FLW 135 "Tie cells removed: $ties_removed."

# Check
# Each chain is walked back from its scan output mux. Every flop must be a scan flop of the chain's group, and
# every scan flop must be met once.
set seen {}
set failures 0
dict for {chain members} $chains {
  set group [expr { $chain / $chains_per_group }]
  set scan_in [[[$block findInst u_pad_west_data_$chain] findITerm p2c] getNet]
  set net [[[$block findInst u_core.u_test_ctrl.u_scan_out_mux$chain] findITerm A1] getNet]
  set length 0
  while { $net != $scan_in } {
    set source [driver_of $net]
    set inst [$source getInst]
    if { ![dict exists $group_of $inst] || [dict get $group_of $inst] != $group || [dict exists $seen $inst] } {
      utl::warn FLW 136 "Chain $chain breaks at [$inst getName]."
      incr failures
      break
    }
    if { [[$inst findITerm SCE] getNet] != $scan_enable } {
      utl::warn FLW 137 "[$inst getName] has no scan enable."
      incr failures
    }
    dict set seen $inst 1
    incr length
    set net [[$inst findITerm SCD] getNet]
  }
  if { $length != [llength $members] } {
    utl::warn FLW 138 "Chain $chain walks $length flops of [llength $members]."
    incr failures
  }
}
if { [dict size $seen] != [llength $flops] } {
  utl::warn FLW 139 "Chains hold [dict size $seen] of [llength $flops] scan flops."
  incr failures
}
if { $failures > 0 } {
  utl::error FLW 140 "Scan chain check failed: $failures findings."
}

# Scan enable tree
# The pad's core side takes a buffer, since the resizer leaves nets driven by a pad alone. Its case
# analysis is lifted for the following repair, so that the enable gets a buffer tree.
set pad_pin [[[$block findInst u_pad_test_scan_en] findITerm p2c] getBBox]
set inset [ord::microns_to_dbu 10]
set buffer_x [expr { min(max([$pad_pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset) }]
set buffer_y [expr { min(max([$pad_pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset) }]
unset_case_analysis [get_ports test_scan_en]
insert_buffer -net [$scan_enable getName] -buffer_cell sg13g2_buf_8 -buffer_name scan_enable_buffer \
  -net_name scan_enable -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y]]

# Table
set lines [list [format "%-5s %-5s %-6s %s" chain group flops "first flop / last flop"]]
foreach row $report {
  lassign $row chain group length first last
  lappend lines [format "%-5d %-5d %-6d %s" $chain $group $length $first]
  lappend lines [format "%-18s%s" "" $last]
}
set group_line "groups"
dict for {group count} $counts {
  append group_line [format "  %d: %d (%.1f %%)" $group $count [expr { 100.0 * $count / [llength $flops] }]]
}
lappend lines $group_line
set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
