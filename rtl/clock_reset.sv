// Clock hub, stagger and east dividers, test clock muxes and reset generation
module clock_reset (
  input  logic       core_clk,
  input  logic       west_clk_pad,
  input  logic       spi_sclk_pad,
  input  logic       rst_n,
  input  logic       spi_cs_n,
  input  logic       scan_mode,
  input  logic       shift_mode,
  input  logic       test_bist_en,
  input  logic       bist_running,
  input  logic       link_reset,
  input  logic       event_reset,
  output logic [3:0] clk_group,
  output logic       west_clk,
  output logic       spi_sclk,
  output logic       east_clk_div,
  output logic       east_clk_data,
  output logic       core_rst_n,
  output logic       event_rst_n,
  output logic       link_core_rst_n,
  output logic       west_rst_n,
  output logic       spi_shift_rst_n,
  output logic       spi_hold_rst_n,
  output logic       bist_request,
  output logic       event_path_in_reset,
  output logic       link_in_reset
);

  // Inverted core clock for the odd shift gates and the east data divider
  logic core_clk_n;

  clock_inv u_inv_core (
    .clk(core_clk),
    .clk_n(core_clk_n)
  );

  // Stagger divider: held in reset outside shift, so group 0 shifts first
  logic stagger_phase;

  always_ff @(posedge core_clk or negedge shift_mode) begin
    if (!shift_mode) begin
      stagger_phase <= 1'b0;
    end else begin
      stagger_phase <= !stagger_phase;
    end
  end

  // Shift clock gates: pulses at 0, 12.5, 25 and 37.5 ns of a 50 ns shift cycle
  logic       enable_even_phase;
  logic       enable_odd_phase;
  logic [3:0] shift_clk;

  assign enable_even_phase = shift_mode & !stagger_phase;
  assign enable_odd_phase = shift_mode & stagger_phase;

  clock_gate u_gate_shift0 (
    .clk(core_clk),
    .enable(enable_even_phase),
    .test_enable(1'b0),
    .gated_clk(shift_clk[0])
  );

  clock_gate u_gate_shift1 (
    .clk(core_clk_n),
    .enable(enable_odd_phase),
    .test_enable(1'b0),
    .gated_clk(shift_clk[1])
  );

  clock_gate u_gate_shift2 (
    .clk(core_clk),
    .enable(enable_odd_phase),
    .test_enable(1'b0),
    .gated_clk(shift_clk[2])
  );

  clock_gate u_gate_shift3 (
    .clk(core_clk_n),
    .enable(enable_even_phase),
    .test_enable(1'b0),
    .gated_clk(shift_clk[3])
  );

  // Group muxes: core_clk except in shift
  clock_mux u_mux_group0 (
    .clk_0(core_clk),
    .clk_1(shift_clk[0]),
    .select(shift_mode),
    .clk_out(clk_group[0])
  );

  clock_mux u_mux_group1 (
    .clk_0(core_clk),
    .clk_1(shift_clk[1]),
    .select(shift_mode),
    .clk_out(clk_group[1])
  );

  clock_mux u_mux_group2 (
    .clk_0(core_clk),
    .clk_1(shift_clk[2]),
    .select(shift_mode),
    .clk_out(clk_group[2])
  );

  clock_mux u_mux_group3 (
    .clk_0(core_clk),
    .clk_1(shift_clk[3]),
    .select(shift_mode),
    .clk_out(clk_group[3])
  );

  // Shift pulse order
  // Sampled at a core_clk edge, clk_group shows the group that pulsed in the
  // half period just ended. The tester enters shift with core_clk stopped low,
  // so we expect no pulse before the first rising edge, then one group per half
  // period in the order 0, 1, 2, 3, which puts the pulses 12.5 ns apart in the
  // 50 ns shift cycle. High halves carry groups 0 and 2, low halves 1 and 3.
  shift_pulse_high: assert property (@(negedge core_clk) disable iff (!shift_mode)
      clk_group == (!$past(shift_mode) ? 4'b0001 : ($past(clk_group) == 4'b0001) ? 4'b0100 : 4'b0001))
    else $error("shift: group clocks %b in a high half period, expected group 0 first, then 2 and 0 in turn", $sampled(clk_group));

  shift_pulse_low: assert property (@(posedge core_clk) disable iff (!shift_mode)
      clk_group == (!$past(shift_mode) ? 4'b0000 : ($past(clk_group) == 4'b0010) ? 4'b1000 : 4'b0010))
    else $error("shift: group clocks %b in a low half period, expected none first, then 1 and 3 in turn", $sampled(clk_group));

  // Test muxes of the west and SPI clocks
  clock_mux u_mux_west (
    .clk_0(west_clk_pad),
    .clk_1(clk_group[1]),
    .select(scan_mode),
    .clk_out(west_clk)
  );

  clock_mux u_mux_spi (
    .clk_0(spi_sclk_pad),
    .clk_1(clk_group[0]),
    .select(scan_mode),
    .clk_out(spi_sclk)
  );

  // Chip reset: synchronized release on core_clk, straight from rst_n in test mode
  logic core_rst_sync_n;

  reset_sync u_reset_sync_core (
    .clk(core_clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_rst_sync_n)
  );

  assign core_rst_n = scan_mode ? rst_n : core_rst_sync_n;

  // East dividers: core_clk / 2 on the rising edge, sampled on the falling edge
  logic east_div;
  logic east_data_div;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_div <= 1'b0;
    end else begin
      east_div <= !east_div;
    end
  end

  always_ff @(posedge core_clk_n or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_data_div <= 1'b0;
    end else begin
      east_data_div <= east_div;
    end
  end

  clock_mux u_mux_east_div (
    .clk_0(east_div),
    .clk_1(clk_group[3]),
    .select(scan_mode),
    .clk_out(east_clk_div)
  );

  clock_mux u_mux_east_data (
    .clk_0(east_data_div),
    .clk_1(clk_group[3]),
    .select(scan_mode),
    .clk_out(east_clk_data)
  );

  // BIST request synchronizer
  sync_2ff u_sync_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(test_bist_en),
    .data_out(bist_request)
  );

  // Event-path reset from CONTROL.EVENT_RESET, a BIST request or a BIST run
  // A run goes on to its end when test_bist_en falls early, and the column
  // FIFOs share the SRAMs with it, so the reset lasts until the run is over.
  logic bist_hold;
  logic event_reset_q;

  assign bist_hold = bist_request | bist_running;

  always_ff @(posedge clk_group[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_reset_q <= 1'b0;
    end else begin
      event_reset_q <= !(event_reset | bist_hold);
    end
  end

  assign event_rst_n = scan_mode ? rst_n : event_reset_q;

  // Link reset: CONTROL.LINK_RESET or the event-path reset, released together with it
  logic link_reset_q;

  always_ff @(posedge clk_group[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_reset_q <= 1'b0;
    end else begin
      link_reset_q <= !(link_reset | event_reset | bist_hold);
    end
  end

  assign link_core_rst_n = scan_mode ? rst_n : link_reset_q;

  // West side of the link: released two west_clk edges after the core side
  logic west_async_rst_n;
  logic west_rst_sync_n;

  assign west_async_rst_n = rst_n & link_reset_q;

  reset_sync u_reset_sync_west (
    .clk(west_clk),
    .async_rst_n(west_async_rst_n),
    .sync_rst_n(west_rst_sync_n)
  );

  assign west_rst_n = scan_mode ? rst_n : west_rst_sync_n;

  // SPI resets: shift logic also while spi_cs_n is high, held registers by the chip reset only
  // A transfer that the chip reset cuts must be lost whole, so the cut flag is
  // set at any core_clk edge that sees rst_n low while spi_cs_n is low, and
  // spi_cs_n high clears it. The shift logic then waits for the next fall of
  // spi_cs_n. A transfer that starts right after rst_n rises is not cut.
  logic spi_cut_rst_n;
  logic spi_cut;

  assign spi_cut_rst_n = scan_mode ? rst_n : !spi_cs_n;

  always_ff @(posedge clk_group[0] or negedge spi_cut_rst_n) begin
    if (!spi_cut_rst_n) begin
      spi_cut <= 1'b0;
    end else begin
      spi_cut <= spi_cut | !rst_n;
    end
  end

  assign spi_shift_rst_n = scan_mode ? rst_n : (rst_n & !spi_cs_n & !spi_cut);
  assign spi_hold_rst_n = rst_n;

  // Status
  assign event_path_in_reset = !event_rst_n;
  assign link_in_reset = !link_core_rst_n;

endmodule
