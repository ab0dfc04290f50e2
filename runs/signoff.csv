name,figure,value
bluffton-bist,power_mw,60.9821
bluffton-func,bench_hits_lost,0
bluffton-func,bench_shift_from_ns,212.5
bluffton-func,bench_shift_to_ns,130212
bluffton-func,bench_trigger_latency_cycles,10
bluffton-func,bench_words_per_kcycle,211.85
bluffton-func,cell_area_um2,842905
bluffton-func,core_area_um2,2.2955e+06
bluffton-func,die_area_um2,5.0625e+06
bluffton-func,excepted_endpoints,28794
bluffton-func,exceptions,26
bluffton-func,hold_slack_ns,0.07041
bluffton-func,max_delays_ns,81
bluffton-func,multicycles,3
bluffton-func,period_ns,8.474
bluffton-func,power_mw,53.98
bluffton-func,setup_slack_ns,0.606169
bluffton-func,synth_cells,43061
bluffton-func,timed_endpoints,83568
bluffton-func,wire_length_um,2.77165e+06
bluffton-shift,bench_hits_lost,0
bluffton-shift,bench_shift_from_ns,212.5
bluffton-shift,bench_shift_to_ns,130212
bluffton-shift,bench_trigger_latency_cycles,10
bluffton-shift,bench_words_per_kcycle,211.85
bluffton-shift,cell_area_um2,842905
bluffton-shift,core_area_um2,2.2955e+06
bluffton-shift,die_area_um2,5.0625e+06
bluffton-shift,excepted_endpoints,28794
bluffton-shift,exceptions,26
bluffton-shift,hold_slack_ns,0.07041
bluffton-shift,max_delays_ns,81
bluffton-shift,multicycles,3
bluffton-shift,period_ns,8.474
bluffton-shift,power_mw,34.2782
bluffton-shift,setup_slack_ns,0.606169
bluffton-shift,synth_cells,43061
bluffton-shift,timed_endpoints,83568
bluffton-shift,wire_length_um,2.77165e+06
