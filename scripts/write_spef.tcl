# SPEF of the final database at the sign-off's max, typ and min RC corners
read_db $::env(RESULTS_DIR)/6_final.odb

# Extraction
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set typical $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.spef
write_spef $typical

# Corner spread
# The kit's rules are nominal. Sign-off scales every capacitance by 1.12 at max RC and 0.88 at min RC through the
# header's C_UNIT, so the hand-off files carry the same figure.
set input [open $typical]
set text [read $input]
close $input
if { ![regexp {\*C_UNIT 1 PF\n} $text] } {
  error "No *C_UNIT 1 PF line in $typical"
}
foreach {corner scale} {max 1.12 min 0.88} {
  set output [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef w]
  puts -nonewline $output [regsub {\*C_UNIT 1 PF\n} $text "*C_UNIT $scale PF\n"]
  close $output
  puts "Wrote $::env(DESIGN_NAME)_$corner.spef with *C_UNIT $scale PF"
}
