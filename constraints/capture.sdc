# Capture mode
set constraints [file dirname [file normalize [info script]]]

# Clocks
create_clock -name core_clk -period 25.0 [get_ports core_clk]

# The east_clk pad forwards the group 3 clock in test mode, which the tester does not sample.
create_generated_clock -name east_clk -source [get_pins u_core.u_clock_reset.u_mux_east_div.u_cell/X] \
  -master_clock core_clk -divide_by 1 [get_ports east_clk]

# Test pins
# Test muxes on the group clocks, resets straight from rst_n
set_case_analysis 1 [get_ports test_mode]
# Group muxes on core_clk, clock gates' test enable off
set_case_analysis 0 [get_ports test_scan_en]

source $constraints/ports.tcl

# Tester
set tester_inputs [get_ports {west_data* west_frame spi_mosi spi_cs_n}]
set tester_outputs [get_ports {east_data* east_frame spi_miso test_bist_done test_bist_fail}]
# Inputs change 5 ns before a rising core_clk edge and settle within 2.5 ns, as in shift. Outputs are strobed when
# the inputs change.
set_input_delay -clock core_clk -max 22.5 $tester_inputs
set_input_delay -clock core_clk -min 20.0 $tester_inputs
set_output_delay -clock core_clk -max 5.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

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
