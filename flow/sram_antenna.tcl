# Antenna diodes at the SRAMs
# The SRAM abstract carries no antenna areas, so the router's antenna check cannot see a long wire that ends on a
# macro gate, or one that a macro output drives into a small gate. Every such net gets a diode next to the gate:
# beside the macro pin for a macro input, beside each receiving cell for a macro output.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode { net x y } {
  set block [ord::get_db_block]
  set name "sram_antenna_$::diode_count"
  incr ::diode_count
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && [[$sink getInst] getName] != [$inst getName] } {
          set location [[$sink getInst] getLocation]
          add_diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "Added $::diode_count antenna diodes at SRAM pins and at the cells that SRAM outputs drive."

global_connect
detailed_placement
check_placement -verbose
