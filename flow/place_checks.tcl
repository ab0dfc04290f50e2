# Checks that stop the flow after global placement
set failures {}
set block [ord::get_db_block]

# Constraints matching nothing
# The database carries only the constraints that matched, so the file is read again here.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|no valid objects|matched no} $line] } {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints and clocking
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
# Two kinds of endpoint are bounded without a clocked path, and OpenSTA lists them
# as unconstrained: the first stage of a synchronizer behind an asynchronous pad,
# which set_max_delay bounds, and the forwarded clock port, which carries its own
# generated clock. Every other unconstrained endpoint or setup warning fails.
set bounded_endpoints {
  {^u_core\.(u_sync_east_busy|u_clock_reset\.u_sync_bist|u_csr\.u_sync_spare)\.sync_stage1\S*/D$}
  {^east_clk$}
}
set listing_endpoints 0
foreach line [split $setup_messages "\n"] {
  set text [string trim $line]
  if { $text == "" } {
    continue
  }
  if { [regexp {There are [0-9]+ unconstrained endpoints} $text] } {
    set listing_endpoints 1
    continue
  }
  if { $listing_endpoints && [string match "  *" $line] } {
    set bounded 0
    foreach pattern $bounded_endpoints {
      if { [regexp $pattern $text] } {
        set bounded 1
      }
    }
    if { !$bounded } {
      lappend failures "setup: unconstrained endpoint $text"
    }
    continue
  }
  set listing_endpoints 0
  lappend failures "setup: $text"
}

# Macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    lappend failures "macro: $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if { [lsearch {R0 MX} [$inst getOrient]] < 0 } {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# Supply pins
# Placement adds buffers, which take their supplies only from global_connect.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] != $type } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# Slack after placement
report_worst_slack -max
report_worst_slack -min
report_tns

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp-failed.odb
  utl::error FLW 120 "[llength $failures] placement checks failed."
}
utl::info FLW 121 "Placement checks passed: constraints, endpoints, [llength $macros] macros, supplies."
