# Clock fanout
# The tree builder can leave a root buffer with more than eight sinks on a small tree (spi_sclk had 16), and the
# resizer does not repair clock nets. Such a net gets one new buffer for each group of up to eight sinks, so all
# its sinks keep the same depth.
set split 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  for { set first 0 } { $first < [llength $loads] } { incr first 8 } {
    set group [get_pins [lrange $loads $first [expr { $first + 7 }]]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $group \
      -buffer_name clock_fanout_$split
    incr split
  }
}
puts "Added $split buffers on clock nets with more than eight sinks."
