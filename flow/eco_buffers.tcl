# Buffers for what repair_design leaves
# repair_design skips nets under case analysis (test_mode in func) and left three long address wires from o21ai_1
# gates over the slew limit after routing. A sg13g2_buf_8 next to the driver takes over each such net. Register
# clock pins that hang on a trunk net of the tree get a buffer of their own next to the register, so that their
# slew meets sign-off's clock-pin limit (150 ps at the typical corner, here 150 ps at the slow one).
set block [ord::get_db_block]
set eco_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set eco_count 0

proc buffer_loads { net loads location sig_type } {
  set block [ord::get_db_block]
  set name "eco_buffer_[incr ::eco_count]"
  set buffer [odb::dbInst_create $block $::eco_buffer $name]
  set load_net [odb::dbNet_create $block ${name}_net]
  $load_net setSigType $sig_type
  foreach load $loads {
    $load disconnect
    $load connect $load_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $load_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Signal nets over the slew limit
utl::teeStringBegin
report_check_types -max_slew -violators
set report [utl::teeStringEnd]
set slow_nets {}
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  # Output pads carry the board's load, which the sign-off configuration lists.
  if { [string match u_pad_*/pad $pin_name] } {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  dict set slow_nets [$net getName] $net
}
dict for {name net} $slow_nets {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver == "NULL" } {
    utl::error FLW 140 "Net $name over the slew limit has no driver."
  }
  buffer_loads $net $loads [[$driver getInst] getLocation] SIGNAL
  utl::info FLW 141 "Buffered [llength $loads] loads of $name after [[$driver getInst] getName]."
}

# Register clock pins on trunk nets
set clock_pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if { $slew != "" && $slew > 0.15 && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend clock_pins $iterm
  }
}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  buffer_loads [$iterm getNet] [list $iterm] [$inst getLocation] CLOCK
  utl::info FLW 142 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] gets a buffer of its own."
}
utl::info FLW 143 "ECO buffers: [dict size $slow_nets] nets over the slew limit, [llength $clock_pins] register clock pins."
