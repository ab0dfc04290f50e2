`timescale 1ns/1ps
// Top-level testbench of Bluffton-EOC: pads only, checked against bluffton_model_pkg
module bluffton_tb;
  import bluffton_model_pkg::*;

  // register map
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_WINDOW = 8'h02;
  localparam int REG_CROSSING_STEP = 8'h03;
  localparam int REG_STATUS = 8'h04;
  localparam int REG_BIST_FAIL = 8'h05;
  localparam int REG_SPARE = 8'h06;
  localparam int REG_QUEUE = 8'h07;
  localparam int REG_TRIGGER_COUNT = 8'h08;
  localparam int REG_TRIGGER_DROP_COUNT = 8'h09;
  localparam int REG_MALFORMED_COUNT = 8'h0A;
  localparam int REG_CUT_COUNT = 8'h0B;
  localparam int REG_HIT_LOST_COUNT = 8'h0C;
  localparam int REG_HIT_REFUSED_COUNT = 8'h0D;
  localparam int REG_EVENT_COUNT = 8'h0E;
  localparam int REG_HIT_COUNT = 8'h0F;

  localparam real WEST_HALF = 5.0;
  localparam real WEST_PHASE = 3.31;
  localparam real SPI_PERIOD = 100.0;
  localparam real CHIP_RESET_NS = 100.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic west_clk = 1'b0;
  logic west_frame = 1'b0;
  logic [7:0] west_data = 8'h00;
  wire east_clk;
  wire east_frame;
  wire [7:0] east_data;
  logic east_busy = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_bist_en = 1'b0;
  wire test_bist_done;
  wire test_bist_fail;
  logic [15:0] test_spare = 16'h0000;

  bluffton_chip dut (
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

  string test_list = "workload";
  string tests[$];
  string test_name = "workload";
  int seed = 1;
  real period = 8.474;
  real core_half = 4.237;
  bit core_run = 1'b1;
  int errors = 0;
  bluffton_model model;

  // clocks
  // The tester's shift run starts with core_clk stopped low, before its first edge.
  initial begin
    if ($test$plusargs("test=shift_load")) core_run = 1'b0;
    forever begin
      if (!core_run) wait (core_run);
      #(core_half) core_clk = 1'b1;
      #(core_half) core_clk = 1'b0;
    end
  end

  initial begin
    #(WEST_PHASE);
    forever #(WEST_HALF) west_clk = ~west_clk;
  end

  task automatic fail(string text);
    errors++;
    $display("BENCH ERROR @%0t [%s]: %s", $realtime, test_name, text);
  endtask

  // crossing counter of the front end
  real cross_t0 = 0.0;
  real cross_period = 25.0;

  function automatic int crossing();
    return $rtoi(($realtime - cross_t0) / cross_period);
  endfunction

  function automatic void restart_crossings();
    cross_t0 = $realtime;
  endfunction

  function automatic void set_crossing(int value);
    cross_t0 = $realtime - value * cross_period;
  endfunction

  // west link driver
  int hit_serial = 0;
  int last_hit_tag = 0;
  int west_words = 0;
  real west_first_t = 0.0;
  real west_last_t = 0.0;

  // reset windows in which words are lost (never) or may be lost at the edges (maybe)
  real never_lo[$];
  real never_hi[$];
  real maybe_lo[$];
  real maybe_hi[$];

  function automatic sent_t classify(real t_first, real t_last);
    foreach (never_lo[i])
      if (t_last >= never_lo[i] && t_first <= never_hi[i]) return SENT_NEVER;
    foreach (maybe_lo[i])
      if (t_last >= maybe_lo[i] && t_first <= maybe_hi[i]) return SENT_MAYBE;
    return SENT_SURE;
  endfunction

  task automatic west_byte(logic frame, logic [7:0] value, output real t);
    @(negedge west_clk);
    west_frame = frame;
    west_data = value;
    @(posedge west_clk);
    t = $realtime;
  endtask

  task automatic west_word(logic [31:0] word, output real t_first, output real t_last);
    real t;
    for (int b = 3; b >= 0; b--) begin
      west_byte(b == 3, word[b*8 +: 8], t);
      if (b == 3) t_first = t;
    end
    t_last = t;
    west_words++;
    if (west_words == 1) west_first_t = t_first;
    west_last_t = t_last;
  endtask

  // idle slots of four west cycles with random bytes and no frame
  task automatic west_idle(int slots);
    real t;
    for (int i = 0; i < slots * 4; i++)
      west_byte(1'b0, 8'($urandom), t);
  endtask

  task automatic send_hit(int column, int region, int tag);
    real t_first;
    real t_last;
    int tot;
    sent_t sent;
    tot = hit_serial & 16'hffff;
    hit_serial++;
    last_hit_tag = tag & 255;
    west_word({2'b01, 3'(column), 2'(region), 1'b0, 8'(tag), 16'(tot)}, t_first, t_last);
    sent = classify(t_first, t_last);
    void'(model.push_hit(column, region, tag, tot, t_first, t_last, sent));
  endtask

  task automatic send_trigger(int tag, output int number);
    real t_first;
    real t_last;
    west_word({2'b10, 6'($urandom), 8'(tag), 16'($urandom)}, t_first, t_last);
    if (classify(t_first, t_last) != SENT_SURE)
      fail("bench sent a trigger across a reset edge");
    number = model.push_trigger(tag, t_first, t_last);
    last_trigger_t = t_last;
  endtask

  real last_trigger_t = 0.0;

  task automatic send_malformed(int kind, int tag);
    real t_first;
    real t_last;
    if (kind == 0)
      west_word({2'b11, 6'($urandom), 8'(tag), 16'($urandom)}, t_first, t_last);
    else
      west_word({2'b01, 3'($urandom), 2'($urandom), 1'b1, 8'(tag), 16'($urandom)}, t_first, t_last);
    model.push_malformed(classify(t_first, t_last));
  endtask

  task automatic send_idle_word();
    real t_first;
    real t_last;
    west_word({2'b00, 30'($urandom)}, t_first, t_last);
  endtask

  // a word cut by the frame strobe of the next one after bytes bytes
  task automatic send_cut(logic [31:0] word, int bytes);
    real t;
    real t_first;
    for (int b = 0; b < bytes; b++) begin
      west_byte(b == 0, word[(3-b)*8 +: 8], t);
      if (b == 0) t_first = t;
    end
    model.push_cut(classify(t_first, t));
  endtask

  // SPI master, mode 0 at 10 MHz
  bit spi_check_miso = 1'b1;
  real spi_edge8 = 0.0;
  real spi_edge24 = 0.0;

  task automatic spi_transfer(bit read, int address, int data, output int result, input int cut = 0);
    int bits;
    logic [24:0] out;
    int value;
    logic v1;
    logic v2;
    logic v3;
    real t0;
    bits = read ? 25 : 24;
    out = read ? {1'b1, 7'(address), 17'h0} : {1'b0, 7'(address), 16'(data), 1'b0};
    value = 0;
    result = -1;
    spi_cs_n = 1'b0;
    t0 = $realtime;
    spi_mosi = out[24];
    #1;
    if (spi_check_miso && spi_miso !== 1'b0) fail($sformatf("spi_miso %b after spi_cs_n fell", spi_miso));
    #(SPI_PERIOD / 2 - 1);
    for (int e = 1; e <= bits; e++) begin
      real delay;
      spi_sclk = 1'b1;
      if (e == 8) spi_edge8 = $realtime;
      if (e == 24) spi_edge24 = $realtime;
      #1;
      v1 = spi_miso;
      #(SPI_PERIOD / 2 - 1);
      spi_sclk = 1'b0;
      if (cut != 0 && e == cut) begin
        #(SPI_PERIOD / 4);
        spi_cs_n = 1'b1;
        #5;
        if (spi_check_miso && spi_miso !== 1'b0) fail("spi_miso not low after spi_cs_n rose");
        #(SPI_PERIOD - 5);
        return;
      end
      delay = 6.0 + ($urandom % 36);
      #5;
      v2 = spi_miso;
      #(delay - 5);
      if (e < bits) spi_mosi = out[24 - e];
      #(SPI_PERIOD / 2 - delay - 1);
      v3 = spi_miso;
      #1;
      if (spi_check_miso) begin
        if (v1 !== v2 || v2 !== v3)
          fail($sformatf("spi_miso changed between rising edges after edge %0d (%b %b %b)", e, v1, v2, v3));
        if ((!read || e < 9) && v2 !== 1'b0)
          fail($sformatf("spi_miso %b header_count the first data bit (edge %0d)", v2, e));
      end
      if (read && e >= 9 && e <= 24) value = (value << 1) | ((v2 === 1'b1) ? 1 : 0);
    end
    #(SPI_PERIOD / 4);
    spi_cs_n = 1'b1;
    #5;
    if (spi_check_miso && spi_miso !== 1'b0) fail("spi_miso not low while spi_cs_n is high");
    #(SPI_PERIOD - 5);
    result = value;
    if (read && spi_check_miso && spi_miso_x(v2)) fail("spi_miso unknown during a read");
    if (!read) model.register_write(address, data & 16'hffff, spi_edge24);
  endtask

  function automatic bit spi_miso_x(logic v);
    return v === 1'bx || v === 1'bz;
  endfunction

  task automatic spi_write(int address, int data);
    int unused;
    spi_transfer(1'b0, address, data, unused);
    if (address >= REG_TRIGGER_COUNT && address <= REG_HIT_COUNT) model.clear_counter(address);
  endtask

  // Every STATUS read compares bit 5 with the model, which knows it except near a busy edge, a STATUS write or
  // a reset edge. Only there is the bit left out.
  int status_reads = 0;
  int status_open = 0;

  task automatic spi_read(int address, output int value);
    int expected;
    spi_transfer(1'b1, address, 0, value);
    if (address == REG_STATUS) begin
      expected = model.busy_seen_expect(spi_edge8, spi_edge8 + 7.0 * period);
      status_reads++;
      if (expected < 0) status_open++;
      if (expected >= 0 && value[5] != expected)
        fail($sformatf("STATUS %04h: BUSY_SEEN %0d, the model expects %0d", value, value[5], expected));
    end
  endtask

  task automatic expect_reg(int address, int expected, string name);
    int value;
    spi_read(address, value);
    if (value != expected) fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  task automatic expect_counter(int address, string name);
    int value;
    spi_read(address, value);
    model.check_counter(address, value, name);
  endtask

  task automatic check_all_counters();
    model.settle($realtime);
    expect_counter(REG_TRIGGER_COUNT, "TRIGGER_COUNT");
    expect_counter(REG_TRIGGER_DROP_COUNT, "TRIGGER_DROP_COUNT");
    expect_counter(REG_MALFORMED_COUNT, "MALFORMED_COUNT");
    expect_counter(REG_CUT_COUNT, "CUT_COUNT");
    expect_counter(REG_HIT_LOST_COUNT, "HIT_LOST_COUNT");
    expect_counter(REG_HIT_REFUSED_COUNT, "HIT_REFUSED_COUNT");
    expect_counter(REG_EVENT_COUNT, "EVENT_COUNT");
    expect_counter(REG_HIT_COUNT, "HIT_COUNT");
  endtask

  // east link monitor
  bit mon_on = 1'b0;
  bit hold_low = 1'b0;
  real discard_until = 0.0;
  logic [31:0] mon_word = 32'h0;
  int mon_bytes = 0;
  real mon_t0 = 0.0;
  logic [31:0] ev_words[$];
  real ev_times[$];
  int headers_seen = 0;
  int trailers_seen = 0;
  int east_words_seen = 0;
  logic [31:0] last_trailer = 32'h0;
  int last_event_hits = 0;
  real last_header_t = 0.0;
  real last_east_t = 0.0;
  bit busy_watch = 1'b0;
  real busy_rise_t = 0.0;
  int bytes_after_busy = 0;
  int max_bytes_after_busy = 0;
  int events_dropped_partial = 0;
  logic [31:0] east_log[$];

  task automatic east_word(logic [31:0] word, real t);
    east_words_seen++;
    east_log.push_back(word);
    last_east_t = t;
    case (word[31:30])
      2'b10: begin
        if (ev_words.size() != 0) fail($sformatf("header %08h header_count the trailer of the event in progress", word));
        ev_words.delete();
        ev_times.delete();
        ev_words.push_back(word);
        ev_times.push_back(t);
        headers_seen++;
        last_header_t = t;
      end
      2'b01: begin
        if (ev_words.size() == 0) fail($sformatf("hit %08h outside an event", word));
        else begin
          ev_words.push_back(word);
          ev_times.push_back(t);
        end
      end
      2'b11: begin
        if (ev_words.size() == 0) fail($sformatf("trailer %08h without a header", word));
        else begin
          ev_words.push_back(word);
          ev_times.push_back(t);
          model.check_event(ev_words, ev_times);
          last_trailer = word;
          last_event_hits = ev_words.size() - 2;
          trailers_seen++;
        end
        ev_words.delete();
        ev_times.delete();
      end
      default: fail($sformatf("east word %08h has type 00", word));
    endcase
  endtask

  always @(posedge east_clk) begin
    if (mon_on) begin
      if ($realtime < discard_until) begin
        if (ev_words.size() != 0) events_dropped_partial++;
        mon_bytes = 0;
        ev_words.delete();
        ev_times.delete();
      end else if (hold_low) begin
        if (east_frame !== 1'b0 || east_data !== 8'h00)
          fail($sformatf("east_frame %b east_data %02h while the event path is in reset", east_frame, east_data));
      end else begin
        bit is_byte;
        is_byte = 1'b0;
        if (mon_bytes == 0) begin
          if (east_frame === 1'b1) begin
            mon_word = {24'h0, east_data};
            mon_bytes = 1;
            mon_t0 = $realtime;
            is_byte = 1'b1;
          end else if (east_frame !== 1'b0 || east_data !== 8'h00)
            fail($sformatf("east_frame %b east_data %02h with no word to send", east_frame, east_data));
        end else begin
          if (east_frame !== 1'b0) fail($sformatf("east_frame %b in byte %0d of a word", east_frame, mon_bytes));
          mon_word = {mon_word[23:0], east_data};
          mon_bytes++;
          is_byte = 1'b1;
          if (mon_bytes == 4) begin
            mon_bytes = 0;
            east_word(mon_word, mon_t0);
          end
        end
        if (is_byte && busy_watch && east_busy && $realtime > busy_rise_t) begin
          bytes_after_busy++;
          if (bytes_after_busy > max_bytes_after_busy) max_bytes_after_busy = bytes_after_busy;
        end
      end
    end
  end

  // ports while rst_n holds the chip
  always @(negedge rst_n) begin
    if (mon_on && !test_mode) begin
      #20;
      while (!rst_n && !test_mode) begin
        if (east_clk !== 1'b0 || east_frame !== 1'b0 || east_data !== 8'h00 || spi_miso !== 1'b0 || test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
          fail($sformatf("outputs not low in chip reset: east_clk %b east_frame %b east_data %02h spi_miso %b bist %b%b",
                         east_clk, east_frame, east_data, spi_miso, test_bist_done, test_bist_fail));
        #(period);
      end
    end
  end

  // BIST results are timed as two-cycle paths to the pins, so neither may change in two consecutive core cycles
  logic [1:0] bist_results_last = 2'b00;
  int bist_results_age = 2;
  always @(posedge core_clk) begin
    if (mon_on && !test_mode && rst_n) begin
      if ({test_bist_done, test_bist_fail} !== bist_results_last) begin
        if (bist_results_age < 2)
          fail($sformatf("BIST results changed in consecutive core cycles: done %b fail %b", test_bist_done, test_bist_fail));
        bist_results_age = 0;
      end else if (bist_results_age < 2) begin
        bist_results_age++;
      end
    end
    bist_results_last = {test_bist_done, test_bist_fail};
  end

  // BUSY_SEEN inputs of the model. A busy level that rises and falls between two core edges, at least SKEW clear
  // of both, is sampled by no edge. The level is compared with the last one passed on, because a fall and a rise
  // in one time step wake the block only once.
  real core_edge_t = 0.0;
  real busy_up_t = 0.0;
  real busy_up_edge = 0.0;
  bit busy_level = 1'b0;

  always @(posedge core_clk) core_edge_t = $realtime;

  always @(east_busy) begin
    if (model != null && east_busy === 1'b1 && !busy_level) begin
      busy_level = 1'b1;
      busy_up_t = $realtime;
      busy_up_edge = core_edge_t;
      model.busy_rise($realtime);
    end else if (model != null && east_busy !== 1'b1 && busy_level) begin
      busy_level = 1'b0;
      model.busy_fall($realtime, busy_up_t, core_edge_t == busy_up_edge && busy_up_t - core_edge_t >= SKEW &&
                      core_edge_t + 2.0 * core_half - $realtime >= SKEW);
    end
  end

  always @(rst_n) begin
    if (model != null && rst_n === 1'b0) model.chip_reset_fall($realtime);
    else if (model != null) model.chip_reset_rise($realtime);
  end

  always @(test_bist_en) if (model != null) model.bist_enable($realtime, test_bist_en);

  task automatic raise_busy();
    bytes_after_busy = 0;
    busy_rise_t = $realtime;
    east_busy = 1'b1;
    busy_watch = 1'b1;
  endtask

  task automatic drop_busy();
    if (busy_watch && bytes_after_busy > 5)
      fail($sformatf("%0d bytes left after east_busy rose at %0t", bytes_after_busy, busy_rise_t));
    busy_watch = 1'b0;
    east_busy = 1'b0;
  endtask

  // wait until the east link has been quiet for a while
  task automatic wait_drain(real quiet_ns, real limit_ns);
    real start;
    start = $realtime;
    forever begin
      #(quiet_ns);
      if ($realtime - last_east_t >= quiet_ns && mon_bytes == 0) break;
      if ($realtime - start > limit_ns) begin
        fail("east link did not drain");
        break;
      end
    end
  endtask

  // chip reset, with the margins at which west words may or may not be taken in
  // aligned puts the fall on a falling west_clk edge; without it rst_n falls at once
  task automatic chip_reset(real length, bit aligned = 1'b1);
    real t_fall;
    if (aligned) @(negedge west_clk);
    t_fall = $realtime;
    rst_n = 1'b0;
    never_lo.push_back(t_fall);
    never_hi.push_back(t_fall + length);
    maybe_lo.push_back(t_fall + length);
    maybe_hi.push_back(t_fall + length + 8 * period + 6 * 2 * WEST_HALF);
    discard_until = t_fall + 1.0;
    model.epoch_start(t_fall + length, 1'b1);
    #(length);
    rst_n = 1'b1;
    model.restart_clock($realtime + 2.0 * period);
    restart_crossings();
    discard_until = $realtime + 4.0 * period;
  endtask

  // register write that changes CONTROL; event-path and link reset edges follow the 24th clock
  task automatic write_control(int value, int previous);
    real t0;
    real a_lo;
    real a_hi;
    bit event_now;
    bit event_before;
    bit link_now;
    bit link_before;
    event_now = value[1];
    event_before = previous[1];
    link_now = value[0] | value[1];
    link_before = previous[0] | previous[1];
    t0 = $realtime + SPI_PERIOD / 2 + 23 * SPI_PERIOD;
    a_lo = t0 - 1.0 * period;
    a_hi = t0 + 14.0 * period + 8 * 2 * WEST_HALF;
    if (link_now && !link_before && event_now) begin
      never_lo.push_back(a_lo - 40.0);
      never_hi.push_back(NEVER);
    end else if (link_now && !link_before) begin
      maybe_lo.push_back(a_lo - 40.0);
      maybe_hi.push_back(a_hi);
      never_lo.push_back(a_hi);
      never_hi.push_back(NEVER);
    end
    if (!link_now && link_before) begin
      never_hi[never_hi.size() - 1] = a_lo;
      maybe_lo.push_back(a_lo);
      maybe_hi.push_back(a_hi);
    end
    if (event_now && !event_before) begin
      fork
        begin
          #(a_lo - $realtime);
          discard_until = a_hi + 4.0 * period;
          model.epoch_start(NEVER, 1'b0);
          #(a_hi + 5.0 * period - $realtime);
          hold_low = 1'b1;
        end
      join_none
    end
    if (!event_now && event_before) begin
      fork
        begin
          #(a_lo - $realtime);
          hold_low = 1'b0;
          discard_until = a_lo + 2.0 * period;
          #(a_hi - $realtime);
          model.restart_clock(a_lo + 4.0 * period);
          restart_crossings();
        end
      join_none
    end
    spi_write(REG_CONTROL, value);
  endtask

  task automatic write_window(int value);
    spi_write(REG_WINDOW, value);
    #(8 * period);
    model.set_window(value);
  endtask

  task automatic write_step(int value);
    spi_write(REG_CROSSING_STEP, value);
    #(8 * period);
    model.set_step(value);
  endtask

  // power-up: reset with clocks running, then the east monitor is judged
  task automatic power_up();
    rst_n = 1'b0;
    #(300);
    rst_n = 1'b1;
    model.restart_clock($realtime + 2.0 * period);
    restart_crossings();
    #(4 * period);
    mon_on = 1'b1;
  endtask

  // traffic shape: triggers with a latency in crossings, hits to region i of every 32 in turn, or hits to random
  // regions in a share of the other slots with malformed words in the rest
  int hit_region_next = 0;
  bit traffic_on = 1'b0;
  bit traffic_triggers = 1'b1;
  int traffic_latency = 12;
  int traffic_trigger_every = 25;
  int traffic_tag_offset = 0;
  int traffic_triggers_sent = 0;
  int traffic_numbers[$];
  bit traffic_random_regions = 1'b0;
  real traffic_hit_chance = 1.0;

  // rated occupancy of LB_DEPTH 4, hits per region per us
  localparam real RATED_OCCUPANCY = 0.19;

  task automatic traffic_slot(int slot);
    int tag;
    int number;
    tag = crossing() + traffic_tag_offset;
    if (traffic_triggers && slot % traffic_trigger_every == traffic_trigger_every - 1 && crossing() >= traffic_latency + 4) begin
      send_trigger(crossing() - traffic_latency, number);
      traffic_triggers_sent++;
      traffic_numbers.push_back(number);
    end else if (!traffic_random_regions) begin
      send_hit(hit_region_next % 8, (hit_region_next / 8) % 4, tag);
      hit_region_next = (hit_region_next + 1) % 32;
    end else if ($urandom % 1000000 < traffic_hit_chance * 1000000.0) begin
      send_hit($urandom % 8, $urandom % 4, tag);
    end else begin
      send_malformed(0, tag);
    end
  endtask

  task automatic traffic_run(int slots);
    for (int s = 0; s < slots; s++) traffic_slot(s);
  endtask

  // background traffic for the reset and BIST runs
  int background_slot = 0;

  task automatic background();
    while (traffic_on) begin
      traffic_slot(background_slot);
      background_slot++;
    end
  endtask

  // runs
  task automatic run_workload();
    int accepted;
    int hits;
    int triggers;
    int malformed;
    int lost;
    int slots;
    real occupancy;
    real slot_us;
    real window_ns;
    real words_per_kcycle;
    int first_word;

    // hit share of the slots without a trigger
    occupancy = RATED_OCCUPANCY;
    void'($value$plusargs("occupancy=%f", occupancy));
    slot_us = 8.0 * WEST_HALF / 1000.0;
    traffic_hit_chance = 32.0 * occupancy * slot_us * traffic_trigger_every / (traffic_trigger_every - 1);
    if (!(occupancy > 0.0) || traffic_hit_chance > 1.0) begin
      fail($sformatf("occupancy %0.3f hits per region per us is outside 0 to %0.3f", occupancy,
                     (traffic_trigger_every - 1) / (32.0 * slot_us * traffic_trigger_every)));
      return;
    end
    traffic_random_regions = 1'b1;

    power_up();
    #(200);
    slots = 750;
    first_word = west_words;
    traffic_run(slots);
    window_ns = west_last_t - west_first_t + 2 * WEST_HALF;
    west_idle(2);
    wait_drain(400.0, 20000.0);
    model.settle($realtime);
    traffic_random_regions = 1'b0;
    traffic_hit_chance = 1.0;

    // The malformed words fill the slots without a hit because the chip counts them and ignores idle words, so
    // every word of the window is counted.
    spi_read(REG_HIT_COUNT, hits);
    spi_read(REG_TRIGGER_COUNT, triggers);
    spi_read(REG_MALFORMED_COUNT, malformed);
    spi_read(REG_HIT_LOST_COUNT, lost);
    if (hits < 0 || triggers < 0 || malformed < 0 || lost < 0)
      fail($sformatf("a counter read did not complete (HIT_COUNT %0d, TRIGGER_COUNT %0d, MALFORMED_COUNT %0d, HIT_LOST_COUNT %0d)",
                     hits, triggers, malformed, lost));
    accepted = hits + triggers + malformed;
    if (accepted > west_words - first_word) accepted = west_words - first_word;
    words_per_kcycle = accepted * 1000.0 * period / window_ns;
    check_all_counters();
    if (model.events_checked != traffic_triggers_sent)
      fail($sformatf("%0d events checked for %0d triggers", model.events_checked, traffic_triggers_sent));
    $display("workload: %0d words in %0.1f ns, %0d accepted, %0d events, %0d hits in events", west_words - first_word, window_ns, accepted, model.events_checked, model.hits_checked);
    $display("workload: %0.3f hits per region per us, %0d hits, %0d malformed, HIT_LOST_COUNT %0d (model %0d to %0d), %0d hits missing from events",
             occupancy, hits, malformed, lost, model.cnt_min[REG_HIT_LOST_COUNT], model.cnt_max[REG_HIT_LOST_COUNT], model.must_missing);
    $display("FIGURE words_per_kcycle %0.2f", words_per_kcycle);

    // hits dropped at a full region, and stored hits that never came out
    if (lost >= 0) $display("FIGURE hits_lost %0d", lost + model.must_missing);
    if (words_per_kcycle < 211.0) fail($sformatf("words_per_kcycle %0.2f below 211", words_per_kcycle));
  endtask

  task automatic run_latency();
    real worst;
    int number;
    int cycles;
    power_up();
    #(500);
    worst = 0.0;
    for (int i = 0; i < 16; i++) begin
      int tag;
      real latency;
      int header_count;
      tag = 20 + 9 * i;
      send_hit(i % 8, i % 4, tag);
      send_hit((i + 3) % 8, (i + 1) % 4, tag);
      west_idle(3 + $urandom % 4);
      for (int k = 0; k < (i % 5); k++) begin
        real t;
        west_byte(1'b0, 8'($urandom), t);
      end
      header_count = headers_seen;
      send_trigger(tag, number);
      for (int k = 0; k < 400 && headers_seen == header_count; k++) #(5);
      if (headers_seen == header_count) fail($sformatf("no header for trigger %0d within 2 us", number));
      else begin
        latency = last_header_t - last_trigger_t;
        if (latency > worst) worst = latency;
        $display("latency: trigger %0d header after %0.3f ns (%0.2f core cycles)", number, latency, latency / period);
      end
      west_idle(20);
    end
    wait_drain(300.0, 5000.0);
    cycles = $rtoi(worst / period);
    if (cycles * period < worst - 0.001) cycles++;
    $display("FIGURE trigger_latency_cycles %0d", cycles);
    if (cycles > 14) fail($sformatf("trigger latency %0d core cycles, limit 14", cycles));
    check_all_counters();
  endtask

  // window at its maximum, trigger gaps over 128 crossings, a gap over 121..127 and a long gap without hits
  task automatic run_expiry();
    int number;
    int slot;
    int probe_slot;
    int tags[int];
    power_up();
    write_window(127);
    write_step($rtoi(65536.0 * period / 10.0));
    cross_period = 10.0;
    restart_crossings();
    model.restart_clock($realtime);
    slot = 0;
    probe_slot = 40;
    for (int s = 0; s < 300; s++) begin
      int tag;
      bit trigger_here;
      tag = crossing();
      trigger_here = (s % 38 == 37) || (s == probe_slot + 67) || (s == 200 + 60 + 67);
      if (s == probe_slot + 31) begin
        west_idle(1);
      end else if (s >= 200 && s < 260) begin
        if (s == 200) send_hit(5, 2, tag);
        else west_idle(1);
      end else if (trigger_here && crossing() > 16) begin
        send_trigger(crossing() - 12, number);
      end else begin
        send_hit(hit_region_next % 8, (hit_region_next / 8) % 4, tag);
        hit_region_next = (hit_region_next + 1) % 32;
      end
    end
    west_idle(4);
    wait_drain(400.0, 20000.0);
    check_all_counters();
    stale_sweep();
    stale_long_service();
    stale_in_queue();
    west_idle(4);
    wait_drain(400.0, 20000.0);
    check_all_counters();
    run_free_run_start();
  endtask

  // now at the end of the stale sweep, where the stale cases after it start
  int crossing_now_after_sweep;

  // Stale bit against the trigger broadcast. With the free run off, a hit 24 crossings ahead moves now one crossing
  // a cycle, and the trigger right behind it in the stream is decoded `offset` cycles after now has passed its tag
  // by 121, or one cycle earlier, since two link words are decoded four or five cycles apart. Every column holds
  // one hit of that tag. The event must be whole and clean, or empty with every column flagged.
  task automatic stale_sweep();
    int base;
    real t;
    write_step(0);

    // hits 64 crossings apart take now twice round, so every older entry ages out and now ends on base
    base = crossing();
    for (int k = 1; k <= 8; k++) begin
      send_hit(k - 1, 3, base + 64 * k);
      west_idle(16);
    end

    for (int pass = 0; pass < 3; pass++) begin
      bit empty_seen;
      empty_seen = 1'b0;
      for (int offset = -5; offset <= 2; offset++) begin
        int tag;
        int number;
        int trailer_at;
        logic [7:0] columns;
        logic [7:0] flags;
        bit whole;
        bit empty;
        tag = base - 117 - offset;
        for (int c = 0; c < 8; c++) send_hit(c, (offset + 5) % 3, tag);
        for (int b = $urandom % 4; b > 0; b--) west_byte(1'b0, 8'($urandom), t);
        east_log.delete();
        send_hit((offset + 5) % 8, 3, base + 24);
        send_trigger(tag, number);
        base += 24;
        west_idle(4);
        await_trailer(number, trailer_at);
        if (trailer_at < 0) begin
          fail($sformatf("stale sweep offset %0d: no event for trigger %0d", offset, number));
          continue;
        end
        columns = '0;
        for (int i = trailer_at - 1; i >= 0 && east_log[i][31:30] != 2'b10; i--)
          columns[east_log[i][29:27]] = 1'b1;
        flags = east_log[trailer_at][15:8];
        whole = (columns == 8'hff) && (flags == 8'h00);
        empty = (columns == 8'h00) && (flags == 8'hff);
        $display("stale: pass %0d offset %0d trigger %0d hit columns %02h flags %02h", pass, offset, number, columns, flags);
        if (!whole && !empty)
          fail($sformatf("stale sweep offset %0d: event %0d has hits in columns %02h and flags %02h", offset, number, columns, flags));
        else if (offset <= -3 && !whole)
          fail($sformatf("stale sweep offset %0d: event %0d empty, expected whole", offset, number));
        else if (offset >= 1 && !empty)
          fail($sformatf("stale sweep offset %0d: event %0d whole, expected empty and flagged", offset, number));
        else if (whole && empty_seen)
          fail($sformatf("stale sweep offset %0d: event %0d whole after an empty one at a lower offset", offset, number));
        if (empty) empty_seen = 1'b1;
      end
    end
    crossing_now_after_sweep = base;
    west_idle(4);
    wait_drain(400.0, 20000.0);
    check_all_counters();
  endtask

  // Exact events for the stale cases that follow the sweep. Words are compared in FIFO order: columns in order, in
  // a column the regions in order, in a region the order of arrival, which is that of the entries.
  int sweep_base;
  int long_columns[$] = '{0, 3};
  int b_columns[$] = '{0, 3, 4, 5};
  // A2's columns start it at about H + 30: passed by then, it is stale (seen up to H + 23), passed later, whole (seen
  // from H + 27)
  localparam int A2_SERVED_FROM = 30;

  // the east word of the last hit sent
  function automatic logic [31:0] last_hit_word(int column, int region);
    return {2'b01, 3'(column), 2'(region), 1'b0, 8'(last_hit_tag), 16'(hit_serial - 1)};
  endfunction

  function automatic void fifo_order(ref logic [31:0] words[$]);
    for (int i = 1; i < words.size(); i++)
      for (int k = i; k > 0 && words[k - 1][29:25] > words[k][29:25]; k--) begin
        logic [31:0] w;
        w = words[k];
        words[k] = words[k - 1];
        words[k - 1] = w;
      end
  endfunction

  // the event of trigger number against its exact hits and flags; a stale or clean event refuses nothing
  task automatic expect_event(int number, logic [31:0] expected[$], logic [7:0] flags, string what);
    int trailer_at;
    logic [31:0] got[$];
    logic [31:0] trailer;
    bit same;
    await_trailer(number, trailer_at);
    if (trailer_at < 0) begin
      fail($sformatf("%s: no event for trigger %0d", what, number));
      return;
    end
    for (int i = trailer_at - 1; i >= 0 && east_log[i][31:30] != 2'b10; i--) got.push_front(east_log[i]);
    trailer = east_log[trailer_at];
    fifo_order(expected);
    same = (got.size() == expected.size());
    foreach (got[i]) if (same && got[i] != expected[i]) same = 1'b0;
    $display("%s: event %0d has %0d hits (expected %0d%s), flags %02h, refused %0d", what, number, got.size(), expected.size(),
             same ? ", all in order" : ", others", trailer[15:8], trailer[29:24]);
    if (!same) begin
      fail($sformatf("%s: event %0d holds %0d hits, expected these %0d", what, number, got.size(), expected.size()));
      foreach (got[i]) $display("  seen     %08h", got[i]);
      foreach (expected[i]) $display("  expected %08h", expected[i]);
    end
    if (trailer[15:8] != flags) fail($sformatf("%s: event %0d has truncation flags %02h, expected %02h", what, number, trailer[15:8], flags));
    if (trailer[29:24] != 0) fail($sformatf("%s: event %0d refused %0d hits, expected none", what, number, trailer[29:24]));
  endtask

  // now back on a known tag with no older hit left: hits 64 crossings apart, all in region 3 of columns 6 and 7,
  // take now twice round; the cases below keep their own hits out of those two regions
  task automatic sweep_resync();
    for (int k = 1; k <= 8; k++) begin
      send_hit(6 + k % 2, 3, sweep_base + 64 * k);
      west_idle(16);
    end
    sweep_base = (sweep_base + 512) & 255;
  endtask

  // A trigger that goes stale in the middle of a long service. With the free run off, a hit 48 crossings ahead
  // (region 3 of column 6 or 7) moves now one crossing a cycle from the cycle H after it is decoded, so now passes
  // the trigger's tag by 121 in cycle H + j. The trigger right behind that hit is decoded at H + 4 or H + 5, and
  // columns 0 and 3, with 16 hits of its tag each (every entry of their regions), serve it for 17 cycles from about
  // H + 8. With j from 10 to 22 the queue marks it stale during that service: the columns hold the stale bit that
  // they took at the start, the age rule spares the tag in service, and the event comes out whole and clean.
  task automatic stale_long_service();
    int cases[$];
    real t;
    cases = '{10, 13, 16, 19, 22};
    sweep_base = crossing_now_after_sweep;
    sweep_resync();
    foreach (cases[k]) begin
      int j;
      int tag;
      int number;
      logic [31:0] hits[$];
      j = cases[k];
      tag = sweep_base - 121 + j;
      hits.delete();
      foreach (long_columns[i])
        for (int e = 0; e < 16; e++) begin
          send_hit(long_columns[i], e / 4, tag);
          hits.push_back(last_hit_word(long_columns[i], e / 4));
        end
      for (int b = $urandom % 4; b > 0; b--) west_byte(1'b0, 8'($urandom), t);
      east_log.delete();
      send_hit(6 + k % 2, 3, sweep_base + 48);
      send_trigger(tag, number);
      sweep_base = (sweep_base + 48) & 255;
      west_idle(4);
      expect_event(number, hits, 8'h00, $sformatf("long service, now past its tag by 121 at H + %0d", j));
    end
  endtask

  // Triggers that go stale while they wait behind others in the queue. As above, now passes tag by 121 at H + j(tag).
  // A1 (16 hits in column 1), A2 (16 hits in column 2) and B (one hit in region 0 of columns 0, 3, 4 and 5) follow
  // the step hit with tags B - 2, B - 1 and B, and are decoded at about H + 4.5, H + 9.2 and H + 14. A1 is served at
  // once, from about H + 8 to H + 25. A2 waits until A1 leaves the queue and B until A2 does. With B passed by 121 in
  // cycle H + 18 or H + 23, A2 passes while it waits behind A1, and B while it waits behind both: both are empty with
  // every column flagged, and A1, past its tag during or after its service, is whole. With B passed at H + 38 or
  // H + 44, A2 passes during its own service and is whole, and B, behind A2 until about H + 50, is empty and flagged.
  task automatic stale_in_queue();
    int cases[$];
    real t;
    cases = '{18, 23, 38, 44};
    foreach (cases[k]) begin
      int j;
      int tag;
      int number[3];
      logic [31:0] a1_hits[$];
      logic [31:0] a2_hits[$];
      logic [31:0] none[$];
      j = cases[k];
      tag = sweep_base - 121 + j;
      a1_hits.delete();
      a2_hits.delete();
      none.delete();
      for (int e = 0; e < 16; e++) begin
        send_hit(1, e / 4, tag - 2);
        a1_hits.push_back(last_hit_word(1, e / 4));
      end
      for (int e = 0; e < 16; e++) begin
        send_hit(2, e / 4, tag - 1);
        a2_hits.push_back(last_hit_word(2, e / 4));
      end
      foreach (b_columns[i]) send_hit(b_columns[i], 0, tag);
      for (int b = $urandom % 4; b > 0; b--) west_byte(1'b0, 8'($urandom), t);
      east_log.delete();
      send_hit(6 + k % 2, 3, sweep_base + 48);
      send_trigger(tag - 2, number[0]);
      send_trigger(tag - 1, number[1]);
      send_trigger(tag, number[2]);
      sweep_base = (sweep_base + 48) & 255;
      west_idle(4);
      expect_event(number[0], a1_hits, 8'h00, $sformatf("stale in queue, A1 past its tag at H + %0d", j - 2));
      if (j - 1 >= A2_SERVED_FROM)
        expect_event(number[1], a2_hits, 8'h00, $sformatf("stale in queue, A2 past its tag at H + %0d in its service", j - 1));
      else
        expect_event(number[1], none, 8'hff, $sformatf("stale in queue, A2 past its tag at H + %0d behind A1", j - 1));
      expect_event(number[2], none, 8'hff, $sformatf("stale in queue, B past its tag at H + %0d behind A1 and A2", j));
    end
  endtask

  // Start of the free run. After a lone hit decoded in cycle H, now runs freely from H + 65, and with CROSSING_STEP
  // at 0x4000 it steps every fourth cycle. A trigger with the hit's tag decoded before H + 548 still finds the hit.
  // One decoded from then until now is 128 crossings on, at H + 576, is stale: its event is empty and flagged in
  // every column. Past that the distance wraps. One probe stands 8 cycles before the first bound, one midway.
  task automatic run_free_run_start();
    int number;
    int tag;
    int lead;
    int idle_bytes;
    int trailers_before;
    real t;
    real t_hit;
    write_step(16'h4000);
    tag = 77;
    for (int probe = 0; probe < 2; probe++) begin
      lead = (probe == 0) ? 548 - 8 : 562;
      write_control(2, 0);
      write_control(0, 2);
      #(1000);
      send_hit(3, 2, tag);
      t_hit = west_last_t;
      idle_bytes = $rtoi(lead * period / (2.0 * WEST_HALF) + 0.5) - 4;
      for (int k = 0; k < idle_bytes; k++) west_byte(1'b0, 8'($urandom), t);
      trailers_before = trailers_seen;
      send_trigger(tag, number);
      $display("free run: trigger %0.1f cycles after the hit", (last_trigger_t - t_hit) / period);
      west_idle(2);
      wait_drain(400.0, 10000.0);
      if (trailers_seen != trailers_before + 1)
        fail($sformatf("no event for the free-run probe %0d cycles after its hit", lead));
      else if (probe == 0 && (last_event_hits != 1 || last_trailer[15:8] != 8'h00))
        fail($sformatf("trigger %0d cycles after a lone hit: %0d hits, flags %02h, expected the hit; the free run started early", lead, last_event_hits, last_trailer[15:8]));
      else if (probe == 1 && (last_event_hits != 0 || last_trailer[15:8] != 8'hff))
        fail($sformatf("trigger %0d cycles after a lone hit: %0d hits, flags %02h, expected a stale event; the free run started late, or early enough to wrap", lead, last_event_hits, last_trailer[15:8]));
      tag = (tag + 50) & 255;
    end
    check_all_counters();
  endtask

  task automatic run_spi();
    int value;
    int spare;
    rst_n = 1'b0;
    #(300);
    @(posedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    expect_reg(REG_ID, 16'hB1EC, "ID right after reset");
    mon_on = 1'b1;
    expect_reg(REG_WINDOW, 8, "WINDOW reset value");
    expect_reg(REG_CROSSING_STEP, 22216, "CROSSING_STEP reset value");
    expect_reg(REG_CONTROL, 0, "CONTROL reset value");
    expect_reg(REG_STATUS, 0, "STATUS reset value");
    expect_reg(REG_QUEUE, 0, "QUEUE reset value");
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL reset value");
    for (int i = 0; i < 3; i++) begin
      value = $urandom;
      spi_write(REG_WINDOW, value);
      expect_reg(REG_WINDOW, value & 16'h7f, "WINDOW read-back");
      value = $urandom;
      spi_write(REG_CROSSING_STEP, value);
      expect_reg(REG_CROSSING_STEP, value & 16'hffff, "CROSSING_STEP read-back");
    end
    spi_write(REG_CONTROL, 16'hfffc);
    expect_reg(REG_CONTROL, 0, "CONTROL with only unused bits written");
    spi_write(REG_CONTROL, 1);
    expect_reg(REG_CONTROL, 1, "CONTROL.LINK_RESET read-back");
    spi_read(REG_STATUS, value);
    if (value[4:3] != 2'b10) fail($sformatf("STATUS %04h with LINK_RESET set", value));
    spi_write(REG_CONTROL, 3);
    expect_reg(REG_CONTROL, 3, "CONTROL read-back");
    spi_read(REG_STATUS, value);
    if (value[4:3] != 2'b11) fail($sformatf("STATUS %04h with both resets set", value));
    spi_write(REG_CONTROL, 0);
    expect_reg(REG_CONTROL, 0, "CONTROL cleared");
    spi_read(REG_STATUS, value);
    if (value[4:3] != 2'b00) fail($sformatf("STATUS %04h after the resets were cleared", value));
    spi_write(REG_ID, 16'h1234);
    expect_reg(REG_ID, 16'hB1EC, "ID after a write");
    spi_write(8'h10, 16'hffff);
    expect_reg(8'h10, 0, "unlisted address 0x10");
    expect_reg(8'h7f, 0, "unlisted address 0x7F");
    spare = $urandom;
    test_spare = spare;
    #(200);
    expect_reg(REG_SPARE, spare & 16'hffff, "SPARE");
    test_spare = ~spare;
    #(200);
    expect_reg(REG_SPARE, ~spare & 16'hffff, "SPARE");

    // a transfer cut short by spi_cs_n is discarded; the next one starts right after the rise
    spi_write(REG_WINDOW, 16'h21);
    for (int cut = 1; cut < 24; cut += 4 + ($urandom % 3)) begin
      int unused;
      spi_transfer(1'b0, REG_WINDOW, 16'h5a, unused, cut);
      expect_reg(REG_WINDOW, 16'h21, $sformatf("WINDOW after a write cut at clock %0d", cut));
    end
    begin
      int unused;
      spi_transfer(1'b1, REG_ID, 0, unused, 13);
    end
    expect_reg(REG_ID, 16'hB1EC, "ID after a cut read");
    spi_write(REG_WINDOW, 8);
    spi_write(REG_CROSSING_STEP, 22216);
    expect_reg(REG_WINDOW, 8, "WINDOW restored");

    // chip reset cuts a transfer; the access after rst_n rises works from its first bit
    for (int cut = 3; cut <= 25; cut += 5 + ($urandom % 3)) begin
      int unused;
      spi_write(REG_WINDOW, 16'h33);
      fork
        spi_transfer(cut > 24, cut > 24 ? REG_ID : REG_CROSSING_STEP, 16'h4321, unused, cut);
        begin
          #(SPI_PERIOD / 2 + (cut - 1) * SPI_PERIOD - 30);
          rst_n = 1'b0;
          #(CHIP_RESET_NS);
          rst_n = 1'b1;
        end
      join
      expect_reg(REG_WINDOW, 8, "WINDOW after chip reset in a transfer");
      expect_reg(REG_CROSSING_STEP, 22216, "CROSSING_STEP after chip reset in a transfer");
    end
  endtask

  // east_busy held until column 1 fills; with queue_full, 17 triggers behind it that go stale
  task automatic run_fifo(bit queue_full);
    int number;
    int tag;
    int value;
    int events;
    int per_event;
    int accepted_last;
    int fill_before_last;
    int first_hits;
    int middle;
    int first_numbers[$];
    int fill_columns[$];
    // columns fill with full regions per event; the last event finds room for half of its hits
    if (queue_full) fill_columns = '{7};
    else fill_columns = '{0, 1};
    per_event = 4 * LB_DEPTH;
    accepted_last = per_event - per_event / 2;
    fill_before_last = (FIFO_WORDS - 2) - accepted_last;
    middle = (fill_before_last - 2) / (per_event + 1);
    first_hits = fill_before_last - 1 - middle * (per_event + 1);
    events = middle + 2;
    east_busy = 1'b1;
    power_up();
    write_step(0);
    tag = 3;
    for (int e = 0; e < events; e++) begin
      int hits;
      hits = (e == 0) ? first_hits : per_event;
      if (queue_full) begin
        send_hit(0, 0, tag);
        send_hit(0, 1, tag);
      end
      send_hit(5, 2, tag);
      foreach (fill_columns[f])
        for (int h = 0; h < hits; h++) send_hit(fill_columns[f], h % 4, tag);
      // column 4 holds over 256 words before the drain
      if (!queue_full)
        for (int h = 0; h < 8; h++) send_hit(4, h % 4, tag);
      send_trigger(tag, number);
      west_idle(6);
      tag = (tag + 8) & 255;
    end
    #(2000);
    spi_read(REG_HIT_REFUSED_COUNT, value);
    if (value != fill_columns.size() * per_event / 2)
      fail($sformatf("HIT_REFUSED_COUNT %0d with %0d columns full, expected %0d", value, fill_columns.size(), fill_columns.size() * per_event / 2));
    spi_read(REG_QUEUE, value);
    if (value[4:0] != 0 || value[15:8] != events) fail($sformatf("QUEUE %04h with the FIFOs full, expected %02h00", value, events));
    if (queue_full) begin
      int base;
      base = (tag - 8) & 255;
      for (int k = 1; k <= 17; k++) begin
        send_trigger(base + k, number);
        first_numbers.push_back(number);
      end
      west_idle(4);
      #(500);
      spi_read(REG_QUEUE, value);
      if (value[4:0] != 16 || value[15:8] != events + 17)
        fail($sformatf("QUEUE %04h after 17 triggers behind a full FIFO, expected %02h10", value, events + 17));
      spi_read(REG_TRIGGER_DROP_COUNT, value);
      if (value != 1) fail($sformatf("TRIGGER_DROP_COUNT %0d after 17 triggers behind a full FIFO", value));
      spi_read(REG_TRIGGER_COUNT, value);
      if (value != events + 16) fail($sformatf("TRIGGER_COUNT %0d, expected %0d", value, events + 16));
      // 254 more drops make 255 in a row, so the first trigger after the drain repeats the last accepted number
      for (int k = 0; k < 254; k++) send_trigger(base + 18, number);
      west_idle(4);
      // now moves past the queued tags by more than 120 crossings
      for (int k = 0; k < 40; k++) send_hit(4 + (k % 4), (k / 4) % 4, base + 18 + 4 * k);
      west_idle(4);
      #(1000);
    end
    if (headers_seen > 0 || east_words_seen > 0) fail($sformatf("%0d east words left while east_busy was held", east_words_seen));
    drop_busy();
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          #(2000 + ($urandom % 997));
          raise_busy();
          #(400 + ($urandom % 300));
          drop_busy();
        end
      end
    join
    wait_drain(600.0, 200000.0);
    if (max_bytes_after_busy == 0) fail("no byte seen after east_busy rose");
    $display("fifo: at most %0d bytes after east_busy rose", max_bytes_after_busy);
    check_all_counters();
    // traffic after the FIFO has drained, tags going on from the last ones
    write_step(22216);
    set_crossing(last_hit_tag + 4);
    traffic_run(100);
    west_idle(4);
    wait_drain(500.0, 20000.0);
    check_all_counters();
    if (!queue_full) refused_saturation();
  endtask

  // The trailer's refused-hit field at saturation. With east_busy held, an event-path reset and the free run off,
  // FILL_TRIGGERS triggers with no hit fill every column FIFO with end markers. The first event's header waits in
  // the builder's register while its eight end markers are popped, so each FIFO holds FILL_TRIGGERS - 1 words, two
  // of them in its head, and four SRAM words stay free. The last trigger finds 16 hits of its tag in every column:
  // each column writes two and refuses 14, so the event holds 16 hits, flags every column and refuses 112 hits, which
  // the trailer shows as 63. HIT_REFUSED_COUNT counts all 112.
  localparam int FILL_TRIGGERS = 511;

  task automatic refused_saturation();
    int number;
    int value;
    int words_before;
    int trailer_at;
    logic [31:0] trailer;
    east_busy = 1'b1;
    write_control(2, 0);
    write_control(0, 2);
    write_step(0);
    #(500);
    words_before = east_words_seen;
    for (int k = 0; k < FILL_TRIGGERS; k++) begin
      send_trigger(10, number);
      west_idle(1);
    end
    for (int column = 0; column < 8; column++)
      for (int e = 0; e < 16; e++) send_hit(column, e / 4, 12);
    send_trigger(12, number);
    west_idle(4);
    #(2000);
    spi_read(REG_HIT_REFUSED_COUNT, value);
    if (value != 112) fail($sformatf("HIT_REFUSED_COUNT %0d with every FIFO four words short of full, expected 112", value));
    if (east_words_seen != words_before) fail($sformatf("%0d east words left while east_busy was held", east_words_seen - words_before));
    east_log.delete();
    east_busy = 1'b0;
    wait_drain(600.0, 200000.0);
    trailer_at = -1;
    foreach (east_log[i])
      if (east_log[i][31:30] == 2'b11 && east_log[i][23:16] == number) trailer_at = i;
    if (trailer_at < 0) begin
      fail($sformatf("no event for the refusing trigger %0d", number));
    end else begin
      trailer = east_log[trailer_at];
      $display("refused: event %0d trailer %08h, %0d refused in the trailer, flags %02h, %0d hits", number, trailer, trailer[29:24], trailer[15:8], trailer[7:0]);
      if (trailer[29:24] != 63) fail($sformatf("event %0d with 112 refused hits: the trailer's refused-hit field reads %0d, expected 63", number, trailer[29:24]));
      if (trailer[15:8] != 8'hff) fail($sformatf("event %0d with refusals in every column: flags %02h, expected ff", number, trailer[15:8]));
      if (trailer[7:0] != 16) fail($sformatf("event %0d: %0d hits, expected two in each column", number, trailer[7:0]));
    end
    check_all_counters();
  endtask

  // late hits behind a queued trigger: either outcome
  task automatic run_late_hits();
    int number;
    int tag;
    power_up();
    write_step(0);
    tag = 5;
    for (int round = 0; round < 8; round++) begin
      send_hit(6, round % 4, tag + 1);
      for (int h = 0; h < 12; h++) send_hit(round % 2 ? 2 : 0, h % 4, tag);
      for (int h = 0; h < 4; h++) send_hit(4, h, tag);
      send_trigger(tag, number);
      west_idle(round % 3);
      send_trigger(tag + 1, number);
      for (int h = 0; h < 3 + round % 2; h++) send_hit(3, (h + round) % 4, tag + 1);
      send_hit(7, round % 4, tag + 1);
      west_idle(12);
      tag = (tag + 12) & 255;
    end
    west_idle(4);
    wait_drain(500.0, 20000.0);
    check_all_counters();
  endtask

  // early frame strobes and malformed words
  task automatic run_cut_words();
    int number;
    int tag;
    power_up();
    write_step(0);
    tag = 10;
    for (int round = 0; round < 12; round++) begin
      int bytes;
      bytes = 1 + round % 3;
      send_hit(2, 1, tag);
      send_cut({2'b01, 3'd2, 2'd2, 1'b0, 8'(tag), 16'h7777}, bytes);
      send_hit(2, 3, tag);
      send_malformed(0, tag);
      send_malformed(1, tag);
      send_idle_word();
      send_cut({2'b10, 6'h0, 8'(tag), 16'h0}, 1 + (round + 1) % 3);
      send_hit(6, 0, tag);
      if (round % 4 == 3) begin
        send_cut({2'b01, 3'd6, 2'd1, 1'b0, 8'(tag), 16'h1111}, 3);
        send_cut({2'b01, 3'd6, 2'd1, 1'b0, 8'(tag), 16'h2222}, 2);
      end
      send_trigger(tag, number);
      west_idle(2 + round % 3);
      tag = (tag + 10) & 255;
    end
    west_idle(4);
    wait_drain(500.0, 20000.0);
    check_all_counters();
    spi_write(REG_CUT_COUNT, 0);
    spi_write(REG_MALFORMED_COUNT, 0);
    expect_reg(REG_CUT_COUNT, 0, "CUT_COUNT after a write");
    expect_reg(REG_MALFORMED_COUNT, 0, "MALFORMED_COUNT after a write");

    // every region of every column filled to LB_DEPTH, one hit more lost, then all read out
    tag = (tag + 10) & 255;
    for (int column = 0; column < 8; column++) begin
      for (int region = 0; region < 4; region++) begin
        for (int h = 0; h <= LB_DEPTH; h++) send_hit(column, region, tag);
      end
    end
    send_trigger(tag, number);
    west_idle(4);
    wait_drain(500.0, 40000.0);
    check_all_counters();
  endtask

  // test_bist_en rises: the event path is in reset from about two core cycles on, and the words sent around the
  // rise may be lost
  task automatic bist_enable_rise();
    real t_rise;
    t_rise = $realtime;
    never_lo.push_back(t_rise + 2.0 * period);
    never_hi.push_back(NEVER);
    maybe_lo.push_back(t_rise - 50.0);
    maybe_hi.push_back(t_rise + 2.0 * period);
    fork
      begin
        #(2.0 * period);
        discard_until = t_rise + 12.0 * period;
        model.epoch_start(NEVER, 1'b0);
        #(12.0 * period);
        hold_low = 1'b1;
      end
    join_none
    test_bist_en = 1'b1;
  endtask

  // test_bist_en falls: the event path and then the link leave reset
  task automatic bist_enable_fall();
    test_bist_en = 1'b0;
    never_hi[never_hi.size() - 1] = $realtime;
    maybe_lo.push_back($realtime);
    maybe_hi.push_back($realtime + 12.0 * period + 8 * 2 * WEST_HALF);
    hold_low = 1'b0;
    discard_until = $realtime + 12.0 * period;
    #(12.0 * period);
    model.restart_clock($realtime - 8.0 * period);
    restart_crossings();
  endtask

  task automatic await_bist_done(real t_rise);
    for (int k = 0; k < 800 && test_bist_done !== 1'b1; k++) #(100);
    if (test_bist_done !== 1'b1) fail("test_bist_done did not rise within 80 us");
    $display("bist: done after %0.0f ns", $realtime - t_rise);
  endtask

  // BIST between two bursts, traffic kept up during BIST; then a failing BIST and the chip reset that clears it
  task automatic run_bist();
    int value;
    real t_rise;
    power_up();
    traffic_run(150);
    west_idle(2);
    wait_drain(400.0, 10000.0);
    check_all_counters();
    traffic_on = 1'b1;
    traffic_triggers = 1'b0;
    fork
      background();
    join_none
    #(300);
    t_rise = $realtime;
    bist_enable_rise();
    #(2000);
    spi_read(REG_STATUS, value);
    if (value[2] != 1'b1 || value[3] != 1'b1) fail($sformatf("STATUS %04h during BIST, expected running and event path in reset", value));
    await_bist_done(t_rise);
    if (test_bist_fail !== 1'b0) fail("test_bist_fail high after BIST");
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL");
    spi_read(REG_STATUS, value);
    if (value[2:0] != 3'b001) fail($sformatf("STATUS %04h after BIST, expected done without fail", value));
    traffic_on = 1'b0;
    #(200);
    bist_enable_fall();
    #(200);
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0) fail("BIST results did not hold after test_bist_en fell");
    traffic_triggers = 1'b1;
    traffic_run(150);
    west_idle(2);
    wait_drain(400.0, 10000.0);
    check_all_counters();
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL after traffic");
    run_bist_stuck();
  endtask

  // BIST with bit 13 of column 5's SRAM stuck at 1 in the SRAM model. March C- reads zeros from it, so BIST fails in
  // SRAM 5 alone. The results hold after test_bist_en falls, and the chip reset, asserted asynchronously, clears
  // them at once: rst_n falls 1 ns after a rising core_clk edge, and both pins must be low 0.5 ns later and still
  // before the next edge, so a port register that only a clock edge clears is seen.
  task automatic run_bist_stuck();
    int value;
    real t_rise;
    real t_fall;
    sram_stuck_column = 5;
    sram_stuck_address = -1;
    sram_stuck_bit = 13;
    sram_stuck_value = 1'b1;
    #(200);
    t_rise = $realtime;
    bist_enable_rise();
    #(2000);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
      fail($sformatf("BIST results done %b fail %b during a new BIST run, expected cleared", test_bist_done, test_bist_fail));
    await_bist_done(t_rise);
    if (test_bist_fail !== 1'b1) fail("test_bist_fail low after a BIST with bit 13 of SRAM 5 stuck at 1");
    expect_reg(REG_BIST_FAIL, 16'h0020, "BIST_FAIL with bit 13 of SRAM 5 stuck at 1");
    spi_read(REG_STATUS, value);
    if (value[2:0] != 3'b011) fail($sformatf("STATUS %04h after the failing BIST, expected done with fail", value));
    #(200);
    bist_enable_fall();
    sram_stuck_column = -1;
    #(200);
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b1) fail("failing BIST results did not hold after test_bist_en fell");
    expect_reg(REG_BIST_FAIL, 16'h0020, "BIST_FAIL after test_bist_en fell");

    @(posedge core_clk);
    #(1.0);
    t_fall = $realtime;
    fork
      chip_reset(CHIP_RESET_NS, 1'b0);
      begin
        #(0.5);
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
          fail($sformatf("test_bist_done %b test_bist_fail %b 0.5 ns after rst_n fell, expected low at once", test_bist_done, test_bist_fail));
        #(period - 3.0);
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
          fail($sformatf("test_bist_done %b test_bist_fail %b %0.1f ns after rst_n fell, before the next core_clk edge",
                         test_bist_done, test_bist_fail, $realtime - t_fall));
      end
    join
    @(negedge core_clk);
    expect_reg(REG_BIST_FAIL, 0, "BIST_FAIL after the chip reset");
    spi_read(REG_STATUS, value);
    if (value[4:0] != 5'b00000) fail($sformatf("STATUS %04h after the chip reset, expected 0000", value));
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) fail("BIST result pins high after the chip reset");

    // the SRAMs serve events again with the fault off
    traffic_run(100);
    west_idle(2);
    wait_drain(400.0, 10000.0);
    check_all_counters();
  endtask

  // Reset sweeps. Random words run up to each reset. A little before it the hits change to the probe tag and the
  // words to whole ones, so the reset meets a word at a known cycle, and a hit taken in during the reset would
  // turn up in the probe event.
  bit stream_on = 1'b0;
  bit stream_busy = 1'b0;
  int stream_tag = -1;
  int probe_number = 0;
  int probe_tag = 0;
  int probe_tot = 0;

  // column 7 region 3 is kept for the probe hits
  function automatic void random_place(output int column, output int region);
    do begin
      column = $urandom % 8;
      region = $urandom % 4;
    end while (column == 7 && region == 3);
  endfunction

  task automatic random_word();
    int column;
    int region;
    int kind;
    int tag;
    int number;
    random_place(column, region);
    tag = (stream_tag >= 0) ? stream_tag : crossing();
    kind = $urandom % 16;
    if (stream_tag < 0 && kind < 2 && crossing() >= 16) begin
      send_trigger(crossing() - 12, number);
    end else if (kind == 2) begin
      send_idle_word();
    end else if (kind == 3) begin
      send_malformed($urandom % 2, tag);
    end else if (kind == 4 && stream_tag < 0) begin
      send_cut({2'b01, 3'(column), 2'(region), 1'b0, 8'(tag), 16'($urandom)}, 1 + $urandom % 3);
      send_hit(column, region, tag);
    end else begin
      send_hit(column, region, tag);
    end
  endtask

  task automatic random_stream();
    stream_busy = 1'b1;
    while (stream_on) random_word();
    stream_busy = 1'b0;
  endtask

  // Random traffic, then whole words with the probe tag, returning at the edge that takes the frame of one. A
  // negative tag puts the probe 12 crossings ahead, more than WINDOW, so the probe trigger drops every hit of the
  // random phase. The model only looks 1,000 cycles ahead for the trigger that drops a hit, and the next trigger
  // after the probe comes later than that.
  task automatic stream_start(int tag, output real frame_t);
    stream_tag = -1;
    stream_on = 1'b1;
    fork
      random_stream();
    join_none
    #(400 + $urandom % 600);
    stream_tag = (tag >= 0) ? tag : crossing() + 12;
    #(100);
    @(posedge west_clk iff west_frame === 1'b1);
    frame_t = $realtime;
  endtask

  task automatic stream_stop();
    stream_on = 1'b0;
    wait (!stream_busy);
  endtask

  // rst_n low for its minimum length; the link takes no word from the fall until link_ready
  task automatic rst_n_pulse();
    real t_fall;
    t_fall = $realtime;
    rst_n = 1'b0;
    never_lo.push_back(t_fall);
    never_hi.push_back(NEVER);
    discard_until = t_fall + 1.0;
    model.epoch_start(t_fall + CHIP_RESET_NS, 1'b1);
    #(CHIP_RESET_NS);
    rst_n = 1'b1;
    model.restart_clock($realtime + 2.0 * period);
    restart_crossings();
    discard_until = $realtime + 4.0 * period;
  endtask

  // The core side of the link leaves reset after core_edges core_clk edges and west_rx after two more west_clk
  // edges, so the next west_clk edge is the first that takes a frame.
  task automatic link_ready(int core_edges);
    repeat (core_edges) @(posedge core_clk);
    repeat (2) @(posedge west_clk);
    never_hi[never_hi.size() - 1] = $realtime + 2.0 * WEST_HALF - 1.0;
  endtask

  // probe hit in column 7 region 3 and its trigger
  task automatic send_probe(int tag);
    east_log.delete();
    probe_tag = tag & 255;
    probe_tot = hit_serial & 16'hffff;
    send_hit(7, 3, tag);
    send_trigger(tag, probe_number);
  endtask

  // index of the trailer of an event in east_log, or -1 if none comes within 4 us
  task automatic await_trailer(int number, output int trailer_at);
    trailer_at = -1;
    for (int k = 0; k < 200 && trailer_at < 0; k++) begin
      #(20);
      foreach (east_log[i])
        if (trailer_at < 0 && east_log[i][31:30] == 2'b11 && east_log[i][23:16] == number) trailer_at = i;
    end
  endtask

  task automatic expect_probe(string what);
    int trailer_at;
    bit found;
    await_trailer(probe_number, trailer_at);
    if (trailer_at < 0) begin
      fail($sformatf("no event for probe trigger %0d %s", probe_number, what));
      return;
    end
    found = 1'b0;
    for (int i = trailer_at - 1; i >= 0 && east_log[i][31:30] != 2'b10; i--)
      if (east_log[i] == {2'b01, 3'd7, 2'd3, 1'b0, 8'(probe_tag), 16'(probe_tot)}) found = 1'b1;
    if (!found)
      fail($sformatf("probe hit tag %0d tot %04h missing from event %0d %s", probe_tag, probe_tot, probe_number, what));
  endtask

  // LINK_RESET set and cleared by two writes in a row, its shortest length over SPI. The set write is placed so
  // that the reset starts offset ns into a west word. With first_word the probe comes in the first west cycle
  // after the reset, otherwise whole words run on across the release and the probe follows them.
  task automatic sweep_link_reset(real offset, bit first_word);
    real frame_t;
    real start;
    real t24;
    int tag;
    int value;
    stream_start(-1, frame_t);
    tag = stream_tag;
    start = frame_t + offset - 23.5 * SPI_PERIOD - 3.5 * period;
    while (start < $realtime + 1.0) start += 8.0 * WEST_HALF;
    #(start - $realtime);

    // the reset starts at the fourth core edge after the 24th SPI edge
    t24 = start + 23.5 * SPI_PERIOD;
    maybe_lo.push_back(t24 + 3.0 * period - 60.0);
    maybe_hi.push_back(t24 + 4.0 * period);
    never_lo.push_back(t24 + 4.0 * period);
    never_hi.push_back(NEVER);
    spi_write(REG_CONTROL, 1);

    t24 = $realtime + 23.5 * SPI_PERIOD;
    fork
      spi_write(REG_CONTROL, 0);
      begin
        if (first_word) begin
          #(t24 - 45.0 - $realtime);
          stream_stop();
        end
        #(t24 - $realtime);
        link_ready(4);
        if (!first_word) begin
          #(60);
          stream_stop();
        end
        set_crossing(tag);
        send_probe(tag);
      end
    join
    spi_read(REG_STATUS, value);
    if (value[4:3] != 2'b00) fail($sformatf("STATUS %04h right after the link reset", value));
    expect_probe($sformatf("after a link reset %0.1f ns into a word", offset));

    // The crossing counter stood still through the SPI accesses, so the next tags follow the probe's, far enough
    // on that the next trigger (12 crossings back) still comes after the probe trigger.
    set_crossing(tag + 13);
  endtask

  // rst_n falls offset ns into a west word; ID is read from the first core cycle after it rises
  task automatic sweep_chip_reset(real offset, bit first_word);
    real frame_t;
    stream_start(3, frame_t);
    #(frame_t + 8.0 * WEST_HALF + offset - $realtime);
    fork
      rst_n_pulse();
      if (first_word) begin
        #(CHIP_RESET_NS - 45.0);
        stream_stop();
      end
    join
    fork
      begin
        @(negedge core_clk);
        expect_reg(REG_ID, 16'hB1EC, "ID from the first core cycle after rst_n");
      end
      begin
        link_ready(3);
        if (!first_word) begin
          #(60);
          stream_stop();
        end
        set_crossing(3);
        send_probe(3);
      end
    join
    expect_probe($sformatf("after rst_n fell %0.1f ns into a word", offset));
  endtask

  // rst_n falls in core cycle `cycle` after the 24th SPI edge of a write, while its request crosses into the core;
  // the write to CONTROL raises LINK_RESET, so that case has both resets together
  task automatic sweep_crossing(int address, int value, int cycle);
    real frame_t;
    real start;
    real t24;
    int unused;

    // Three transfers a case, so the request toggle is left high at the fall in every other case. A held request
    // that outlived rst_n would then be taken again after it.
    expect_reg(address, (address == REG_WINDOW) ? 8 : 0, $sformatf("register %02h before its write", address));
    stream_start(3, frame_t);
    start = frame_t - 23.5 * SPI_PERIOD;
    while (start < $realtime + 1.0) start += 8.0 * WEST_HALF;
    #(start - $realtime);
    t24 = start + 23.5 * SPI_PERIOD;
    fork
      spi_transfer(1'b0, address, value, unused);
      begin
        #(t24 - $realtime);
        repeat (cycle) @(posedge core_clk);
        #(1.0);
        fork
          rst_n_pulse();
          begin
            #(CHIP_RESET_NS - 45.0);
            stream_stop();
          end
        join
        link_ready(3);
        send_probe(3);
      end
    join
    expect_reg(address, (address == REG_WINDOW) ? 8 : 0, $sformatf("register %02h after rst_n in cycle %0d of its write", address, cycle));
    expect_probe($sformatf("after rst_n in cycle %0d of a write to %02h", cycle, address));
  endtask

  // resets alone and together in mid-traffic, swept across a west word and an SPI transfer
  task automatic run_resets();
    int value;
    power_up();

    // link reset alone, started in 5 ns steps over a west word; the free run is off so that now waits for the probe
    write_step(0);
    for (int k = 0; k < 8; k++) sweep_link_reset(k * 5.0 + ($urandom % 40) / 10.0, k % 2 == 0);
    west_idle(2);
    wait_drain(500.0, 20000.0);
    check_all_counters();

    // chip reset alone over a west word, then in each core cycle of a write's crossing, alone and with LINK_RESET
    for (int k = 0; k < 8; k++) sweep_chip_reset(k * 5.0 + ($urandom % 40) / 10.0, k % 2 == 0);
    for (int cycle = 0; cycle < 5; cycle++) sweep_crossing(REG_WINDOW, 16'h2a, cycle);
    for (int cycle = 0; cycle < 5; cycle++) sweep_crossing(REG_CONTROL, 1, cycle);
    west_idle(2);
    wait_drain(500.0, 20000.0);

    traffic_on = 1'b1;
    traffic_triggers = 1'b1;
    fork
      background();
    join_none
    #(1500);

    // event-path reset alone, its edges swept over a west word
    for (int k = 0; k < 4; k++) begin
      traffic_triggers = 1'b0;
      #(200);
      @(posedge west_clk);
      #(k * 10 + ($urandom % 9));
      traffic_tag_offset = 16;
      write_control(2, 0);
      #(k * 10);
      write_control(0, 2);
      traffic_tag_offset = 0;
      spi_read(REG_TRIGGER_COUNT, value);
      #(300);
      traffic_triggers = 1'b1;
      #(1500);
    end

    // both, then the chip reset while both are held
    traffic_triggers = 1'b0;
    #(200);
    traffic_tag_offset = 16;
    write_control(3, 0);
    write_control(0, 3);
    write_control(3, 0);
    chip_reset(CHIP_RESET_NS);
    hold_low = 1'b0;
    never_hi[never_hi.size() - 2] = $realtime;
    @(negedge core_clk);
    expect_reg(REG_CONTROL, 0, "CONTROL after chip reset");
    traffic_tag_offset = 0;
    #(300);
    traffic_triggers = 1'b1;
    #(1500);

    // SPI reset by spi_cs_n during traffic: the event path runs on
    for (int cut = 2; cut < 24; cut += 7) begin
      int unused;
      spi_transfer(1'b0, REG_WINDOW, 16'h44, unused, cut);
      expect_reg(REG_WINDOW, 8, "WINDOW after a cut write");
    end
    traffic_triggers = 1'b0;
    #(300);
    traffic_on = 1'b0;
    #(100);
    west_idle(2);
    wait_drain(500.0, 20000.0);
    check_all_counters();
  endtask

  // scan shift under the tester protocol, then back to func mode
  task automatic run_shift();
    int number;
    power_up();
    rst_n = 1'b0;
    #(50);
    test_mode = 1'b1;
    #(50);
    mon_on = 1'b0;
    core_run = 1'b0;
    #(60);
    core_half = 12.5;
    rst_n = 1'b1;
    #(60);
    test_scan_en = 1'b1;
    #(60);
    fork
      begin
        #(45);
        forever begin
          west_data = 8'($urandom);
          #(50);
        end
      end
      begin
        core_run = 1'b1;
        #(4000);
        wait (core_clk == 1'b0);
        core_run = 1'b0;
      end
    join_any
    disable fork;
    #(60);
    test_scan_en = 1'b0;
    #(60);
    core_run = 1'b1;
    #(25);
    core_run = 1'b0;
    #(60);
    rst_n = 1'b0;
    #(50);
    test_mode = 1'b0;
    core_half = period / 2.0;
    core_run = 1'b1;
    west_frame = 1'b0;
    model.epoch_start(NEVER, 1'b1);
    #(CHIP_RESET_NS);
    rst_n = 1'b1;
    model.restart_clock($realtime + 2.0 * period);
    restart_crossings();
    discard_until = $realtime + 4.0 * period;
    #(4 * period);
    mon_on = 1'b1;
    expect_reg(REG_ID, 16'hB1EC, "ID after shift");
    traffic_run(100);
    west_idle(2);
    wait_drain(400.0, 10000.0);
    check_all_counters();
  endtask

  // Shift workload under the tester protocol from power-up, core_clk at the shift mode's 25 ns throughout (the
  // period_ns plusarg is the func period and is not used here). Every scan input takes a random bit in each shift
  // cycle. A netlist with chains gives back on east_data[k] what west_data[k] took one chain length earlier, while
  // the RTL has its chain ends tied low; the run finds out which of the two it sees.
  localparam real SHIFT_HALF = 12.5;
  localparam int SHIFT_CYCLES = 2600;
  localparam int LAG_MIN = 800;
  localparam int LAG_MAX = 840;

  task automatic run_shift_load();
    logic [7:0] scan_in[$];
    logic [7:0] scan_out[$];
    int lag[8];
    int chains;
    bit tied;
    int frames;
    int clock_misses;
    real t_start;

    // set-up with core_clk stopped low
    core_half = SHIFT_HALF;
    rst_n = 1'b0;
    test_mode = 1'b1;
    west_frame = 1'b0;
    west_data = 8'h00;
    #(100);
    rst_n = 1'b1;
    #(50);
    test_scan_en = 1'b1;
    #(50);
    west_data = 8'($urandom);
    scan_in.push_back(west_data);

    // shift: group 0 pulses at the rising edge that opens a cycle, inputs change at 45 ns, outputs are read at 49 ns
    // In test mode east_clk forwards the group 3 clock, so it must be low at 20 ns and high at 45 ns of every cycle.
    core_run = 1'b1;
    clock_misses = 0;
    for (int i = 0; i < SHIFT_CYCLES; i++) begin
      logic group3_early;
      @(posedge core_clk);
      if (i == 0) t_start = $realtime;
      #(20);
      group3_early = east_clk;
      if (i == SHIFT_CYCLES - 1) begin
        #(10);
        core_run = 1'b0;
        #(15);
      end else begin
        #(25);
      end
      if (group3_early !== 1'b0 || east_clk !== 1'b1) begin
        if (clock_misses == 0)
          fail($sformatf("east_clk %b at 20 ns and %b at 45 ns of shift cycle %0d, expected the group 3 pulse at 37.5 ns alone", group3_early, east_clk, i));
        clock_misses++;
      end
      west_data = 8'($urandom);
      scan_in.push_back(west_data);
      #(4);
      scan_out.push_back(east_data);
    end
    if (clock_misses > 1) fail($sformatf("east_clk off the group 3 pulse in %0d shift cycles", clock_misses));
    $display("FIGURE shift_from_ns %0.1f", t_start);
    $display("FIGURE shift_to_ns %0.1f", $realtime);

    // tied chain ends, or one lag per chain
    tied = 1'b1;
    foreach (scan_out[j])
      if (scan_out[j] !== 8'h00) tied = 1'b0;
    chains = 0;
    if (tied) begin
      $display("shift_load: east_data held at 00 for %0d shift cycles, chain ends tied", SHIFT_CYCLES);
    end else begin
      for (int k = 0; k < 8; k++) begin
        int found;
        lag[k] = -1;
        found = 0;
        for (int l = LAG_MIN; l <= LAG_MAX; l++) begin
          bit same;
          same = 1'b1;
          for (int j = LAG_MAX; j < SHIFT_CYCLES && same; j++)
            if (scan_out[j][k] !== scan_in[j - l + 1][k]) same = 1'b0;
          if (same) begin
            lag[k] = l;
            found++;
          end
        end
        if (found == 1) begin
          chains++;
          $display("shift_load: chain %0d gives back its scan input after %0d shift cycles", k, lag[k]);
        end else begin
          fail($sformatf("east_data[%0d] neither stays at the tied value nor follows west_data[%0d] at one lag of %0d to %0d cycles (%0d lags fit)",
                         k, k, LAG_MIN, LAG_MAX, found));
        end
      end
    end

    // capture with functional words: east_data shows the chain ends in test mode, not the east link's bytes
    #(50);
    test_scan_en = 1'b0;
    #(50);
    rst_n = 1'b0;
    #(50);
    rst_n = 1'b1;
    #(50);
    frames = 0;
    core_run = 1'b1;
    fork
      begin
        logic [31:0] words[2];
        words[0] = {2'b01, 3'd0, 2'd1, 1'b0, 8'd40, 16'hffff};
        words[1] = {2'b10, 6'h0, 8'd40, 16'h0};
        foreach (words[w])
          for (int b = 3; b >= 0; b--) begin
            @(posedge core_clk);
            #(2 * SHIFT_HALF - 5.0);
            west_frame = (b == 3);
            west_data = words[w][b*8 +: 8];
          end
        @(posedge core_clk);
        #(2 * SHIFT_HALF - 5.0);
        west_frame = 1'b0;
        west_data = 8'h00;
      end
      for (int i = 0; i < 200; i++) begin
        @(posedge core_clk);
        #(2 * SHIFT_HALF - 5.0);
        if (east_frame === 1'b1) frames++;
        if (tied && east_data !== 8'h00)
          fail($sformatf("east_data %02h in capture, expected the tied chain ends", east_data));
      end
    join
    core_run = 1'b0;
    $display("shift_load: %0d east words framed in capture", frames);
    if (frames == 0) fail("no east word was framed in capture, so the scan-out multiplexers were not tried against east data");
  endtask

  // BUSY_SEEN
  int clear_data[3] = '{16'h0000, 16'hffff, 16'h0020};
  int neighbours[7] = '{8'h05, 8'h06, 8'h00, 8'h0C, 8'h14, 8'h24, 8'h44};

  // busy level at a core_clk phase
  task automatic busy_pulse(real phase, real length);
    @(posedge core_clk);
    #(phase);
    east_busy = 1'b1;
    #(length);
    east_busy = 1'b0;
  endtask

  // background busy toggling
  bit toggle_on = 1'b0;
  bit toggle_running = 1'b0;

  task automatic busy_toggler();
    toggle_running = 1'b1;
    while (toggle_on) begin
      #(150 + $urandom % 400);
      if (toggle_on) begin
        raise_busy();
        #(60 + $urandom % 300);
        drop_busy();
      end
    end
    toggle_running = 1'b0;
  endtask

  task automatic toggle_start();
    toggle_on = 1'b1;
    fork
      busy_toggler();
    join_none
  endtask

  task automatic toggle_stop();
    toggle_on = 1'b0;
    wait (!toggle_running);
  endtask

  // two-period levels over a whole period
  task automatic busy_two_periods();
    real phases[$];
    phases = '{0.0, 0.001, 1.3, 2.4, 3.5, 4.6, 5.7, 6.8, 7.9, period - 0.001};
    foreach (phases[i]) begin
      busy_pulse(phases[i], 2.0 * period);
      expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS after busy for two periods from %0.3f ns after a core_clk edge", phases[i]));
      spi_write(REG_STATUS, clear_data[i % 3]);
      expect_reg(REG_STATUS, 16'h0000, $sformatf("STATUS after a write of %04h", clear_data[i % 3]));
    end
  endtask

  // Levels that rise and fall between two core_clk edges, 1.2 ns or more clear of both, are sampled by no edge,
  // so the synchronized busy never rises.
  task automatic busy_short_levels();
    busy_pulse(1.2, 0.5);
    busy_pulse(1.5, 4.0);
    busy_pulse(3.0, 3.0);
    busy_pulse(2.0, period - 3.2);
    for (int k = 0; k < 16; k++) busy_pulse(1.5 + 0.25 * k, 2.0);
    expect_reg(REG_STATUS, 16'h0000, "STATUS after busy levels between core_clk edges");
  endtask

  task automatic busy_held();
    east_busy = 1'b1;
    #(200);
    for (int k = 1; k <= 3; k++) expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS in a long busy level, read %0d", k));
    spi_write(REG_STATUS, 16'h0000);
    expect_reg(REG_STATUS, 16'h0020, "STATUS after a write with east_busy high");
    east_busy = 1'b0;
    #(200);
    for (int k = 1; k <= 3; k++) expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS read %0d after east_busy fell", k));

    // writes one address bit away
    foreach (neighbours[i]) begin
      spi_write(neighbours[i], 16'hffff);
      expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS after a write to %02h", neighbours[i]));
    end

    spi_write(REG_STATUS, 16'h0000);
    expect_reg(REG_STATUS, 16'h0000, "STATUS after the long busy level was cleared");
  endtask

  // Read take cycle. A rise of east_busy first sampled at core edge n after the 8th SPI edge (edge 0 comes just
  // before it) sets the bit at edge n + 2, so reads see it up to some n and miss it after. Neither reads nor
  // writes have an exact cycle after their SPI edge, so we measure the read's here. Writes cross on the same
  // request toggle, so a write is taken in the same cycle after its 24th SPI edge and acts at the end of it.
  task automatic busy_read_sweep(output int take_edge);
    real read_phase[2] = '{1.0, 5.5};
    take_edge = -1;
    foreach (read_phase[i]) begin
      int last_set;
      bit missed;
      int value;
      last_set = -2;
      missed = 1'b0;
      for (int n = -1; n <= 4; n++) begin
        real t_edge;
        real t8;
        spi_write(REG_STATUS, 16'h0000);
        @(posedge core_clk);
        t_edge = $realtime;
        t8 = t_edge + 100.0 * period + read_phase[i];
        fork
          begin
            #(t8 - 7.5 * SPI_PERIOD - $realtime);
            spi_read(REG_STATUS, value);
          end
          begin
            #(t_edge + (100.0 + n) * period - 3.0 - $realtime);
            east_busy = 1'b1;
          end
        join
        if (value == 16'h0020 && !missed) begin
          last_set = n;
        end else if (value == 16'h0000 && !missed) begin
          missed = 1'b1;
          expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS in the read after one that missed a set %0d edges after the 8th SPI edge", n + 2));
        end else if (value != 16'h0000) begin
          fail($sformatf("STATUS %04h with east_busy first sampled at core edge %0d after the 8th SPI edge (%0.1f ns after an edge), after a read that missed an earlier one",
                         value, n, read_phase[i]));
        end
        east_busy = 1'b0;
      end
      if (last_set < -1 || !missed)
        fail($sformatf("reads %0.1f ns after a core edge: the first busy sampled %0s", read_phase[i], missed ? "missed" : "seen, and so is the last"));
      $display("busy_seen: a read %0.1f ns after a core edge sees a set up to edge %0d after its 8th SPI edge", read_phase[i], last_set + 2);
      if (take_edge < 0) take_edge = last_set + 2;
      else if (last_set + 2 != take_edge) fail($sformatf("reads take STATUS from edge %0d or %0d after the 8th SPI edge, depending on its phase", take_edge, last_set + 2));
    end
    if (take_edge < 1 || take_edge > 5) begin
      fail($sformatf("read taken from core edge %0d after the 8th SPI edge, outside 1 to 5 (an answer within 6 cycles)", take_edge));
      take_edge = 2;
    end
  endtask

  // Write against the last set. The write acts at edge take_edge + 1 after its 24th SPI edge, and the last edge
  // that samples busy high sets the bit `shift` periods after that. At shift 0 both fall in one cycle and the write
  // must win.
  task automatic busy_write_sweep(bit stay_high, int take_edge);
    real write_phase[3] = '{1.0, 4.2, 7.4};
    real fall_phase[3] = '{3.0, 6.5, 1.5};
    string how;
    how = stay_high ? ", busy still high" : "";
    for (int shift = -2; shift <= 2; shift++) begin
      if (stay_high && (shift < -1 || shift > 1)) continue;
      for (int i = 0; i < 3; i++) begin
        real t_edge;
        real t24;
        real t_act;
        real t_fall;
        int data;
        int expected;
        data = clear_data[(shift + 2 + i) % 3];
        east_busy = 1'b1;
        @(posedge core_clk);
        t_edge = $realtime;
        t24 = t_edge + 320.0 * period + write_phase[i];
        t_act = t_edge + (320.0 + take_edge + 1) * period;
        t_fall = t_act + (shift - 2) * period + fall_phase[i];
        fork
          begin
            #(t24 - 23.5 * SPI_PERIOD - $realtime);
            spi_write(REG_STATUS, data);
          end
          if (!stay_high) begin
            #(t_fall - $realtime);
            east_busy = 1'b0;
          end
        join
        expected = (stay_high || shift > 0) ? 16'h0020 : 16'h0000;
        expect_reg(REG_STATUS, expected, $sformatf("STATUS after a write of %04h %0.1f ns after a core edge, last busy set %0d cycles after the write%0s",
                                                   data, write_phase[i], shift, how));
        east_busy = 1'b0;
      end
    end
  endtask

  // Chip reset in traffic. Busy is high inside the reset only, or from before it until 20 cycles after rst_n rises.
  // The first access starts at the first falling core_clk edge after the rise.
  task automatic busy_chip_reset(bit across, bit write_first);
    toggle_start();
    #(2000);
    toggle_stop();
    if (!across) expect_reg(REG_STATUS, 16'h0020, "STATUS after busy toggling in traffic");
    traffic_triggers = 1'b0;
    #(200);
    traffic_tag_offset = 16;
    if (across) east_busy = 1'b1;
    fork
      begin
        chip_reset(CHIP_RESET_NS);
        @(negedge core_clk);
        if (write_first) spi_write(REG_STATUS, 16'hffff);
        expect_reg(REG_STATUS, (across && !write_first) ? 16'h0020 : 16'h0000,
                   write_first ? "STATUS after a write first after the chip reset" : "STATUS first after the chip reset");
      end
      begin
        wait (rst_n === 1'b0);
        if (!across) begin
          #(10);
          east_busy = 1'b1;
          #(CHIP_RESET_NS - 50.0);
        end else begin
          wait (rst_n === 1'b1);
          #(20.0 * period);
        end
        east_busy = 1'b0;
      end
    join
    traffic_tag_offset = 0;
    #(300);
    traffic_triggers = 1'b1;
  endtask

  // EVENT_RESET in traffic. Busy is high while the reset holds, and then low or on until 40 cycles after the 24th
  // SPI edge of the releasing write.
  task automatic busy_event_reset(bit across, bit write_first);
    toggle_start();
    #(2000);
    toggle_stop();
    if (!across) expect_reg(REG_STATUS, 16'h0020, "STATUS after busy toggling in traffic");
    traffic_triggers = 1'b0;
    #(200);
    traffic_tag_offset = 16;
    write_control(2, 0);
    east_busy = 1'b1;
    if (!across) begin
      expect_reg(REG_STATUS, 16'h0018, "STATUS in the event-path reset with east_busy high");
      expect_reg(REG_STATUS, 16'h0018, "STATUS read again in the event-path reset");
      east_busy = 1'b0;
    end
    fork
      write_control(0, 2);
      begin
        #(23.5 * SPI_PERIOD + 40.0 * period);
        east_busy = 1'b0;
      end
    join
    traffic_tag_offset = 0;
    if (write_first) spi_write(REG_STATUS, 16'h0020);
    expect_reg(REG_STATUS, (across && !write_first) ? 16'h0020 : 16'h0000,
               write_first ? "STATUS after a write first after the event-path reset" : "STATUS first after the event-path reset");
    #(300);
    traffic_triggers = 1'b1;
  endtask

  // BIST in traffic, busy toggling through it and high from BIST done until 30 cycles after test_bist_en falls.
  // The first access starts with the fall. A write-first run has bit 13 of SRAM 5 stuck at 1.
  task automatic busy_bist(bit write_first);
    real t_rise;
    toggle_start();
    #(2000);
    traffic_triggers = 1'b0;
    #(300);
    t_rise = $realtime;
    bist_enable_rise();

    // The fault goes on with the event path held, so no event reads it, and before March C- reads anything (its
    // first element writes all 512 words).
    #(100);
    if (write_first) begin
      sram_stuck_column = 5;
      sram_stuck_address = -1;
      sram_stuck_bit = 13;
      sram_stuck_value = 1'b1;
    end
    #(1900);
    toggle_stop();
    east_busy = 1'b1;
    expect_reg(REG_STATUS, 16'h001c, "STATUS in BIST with east_busy high");

    toggle_start();
    await_bist_done(t_rise);
    toggle_stop();
    east_busy = 1'b1;
    expect_reg(REG_STATUS, write_first ? 16'h001b : 16'h0019, "STATUS when BIST is done, east_busy high");
    sram_stuck_column = -1;

    fork
      bist_enable_fall();
      begin
        if (write_first) spi_write(REG_STATUS, 16'h0000);
        expect_reg(REG_STATUS, write_first ? 16'h0003 : 16'h0021,
                   write_first ? "STATUS after a write first after test_bist_en fell" : "STATUS first after test_bist_en fell");
      end
      begin
        #(30.0 * period);
        east_busy = 1'b0;
      end
    join
    #(300);
    traffic_triggers = 1'b1;
  endtask

  task automatic busy_resets();
    traffic_on = 1'b1;
    traffic_triggers = 1'b1;
    fork
      background();
    join_none
    #(1000);
    busy_chip_reset(1'b0, 1'b0);
    busy_chip_reset(1'b1, 1'b0);
    busy_chip_reset(1'b1, 1'b1);
    busy_event_reset(1'b0, 1'b0);
    busy_event_reset(1'b1, 1'b0);
    busy_event_reset(1'b1, 1'b1);
    busy_bist(1'b0);
    busy_bist(1'b1);
    #(1000);
    traffic_triggers = 1'b0;
    #(300);
    traffic_on = 1'b0;
    #(100);
    west_idle(2);
    wait_drain(500.0, 40000.0);
    check_all_counters();
  endtask

  // Data writes. BIST done and fail from busy_bist, LINK_RESET and values off their defaults give every other bit
  // and register something to lose.
  task automatic busy_write_data();
    int snapshot[16];
    traffic_run(100);
    west_idle(2);
    wait_drain(400.0, 20000.0);
    test_spare = 16'h5ac3;
    write_window(16'h55);
    write_step(16'h1234);
    write_control(1, 0);
    #(500);
    for (int a = 0; a < 16; a++) spi_read(a, snapshot[a]);
    if (snapshot[REG_STATUS] != 16'h0013) fail($sformatf("STATUS %04h before the data writes, expected 0013", snapshot[REG_STATUS]));

    foreach (clear_data[i]) begin
      busy_pulse(2.0, 2.0 * period);
      expect_reg(REG_STATUS, snapshot[REG_STATUS] | 16'h0020, "STATUS after a busy level, before a data write");
      spi_write(REG_STATUS, clear_data[i]);
      for (int a = 0; a < 16; a++)
        expect_reg(a, snapshot[a], $sformatf("register %02h after a STATUS write of %04h", a, clear_data[i]));
    end

    write_control(0, 1);
    write_step(22216);
    write_window(8);
  endtask

  task automatic run_busy_seen();
    int take_edge;
    status_reads = 0;
    status_open = 0;
    power_up();
    expect_reg(REG_STATUS, 16'h0000, "STATUS after power-up");
    busy_two_periods();
    busy_short_levels();
    busy_held();
    busy_read_sweep(take_edge);
    busy_write_sweep(1'b0, take_edge);
    busy_write_sweep(1'b1, take_edge);
    busy_resets();
    busy_write_data();
    check_all_counters();
    $display("busy_seen: %0d STATUS reads, bit 5 left open by the model in %0d", status_reads, status_open);
  endtask

  // First hit after the event-path reset. It loads now, and no entry is dropped by the age rule before that, so
  // its event holds it whatever its tag and wherever now stood.
  task automatic first_hit_case(int tag, string what);
    int number;
    logic [31:0] hits[$];
    east_log.delete();
    send_hit(3, 1, tag);
    hits.push_back(last_hit_word(3, 1));
    send_trigger(tag, number);
    expect_event(number, hits, 8'h00, what);
    expect_reg(REG_HIT_LOST_COUNT, 0, $sformatf("HIT_LOST_COUNT after the %0s", what));
  endtask

  // Cases 0 to 255 take every tag with the free run off. In the ten after them the free run moves now for a while
  // first, and the hit lies 122 to 126 crossings behind it. now at the hit's decode comes from the model, to within
  // a crossing.
  task automatic run_first_hit();
    power_up();
    for (int k = 0; k < 266; k++) begin
      int tag;
      int behind;
      string what;
      if (k == 0 || k == 256) write_step((k == 0) ? 0 : 22216);
      write_control(2, 0);
      write_control(0, 2);
      if (k < 256) begin
        #(SPI_PERIOD);
        tag = k;
        what = $sformatf("first hit of tag %0d with the free run off", tag);
      end else begin
        behind = 122 + k % 5;
        #(400.0 + 700.0 * (k - 256));
        @(posedge west_clk);
        model.advance($realtime + 8.0 * WEST_HALF + model.dec_nom);
        tag = (model.now_u - behind) & 255;
        what = $sformatf("first hit %0d crossings behind the free-running now (%0d)", behind, model.now_u & 255);
      end
      first_hit_case(tag, what);
    end
    check_all_counters();
  endtask

  // Window rule over wide tag gaps. A trigger of tag first_tag is served, hits two crossings apart take now on to
  // first_tag + gap - 2, and the trigger of tag first_tag + gap must find its hit. Every hit goes to a region of
  // its own turn, so none meets a full region before the age rule frees it.
  task automatic window_gap(int gap);
    int first_tag;
    int column;
    int region;
    int slot;
    int number[2];
    logic [31:0] first_hits[$];
    logic [31:0] last_hits[$];
    east_log.delete();
    first_tag = (gap * 37) & 255;
    column = 1 + gap % 7;
    region = gap % 4;
    send_hit(0, 0, first_tag);
    first_hits.push_back(last_hit_word(0, 0));
    send_trigger(first_tag, number[0]);

    slot = 0;
    for (int step = 2; step <= gap - 2; step += 2) begin
      int c;
      int r;
      do begin
        c = slot % 8;
        r = (slot / 8) % 4;
        slot++;
      end while ((c == 0 && r == 0) || (c == column && r == region));
      send_hit(c, r, first_tag + step);
    end

    send_hit(column, region, first_tag + gap);
    last_hits.push_back(last_hit_word(column, region));
    send_trigger(first_tag + gap, number[1]);
    expect_event(number[0], first_hits, 8'h00, $sformatf("gap %0d, first trigger", gap));
    expect_event(number[1], last_hits, 8'h00, $sformatf("gap %0d, trigger %0d crossings after the first", gap, gap));
  endtask

  // A head held by a full FIFO. With east_busy high and the free run off, batches of 16 hits in column 7 and their
  // trigger fill its FIFO until a trigger waits for room. The other columns have served that head, and hits in them
  // move now gap crossings past its tag before three hits and a trigger of that tag follow. Beyond 120 crossings
  // the held head turns stale, its window closes, and the hits stay.
  task automatic window_held(int gap);
    int tag;
    int batches;
    int value;
    int column;
    int region;
    int slot;
    int number;
    logic [31:0] hits[$];
    east_busy = 1'b1;
    east_log.delete();

    // column 7 fills, and QUEUE shows the held trigger
    tag = (gap * 53) & 255;
    batches = 0;
    value = 0;
    forever begin
      for (int e = 0; e < 16; e++) send_hit(7, e / 4, tag);
      send_trigger(tag, number);
      west_idle(6);
      batches++;
      if (batches >= 28) begin
        spi_read(REG_QUEUE, value);
        if (value[4:0] != 0 || batches >= 40) break;
      end
      tag = (tag + 1) & 255;
    end
    $display("window_held: gap %0d, QUEUE %04h after %0d batches in column 7", gap, value, batches);
    if (value[4:0] != 1) fail($sformatf("QUEUE %04h after %0d batches into column 7, expected one trigger waiting", value, batches));

    // now moves on, then the hits and trigger of tag + gap
    column = gap % 7;
    region = (gap / 7) % 4;
    slot = 0;
    for (int step = 2; step <= gap - 2; step += 2) begin
      int c;
      int r;
      do begin
        c = slot % 7;
        r = (slot / 7) % 4;
        slot++;
      end while (c == column && r == region);
      send_hit(c, r, tag + step);
    end
    for (int e = 0; e < 3; e++) begin
      send_hit(column, region, tag + gap);
      hits.push_back(last_hit_word(column, region));
    end
    send_trigger(tag + gap, number);
    west_idle(4);
    east_busy = 1'b0;
    wait_drain(600.0, 200000.0);
    expect_event(number, hits, 8'h00, $sformatf("trigger %0d crossings after a held head", gap));
  endtask

  // First head after a reset. Four hits fill region 2 of column 5 with tags 13 to 16 crossings behind the first
  // trigger, which must drop them by the window rule once it is broadcast. Four hits of a later tag then go to the
  // same region before the second trigger, so they are lost if the first head left the window closed. The idle
  // slots keep the model sure of both: the old hits are stored before the broadcast, and the new ones come after it.
  task automatic window_first_head(int tag, string what);
    int number[2];
    logic [31:0] first_hits[$];
    logic [31:0] second_hits[$];
    east_log.delete();
    for (int e = 0; e < 4; e++) send_hit(5, 2, tag + e);
    west_idle(4);
    send_hit(2, 1, tag + 16);
    first_hits.push_back(last_hit_word(2, 1));
    send_trigger(tag + 16, number[0]);
    west_idle(6);

    for (int e = 0; e < 4; e++) begin
      send_hit(5, 2, tag + 20);
      second_hits.push_back(last_hit_word(5, 2));
    end
    send_trigger(tag + 20, number[1]);
    expect_event(number[0], first_hits, 8'h00, $sformatf("%0s, first trigger", what));
    expect_event(number[1], second_hits, 8'h00, $sformatf("%0s, second trigger", what));
    expect_reg(REG_HIT_LOST_COUNT, 0, $sformatf("HIT_LOST_COUNT after the %0s", what));
  endtask

  // first head after the chip reset, then gaps 120 to 255, the held heads and the first head again, each after an
  // event-path reset
  task automatic run_window_wrap();
    int held_gaps[4] = '{100, 140, 180, 230};
    power_up();
    window_first_head(8'h3A, "first head after the chip reset");
    wait_drain(400.0, 20000.0);
    check_all_counters();
    for (int k = 0; k < 141; k++) begin
      if (k == 136) write_step(0);
      write_control(2, 0);
      write_control(0, 2);
      #(SPI_PERIOD);
      if (k < 136) window_gap(120 + k);
      else if (k < 140) window_held(held_gaps[k - 136]);
      else window_first_head(8'hF0, "first head after an event-path reset");
      if (k >= 135) begin
        wait_drain(400.0, 20000.0);
        check_all_counters();
      end
    end
  endtask

  // BIST with test_bist_en low again before the run ends. The run goes on, and the event path stays in reset until
  // it is over, so STATUS[3] must not read 0 before test_bist_done has risen. The read is taken within 7 cycles of
  // its 8th SPI edge, and the pin follows the end of the run within 3 more.
  real bist_done_t = 0.0;

  always @(posedge test_bist_done) begin
    bist_done_t = $realtime;
    if (model != null) model.bist_finished($realtime);
  end

  task automatic bist_release(real t_rise, string what);
    int value;
    for (int k = 0; k < 40; k++) begin
      spi_read(REG_STATUS, value);
      if (value[3] == 1'b0) break;
    end
    if (value[3] != 1'b0) fail($sformatf("STATUS %04h 100 us after test_bist_en fell, %s", value, what));
    else if (bist_done_t < t_rise || bist_done_t > spi_edge8 + 10.0 * period)
      fail($sformatf("STATUS %04h, event path out of reset before test_bist_done rose, %s", value, what));

    // the event path is surely out of reset by the read that saw it
    never_hi[never_hi.size() - 1] = spi_edge8 + 7.0 * period;
    hold_low = 1'b0;
    discard_until = $realtime;
    model.restart_clock(rmin(bist_done_t, spi_edge8));
    restart_crossings();
  endtask

  // when the run ends, counted from the rise of test_bist_en at the pad
  task automatic bist_run_length(real t_rise, string what);
    int cycles;
    cycles = $rtoi((bist_done_t - t_rise) / period + 0.5);
    $display("bist_abort: test_bist_done %0d cycles after the rise, %s", cycles, what);
    if (bist_done_t < t_rise || cycles < 5100 || cycles > 5160)
      fail($sformatf("test_bist_done %0d cycles after test_bist_en rose, expected 5100 to 5160, %s", cycles, what));
  endtask

  // 24 hits and 21 triggers of tag 0x4B: events 0 to 20, the first with every hit, and nothing else on the link
  task automatic bist_traffic(string what);
    int number;
    logic [31:0] hits[$];
    logic [31:0] expected[$];
    bit same;
    east_log.delete();
    for (int c = 0; c < 8; c++)
      for (int h = 0; h < 3; h++) begin
        send_hit(c, (c + h) % 4, 8'h4b);
        hits.push_back(last_hit_word(c, (c + h) % 4));
      end
    for (int k = 0; k < 21; k++) send_trigger(8'h4b, number);
    west_idle(2);
    wait_drain(400.0, 20000.0);

    fifo_order(hits);
    for (int k = 0; k < 21; k++) begin
      expected.push_back({2'b10, 14'h0, 8'h4b, 3'b000, 5'(k)});
      if (k == 0) foreach (hits[i]) expected.push_back(hits[i]);
      expected.push_back({2'b11, 6'h0, 8'(k), 8'h00, 8'((k == 0) ? 24 : 0)});
    end
    same = east_log.size() == expected.size();
    foreach (expected[i]) if (same && east_log[i] != expected[i]) same = 1'b0;
    if (!same) begin
      fail($sformatf("%0d east words after BIST, expected these %0d, %s", east_log.size(), expected.size(), what));
      foreach (east_log[i]) $display("  seen     %08h", east_log[i]);
      foreach (expected[i]) $display("  expected %08h", expected[i]);
    end
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      fail($sformatf("test_bist_done %b test_bist_fail %b after the traffic, %s", test_bist_done, test_bist_fail, what));
  endtask

  // test_bist_en high for `cycles` core cycles from the chip reset, its edges 2 ns after core_clk edges
  task automatic bist_abort_case(int cycles);
    real t_rise;
    string what;
    what = $sformatf("test_bist_en high for %0d cycles", cycles);
    chip_reset(CHIP_RESET_NS);
    #(SPI_PERIOD);
    @(posedge core_clk);
    #(2.0);
    t_rise = $realtime;
    bist_enable_rise();
    #(cycles * period);
    test_bist_en = 1'b0;
    bist_release(t_rise, what);
    bist_traffic(what);
    await_bist_done(t_rise);
    bist_run_length(t_rise, what);
  endtask

  // test_bist_en falls and rises again during a run and stays high: one run only. Low and high again later, a new
  // run starts and passes.
  task automatic bist_abort_again();
    real t_rise;
    int value;
    chip_reset(CHIP_RESET_NS);
    #(SPI_PERIOD);
    @(posedge core_clk);
    #(2.0);
    t_rise = $realtime;
    bist_enable_rise();
    #(1000 * period);
    test_bist_en = 1'b0;
    #(1000 * period);
    test_bist_en = 1'b1;
    await_bist_done(t_rise);
    bist_run_length(t_rise, "test_bist_en high again during the run");
    #(300 * period);
    if (test_bist_done !== 1'b1) fail("test_bist_done fell after the run: a rise during the run started another");
    spi_read(REG_STATUS, value);
    if (value[4:0] != 5'b11001) fail($sformatf("STATUS %04h after the run with test_bist_en high, expected 0019", value));
    test_bist_en = 1'b0;
    bist_release(t_rise, "test_bist_en low after the run");

    #(1000);
    t_rise = $realtime;
    bist_enable_rise();
    #(2000);
    spi_read(REG_STATUS, value);
    if (value[4:0] != 5'b11100) fail($sformatf("STATUS %04h in a new run, expected 001c", value));
    await_bist_done(t_rise);
    bist_run_length(t_rise, "a new rise after the run");
    test_bist_en = 1'b0;
    bist_release(t_rise, "test_bist_en low after a new run");
    bist_traffic("after a new run");
  endtask

  task automatic run_bist_abort();
    int lengths[7] = '{1, 5, 186, 1447, 3000, 4990, 5125};
    power_up();
    foreach (lengths[i]) bist_abort_case(lengths[i]);
    bist_abort_again();
    check_all_counters();
  endtask

  // SPI under the chip reset. rst_n is low for 100 ns from 50 ns before rising edge `clock` of a transfer. The
  // master does not see it, gives every clock and then raises spi_cs_n for one SPI period.
  task automatic spi_cut_by_reset(bit read, int address, int data, bit mosi_after, int clock);
    int bits;
    logic [24:0] out;
    bits = read ? 25 : 24;
    out = read ? {1'b1, 7'(address), {17{mosi_after}}} : {1'b0, 7'(address), 16'(data), 1'b0};
    spi_cs_n = 1'b0;
    spi_mosi = out[24];
    fork
      begin
        #(SPI_PERIOD / 2 + (clock - 1) * SPI_PERIOD - 50.0);
        chip_reset(CHIP_RESET_NS, 1'b0);
      end
      begin
        #(SPI_PERIOD / 2);
        for (int e = 1; e <= bits; e++) begin
          spi_sclk = 1'b1;
          #(SPI_PERIOD / 2);
          spi_sclk = 1'b0;
          #(SPI_PERIOD / 4);
          if (e < bits) spi_mosi = out[24 - e];
          #(SPI_PERIOD / 4);
        end
      end
    join
    spi_cs_n = 1'b1;
    #(SPI_PERIOD);
  endtask

  function automatic int reset_value(int address);
    case (address)
      REG_ID: return 16'hB1EC;
      REG_WINDOW: return 8;
      REG_CROSSING_STEP: return 22216;
      REG_SPARE: return test_spare;
      default: return 0;
    endcase
  endfunction

  // Every register after the cut, ID first, all sixteen at the first and last clock and otherwise those an SPI
  // write can change; then a write and its read-back.
  task automatic spi_reset_case(bit read, int address, int data, bit mosi_after, int clock, int clocks);
    int addresses[$];
    string what;
    what = $sformatf("after rst_n at clock %0d of a %0s %02h", clock, read ? "read of" : "write to", address);
    spi_cut_by_reset(read, address, data, mosi_after, clock);
    if (clock == 1 || clock == clocks)
      for (int a = 0; a < 16; a++) addresses.push_back(a);
    else
      addresses = '{REG_ID, REG_CONTROL, REG_WINDOW, REG_CROSSING_STEP};
    foreach (addresses[i])
      expect_reg(addresses[i], reset_value(addresses[i]), $sformatf("register %02h %0s", addresses[i], what));
    write_window(16'h40 + clock);
    expect_reg(REG_WINDOW, 16'h40 + clock, $sformatf("WINDOW written %0s", what));
  endtask

  // a read of CONTROL with spi_mosi low after the command, a read of ID with it high and a write of 0x0103 to
  // WINDOW, cut at each of their clocks
  task automatic run_spi_reset();
    power_up();
    for (int k = 0; k < 74; k++) begin
      int kind;
      kind = k / 25;
      spi_reset_case(kind != 2, (kind == 0) ? REG_CONTROL : (kind == 1) ? REG_ID : REG_WINDOW, 16'h0103, kind == 1,
                     k % 25 + 1, (kind == 2) ? 24 : 25);
    end
    check_all_counters();
  endtask

  // Stale heads whose distance reads as ahead of now. As in stale_in_queue, A1 and A2 are served in turn, and now
  // passes B's tag by 121 at H + j while B waits behind them (j from 32 to 38 keeps A2 whole). B reaches the columns
  // at about H + 50, 128 or more crossings behind now, so its distance no longer reads as passed and only the stale
  // bit keeps the window closed. With WINDOW 8 a window opened at B's tag would drop the five hits of C, which lie
  // 56 crossings ahead of now at H (the step hit and four sent after the triggers).
  localparam int WRAP_STEP = 56;
  int wrap_columns[$] = '{3, 4, 5, 6};

  task automatic stale_wrap_case(int j);
    int tag;
    int number[4];
    logic [31:0] a1_hits[$];
    logic [31:0] a2_hits[$];
    logic [31:0] c_hits[$];
    logic [31:0] none[$];
    real t;
    sweep_resync();
    tag = sweep_base - 121 + j;
    for (int e = 0; e < 16; e++) begin
      send_hit(1, e / 4, tag - 2);
      a1_hits.push_back(last_hit_word(1, e / 4));
    end
    for (int e = 0; e < 16; e++) begin
      send_hit(2, e / 4, tag - 1);
      a2_hits.push_back(last_hit_word(2, e / 4));
    end
    for (int b = $urandom % 4; b > 0; b--) west_byte(1'b0, 8'($urandom), t);
    east_log.delete();

    // step hit, the three triggers, then the other hits of C
    send_hit(0, 2, sweep_base + WRAP_STEP);
    c_hits.push_back(last_hit_word(0, 2));
    send_trigger(tag - 2, number[0]);
    send_trigger(tag - 1, number[1]);
    send_trigger(tag, number[2]);
    foreach (wrap_columns[i]) begin
      send_hit(wrap_columns[i], 1, sweep_base + WRAP_STEP);
      c_hits.push_back(last_hit_word(wrap_columns[i], 1));
    end
    west_idle(8);
    send_trigger(sweep_base + WRAP_STEP, number[3]);
    sweep_base = (sweep_base + WRAP_STEP) & 255;
    west_idle(4);

    expect_event(number[0], a1_hits, 8'h00, $sformatf("stale wrap, A1 past its tag at H + %0d", j - 2));
    expect_event(number[1], a2_hits, 8'h00, $sformatf("stale wrap, A2 past its tag at H + %0d in its service", j - 1));
    expect_event(number[2], none, 8'hff, $sformatf("stale wrap, B past its tag at H + %0d and wrapped when taken", j));
    expect_event(number[3], c_hits, 8'h00, $sformatf("stale wrap, C after B (j %0d)", j));
  endtask

  task automatic run_stale_wrap();
    int cases[$] = '{32, 35, 38};
    power_up();
    write_step(0);
    sweep_base = 40;
    foreach (cases[k]) stale_wrap_case(cases[k]);
    west_idle(4);
    wait_drain(400.0, 20000.0);
    check_all_counters();
  endtask

  // Test mode left with spi_cs_n low. The tester drives spi_cs_n low from the entry on and clocks the chip with
  // rst_n low, which in test mode holds the SPI cut flag clear like every other flop. It then stops core_clk, raises
  // rst_n and leaves test mode, so the SPI shift logic, clocked by group 0 in test mode, is still in its reset state.
  // A write sent on the spi_cs_n still low must take effect.
  task automatic run_test_mode_exit();
    power_up();

    // entry with rst_n low, then spi_cs_n low and core_clk at 40 MHz
    mon_on = 1'b0;
    rst_n = 1'b0;
    model.epoch_start(NEVER, 1'b1);
    #(CHIP_RESET_NS);
    test_mode = 1'b1;
    #(50);
    spi_cs_n = 1'b0;
    core_run = 1'b0;
    #(60);
    core_half = 12.5;
    core_run = 1'b1;
    #(200);
    wait (core_clk == 1'b0);
    core_run = 1'b0;

    // release and exit with core_clk stopped
    #(60);
    rst_n = 1'b1;
    #(60);
    test_mode = 1'b0;
    #(60);
    core_half = period / 2.0;
    core_run = 1'b1;
    model.restart_clock($realtime + 2.0 * period);
    restart_crossings();
    discard_until = $realtime + 4.0 * period;
    #(4 * period);
    mon_on = 1'b1;

    write_window(16'h33);
    expect_reg(REG_WINDOW, 16'h33, "WINDOW written on the spi_cs_n held low out of test mode");
    expect_reg(REG_ID, 16'hB1EC, "ID after test mode");
    check_all_counters();
  endtask

  initial begin
    real watchdog_ns;
    if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new(period);
    void'($value$plusargs("verbose=%d", model.verbose));

    // Tests joined by + run one after another in a run, each from the chip reset of its own start, because the
    // sign-off command takes twelve runs at most
    tests.delete();
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == "+") begin
          tests.push_back(test_list.substr(from, i - 1));
          from = i + 1;
        end
    end
    watchdog_ns = 0.0;
    foreach (tests[i])
      case (tests[i])
        "busy_seen", "bist_abort": watchdog_ns += 1000000.0;
        "first_hit", "window_wrap", "spi_reset": watchdog_ns += 4000000.0;
        default: watchdog_ns += 400000.0;
      endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0.0f ns in %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) model.epoch_start($realtime, 1'b1);
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "expiry": run_expiry();
        "spi": run_spi();
        "fifo_full": run_fifo(1'b0);
        "queue_full": run_fifo(1'b1);
        "late_hits": run_late_hits();
        "cut_words": run_cut_words();
        "bist": run_bist();
        "resets": run_resets();
        "shift": run_shift();
        "shift_load": run_shift_load();
        "busy_seen": run_busy_seen();
        "first_hit": run_first_hit();
        "bist_abort": run_bist_abort();
        "window_wrap": run_window_wrap();
        "spi_reset": run_spi_reset();
        "stale_wrap": run_stale_wrap();
        "test_mode_exit": run_test_mode_exit();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = test_list;
    model.finish($realtime);
    if (model.unserved() != 0) fail($sformatf("%0d triggers without an event", model.unserved()));
    if (ev_words.size() != 0 && !test_mode) fail("an event was still open at the end");
    errors += model.errors;
    $display("%s: %0d events, %0d hits checked, %0d west words, %0d errors", test_name, model.events_checked, model.hits_checked, west_words, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
