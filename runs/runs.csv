run,netlist,constraints,last_stage,result,cells,logic_cells_without_buffers,buffers,logic_area_um2,first_floorplan_utilization_pct,placed_utilization_pct,setup_wns_ns,hold_wns_ns,runtime_min,record
base_synth,rtl as of the first unit bodies,constraints/func.sdc,synthesis,pass,41670,33391,8199,573595,,,,,0.9,base_synth.rst
base_place,rtl as of the first unit bodies,constraints/func.sdc,global placement,fail: 19 unconstrained endpoints,39052,34744,4228,679883,52.9,58.8,-0.27,-0.42,5.4,base_place.rst
synth_lb3,rtl at 7c32e67 with LB_DEPTH 3,constraints/func.sdc,synthesis,pass: cell count only,34056,27288,6688,,,,,,0.9,synth_lb.rst
synth_lb4,rtl at 7c32e67 with LB_DEPTH 4,constraints/func.sdc,synthesis,pass: LB_DEPTH 4 kept,40664,32731,7853,,,,,,0.9,synth_lb.rst
place_lb4,synth_lb4,constraints/func.sdc,global placement,pass: all placement checks,,,,,52.5,57,-0.31,,5.0,place_lb4.rst
alias_check,place_lb4 RTL with the number compare of f8f2cdf,none,bench,fail as intended: test=queue_full finds no event for trigger 46,,,,,,,,,2.0,
scan_stitch,place_lb4,constraints/func.sdc,scan stitching,pass: 8 chains of 819 flops in 4 groups of 25.0 %,,,,,,,,,0.5,scan_stitch.rst
cts_base,place_lb4,constraints/func.sdc,clock tree,fail: setup -1.26 ns on east_clk_div and hold -0.30 ns on east_clk ports,41093,33521,7572,788108,52.5,62.1,-1.26,-0.30,1.7,cts_base.rst
groute_base,place_lb4,constraints/func.sdc,global route,fail: overflow 0 but setup -0.70 ns on the east link; no detailed route,41258,33521,7737,790915,52.5,62.2,-0.70,-0.37,6.6,groute_base.rst
cts_corners,rtl at e890b61,constraints/*.sdc,clock tree and per-mode hold,pass: all modes meet setup at slow (func +0.573 ns) and hold at fast with 130 hold buffers; tree means 0.443 ns apart,,,,788925,52.5,,0.573,0.050,5.0,cts_corners.rst
balance,rtl at e890b61,constraints/*.sdc,global route,pass: tree means 0.061 ns apart; overflow 0; slow setup +0.149 ns,,,,788910,52.5,,0.149,0.057,8.7,balance.rst
route_base,cts_corners,constraints/*.sdc,final,fail: sign-off hold -0.043 ns on 11 scan links; SRAM pin slew and capacitance; density,,,,802153,52.5,62.7,0.114,-0.043,30,route_base.rst
eco,rtl at e890b61,constraints/*.sdc,GDS,see signoff_final: 28 buffers and 5 diodes for slew and fanout; 43 hold buffers; density passes,,,,,52.5,,,,45,eco.rst
signoff_final,eco,constraints/*.sdc,sign-off,func OPEN (electrical at SRAM pins; top layer); shift FAIL (workload period); own checks pass,40658,32673,,805554,52.5,62.9,0.394,0.041,45,signoff_final.rst
sram_channels,rtl at e890b61,constraints/func.sdc,ECO design session,"trial: 0 SRAM slew or capacitance misses after routing at maximum RC; setup -0.180 ns before the ECO (reset chain into the channel flops)",,,,,52.5,,-0.180,,40,sram_channels.rst
closure,rtl with the trailer refused-hit field and the stale-bit fix,constraints/*.sdc,sign-off,func PASS; shift PASS; bist power and IR see closure.rst,41380,33277,,815068,52.5,,0.537,0.028,105,closure.rst
release_1_0,closure,constraints/*.sdc,release,func PASS and shift PASS with --release; extra DRC rules 0 markers; strict antenna 0 markers,41380,33277,,815068,52.5,,0.537,0.028,45,release_1_0.rst
base_layers,rtl of release 1.0,constraints/*.sdc,sign-off,func FAIL (spare supply pins open; recovery -0.053 ns); shift FAIL (same),,33277,,,52.5,,-0.053,0.021,140,decap_spares.rst
base_layers_2,rtl of release 1.0,constraints/*.sdc,sign-off,func PASS; shift PASS; bist power and IR pass; scan shift self-test failed on spare flops (fixed after),44829,33277,,,52.5,,0.506,0.019,191,decap_spares.rst
base_layers_3,rtl of release 1.0,constraints/*.sdc,sign-off,func PASS; shift PASS; bist power and IR pass; five own checks pass; antenna deck without diode credit: one net at 200.24 against 200,44830,33277,,,52.5,,0.522,0.070,202,release_1_1.rst
base_layers_4,rtl of release 1.0,constraints/*.sdc,sign-off,func PASS; shift PASS; bist power and IR pass; five own checks pass,44840,33277,,,52.5,,0.538,0.070,229,release_1_1.rst
release_1_1,base_layers_4,constraints/*.sdc,release,func PASS and shift PASS with --release; make views and its check pass,41380,33277,,826804,52.5,,0.538,0.070,82,release_1_1.rst
eco_dev_1,rtl of release 1.1 with eco/busy_seen.patch,constraints/*.sdc,sign-off,func and shift FAIL: routing and drc (2 M2.b) and record,44840,,,826804,52.5,,0.538,0.070,,eco_rev12.rst
eco_dev_2,rtl of release 1.1 with eco/busy_seen.patch,constraints/*.sdc,sign-off,func and shift 30 passed; record fails until the release run; bist power and IR pass,44840,,,826804,52.5,,0.538,0.070,,eco_rev12.rst
eco_rev12_rec,rtl of release 1.1 with eco/busy_seen.patch,constraints/*.sdc,sign-off,func PASS; shift PASS; bist power and IR pass; five own checks pass; frozen: cells added/removed/resized/moved 0,44840,,,826804,52.5,,0.538,0.070,284,release_1_2.rst
release_1_2,eco_rev12_rec,constraints/*.sdc,release,func PASS with --release; shift PASS with --release (second run; the first stopped with its session after 10 checks passed); make views FLOW_VARIANT=rev12 and its check pass,41727,33557,,826804,52.5,,0.538,0.070,83,release_1_2.rst
rev13_dev,rtl at 41ac0ae (nine-bit window distance),constraints/*.sdc,final,fail: first-floorplan utilization 54.5 %; setup +0.370 ns after the timing ECO (flow extraction); no sign-off,45656,,,,54.5,,0.370,0.070,110,rev13_dev.rst
area,rtl at 5da22ac,constraints/*.sdc,global route,pass: floorplan check (utilization 53.3 %); overflow 0; setup +0.397 ns and hold +0.133 ns at global route (four threads),43093,,,,53.3,,0.397,0.133,35,rev13_dev.rst
rel13_rec,rtl at 4d11a14,constraints/*.sdc of c28e3bf (false path from spi_cs_n through the driver of spi_shift_rst_n in shift and capture),sign-off,SIGNOFF PASS in func and shift (29 checks each) in one run at 3d29436; bist power and IR pass; own checks pass,46220,34494,,842905,53.3,,0.606,0.070,76,release_1_3.rst
