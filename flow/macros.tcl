# SRAM stacks
# Columns 0 to 3 stack down the west core edge and 4 to 7 down the east edge. In each pair the lower
# macro is mirrored (MX), so that both pin edges face the channel between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]

set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    if { ![regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> column] } {
      utl::error FLW 101 "SRAM [$inst getName] belongs to no column."
    }
    dict set srams $column $inst
  }
}
if { [dict size $srams] != 8 } {
  utl::error FLW 102 "Found [dict size $srams] SRAMs of columns [lsort -integer [dict keys $srams]], expected 8."
}

foreach column [lsort -integer [dict keys $srams]] {
  set inst [dict get $srams $column]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]

  if { $column < 4 } {
    set x [$core xMin]
  } else {
    set x [expr { [$core xMax] - $width }]
  }
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]

  switch [expr { $column % 4 }] {
    0 { set y [expr { [$core yMax] - $height }]; set orientation R0 }
    1 { set y [expr { [$core yMax] - 2 * $height - $channel }]; set orientation MX }
    2 { set y [expr { [$core yMin] + $height + $channel }]; set orientation R0 }
    3 { set y [expr { [$core yMin] }]; set orientation MX }
  }

  place_macro -macro_name [$inst getName] -exact -orientation $orientation \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus LOCKED

  # Keep-out around the macro, inside the core
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { max([$box xMin] - $keepout, [$core xMin]) }] \
    [expr { max([$box yMin] - $keepout, [$core yMin]) }] \
    [expr { min([$box xMax] + $keepout, [$core xMax]) }] \
    [expr { min([$box yMax] + $keepout, [$core yMax]) }]
}

# Pair channels
# A soft blockage keeps global placement out of the channel between a pair, so that logic does not
# crowd its mouth, and still lets the legalizer use it.
foreach {upper lower} {0 1 2 3 4 5 6 7} {
  set upper_box [[dict get $srams $upper] getBBox]
  set lower_box [[dict get $srams $lower] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [$lower_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
  $blockage setSoft
}
