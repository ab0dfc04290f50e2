// Bluffton-EOC core: clocks and resets, the event path, SPI registers and BIST
module bluffton_core #(
  parameter int LB_DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        west_clk,
  input  logic        west_frame,
  input  logic [7:0]  west_data,
  output logic        east_clk,
  output logic        east_frame,
  output logic [7:0]  east_data,
  input  logic        east_busy,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_bist_en,
  output logic        test_bist_done,
  output logic        test_bist_fail,
  input  logic [15:0] test_spare
);

  import bluffton_pkg::*;

  // Test pins
  logic       scan_mode;
  logic       shift_mode;
  logic       clock_gate_test_enable;
  logic [7:0] east_data_functional;

  test_ctrl u_test_ctrl (
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .scan_mode(scan_mode),
    .shift_mode(shift_mode),
    .clock_gate_test_enable(clock_gate_test_enable),
    .east_data_functional(east_data_functional),
    .east_data_out(east_data)
  );

  // Clocks and resets
  logic [3:0] clk_group;
  logic       west_clk_tree;
  logic       spi_sclk_tree;
  logic       east_clk_div;
  logic       east_clk_data;
  logic       core_rst_n;
  logic       event_rst_n;
  logic       link_core_rst_n;
  logic       west_rst_n;
  logic       spi_shift_rst_n;
  logic       spi_hold_rst_n;
  logic       bist_request;
  logic       bist_running;
  logic       event_path_in_reset;
  logic       link_in_reset;
  logic       link_reset;
  logic       event_reset;

  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .west_clk_pad(west_clk),
    .spi_sclk_pad(spi_sclk),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .scan_mode(scan_mode),
    .shift_mode(shift_mode),
    .test_bist_en(test_bist_en),
    .bist_running(bist_running),
    .link_reset(link_reset),
    .event_reset(event_reset),
    .clk_group(clk_group),
    .west_clk(west_clk_tree),
    .spi_sclk(spi_sclk_tree),
    .east_clk_div(east_clk_div),
    .east_clk_data(east_clk_data),
    .core_rst_n(core_rst_n),
    .event_rst_n(event_rst_n),
    .link_core_rst_n(link_core_rst_n),
    .west_rst_n(west_rst_n),
    .spi_shift_rst_n(spi_shift_rst_n),
    .spi_hold_rst_n(spi_hold_rst_n),
    .bist_request(bist_request),
    .event_path_in_reset(event_path_in_reset),
    .link_in_reset(link_in_reset)
  );

  assign east_clk = east_clk_div;

  // Other core logic starts on group 0 and is moved to its quadrant's group by the flow
  logic hub_clk;

  assign hub_clk = clk_group[0];

  // West link
  logic        west_write_valid;
  logic [32:0] west_write_word;
  logic        west_fifo_full;
  logic        west_fifo_read;
  logic [32:0] west_fifo_word;
  logic        west_fifo_empty;

  west_rx u_west_rx (
    .clk(west_clk_tree),
    .rst_n(west_rst_n),
    .west_data(west_data),
    .west_frame(west_frame),
    .write_valid(west_write_valid),
    .write_word(west_write_word),
    .fifo_full(west_fifo_full)
  );

  west_fifo u_west_fifo (
    .write_clk(west_clk_tree),
    .write_rst_n(west_rst_n),
    .write_valid(west_write_valid),
    .write_word(west_write_word),
    .full(west_fifo_full),
    .read_clk(hub_clk),
    .read_rst_n(link_core_rst_n),
    .read_enable(west_fifo_read),
    .read_word(west_fifo_word),
    .empty(west_fifo_empty)
  );

  // Decode
  logic [15:0] crossing_step;
  logic        hit_valid;
  logic [2:0]  hit_column;
  logic [1:0]  hit_region;
  logic [7:0]  hit_tag;
  logic [15:0] hit_tot;
  logic        trigger_valid;
  logic [7:0]  trigger_tag;
  logic [7:0]  now_tag;
  logic        now_locked;
  logic        count_hit;
  logic        count_malformed;
  logic        count_cut;

  word_decode u_word_decode (
    .clk(hub_clk),
    .rst_n(event_rst_n),
    .fifo_empty(west_fifo_empty),
    .fifo_word(west_fifo_word),
    .fifo_read(west_fifo_read),
    .crossing_step(crossing_step),
    .hit_valid(hit_valid),
    .hit_column(hit_column),
    .hit_region(hit_region),
    .hit_tag(hit_tag),
    .hit_tot(hit_tot),
    .trigger_valid(trigger_valid),
    .trigger_tag(trigger_tag),
    .now_tag(now_tag),
    .now_locked(now_locked),
    .count_hit(count_hit),
    .count_malformed(count_malformed),
    .count_cut(count_cut)
  );

  // Hit broadcast
  logic [COLUMNS-1:0]        column_hit_valid;
  logic [COLUMNS-1:0][1:0]   column_hit_region;
  logic [COLUMNS-1:0][7:0]   column_hit_tag;
  logic [COLUMNS-1:0][15:0]  column_hit_tot;

  hit_bcast u_hit_bcast (
    .clk(hub_clk),
    .rst_n(event_rst_n),
    .hit_valid(hit_valid),
    .hit_column(hit_column),
    .hit_region(hit_region),
    .hit_tag(hit_tag),
    .hit_tot(hit_tot),
    .column_hit_valid(column_hit_valid),
    .column_hit_region(column_hit_region),
    .column_hit_tag(column_hit_tag),
    .column_hit_tot(column_hit_tot)
  );

  // Trigger queue and broadcast
  logic [COLUMNS-1:0]      column_done_phase;
  logic                    queue_valid;
  logic [7:0]              queue_number;
  logic [7:0]              queue_tag;
  logic                    queue_stale;
  logic                    queue_phase;
  logic [4:0]              outstanding;
  logic [7:0]              next_number;
  logic                    count_trigger;
  logic                    count_trigger_drop;

  trig_queue u_trig_queue (
    .clk(hub_clk),
    .rst_n(event_rst_n),
    .trigger_valid(trigger_valid),
    .trigger_tag(trigger_tag),
    .now_tag(now_tag),
    .column_done_phase(column_done_phase),
    .head_valid(queue_valid),
    .head_number(queue_number),
    .head_tag(queue_tag),
    .head_stale(queue_stale),
    .head_phase(queue_phase),
    .outstanding(outstanding),
    .next_number(next_number),
    .count_trigger(count_trigger),
    .count_trigger_drop(count_trigger_drop)
  );

  logic [COLUMNS-1:0]      column_trigger_valid;
  logic [COLUMNS-1:0][7:0] column_trigger_number;
  logic [COLUMNS-1:0][7:0] column_trigger_tag;
  logic [COLUMNS-1:0]      column_trigger_stale;
  logic [COLUMNS-1:0]      column_trigger_phase;
  logic [COLUMNS-1:0][7:0] column_now_tag;
  logic [COLUMNS-1:0]      column_now_locked;

  trig_bcast u_trig_bcast (
    .clk(hub_clk),
    .rst_n(event_rst_n),
    .head_valid(queue_valid),
    .head_number(queue_number),
    .head_tag(queue_tag),
    .head_stale(queue_stale),
    .head_phase(queue_phase),
    .now_tag(now_tag),
    .now_locked(now_locked),
    .column_trigger_valid(column_trigger_valid),
    .column_trigger_number(column_trigger_number),
    .column_trigger_tag(column_trigger_tag),
    .column_trigger_stale(column_trigger_stale),
    .column_trigger_phase(column_trigger_phase),
    .column_now_tag(column_now_tag),
    .column_now_locked(column_now_locked)
  );

  // Columns
  logic [6:0]               window;
  logic [COLUMNS-1:0]       count_hit_lost;
  logic [COLUMNS-1:0]       count_hit_refused;
  logic [COLUMNS-1:0]       head_valid;
  logic [COLUMNS-1:0][31:0] head_word;
  logic [COLUMNS-1:0]       fifo_empty;
  logic [COLUMNS-1:0]       pop;
  logic                     bist_enable;
  logic                     bist_memory_enable;
  logic                     bist_write_enable;
  logic                     bist_read_enable;
  logic [8:0]               bist_address;
  logic [31:0]              bist_write_data;
  logic [COLUMNS-1:0][31:0] sram_read_data;

  for (genvar index = 0; index < COLUMNS; index++) begin : g_column
    column #(
      .LB_DEPTH(LB_DEPTH)
    ) u_column (
      .clk(clk_group[index / 2]),
      .rst_n(event_rst_n),
      .test_enable(clock_gate_test_enable),
      .hit_valid(column_hit_valid[index]),
      .hit_region(column_hit_region[index]),
      .hit_tag(column_hit_tag[index]),
      .hit_tot(column_hit_tot[index]),
      .trigger_valid(column_trigger_valid[index]),
      .trigger_number(column_trigger_number[index]),
      .trigger_tag(column_trigger_tag[index]),
      .trigger_stale(column_trigger_stale[index]),
      .trigger_phase(column_trigger_phase[index]),
      .now_tag(column_now_tag[index]),
      .now_locked(column_now_locked[index]),
      .window(window),
      .done_phase(column_done_phase[index]),
      .count_hit_lost(count_hit_lost[index]),
      .count_hit_refused(count_hit_refused[index]),
      .head_valid(head_valid[index]),
      .head_word(head_word[index]),
      .fifo_empty(fifo_empty[index]),
      .pop(pop[index]),
      .bist_enable(bist_enable),
      .bist_memory_enable(bist_memory_enable),
      .bist_write_enable(bist_write_enable),
      .bist_read_enable(bist_read_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .sram_read_data(sram_read_data[index])
    );
  end

  // Builder and east link
  logic        east_word_valid;
  logic [31:0] east_word;
  logic        east_word_taken_toggle;
  logic        count_event;
  logic        east_busy_sync;

  builder u_builder (
    .clk(hub_clk),
    .rst_n(event_rst_n),
    .head_valid(head_valid),
    .head_word(head_word),
    .fifo_empty(fifo_empty),
    .pop(pop),
    .queue_valid(queue_valid),
    .queue_number(queue_number),
    .queue_tag(queue_tag),
    .word_valid(east_word_valid),
    .word(east_word),
    .word_taken_toggle(east_word_taken_toggle),
    .count_event(count_event)
  );

  sync_2ff u_sync_east_busy (
    .clk(hub_clk),
    .rst_n(core_rst_n),
    .data_in(east_busy),
    .data_out(east_busy_sync)
  );

  east_tx u_east_tx (
    .clk_div(east_clk_div),
    .clk_data(east_clk_data),
    .rst_n(event_rst_n),
    .busy(east_busy_sync),
    .word_valid(east_word_valid),
    .word(east_word),
    .word_taken_toggle(east_word_taken_toggle),
    .east_data(east_data_functional),
    .east_frame(east_frame)
  );

  // SPI and registers
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [15:0] request_data;
  logic [15:0] read_data;
  logic        bist_done;
  logic        bist_fail;
  logic [COLUMNS-1:0] bist_fail_bits;

  spi_slave u_spi_slave (
    .sclk(spi_sclk_tree),
    .shift_rst_n(spi_shift_rst_n),
    .hold_rst_n(spi_hold_rst_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_data(read_data)
  );

  csr u_csr (
    .clk(hub_clk),
    .rst_n(core_rst_n),
    .event_rst_n(event_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .read_data(read_data),
    .link_reset(link_reset),
    .event_reset(event_reset),
    .window(window),
    .crossing_step(crossing_step),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_running(bist_running),
    .bist_fail_bits(bist_fail_bits),
    .event_path_in_reset(event_path_in_reset),
    .link_in_reset(link_in_reset),
    .east_busy_sync(east_busy_sync),
    .spare(test_spare),
    .outstanding(outstanding),
    .next_number(next_number),
    .count_trigger(count_trigger),
    .count_trigger_drop(count_trigger_drop),
    .count_malformed(count_malformed),
    .count_cut(count_cut),
    .count_hit_lost(count_hit_lost),
    .count_hit_refused(count_hit_refused),
    .count_event(count_event),
    .count_hit(count_hit)
  );

  // Memory BIST
  mbist u_mbist (
    .clk(hub_clk),
    .rst_n(core_rst_n),
    .request(bist_request),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write_enable(bist_write_enable),
    .bist_read_enable(bist_read_enable),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .sram_read_data(sram_read_data),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .fail_bits(bist_fail_bits)
  );

  // Port registers for the BIST results. Each drives only its output pad, so it stands next to the pad and the
  // levels reach the pins within one core period at the slow corner with 10 pF on the pad.
  always_ff @(posedge hub_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      test_bist_done <= bist_done;
      test_bist_fail <= bist_fail;
    end
  end

endmodule
