# Liberty view of one corner, timed on that corner's SPEF, and the abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc

set corner $::env(CORNERS)
set extraction [dict get {slow max typ typ fast min} $corner]
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$extraction.spef
set_propagated_clock [all_clocks]

# The model would otherwise carry the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
