# Release 1.2 on release 1.1's final database: BUSY_SEEN on spare cells, in the metal and via layers alone
# No cell is added, removed, moved or resized. The spares nearest to the logic that they join have their tie
# connections cut and are wired into the CSR's read data of STATUS bit 5 and a decode of writes to 0x04, and only
# the nets whose pins change are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc eco_error { message } {
  utl::error FLW 140 $message
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Registers by their RTL name, without the suffix that synthesis gives them
set registers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend registers $name $inst
  }
}

proc register { name } {
  set matches [expr { [dict exists $::registers $name] ? [dict get $::registers $name] : {} }]
  if { [llength $matches] != 1 } {
    eco_error "Register $name matches [llength $matches] instances."
  }
  return [lindex $matches 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    eco_error "[$inst getName]/$pin has no net."
  }
  return [$iterm getNet]
}

# Signals that the change joins
set signals {}
for { set bit 0 } { $bit < 7 } { incr bit } {
  dict set signals address$bit [pin_net [register "u_core.u_spi_slave.request_address\[$bit\]"] Q]
}
dict set signals request_write [pin_net [register u_core.u_spi_slave.request_write] Q]
dict set signals toggle_sync [pin_net [register u_core.u_csr.u_sync_request.data_out] Q]
dict set signals toggle_seen [pin_net [register u_core.u_csr.request_toggle_seen] Q]
dict set signals busy_sync [pin_net [register u_core.u_sync_east_busy.data_out] Q]
set read_flop [register "u_core.u_csr.read_data\[5\]"]
dict set signals read_next_old [pin_net $read_flop D]

# The change, on the spares' cell types: decode of 0x04 from the held address, the request toggle's edge, the
# clear on a write, the set on the synchronized busy and bit 5 of the read data. A mux2 pin left out of a gate's
# list keeps its tie to zero, so that mux is an AND.
set gates {
  valid             sg13g2_xor2_1  {A toggle_sync B toggle_seen}                  {X valid}
  upper_low         sg13g2_nor2_2  {A address6 B address5}                        {Y upper_low}
  middle_low        sg13g2_nor2_2  {A address4 B address3}                        {Y middle_low}
  lower_low         sg13g2_nor2_2  {A address1 B address0}                        {Y lower_low}
  upper_any         sg13g2_nand2_2 {A upper_low B middle_low}                     {Y upper_any}
  lower_miss        sg13g2_nand2_2 {A address2 B lower_low}                       {Y lower_miss}
  status_address    sg13g2_nor2_2  {A upper_any B lower_miss}                     {Y status_address}
  status_request    sg13g2_mux2_2  {S valid A1 status_address}                    {X status_request}
  status_write_n    sg13g2_nand2_2 {A status_request B request_write}             {Y status_write_n}
  status_write      sg13g2_inv_2   {A status_write_n}                             {Y status_write}
  status_read       sg13g2_mux2_2  {S request_write A0 status_request}            {X status_read}
  busy_low          sg13g2_inv_2   {A busy_sync}                                  {Y busy_low}
  busy_seen_next    sg13g2_a21oi_2 {A1 busy_seen_n A2 busy_low B1 status_write}   {Y busy_seen_next}
  read_next_n       sg13g2_a21oi_2 {A1 status_read A2 busy_seen B1 read_next_old} {Y read_next_n}
  read_next         sg13g2_inv_2   {A read_next_n}                                {Y read_next}
  busy_seen         sg13g2_dfrbp_1 {D busy_seen_next CLK clock RESET_B reset}     {Q busy_seen Q_N busy_seen_n}
}

# Free spares: every input on a tie cell's net and no output connected
proc tie_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set free {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set is_free 0
    } elseif { [$iterm isInputSignal] && ($net == "NULL" || ![tie_net $net]) } {
      set is_free 0
    }
  }
  if { $is_free } {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
puts "Free spares: [lsort [lmap {master insts} $free { string cat $master " " [llength $insts] }]]"

# Each gate takes the free spare of its type nearest to the pins that it joins, in the order of the list, so that
# a gate's inputs already have their places. The flop's clock and reset come after its place is known.
proc net_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [inst_center [$iterm getInst]]
  }
  return $points
}

set places {}
set chosen {}
foreach {gate master inputs outputs} $gates {
  set points {}
  foreach {pin signal} [concat $inputs $outputs] {
    if { [dict exists $signals $signal] } {
      lappend points {*}[net_points [dict get $signals $signal]]
    } elseif { [dict exists $places $signal] } {
      lappend points [dict get $places $signal]
    }
  }
  if { [llength $points] == 0 } {
    eco_error "Gate $gate has no placed neighbour."
  }
  set x [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
  set best ""
  set best_distance 0
  foreach inst [expr { [dict exists $free $master] ? [dict get $free $master] : {} }] {
    if { [dict exists $chosen [$inst getName]] } {
      continue
    }
    lassign [inst_center $inst] inst_x inst_y
    set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best == "" } {
    eco_error "No free $master is left for gate $gate."
  }
  dict set chosen [$best getName] $gate
  dict set spare_of $gate $best
  foreach {pin signal} $outputs {
    dict set places $signal [inst_center $best]
  }
}

# Clock: a leaf net of the trees that clock the CSR registers, traced through buffers and inverters to the group
# mux, which passes core_clk in every mode but shift, with no clock gate on the way
proc clock_root { net } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match u_core.u_clock_reset.u_mux_group* [$driver getName]] } {
      return [$driver getName]
    }
    if { ![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set flop [dict get $spare_of busy_seen]
lassign [inst_center $flop] flop_x flop_y
set leaves {}
set resets {}
foreach {name insts} $registers {
  if { ![string match u_core.u_csr.* $name] } {
    continue
  }
  foreach inst $insts {
    set clock [[$inst findITerm CLK] getNet]
    if { [string match clknet_leaf_* [$clock getName]] } {
      dict set leaves [$clock getName] $clock
    }
    if { [string match u_core.u_csr.counter* $name] } {
      lassign [inst_center $inst] x y
      lappend resets [list [expr { abs($x - $flop_x) + abs($y - $flop_y) }] [[$inst findITerm RESET_B] getNet]]
    }
  }
}
set clock ""
foreach {name net} $leaves {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  lassign [inst_center $driver] x y
  set distance [expr { abs($x - $flop_x) + abs($y - $flop_y) }]
  set root [clock_root $net]
  if { $root == "" } {
    puts "Leaf $name is not reached from a group mux through buffers alone, skipped."
    continue
  }
  if { $clock == "" || $distance < $clock_distance } {
    set clock $net
    set clock_distance $distance
    set clock_root $root
  }
}
if { $clock == "" } {
  eco_error "No ungated leaf of the CSR registers' trees was found."
}
dict set signals clock $clock
dict set signals reset [lindex [lsort -integer -index 0 $resets] 0 1]
puts "Clock leaf [$clock getName] from $clock_root, reset net [[dict get $signals reset] getName]"

# Pins of every signal net before the change, to find the nets that change
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set pins_before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# New nets
foreach {gate master inputs outputs} $gates {
  foreach {pin signal} $outputs {
    if { ![dict exists $signals $signal] } {
      set net [odb::dbNet_create $block eco_$signal]
      if { $net == "NULL" } {
        eco_error "Net eco_$signal exists already."
      }
      dict set signals $signal $net
    }
  }
}

# Spare pins: each tie connection that the change needs is cut. Spare gates and tie nets are dont_touch, so that
# repair leaves them alone, and stay so once connected.
set held [list $read_flop]
foreach {gate master inputs outputs} $gates {
  set inst [dict get $spare_of $gate]
  lappend held $inst
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend held [$iterm getNet]
    }
  }
}
dict for {signal net} $signals {
  lappend held $net
}
set held [lmap object [lsort -unique $held] { expr { [$object isDoNotTouch] ? $object : [continue] } }]
foreach object $held {
  $object setDoNotTouch 0
}

# The read data's old next state moves from the flop to the a21oi, and the flop takes the new one.
[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect [dict get $signals read_next]

set report {}
foreach {gate master inputs outputs} $gates {
  set inst [dict get $spare_of $gate]
  foreach {pin signal} [concat $inputs $outputs] {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect [dict get $signals $signal]
  }
  lassign [$inst getLocation] x y
  lappend report [format "%-16s %-24s %-14s %9.2f %9.2f  %s" $gate [$inst getName] $master \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] \
    [join [lmap {pin signal} [concat $inputs $outputs] { string cat $pin = [[dict get $signals $signal] getName] }]]]
}
foreach object $held {
  $object setDoNotTouch 1
}
set registers_file [open $::env(RESULTS_DIR)/6_0_eco_registers.txt w]
puts $registers_file "u_core.u_csr.busy_seen [[dict get $spare_of busy_seen] getName]"
close $registers_file
puts "Spares used:"
puts [join $report "\n"]

# Changed nets: pins added or removed, and the new nets
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {SIGNAL CLOCK}
       && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net]) } {
    dict set changed $name $net
  }
}
puts "Nets whose pins changed: [dict size $changed]"

# Every other net's wiring, to show that it stays as it was
proc wire_print { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  return [list [$wire length] [$wire count]]
}
set wires_before {}
foreach net [$block getNets] {
  if { ![dict exists $changed [$net getName]] } {
    dict set wires_before [$net getName] [wire_print $net]
  }
}

# Held nets: every other routed signal and clock net. Read back from a database, the router sees spacing errors
# at some cell pins that it wrote itself and cannot mend, and it routes the nets around them again, so each held
# net's wiring is detached while the router works and its shapes stand in as special wiring, which the router
# neither routes nor moves. The wiring goes back unchanged afterwards. Their global-route guides are dropped, since
# the router reads a special net's guides as unconnected, and so are the preferred access points of their pins,
# which the router does not compute for a special net and then fails to find when it writes the routes (DRT-0300).
proc route_changed { changed drc_report } {
  set block [ord::get_db_block]
  dict for {name net} $changed {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set held_nets {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $changed [$net getName]] || [$net getWire] == "NULL" } {
      continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
    lappend held_nets $net $wire $swire
  }
  puts "Held nets: [expr { [llength $held_nets] / 3 }]"

  global_route -verbose
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

  foreach {net wire swire} $held_nets {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  dict for {name net} $changed {
    if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      eco_error "Net $name has no route."
    }
  }

  # Held nets that the router finds too close to a changed net
  set drc_file [open $drc_report]
  set drc [read $drc_file]
  close $drc_file
  set crowded {}
  set errors 0
  foreach entry [regexp -all -inline {srcs:[^\n]*} $drc] {
    set names [lmap source [regexp -all -inline {net:\S+} $entry] { string range $source 4 end }]
    set on_changed [llength [lmap name $names { expr { [dict exists $changed $name] ? $name : [continue] } }]]
    if { $on_changed } {
      incr errors
      foreach name $names {
        if { ![dict exists $changed $name] } {
          dict set crowded $name [$block findNet $name]
        }
      }
    }
  }
  puts "Router errors on changed nets: $errors, with held nets [dict keys $crowded]"
  return [list $errors $crowded]
}

# A held net that a changed net cannot pass is routed again with the changed nets in the next session, which reads
# the list that this one writes. A second round in one session fails on the router's pin access of the first.
set released {}
set released_file [open $::env(ECO_RELEASED)]
foreach name [split [string trim [read $released_file]] "\n"] {
  if { $name != "" } {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getWire] == "NULL" } {
      eco_error "Net $name of $::env(ECO_RELEASED) is not a routed net."
    }
    dict set released $name $net
  }
}
close $released_file
set routed [dict merge $changed $released]
puts "Held nets routed again beside the changed ones: [dict size $released] [dict keys $released]"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
lassign [route_changed $routed $::env(REPORTS_DIR)/6_0_eco_drc.rpt] errors crowded
if { $errors > 0 } {
  if { [dict size $crowded] == 0 } {
    eco_error "The router leaves $errors errors between changed nets."
  }
  set released_file [open $::env(ECO_RELEASED) w]
  puts $released_file [join [lsort [dict keys [dict merge $released $crowded]]] "\n"]
  close $released_file
  puts "The router leaves $errors errors beside held nets; the next session routes them again too."
  exit
}
set changed_file [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
puts $changed_file [join [lsort [dict keys $routed]] "\n"]
close $changed_file

set moved {}
dict for {name print} $wires_before {
  if { ![dict exists $released $name] && [wire_print [$block findNet $name]] != $print } {
    lappend moved $name
  }
}
puts "Nets routed again beyond those changed: [llength $moved]"
if { [llength $moved] > 0 } {
  puts [join [lrange $moved 0 19] "\n"]
}

puts "Antenna check at the kit's limits:"
check_antennas

report_checks -through [get_nets [[dict get $signals busy_seen_next] getName]] -path_delay max -format full_clock_expanded
report_checks -through [get_nets [[dict get $signals read_next] getName]] -path_delay max -format full_clock_expanded

write_db $::env(RESULTS_DIR)/6_0_eco.odb
