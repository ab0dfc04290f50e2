`timescale 1ns/1ps
// Scan tester for the chip netlist: replays a command file and writes east_data at every strobe
module scan_tb;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        west_clk = 1'b0;
  logic        west_frame = 1'b0;
  logic [7:0]  west_data = 8'h00;
  logic        east_busy = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        test_scan_en = 1'b0;
  logic        test_bist_en = 1'b0;
  logic [15:0] test_spare = 16'h0000;
  wire         east_clk;
  wire         east_frame;
  wire  [7:0]  east_data;
  wire         spi_miso;
  wire         test_bist_done;
  wire         test_bist_fail;

  bluffton_chip dut (.*);

  string commands;
  string strobes;
  string operation;
  int    command_file;
  int    strobe_file;
  int    value;
  int    strobe_count = 0;

  // Each command line is a letter and a hex value. A shift cycle (s) sets the scan inputs 45 ns into the
  // previous cycle and strobes at 49 ns, so a run of them gives the tester waveform with core_clk rising at 0 and
  // 25 ns. The other letters are reset (r), tester inputs (i), west_data (d), test_scan_en (e), a strobe alone (p)
  // and a capture pulse (c).
  initial begin
    if (!$value$plusargs("commands=%s", commands) || !$value$plusargs("strobes=%s", strobes)) begin
      $fatal(1, "usage: +commands=FILE +strobes=FILE");
    end
    command_file = $fopen(commands, "r");
    strobe_file = $fopen(strobes, "w");
    if (command_file == 0 || strobe_file == 0) begin
      $fatal(1, "cannot open the command or strobe file");
    end

    while ($fscanf(command_file, "%s %h", operation, value) == 2) begin
      case (operation)
        "r": begin
          rst_n = 1'b0;
          #100;
          rst_n = 1'b1;
          #50;
        end
        "i": {west_frame, spi_mosi, spi_cs_n, east_busy, test_bist_en, test_spare} = value[20:0];
        "d": west_data = value[7:0];
        "e": begin
          #30;
          test_scan_en = value[0];
          #30;
        end
        "s": begin
          west_data = value[7:0];
          #4;
          $fdisplay(strobe_file, "%02h", east_data);
          strobe_count++;
          #1;
          core_clk = 1'b1;
          #12.5;
          core_clk = 1'b0;
          #12.5;
          core_clk = 1'b1;
          #12.5;
          core_clk = 1'b0;
          #7.5;
        end
        "p": begin
          #4;
          $fdisplay(strobe_file, "%02h", east_data);
          strobe_count++;
          #1;
        end
        "c": begin
          core_clk = 1'b1;
          #12.5;
          core_clk = 1'b0;
          #12.5;
        end
        default: $fatal(1, "unknown command %s", operation);
      endcase
    end
    $fdisplay(strobe_file, "end %0d", strobe_count);
    $fclose(strobe_file);
    $finish;
  end
endmodule
