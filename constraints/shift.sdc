# Shift mode
set constraints [file dirname [file normalize [info script]]]

# Clocks
create_clock -name core_clk -period 25.0 [get_ports core_clk]

# Shift clocks
# The stagger divider opens each gate in every other core_clk period, which gives 12.5 ns pulses at 0, 12.5, 25 and
# 37.5 ns of a 50 ns shift cycle. Groups 1 and 3 are gated on the inverted core clock.
set gates u_core.u_clock_reset.u_gate_shift
# Group 0 pulse at 0 ns
create_generated_clock -name shift_clk0 -source [get_ports core_clk] -edges {1 2 5} [get_pins ${gates}0.u_cell/GCLK]
# Group 1 pulse at 12.5 ns
create_generated_clock -name shift_clk1 -source [get_ports core_clk] -edges {2 3 6} [get_pins ${gates}1.u_cell/GCLK]
# Group 2 pulse at 25 ns
create_generated_clock -name shift_clk2 -source [get_ports core_clk] -edges {3 4 7} [get_pins ${gates}2.u_cell/GCLK]
# Group 3 pulse at 37.5 ns
create_generated_clock -name shift_clk3 -source [get_ports core_clk] -edges {4 5 8} [get_pins ${gates}3.u_cell/GCLK]

# The east_clk pad forwards the group 3 clock in test mode, which the tester does not sample.
create_generated_clock -name east_clk -source [get_pins u_core.u_clock_reset.u_mux_east_div.u_cell/X] \
  -master_clock shift_clk3 -divide_by 1 [get_ports east_clk]

# Test pins
# Test muxes on the group clocks, resets straight from rst_n
set_case_analysis 1 [get_ports test_mode]
# Group muxes on the shift clocks
set_case_analysis 1 [get_ports test_scan_en]
set group_muxes [get_cells {u_core.u_clock_reset.u_mux_group0.u_cell u_core.u_clock_reset.u_mux_group1.u_cell
  u_core.u_clock_reset.u_mux_group2.u_cell u_core.u_clock_reset.u_mux_group3.u_cell}]
# A constant select leaves both inputs of a mux live in OpenSTA, so cut core_clk at the group muxes.
set_disable_timing -from A0 -to X $group_muxes

source $constraints/ports.tcl

# Tester
set tester_inputs [get_ports {west_data* west_frame spi_mosi spi_cs_n}]
set tester_outputs [get_ports {east_data* east_frame spi_miso test_bist_done test_bist_fail}]
# Inputs change 45 ns into the shift cycle, 7.5 ns after the group 3 pulse, and settle within 2.5 ns. Counted from
# shift_clk3, each group takes them at its next pulse.
set_input_delay -clock shift_clk3 -max 10.0 $tester_inputs
set_input_delay -clock shift_clk3 -min 7.5 $tester_inputs
# Outputs are strobed at 49 ns, 1 ns before the next group 0 pulse, because chains 6 and 7 shift at 37.5 ns and
# their pad alone takes about 4.6 ns into 10 pF.
set_output_delay -clock shift_clk0 -max 1.0 $tester_outputs
set_output_delay -clock shift_clk0 -min 0.0 $tester_outputs

# In test mode spi_shift_rst_n is rst_n alone, but its gates still join spi_cs_n to it, and only the gates' other
# inputs block spi_cs_n there, which the timer does not see. The recovery from spi_cs_n through it is therefore not
# timed. scripts/spi_reset_proof.sh proves the final netlist's spi_shift_rst_n equal to rst_n with test_mode high.
# The exception names the net's driver pin, because OpenROAD stops with signal 11 on a -through net.
set_false_path -setup -from [get_ports spi_cs_n] \
  -through [get_pins -of_objects [get_nets u_core.spi_shift_rst_n] -filter "direction == output"]

source $constraints/asynchronous.tcl
# In test mode rst_n resets every flop directly. The tester changes it only while the clocks are stopped and starts
# the next pattern a capture period later, so it is bounded to 20 ns.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
source $constraints/margins.tcl
