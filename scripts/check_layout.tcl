# Limits
set hold_share_limit 8.0
# Paths between quadrants in func and capture see the gap between tree means as skew, and hold repair
# would pay for a wider gap with delay cells in every such path.
set tree_skew_limit 0.15
set group_share_limit 30.0
set chain_spread_limit 5.0

set repository [file normalize [file join [file dirname [info script]] ..]]
set rows {}
set findings {}
set figures {}

proc row { name figure limit result } {
  lappend ::rows [list $name $figure $limit $result]
}

proc finding { message } {
  lappend ::findings $message
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Database
# A bare file name is taken from the results folder, a path from the repository.
if { ![info exists CHECK_ODB] } {
  set CHECK_ODB 6_final.odb
  if { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) != "" } {
    set CHECK_ODB $::env(CHECK_ODB)
  }
}
if { [file tail $CHECK_ODB] == $CHECK_ODB } {
  set database [file join $::env(RESULTS_DIR) $CHECK_ODB]
} else {
  set database [file join $repository $CHECK_ODB]
}
if { ![file exists $database] } {
  puts "FAIL database $database does not exist"
  puts "Layout check failed: no database."
  exit 1
}

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if { [info procs damage_layout] != "" } {
  damage_layout $block
}

set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" } {
  set parasitics [file join $repository $::env(CHECK_SPEF)]
  read_spef $parasitics
} else {
  set parasitics "placement estimate"
  estimate_parasitics -placement
}
# Pin properties read arrivals only once the timing graph exists.
report_worst_slack -max

# Hold buffers
# The resizer names its hold buffers hold<N> and builds them from delay cells here, so a delay cell under
# another name counts too. Fillers, decaps, antenna diodes and taps stay out of the cell area, as do the SRAMs
# and the pad ring, so the share errs high.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || [lsearch {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} $type] >= 0 } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
if { $cell_area > 0 } {
  set hold_share [expr { 100.0 * $hold_area / $cell_area }]
  dict set figures hold_share $hold_share
  row "hold buffer share" \
    [format "%.2f %% (%d cells, %.0f of %.0f um2)" $hold_share $hold_count $hold_area $cell_area] \
    "< $hold_share_limit %" [expr { $hold_share < $hold_share_limit ? "PASS" : "FAIL" }]
} else {
  row "hold buffer share" "no standard cells" "< $hold_share_limit %" FAIL
}

# Quadrant trees
# Sinks are found downstream of each group mux through buffers, delay cells, inverters and clock gates, as in
# flow/clock_report.tcl. The test muxes pass other clocks outside test mode, so their trees are left out.
set sink_pins {CLK A_CLK A_BIST_CLK}
set group_nets {}
set tree_of_pin {}
set tree_means {}
set tree_lows {}
set tree_highs {}
set trees_complete 1
for { set group 0 } { $group < 4 } { incr group } {
  set mux [$block findInst u_core.u_clock_reset.u_mux_group$group.u_cell]
  if { $mux == "NULL" || [[$mux findITerm X] getNet] == "NULL" } {
    row "tree $group insertion delay" "no group mux output" - FAIL
    set trees_complete 0
    continue
  }
  set root [[$mux findITerm X] getNet]
  dict set group_nets $group $root
  set nets [list $root]
  set visited [dict create [$root getName] 1]
  set sinks {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] } {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if { [$output isOutputSignal] && $next != "NULL" && ![dict exists $visited [$next getName]] } {
            dict set visited [$next getName] 1
            lappend nets $next
          }
        }
      } elseif { [lsearch $sink_pins $pin] >= 0 } {
        lappend sinks "[$inst getName]/$pin"
        dict set tree_of_pin "[$inst getName]/$pin" $group
      }
    }
  }

  set arrivals {}
  set missing 0
  foreach name $sinks {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
      lappend arrivals $arrival
    } else {
      incr missing
    }
  }
  if { [llength $sinks] == 0 || $missing > 0 } {
    row "tree $group insertion delay" "[llength $sinks] sinks, $missing without an arrival" - FAIL
    set trees_complete 0
    continue
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lappend tree_means $mean
  lappend tree_lows [lindex $arrivals 0]
  lappend tree_highs [lindex $arrivals end]
  row "tree $group insertion delay" \
    [format "%d sinks, %.3f / %.3f / %.3f ns" [llength $sinks] [lindex $arrivals 0] $mean [lindex $arrivals end]] \
    "min / mean / max" -
}

if { $trees_complete } {
  set mean_gap [expr { [tcl::mathfunc::max {*}$tree_means] - [tcl::mathfunc::min {*}$tree_means] }]
  set spread [expr { [tcl::mathfunc::max {*}$tree_highs] - [tcl::mathfunc::min {*}$tree_lows] }]
  dict set figures tree_skew $mean_gap
  row "skew between tree means" [format "%.3f ns" $mean_gap] "<= $tree_skew_limit ns" \
    [expr { $mean_gap <= $tree_skew_limit ? "PASS" : "FAIL" }]
  row "worst max less best min" [format "%.3f ns" $spread] - -
} else {
  row "skew between tree means" "not computed, a tree is missing" "<= $tree_skew_limit ns" FAIL
}

# SRAM clocks
# Columns 2g and 2g+1 belong to group g.
set sram_count 0
set sram_good 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  incr sram_count
  set name [$inst getName]
  if { ![regexp {g_column\\?\[([0-9]+)\\?\]} $name -> column] } {
    finding "SRAM $name belongs to no column"
  } elseif { ![dict exists $tree_of_pin $name/A_CLK] } {
    finding "SRAM of column $column has its A_CLK on no quadrant tree"
  } elseif { [dict get $tree_of_pin $name/A_CLK] != $column / 2 } {
    finding "SRAM of column $column has its A_CLK on tree [dict get $tree_of_pin $name/A_CLK]"
  } else {
    incr sram_good
  }
}
row "SRAM clocks on their trees" "$sram_good of $sram_count" "all 8" \
  [expr { $sram_good == 8 && $sram_count == 8 ? "PASS" : "FAIL" }]

# Clock groups of the scan flops
# A flop's clock is traced back through buffers, inverters and clock gates to a group mux. A test mux passes
# the group clock on its A1 input in test mode, so the trace goes on from there.
set group_of_net {}
dict for {group net} $group_nets {
  dict set group_of_net [$net getName] $group
}
set test_muxes {}
foreach name {u_mux_west u_mux_spi u_mux_east_div u_mux_east_data} {
  dict set test_muxes u_core.u_clock_reset.$name.u_cell 1
}
set scan_flops {}
set clock_group {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lappend scan_flops $inst
  set pin [$inst findITerm CLK]
  set group none
  for { set step 0 } { $step < 100 && $group == "none" } { incr step } {
    set net [$pin getNet]
    if { $net == "NULL" } {
      break
    }
    if { [dict exists $group_of_net [$net getName]] } {
      set group [dict get $group_of_net [$net getName]]
      break
    }
    set source [driver_of $net]
    if { $source == "NULL" } {
      break
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    if { [dict exists $test_muxes [$cell getName]] } {
      set pin [$cell findITerm A1]
    } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      set pin [$cell findITerm A]
    } elseif { [regexp {^sg13g2_s?lgcp} $master] } {
      set pin [$cell findITerm CLK]
    } else {
      break
    }
  }
  dict set clock_group $inst $group
}

# Scan chains
# Each chain is walked back from its scan output mux through buffers and delay cells to its west_data pad.
# Inverters count, since an odd number of them on a link inverts the shifted data.
set chain_lengths {}
set chains_complete 1
set on_chain {}
set repeated 0
set off_group 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set group [expr { $chain / 2 }]
  set mux [$block findInst u_core.u_test_ctrl.u_scan_out_mux$chain]
  if { $mux == "NULL" } {
    row "chain $chain (group $group)" "no scan output mux" - FAIL
    set chains_complete 0
    continue
  }
  set inst $mux
  set net [[$mux findITerm A1] getNet]
  set length 0
  set inversions 0
  set complete 0
  set inverted 0
  set members {}
  while { $net != "NULL" } {
    set source [driver_of $net]
    if { $source == "NULL" } {
      finding "chain $chain ends on undriven net [$net getName]"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if { [$inst getName] == "u_pad_west_data_$chain" && $pin == "p2c" } {
      set complete [expr { $inversions % 2 == 0 }]
      if { !$complete } {
        finding "chain $chain inverts between its pad and its first flop"
      }
      break
    } elseif { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_inv* $master] } {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_sdf* $master] && $pin == "Q" } {
      if { [dict exists $members $inst] } {
        finding "chain $chain loops at [$inst getName]"
        break
      }
      if { $inversions % 2 != 0 } {
        finding "chain $chain inverts the data after [$inst getName]"
        incr inverted
      }
      set inversions 0
      dict set members $inst 1
      if { [dict exists $on_chain $inst] } {
        incr repeated
        finding "[$inst getName] is on chains [dict get $on_chain $inst] and $chain"
      }
      dict set on_chain $inst $chain
      if { [dict get $clock_group $inst] != $group } {
        incr off_group
        if { $off_group <= 10 && [dict get $clock_group $inst] == "none" } {
          finding "[$inst getName] on chain $chain has a clock from no group mux"
        } elseif { $off_group <= 10 } {
          finding "[$inst getName] on chain $chain takes the clock of group [dict get $clock_group $inst]"
        }
      }
      incr length
      set net [[$inst findITerm SCD] getNet]
    } else {
      finding "chain $chain breaks at $master [$inst getName]/$pin"
      break
    }
  }
  if { $net == "NULL" } {
    finding "chain $chain breaks at an open input of [$inst getName]"
  }
  dict set chain_lengths $chain $length
  if { $complete && $inverted > 0 } {
    row "chain $chain (group $group)" "$length flops, $inverted links inverted" "no inversion" FAIL
  } elseif { $complete } {
    row "chain $chain (group $group)" "$length flops" - -
  } else {
    row "chain $chain (group $group)" "$length flops, no path to its pad" "pad to mux" FAIL
    set chains_complete 0
  }
}

# Balance
set total [llength $scan_flops]
if { $chains_complete && $total > 0 } {
  for { set group 0 } { $group < 4 } { incr group } {
    set count [expr { [dict get $chain_lengths [expr { 2 * $group }]] + [dict get $chain_lengths [expr { 2 * $group + 1 }]] }]
    set share [expr { 100.0 * $count / $total }]
    dict set figures group_share_$group $share
    row "group $group share" [format "%.1f %% (%d flops)" $share $count] "<= $group_share_limit %" \
      [expr { $share <= $group_share_limit ? "PASS" : "FAIL" }]
  }
  set lengths [dict values $chain_lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $shortest > 0 } {
    set chain_spread [expr { 100.0 * $longest / $shortest - 100.0 }]
    dict set figures chain_spread $chain_spread
    row "chain spread" [format "%.1f %% (%d to %d flops)" $chain_spread $shortest $longest] \
      "<= $chain_spread_limit %" [expr { $chain_spread <= $chain_spread_limit ? "PASS" : "FAIL" }]
  } else {
    row "chain spread" "a chain holds no flop" "<= $chain_spread_limit %" FAIL
  }
} else {
  row "group shares" "not computed, a chain is incomplete" "<= $group_share_limit %" FAIL
  row "chain spread" "not computed, a chain is incomplete" "<= $chain_spread_limit %" FAIL
}

set missed [expr { $total - [dict size $on_chain] }]
set examples 0
foreach inst $scan_flops {
  if { ![dict exists $on_chain $inst] && [incr examples] <= 10 } {
    finding "[$inst getName] is on no chain"
  }
}
row "scan flops on one chain" "[dict size $on_chain] of $total, $missed on none, $repeated repeated" "all, once" \
  [expr { $total > 0 && $missed == 0 && $repeated == 0 ? "PASS" : "FAIL" }]
row "chain flops off their group" $off_group 0 [expr { $off_group == 0 ? "PASS" : "FAIL" }]

# Report
set lines [list "Database $database, slow corner, func constraints, parasitics: $parasitics" ""]
lappend lines [format "%-28s %-50s %-18s %s" Check Figure Limit Result]
foreach entry $rows {
  lappend lines [format "%-28s %-50s %-18s %s" {*}$entry]
}
set failed 0
foreach entry $rows {
  if { [lindex $entry 3] == "FAIL" } {
    incr failed
  }
}
foreach message $findings {
  lappend lines "  $message"
}
if { $failed > 0 } {
  lappend lines "Layout check failed: $failed of [llength $rows] rows."
} else {
  lappend lines "Layout check passed."
}

set report_name layout_check
if { [info exists ::layout_fault] } {
  set report_name layout_fault_$::layout_fault
}
file mkdir $repository/build/checks
set file [open $repository/build/checks/$report_name.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# The fault runner reads the rows itself.
if { [info exists ::layout_fault] } {
  return
}
exit [expr { $failed > 0 ? 1 : 0 }]
