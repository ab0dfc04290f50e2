# Bluffton-EOC: the specification's limits for the level bluffton.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; the ceiling is twice that.
cells = 62000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at that power.
ir_drop_pct = 1.6

# Power from Metal5 up. Signal wires stay on Metal1 to Metal5 (goals below): the signal ports
# themselves are bond pads, which the pad cells draw on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. The first entry that matches a clock and mode binds.
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "east_clk*"
modes = ["func", "bist"]
period_ns = 16.948
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "west_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# Port budgets, at the pins.
[[timing.port]]
name = "west_data*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "west_frame"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "east_data*"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = "east_frame"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Sustained workload: full west rate, 1 MHz triggers, rated occupancy.
[[goal]]
figure = "bench_words_per_kcycle"
min = 211.0

[[goal]]
figure = "bench_hits_lost"
max = 0

# Last byte of a trigger word at the west pads to the first header byte at the east pads.
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 14

# Signals on Metal1 to Metal5: no signal or clock wire on the top metals.
[[goal]]
figure = "wire_length_TopMetal1_um"
max = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max = 0

# Outline at RTL freeze: the 2,250 um square die that 53% starting utilization gives.
[[goal]]
figure = "die_area_um2"
max = 5062500
