# SRAM interface in the pair channels
# Each SRAM input gets its last cell next to its pin, and each output its flops, so that no pin is driven or loaded
# through the length of the channel. A driver that serves other loads too keeps its place, and a buffer of its own
# drives the pin instead. Detailed placement legalizes the cells into the channel rows, where the soft blockage
# lets it; the rest of the channel stays free for routing.
set block [ord::get_db_block]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set skipped_masters {sg13g2_tiehi sg13g2_tielo}
set moved 0
set buffered 0

proc channel_spot { sram iterm } {
  set keepout [ord::microns_to_dbu $::env(MACRO_KEEPOUT)]
  set pin [$iterm getBBox]
  set box [$sram getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  if { [$sram getOrient] == "R0" } {
    set y [expr { [$box yMin] - $keepout - [ord::microns_to_dbu 4] }]
  } else {
    set y [expr { [$box yMax] + $keepout }]
  }
  return [list $x $y]
}

proc place_at { inst spot } {
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
}

foreach sram [$block getInsts] {
  if { [[$sram getMaster] getName] != "RM_IHPSG13_1P_512x32_c2_bm_bist" } {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name in {A_CLK A_BIST_CLK} } {
      continue
    }
    set driver NULL
    set loads {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      } elseif { [$other isInputSignal] && $other != $iterm } {
        lappend loads $other
      }
    }
    set spot [channel_spot $sram $iterm]

    # Outputs: the flops that take the read data
    if { [$iterm isOutputSignal] } {
      foreach load $loads {
        if { [[[$load getInst] getMaster] isSequential] } {
          place_at [$load getInst] $spot
          incr moved
        }
      }
      continue
    }

    # Inputs: the driver itself, or a buffer of the pin's own
    if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] in $skipped_masters } {
      continue
    }
    if { [llength $loads] == 0 } {
      place_at [$driver getInst] $spot
      incr moved
    } else {
      set name "sram_pin_buffer_[incr buffered]"
      set buffer [odb::dbInst_create $block $pin_buffer $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
      place_at $buffer $spot
    }
  }
}
global_connect
utl::info FLW 120 "SRAM interface: $moved cells moved next to their SRAM pins, $buffered pin buffers added."
