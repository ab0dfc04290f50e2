`timescale 1ns/1ps
// Chip reset of the netlist from an unknown state, four-state kit models
module reset_tb;

  localparam real CORE_HALF = 4.237;
  localparam real WEST_HALF = 5.0;
  localparam real WEST_PHASE = 3.31;
  localparam real POWER_UP = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int RUN_CYCLES = 400;

  // The chip reset is asserted asynchronously and the ports are defined in
  // reset, so outputs are checked from the fall of rst_n on. The 1 ns covers
  // the 0.1 ns wrapper delay of each register stage on the reset path.
  localparam real SETTLE = 1.0;

  reg core_clk = 1'b0;
  reg rst_n = 1'b1;
  reg west_clk = 1'b0;
  reg west_frame = 1'b0;
  reg [7:0] west_data = 8'h00;
  wire east_clk;
  wire east_frame;
  wire [7:0] east_data;
  reg east_busy = 1'b0;
  reg spi_sclk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  wire spi_miso;
  reg test_mode = 1'b0;
  reg test_scan_en = 1'b0;
  reg test_bist_en = 1'b0;
  wire test_bist_done;
  wire test_bist_fail;
  reg [15:0] test_spare = 16'h0000;

  bluffton_chip chip (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .west_clk(west_clk),
    .west_frame(west_frame),
    .west_data(west_data),
    .east_clk(east_clk),
    .east_frame(east_frame),
    .east_data(east_data),
    .east_busy(east_busy),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_bist_en(test_bist_en),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail),
    .test_spare(test_spare)
  );

  // Clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(WEST_PHASE);
    forever #(WEST_HALF) west_clk = ~west_clk;
  end

  // Output ports
  wire [12:0] outputs = {east_clk, east_frame, east_data, spi_miso, test_bist_done, test_bist_fail};
  reg checking = 1'b0;
  integer samples = 0;
  integer unknown_samples = 0;

  task check_outputs;
    begin
      samples = samples + 1;
      if ((^outputs) === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 10)
          $display("reset_tb: unknown output at %0.3f ns: east_clk %b east_frame %b east_data %b spi_miso %b test_bist_done %b test_bist_fail %b",
                   $realtime, east_clk, east_frame, east_data, spi_miso, test_bist_done, test_bist_fail);
      end
    end
  endtask

  always @(outputs) if (checking) check_outputs;
  always @(core_clk) if (checking) check_outputs;

  // Flop census
  integer census_unknown = 0;
  integer census_sram_data_unknown = 0;
  reg census_skip_sram_data = 1'b0;

  task automatic flop_seen(input string name, input logic value, input bit sram_data);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (sram_data && census_skip_sram_data) begin
        census_sram_data_unknown++;
      end else begin
        census_unknown++;
        if (census_unknown <= 20) $display("reset_tb: flop %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  `include "flop_census.vh"

  integer errors = 0;

  initial begin
    #(POWER_UP);
    rst_n = 1'b0;
    #(SETTLE);
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE - 0.1);

    // Every flop is cleared by the chip reset
    census_skip_sram_data = 1'b0;
    flop_census;
    $display("reset_tb: %0d of %0d flops unknown at the end of reset", census_unknown, FLOP_COUNT);
    errors = errors + census_unknown;
    #0.1;
    rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    #1;

    // After release the registers of SRAM read data may hold the unwritten SRAM contents
    census_unknown = 0;
    census_skip_sram_data = 1'b1;
    flop_census;
    $display("reset_tb: %0d of %0d flops unknown after %0d core cycles, not counting %0d of the %0d SRAM data flops",
             census_unknown, FLOP_COUNT, RUN_CYCLES, census_sram_data_unknown, SRAM_DATA_COUNT);
    errors = errors + census_unknown;

    $display("reset_tb: %0d output samples from %0.1f ns to %0.1f ns, %0d with an unknown output",
             samples, POWER_UP + SETTLE, $realtime, unknown_samples);
    errors = errors + unknown_samples;
    if (samples < 2 * RUN_CYCLES) begin
      $display("reset_tb: too few output samples");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("reset_tb: PASS");
      $finish;
    end
    $display("reset_tb: FAIL");
    $fatal(1, "reset check failed");
  end

endmodule
