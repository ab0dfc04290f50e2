`timescale 1ns/1ps
// Memory BIST of the netlist with the kit's SRAM model, optionally with a stuck read data bit
module bist_tb;

  localparam real CORE_HALF = 4.237;
  localparam real WEST_HALF = 5.0;
  localparam real WEST_PHASE = 3.31;
  localparam real POWER_UP = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real SETTLE = 1.0;
  localparam real SPI_HALF = 50.0;

  // March C- is 10 operations on each of the 512 words
  localparam int MARCH_CYCLES = 5120;
  localparam int TIMEOUT_CYCLES = 15600;
  localparam int HOLD_CYCLES = 50;

  localparam [6:0] REG_STATUS = 7'h04;
  localparam [6:0] REG_BIST_FAIL = 7'h05;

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

  `include "fault_site.vh"

  // Clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(WEST_PHASE);
    forever #(WEST_HALF) west_clk = ~west_clk;
  end

  integer errors = 0;

  task error(input [8*160-1:0] text);
    begin
      errors = errors + 1;
      if (errors <= 10) $display("bist_tb: error at %0.3f ns: %0s", $realtime, text);
    end
  endtask

  // Output ports stay known from the assertion of the chip reset on
  wire [12:0] outputs = {east_clk, east_frame, east_data, spi_miso, test_bist_done, test_bist_fail};
  reg checking = 1'b0;
  integer unknown_samples = 0;

  always @(outputs) begin
    if (checking && (^outputs) === 1'bx) begin
      unknown_samples = unknown_samples + 1;
      error("unknown output port");
    end
  end

  // SPI read, mode 0: command on edges 1 to 8, turnaround on 9, data sampled at edges 10 to 25
  task spi_read(input [6:0] address, output [15:0] value);
    reg [7:0] command;
    integer edge_number;
    begin
      command = {1'b1, address};
      value = 16'h0000;
      spi_cs_n = 1'b0;
      spi_mosi = command[7];
      #(SPI_HALF);
      for (edge_number = 1; edge_number <= 25; edge_number = edge_number + 1) begin
        if (edge_number >= 10) begin
          if (spi_miso !== 1'b0 && spi_miso !== 1'b1) error("spi_miso unknown during a read");
          value = {value[14:0], spi_miso};
        end
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
        spi_mosi = (edge_number < 8) ? command[7 - edge_number] : 1'b0;
        #(SPI_HALF);
      end
      spi_cs_n = 1'b1;
      #(4 * SPI_HALF);
    end
  endtask

  // Run
  reg fault = 1'b0;
  integer cycles = 0;
  reg [15:0] status;
  reg [15:0] fail_register;
  reg expected_fail;
  reg [7:0] expected_bits;

  initial begin
    fault = $test$plusargs("fault");
    expected_fail = fault;
    expected_bits = fault ? (8'h01 << FAULT_COLUMN) : 8'h00;
    if (fault) begin
      force `NETSIM_FAULT_BIT = 1'b1;
      $display("bist_tb: read data bit stuck at 1 in the SRAM of column %0d", FAULT_COLUMN);
    end

    // Chip reset with the clocks running
    #(POWER_UP);
    rst_n = 1'b0;
    #(SETTLE);
    checking = 1'b1;
    #(RESET_LENGTH - SETTLE);
    rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) error("BIST results not low after the chip reset");

    // Asynchronous request, away from the core_clk edges
    #3.1;
    test_bist_en = 1'b1;
    while (test_bist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (test_bist_done === 1'b0 && test_bist_fail !== 1'b0) error("test_bist_fail not low while BIST runs");
    end
    if (test_bist_done !== 1'b1) begin
      error("test_bist_done did not rise");
      $display("bist_tb: FAIL");
      $fatal(1, "BIST timeout");
    end
    $display("bist_tb: test_bist_done after %0d core cycles, test_bist_fail %b", cycles, test_bist_fail);
    if (cycles < MARCH_CYCLES) error("BIST finished faster than March C- can run");

    // Results hold while test_bist_en stays high and after it falls
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
      if (test_bist_done !== 1'b1 || test_bist_fail !== expected_fail) error("BIST results changed with test_bist_en high");
    end
    #3.1;
    test_bist_en = 1'b0;
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
      if (test_bist_done !== 1'b1 || test_bist_fail !== expected_fail) error("BIST results changed after test_bist_en fell");
    end

    // Registers: STATUS [0] done, [1] fail, [2] running, [3] event path in reset, [4] link in reset
    spi_read(REG_STATUS, status);
    spi_read(REG_BIST_FAIL, fail_register);
    $display("bist_tb: STATUS 0x%04h, BIST_FAIL 0x%04h", status, fail_register);
    if (status[4:0] !== {3'b000, expected_fail, 1'b1}) error("STATUS does not show the BIST result");
    if (fail_register[7:0] !== expected_bits) error("BIST_FAIL does not name the failing SRAMs");
    if (test_bist_done !== 1'b1 || test_bist_fail !== expected_fail) error("BIST results changed during the SPI reads");

    if (errors != 0) begin
      $display("bist_tb: %0d errors", errors);
      $display("bist_tb: FAIL");
      $fatal(1, "BIST check failed");
    end
    if (fault)
      $display("bist_tb: PASS (stuck bit in the SRAM of column %0d detected)", FAULT_COLUMN);
    else
      $display("bist_tb: PASS");
    $finish;
  end

endmodule
