# Asynchronous inputs
set asynchronous_inputs [get_ports {rst_n east_busy test_bist_en test_spare*}]
# east_busy, test_bist_en and the spare pads pass two-flop synchronizers. Bound them to 8 ns, under one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {east_busy test_bist_en test_spare*}]
# No hold check on the asynchronous inputs
set_false_path -hold -from $asynchronous_inputs
