# Functional mode
set constraints [file dirname [file normalize [info script]]]

# Clocks
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name west_clk -period 10.0 [get_ports west_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# East link clocks
set east_div_mux [get_pins u_core.u_clock_reset.u_mux_east_div.u_cell/X]
set east_data_mux [get_pins u_core.u_clock_reset.u_mux_east_data.u_cell/X]
# The divided clocks are created on the test muxes behind the divider flops, because a generated clock on a
# divider's own output stops the clock tree builder.
create_generated_clock -name east_clk_div -source [get_ports core_clk] -divide_by 2 $east_div_mux
# east_clk_div sampled on the falling core_clk edge, a quarter of the east period later
create_generated_clock -name east_clk_data -source [get_ports core_clk] -edges {2 4 6} $east_data_mux
# Forwarded to the receiver, which samples east_data and east_frame with it
create_generated_clock -name east_clk -source $east_div_mux -master_clock east_clk_div -divide_by 1 \
  [get_ports east_clk]

# Test pins
# Test muxes on the functional clocks and resets
set_case_analysis 0 [get_ports test_mode]
# Clock gates' test enable off
set_case_analysis 0 [get_ports test_scan_en]
set test_muxes [get_cells {u_core.u_clock_reset.u_mux_west.u_cell u_core.u_clock_reset.u_mux_spi.u_cell
  u_core.u_clock_reset.u_mux_east_div.u_cell u_core.u_clock_reset.u_mux_east_data.u_cell}]
# A constant select leaves both inputs of a mux live in OpenSTA, so cut the group clocks at the test muxes.
set_disable_timing -from A1 -to X $test_muxes

source $constraints/ports.tcl

# West link
set west_inputs [get_ports {west_data* west_frame}]
set_input_delay -clock west_clk -max 4.5 $west_inputs
set_input_delay -clock west_clk -min 0.0 $west_inputs

# East link
set east_outputs [get_ports {east_data* east_frame}]
set_output_delay -clock east_clk -max 7.5 $east_outputs
set_output_delay -clock east_clk -min 0.0 $east_outputs

# SPI
# The master changes spi_mosi and spi_cs_n on the falling spi_sclk edge, so their delays count from that edge.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# BIST results
# The tester reads these levels after BIST has finished; they are held to one core period at the pins.
set bist_outputs [get_ports {test_bist_done test_bist_fail}]
set_output_delay -clock core_clk -max 0.0 $bist_outputs
set_output_delay -clock core_clk -min 0.0 $bist_outputs
# The port registers change at most once per BIST run and hold for thousands of cycles, so the pins get two core
# periods. The testbench fails any change of either output in two consecutive core cycles.
set_multicycle_path -setup 2 -to $bist_outputs
set_multicycle_path -hold 1 -to $bist_outputs

source $constraints/asynchronous.tcl
# rst_n is asserted at once and released through reset synchronizers, so it is bounded like the other asynchronous
# inputs.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]

# West link crossing
# Gray pointers and the FIFO words that they cover. Bound them to 8 ns, under one period of either clock, so that the
# pointer bits stay within one write of each other and a word has settled before its pointer is seen.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks west_clk] -to [get_clocks core_clk]
# Read pointer and link reset into the west domain, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks west_clk]
# No hold check from west_clk to core_clk
set_false_path -hold -from [get_clocks west_clk] -to [get_clocks core_clk]
# No hold check from core_clk to west_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks west_clk]

# SPI crossing
# The held request reaches the core through a toggle and two core flops, and the core's held read data is taken at
# the ninth rising spi_sclk edge, at least 49 ns after the core has answered. Bound both ways to 8 ns, under one core
# period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Read data to the SPI side, bounded alike
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# spi_cs_n also clears the SPI cut flag on core_clk, whose release it bounds like a crossing. Its input delay counts
# 45 ns from the falling spi_sclk edge, so the bound is 8 ns beyond that delay.
set_max_delay 53.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
# No hold check from spi_sclk to core_clk
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# No hold check from core_clk to spi_sclk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

source $constraints/margins.tcl
