# Faults planted in the loaded database before scripts/check_layout.tcl checks it, one a session
set layout_fault $::env(CHECK_FAULT)
set expected_rows {
  hold_share    {hold buffer share}
  tree_skew     {skew between tree means}
  tree_lost     {tree 2 insertion delay}
  sram_clock    {SRAM clocks on their trees}
  flop_clock    {chain flops off their group}
  chain_skip    {scan flops on one chain}
  chain_cut     {chain 6 (group 3)}
  chain_balance {chain spread}
  group_share   {group 0 share}
}
if { ![dict exists $expected_rows $layout_fault] } {
  puts "Unknown fault $layout_fault, known: [dict keys $expected_rows]"
  exit 1
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

# Delay cell in front of the given pins, placed on the first of them
proc insert_delay { block name net loads } {
  set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    reconnect $load $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $output
}

# Flop whose Q reaches the net through buffers and delay cells
proc flop_behind { net } {
  while { $net != "NULL" } {
    set inst [[driver_of $net] getInst]
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Last flops of a chain, its tail first
proc chain_tail { block chain count } {
  set mux [$block findInst u_core.u_test_ctrl.u_scan_out_mux$chain]
  set flops {}
  set flop [flop_behind [[$mux findITerm A1] getNet]]
  while { [llength $flops] < $count } {
    lappend flops $flop
    set flop [flop_behind [[$flop findITerm SCD] getNet]]
  }
  return $flops
}

# Moves the last count flops of one chain to the end of another
proc splice { block from to count } {
  set moved [chain_tail $block $from [expr { $count + 1 }]]
  set keep [lindex $moved end]
  set first [lindex $moved end-1]
  set tail [lindex $moved 0]
  set from_mux [[$block findInst u_core.u_test_ctrl.u_scan_out_mux$from] findITerm A1]
  set to_mux [[$block findInst u_core.u_test_ctrl.u_scan_out_mux$to] findITerm A1]
  set to_tail [lindex [chain_tail $block $to 1] 0]
  reconnect $from_mux [[$keep findITerm Q] getNet]
  reconnect [$first findITerm SCD] [[$to_tail findITerm Q] getNet]
  reconnect $to_mux [[$tail findITerm Q] getNet]
  return [lrange $moved 0 end-1]
}

proc group_net { block group } {
  return [[[$block findInst u_core.u_clock_reset.u_mux_group$group.u_cell] findITerm X] getNet]
}

proc damage_layout { block } {
  switch $::layout_fault {
    hold_share {
      # A delay cell ahead of every scan flop's D input, as hold repair would place them
      set index 0
      foreach inst [$block getInsts] {
        if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
          set pin [$inst findITerm D]
          if { [$pin getNet] != "NULL" } {
            insert_delay $block hold_fault[incr index] [$pin getNet] [list $pin]
          }
        }
      }
      puts "Fault: $index delay cells ahead of scan flop D inputs."
    }
    tree_skew {
      # Three delay cells between group 0's mux and its tree
      set net [group_net $block 0]
      foreach stage {1 2 3} {
        set loads {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] } {
            lappend loads $iterm
          }
        }
        set net [insert_delay $block tree_fault$stage $net $loads]
      }
      puts "Fault: three delay cells at the root of tree 0."
    }
    tree_lost {
      [[$block findInst u_core.u_clock_reset.u_mux_group2.u_cell] findITerm X] disconnect
      puts "Fault: group 2's mux drives nothing."
    }
    sram_clock {
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getType] == "BLOCK" && [regexp {g_column\\?\[0\\?\]} [$inst getName]] } {
          reconnect [$inst findITerm A_CLK] [group_net $block 3]
          puts "Fault: A_CLK of [$inst getName] on group 3's mux."
        }
      }
    }
    flop_clock {
      set flop [lindex [chain_tail $block 0 1] 0]
      reconnect [$flop findITerm CLK] [group_net $block 3]
      puts "Fault: [$flop getName] of chain 0 clocked from group 3's mux."
    }
    chain_skip {
      # The flop after the tail's predecessor on chain 5 takes its scan input from two flops back.
      lassign [chain_tail $block 5 3] tail middle first
      reconnect [$tail findITerm SCD] [[$first findITerm Q] getNet]
      puts "Fault: [$middle getName] left out of chain 5."
    }
    chain_cut {
      set flop [lindex [chain_tail $block 6 100] end]
      [$flop findITerm SCD] disconnect
      puts "Fault: scan input of [$flop getName] on chain 6 left open."
    }
    chain_balance {
      set moved [splice $block 0 1 60]
      puts "Fault: [llength $moved] flops moved from the end of chain 0 to the end of chain 1."
    }
    group_share {
      # Flops keep their group's clock on the new chain, so only the shares move.
      set moved [splice $block 2 0 500]
      set leaf [[[lindex [chain_tail $block 1 1] 0] findITerm CLK] getNet]
      foreach flop $moved {
        reconnect [$flop findITerm CLK] $leaf
      }
      puts "Fault: [llength $moved] flops moved from chain 2 (group 1) to chain 0 (group 0) with their clocks."
    }
  }
}

source [file join [file dirname [info script]] check_layout.tcl]

set row_name [dict get $expected_rows $layout_fault]
set result missing
foreach entry $rows {
  if { [lindex $entry 0] == $row_name } {
    set result [lindex $entry 3]
  }
}
# The trees may miss the skew limit before any damage, so that fault must also widen the gap by about its
# three delay cells.
if { $layout_fault == "tree_skew" && (![dict exists $figures tree_skew] || [dict get $figures tree_skew] < 1.0) } {
  set result "a gap under 1 ns"
}
if { $result == "FAIL" } {
  puts "Fault $layout_fault: '$row_name' fails, as it should."
  exit 0
}
puts "Fault $layout_fault: '$row_name' gives $result."
exit 1
