name,figure,value
bluffton-bist,power_mw,60.4351
bluffton-func,bench_hits_lost,0
bluffton-func,bench_shift_from_ns,212.5
bluffton-func,bench_shift_to_ns,130212
bluffton-func,bench_trigger_latency_cycles,10
bluffton-func,bench_words_per_kcycle,211.85
bluffton-func,cell_area_um2,826804
bluffton-func,core_area_um2,2.2955e+06
bluffton-func,die_area_um2,5.0625e+06
bluffton-func,excepted_endpoints,28412
bluffton-func,exceptions,23
bluffton-func,hold_slack_ns,0.070148
bluffton-func,max_delays_ns,28
bluffton-func,multicycles,3
bluffton-func,period_ns,8.474
bluffton-func,power_mw,54.0017
bluffton-func,setup_slack_ns,0.537716
bluffton-func,synth_cells,41727
bluffton-func,timed_endpoints,83252
bluffton-func,wire_length_um,2.79312e+06
bluffton-shift,bench_hits_lost,0
bluffton-shift,bench_shift_from_ns,212.5
bluffton-shift,bench_shift_to_ns,130212
bluffton-shift,bench_trigger_latency_cycles,10
bluffton-shift,bench_words_per_kcycle,211.85
bluffton-shift,cell_area_um2,826804
bluffton-shift,core_area_um2,2.2955e+06
bluffton-shift,die_area_um2,5.0625e+06
bluffton-shift,excepted_endpoints,28412
bluffton-shift,exceptions,23
bluffton-shift,hold_slack_ns,0.070148
bluffton-shift,max_delays_ns,28
bluffton-shift,multicycles,3
bluffton-shift,period_ns,8.474
bluffton-shift,power_mw,34.2466
bluffton-shift,setup_slack_ns,0.537716
bluffton-shift,synth_cells,41727
bluffton-shift,timed_endpoints,83252
bluffton-shift,wire_length_um,2.79312e+06
