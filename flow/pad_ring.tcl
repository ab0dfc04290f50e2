# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]

# Pads centred on each edge at a fixed pitch, so that an I/O filler stands between any two pads
proc place_edge { row pads } {
  set die [[ord::get_db_block] getDieArea]
  if { $row == "IO_NORTH" || $row == "IO_SOUTH" } {
    set centre [ord::dbu_to_microns [expr { ([$die xMin] + [$die xMax]) / 2 }]]
  } else {
    set centre [ord::dbu_to_microns [expr { ([$die yMin] + [$die yMax]) / 2 }]]
  }
  set span [expr { ([llength $pads] - 1) * $::env(IO_PAD_PITCH) + $::env(IO_WIDTH) }]
  set location [expr { floor($centre - $span / 2.0) }]
  foreach pad $pads {
    place_pad -row $row -location $location $pad
    set location [expr { $location + $::env(IO_PAD_PITCH) }]
  }
}

place_edge IO_NORTH $::env(IO_NORTH_PINS)
place_edge IO_EAST $::env(IO_EAST_PINS)
place_edge IO_SOUTH $::env(IO_SOUTH_PINS)
place_edge IO_WEST $::env(IO_WEST_PINS)

# Corners and fillers
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# Bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* \
  -offset [list 5.0 [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]]

remove_io_rows
