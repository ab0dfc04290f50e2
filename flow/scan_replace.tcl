# Scan flops
# Flops become scan flops here, ahead of the power grid, because scan_replace crashes on IHP once the
# grid is built. Dividers and synchronizers keep their plain flops.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_master_inverted [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set kept_names {stagger_phase east_div east_data_div u_sync u_reset_sync sync_stage}

set flops {}
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]] } {
    continue
  }
  set keep 0
  foreach pattern $kept_names {
    if { [string first $pattern [$inst getName]] >= 0 } {
      set keep 1
    }
  }
  if { $keep } {
    incr kept
  } else {
    lappend flops $inst
  }
}

# Swap and tie
# Until the chains are stitched, each scan enable is tied low, one tie cell for eight flops, and each
# scan input takes the flop's own output.
set count 0
foreach inst $flops {
  if { $count % 8 == 0 } {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_[expr { $count / 8 }]"]
    set tie_net [odb::dbNet_create $block "scan_enable_tie_[expr { $count / 8 }]"]
    [$tie findITerm L_LO] connect $tie_net
  }

  set name [$inst getName]
  set master $scan_master
  set inverted [$inst findITerm Q_N]
  if { $inverted != "NULL" && [$inverted getNet] != "NULL" } {
    set master $scan_master_inverted
  }

  set scan [odb::dbInst_create $block $master "${name}_scan"]
  foreach pin {CLK D RESET_B Q Q_N} {
    set old [$inst findITerm $pin]
    if { $old == "NULL" || [$old getNet] == "NULL" } {
      continue
    }
    set net [$old getNet]
    $old disconnect
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $tie_net
  set output [[$scan findITerm Q] getNet]
  if { $output == "NULL" } {
    set output $tie_net
  }
  [$scan findITerm SCD] connect $output

  odb::dbInst_destroy $inst
  $scan rename $name
  incr count
}

utl::info FLW 110 "Scan flops: $count swapped, $kept kept."
