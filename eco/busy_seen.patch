Release 1.2: STATUS bit 5 (BUSY_SEEN) on the RTL, bench and model of release 1.1. make eco-source applies this
file to a copy of rtl/, tb/ and design.json in build/eco/source, so that rtl/ keeps building the base layers of
release 1.1.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=latency", "+test=expiry", "+test=spi", "+test=fifo_full", "+test=queue_full", "+test=late_hits", "+test=cut_words", "+test=bist", "+test=resets", "+test=shift", "+test=shift_load"]
+    "plusargs": ["+test=workload", "+test=latency", "+test=expiry", "+test=spi+busy_seen", "+test=fifo_full", "+test=queue_full", "+test=late_hits", "+test=cut_words", "+test=bist", "+test=resets", "+test=shift", "+test=shift_load"]
   },
   "spec": "doc/spec.rst",
   "model": "tb/bluffton_model.sv",
diff -ruN a/rtl/bluffton_core.sv b/rtl/bluffton_core.sv
--- a/rtl/bluffton_core.sv
+++ b/rtl/bluffton_core.sv
@@ -368,6 +368,7 @@
     .bist_fail_bits(bist_fail_bits),
     .event_path_in_reset(event_path_in_reset),
     .link_in_reset(link_in_reset),
+    .east_busy_sync(east_busy_sync),
     .spare(test_spare),
     .outstanding(outstanding),
     .next_number(next_number),
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -18,6 +18,7 @@
   input  logic [bluffton_pkg::COLUMNS-1:0]   bist_fail_bits,
   input  logic                               event_path_in_reset,
   input  logic                               link_in_reset,
+  input  logic                               east_busy_sync,
   input  logic [15:0]                        spare,
   input  logic [4:0]                         outstanding,
   input  logic [7:0]                         next_number,
@@ -157,6 +158,19 @@
     end
   end
 
+  // Busy seen since the last write to STATUS
+  logic busy_seen;
+
+  always_ff @(posedge clk or negedge event_rst_n) begin
+    if (!event_rst_n) begin
+      busy_seen <= 1'b0;
+    end else if (write_valid && (request_address == ADDRESS_STATUS)) begin
+      busy_seen <= 1'b0;
+    end else if (east_busy_sync) begin
+      busy_seen <= 1'b1;
+    end
+  end
+
   // Read data, held for the SPI side until the next read
   logic [15:0] read_value;
 
@@ -167,7 +181,7 @@
       ADDRESS_CONTROL: read_value = {14'd0, control};
       ADDRESS_WINDOW: read_value = {9'd0, window};
       ADDRESS_CROSSING_STEP: read_value = crossing_step;
-      ADDRESS_STATUS: read_value = {11'd0, link_in_reset, event_path_in_reset, bist_running, bist_fail, bist_done};
+      ADDRESS_STATUS: read_value = {10'd0, busy_seen, link_in_reset, event_path_in_reset, bist_running, bist_fail, bist_done};
       ADDRESS_BIST_FAIL: read_value = {8'd0, bist_fail_bits};
       ADDRESS_SPARE: read_value = spare_sync;
       ADDRESS_QUEUE: read_value = {next_number, 3'd0, outstanding};
diff -ruN a/tb/bluffton_model.sv b/tb/bluffton_model.sv
--- a/tb/bluffton_model.sv
+++ b/tb/bluffton_model.sv
@@ -7,6 +7,13 @@
   localparam int FIFO_WORDS = 514;
   localparam int AGE_LIMIT = 120;
   localparam real NEVER = 1.0e15;
+  // setup and hold window taken around a flop's sampling edge
+  localparam real SKEW = 1.0;
+  // a register write acts within these core cycles after its 24th SPI edge
+  localparam real WRITE_FIRST = 1.0;
+  localparam real WRITE_LAST = 8.0;
+  // core cycles from a reset's release until the busy synchronizer can set BUSY_SEEN again
+  localparam real REFILL = 5.0;
 
   // Fault of the SRAM model tb/sram_macro_model.sv, set by the bench: bit sram_stuck_bit of the SRAM of column
   // sram_stuck_column reads as sram_stuck_value, at sram_stuck_address or at every address when that is negative.
@@ -113,12 +120,29 @@
     int events_checked;
     int hits_checked;
 
+    // BUSY_SEEN. A busy level may set the bit at any core edge in [set_lo, set_hi] and surely sets it at every
+    // edge in [run_lo, run_hi]. A clear may act anywhere in [clear_lo, clear_hi] and surely acts once in it, and
+    // a reset holds the bit at zero over [zero_lo, zero_hi] (empty for a write).
+    real set_lo[$];
+    real set_hi[$];
+    real run_lo[$];
+    real run_hi[$];
+    real clear_lo[$];
+    real clear_hi[$];
+    real zero_lo[$];
+    real zero_hi[$];
+    int busy_open = -1;
+    int chip_hold = -1;
+    int event_hold = -1;
+    int bist_hold = -1;
+
     function new(real core_period);
       period = core_period;
       dec_lo = 2.0 * period;
       dec_hi = 14.0 * period;
       dec_nom = 6.0 * period;
       epoch_start(0.0, 1);
+      chip_hold = hold_start(0.0, 0.0);
     endfunction
 
     function void fail(string text);
@@ -827,6 +851,122 @@
         fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, cnt_min[address], cnt_max[address]));
     endfunction
 
+    // BUSY_SEEN inputs
+    function void busy_rise(real t);
+      busy_open = set_lo.size();
+      set_lo.push_back(t + 2.0 * period - SKEW);
+      set_hi.push_back(NEVER);
+      run_lo.push_back(t + 2.0 * period + SKEW);
+      run_hi.push_back(NEVER);
+    endfunction
+
+    // A level that no core edge samples cleanly is dropped; one shorter than two periods may set the bit but need not
+    function void busy_fall(real t, real t_rise, bit missed);
+      if (busy_open < 0) return;
+      if (missed) begin
+        set_lo[busy_open] = NEVER;
+        run_lo[busy_open] = NEVER;
+      end else begin
+        set_hi[busy_open] = t + 2.0 * period + SKEW;
+        run_hi[busy_open] = t + 2.0 * period - SKEW;
+        if (t - t_rise < 2.0 * period) run_lo[busy_open] = NEVER;
+      end
+      busy_open = -1;
+    endfunction
+
+    function int hold_start(real lo, real hi);
+      clear_lo.push_back(lo);
+      clear_hi.push_back(NEVER);
+      zero_lo.push_back(hi);
+      zero_hi.push_back(NEVER);
+      return clear_lo.size() - 1;
+    endfunction
+
+    // returns -1, the index of no open hold
+    function int hold_end(int index, real lo, real hi);
+      if (index >= 0) begin
+        zero_hi[index] = lo;
+        clear_hi[index] = hi + REFILL * period;
+      end
+      return -1;
+    endfunction
+
+    // rst_n clears CONTROL, so an event-path reset written there ends with it
+    function void chip_reset_fall(real t);
+      if (chip_hold >= 0) return;
+      event_hold = hold_end(event_hold, t, t);
+      chip_hold = hold_start(t, t + 0.5);
+    endfunction
+
+    function void chip_reset_rise(real t);
+      chip_hold = hold_end(chip_hold, t, t + 3.0 * period);
+    endfunction
+
+    function void bist_enable(real t, bit level);
+      if (level && bist_hold < 0) bist_hold = hold_start(t, t + 8.0 * period);
+      if (!level) bist_hold = hold_end(bist_hold, t, t + 8.0 * period);
+    endfunction
+
+    function void register_write(int address, int data, real t24);
+      if (address == 1 && data[1] && event_hold < 0) event_hold = hold_start(t24, t24 + 12.0 * period);
+      if (address == 1 && !data[1]) event_hold = hold_end(event_hold, t24, t24 + 12.0 * period);
+      if (address == 4) begin
+        clear_lo.push_back(t24 + WRITE_FIRST * period);
+        clear_hi.push_back(t24 + WRITE_LAST * period);
+        zero_lo.push_back(NEVER);
+        zero_hi.push_back(0.0);
+      end
+    endfunction
+
+    // latest time in [lo, hi] that no reset holds, below lo if there is none
+    function real last_free(real lo, real hi);
+      real t;
+      bit moved;
+      t = hi;
+      do begin
+        moved = 0;
+        foreach (zero_lo[i])
+          if (t >= lo && zero_lo[i] <= t && t <= zero_hi[i]) begin
+            t = zero_lo[i] - 0.001;
+            moved = 1;
+          end
+      end while (moved);
+      return t;
+    endfunction
+
+    function bit surely_cleared(real a, real b);
+      foreach (clear_lo[i]) begin
+        if (clear_lo[i] > a && clear_hi[i] <= b) return 1;
+        if (zero_lo[i] <= zero_hi[i] && zero_lo[i] <= b && zero_hi[i] > a) return 1;
+      end
+      return 0;
+    endfunction
+
+    function bit maybe_cleared(real a, real b);
+      foreach (clear_lo[i])
+        if (clear_lo[i] <= b && clear_hi[i] >= a) return 1;
+      return 0;
+    endfunction
+
+    // STATUS[5] for a read that the core takes at some edge in [s_lo, s_hi]: 1, 0, or -1 where either can come
+    function int busy_seen_expect(real s_lo, real s_hi);
+      bit may_be_set;
+      bit surely_set;
+      may_be_set = 0;
+      surely_set = 0;
+      foreach (set_lo[i]) begin
+        real t;
+        if (set_lo[i] > s_hi) continue;
+        t = last_free(set_lo[i], rmin(set_hi[i], s_hi));
+        if (t >= set_lo[i] && !surely_cleared(t, rmax(t, s_lo))) may_be_set = 1;
+        // the last edge of the run before the read, and nothing that may clear from there on
+        t = rmin(run_hi[i], s_lo);
+        if (t - period >= run_lo[i] && !maybe_cleared(t - period - SKEW, s_hi)) surely_set = 1;
+      end
+      if (!may_be_set) return 0;
+      return surely_set ? 1 : -1;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/bluffton_tb.sv b/tb/bluffton_tb.sv
--- a/tb/bluffton_tb.sv
+++ b/tb/bluffton_tb.sv
@@ -68,6 +68,8 @@
     .test_spare(test_spare)
   );
 
+  string test_list = "workload";
+  string tests[$];
   string test_name = "workload";
   int seed = 1;
   real period = 8.474;
@@ -215,6 +217,7 @@
 
   // SPI master, mode 0 at 10 MHz
   bit spi_check_miso = 1'b1;
+  real spi_edge8 = 0.0;
   real spi_edge24 = 0.0;
 
   task automatic spi_transfer(bit read, int address, int data, output int result, input int cut = 0);
@@ -238,6 +241,7 @@
     for (int e = 1; e <= bits; e++) begin
       real delay;
       spi_sclk = 1'b1;
+      if (e == 8) spi_edge8 = $realtime;
       if (e == 24) spi_edge24 = $realtime;
       #1;
       v1 = spi_miso;
@@ -274,6 +278,7 @@
     #(SPI_PERIOD - 5);
     result = value;
     if (read && spi_check_miso && spi_miso_x(v2)) fail("spi_miso unknown during a read");
+    if (!read) model.register_write(address, data & 16'hffff, spi_edge24);
   endtask
 
   function automatic bit spi_miso_x(logic v);
@@ -286,8 +291,21 @@
     if (address >= REG_TRIGGER_COUNT && address <= REG_HIT_COUNT) model.clear_counter(address);
   endtask
 
+  // Every STATUS read compares bit 5 with the model, which knows it except near a busy edge, a STATUS write or
+  // a reset edge. Only there is the bit left out.
+  int status_reads = 0;
+  int status_open = 0;
+
   task automatic spi_read(int address, output int value);
+    int expected;
     spi_transfer(1'b1, address, 0, value);
+    if (address == REG_STATUS) begin
+      expected = model.busy_seen_expect(spi_edge8, spi_edge8 + 7.0 * period);
+      status_reads++;
+      if (expected < 0) status_open++;
+      if (expected >= 0 && value[5] != expected)
+        fail($sformatf("STATUS %04h: BUSY_SEEN %0d, the model expects %0d", value, value[5], expected));
+    end
   endtask
 
   task automatic expect_reg(int address, int expected, string name);
@@ -443,6 +461,36 @@
     bist_results_last = {test_bist_done, test_bist_fail};
   end
 
+  // BUSY_SEEN inputs of the model. A busy level that rises and falls between two core edges, at least SKEW clear
+  // of both, is sampled by no edge. The level is compared with the last one passed on, because a fall and a rise
+  // in one time step wake the block only once.
+  real core_edge_t = 0.0;
+  real busy_up_t = 0.0;
+  real busy_up_edge = 0.0;
+  bit busy_level = 1'b0;
+
+  always @(posedge core_clk) core_edge_t = $realtime;
+
+  always @(east_busy) begin
+    if (model != null && east_busy === 1'b1 && !busy_level) begin
+      busy_level = 1'b1;
+      busy_up_t = $realtime;
+      busy_up_edge = core_edge_t;
+      model.busy_rise($realtime);
+    end else if (model != null && east_busy !== 1'b1 && busy_level) begin
+      busy_level = 1'b0;
+      model.busy_fall($realtime, busy_up_t, core_edge_t == busy_up_edge && busy_up_t - core_edge_t >= SKEW &&
+                      core_edge_t + 2.0 * core_half - $realtime >= SKEW);
+    end
+  end
+
+  always @(rst_n) begin
+    if (model != null && rst_n === 1'b0) model.chip_reset_fall($realtime);
+    else if (model != null) model.chip_reset_rise($realtime);
+  end
+
+  always @(test_bist_en) if (model != null) model.bist_enable($realtime, test_bist_en);
+
   task automatic raise_busy();
     bytes_after_busy = 0;
     busy_rise_t = $realtime;
@@ -1929,15 +1977,397 @@
     if (frames == 0) fail("no east word was framed in capture, so the scan-out multiplexers were not tried against east data");
   endtask
 
+  // BUSY_SEEN
+  int clear_data[3] = '{16'h0000, 16'hffff, 16'h0020};
+  int neighbours[7] = '{8'h05, 8'h06, 8'h00, 8'h0C, 8'h14, 8'h24, 8'h44};
+
+  // busy level at a core_clk phase
+  task automatic busy_pulse(real phase, real length);
+    @(posedge core_clk);
+    #(phase);
+    east_busy = 1'b1;
+    #(length);
+    east_busy = 1'b0;
+  endtask
+
+  // background busy toggling
+  bit toggle_on = 1'b0;
+  bit toggle_running = 1'b0;
+
+  task automatic busy_toggler();
+    toggle_running = 1'b1;
+    while (toggle_on) begin
+      #(150 + $urandom % 400);
+      if (toggle_on) begin
+        raise_busy();
+        #(60 + $urandom % 300);
+        drop_busy();
+      end
+    end
+    toggle_running = 1'b0;
+  endtask
+
+  task automatic toggle_start();
+    toggle_on = 1'b1;
+    fork
+      busy_toggler();
+    join_none
+  endtask
+
+  task automatic toggle_stop();
+    toggle_on = 1'b0;
+    wait (!toggle_running);
+  endtask
+
+  // two-period levels over a whole period
+  task automatic busy_two_periods();
+    real phases[$];
+    phases = '{0.0, 0.001, 1.3, 2.4, 3.5, 4.6, 5.7, 6.8, 7.9, period - 0.001};
+    foreach (phases[i]) begin
+      busy_pulse(phases[i], 2.0 * period);
+      expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS after busy for two periods from %0.3f ns after a core_clk edge", phases[i]));
+      spi_write(REG_STATUS, clear_data[i % 3]);
+      expect_reg(REG_STATUS, 16'h0000, $sformatf("STATUS after a write of %04h", clear_data[i % 3]));
+    end
+  endtask
+
+  // Levels that rise and fall between two core_clk edges, 1.2 ns or more clear of both, are sampled by no edge,
+  // so the synchronized busy never rises.
+  task automatic busy_short_levels();
+    busy_pulse(1.2, 0.5);
+    busy_pulse(1.5, 4.0);
+    busy_pulse(3.0, 3.0);
+    busy_pulse(2.0, period - 3.2);
+    for (int k = 0; k < 16; k++) busy_pulse(1.5 + 0.25 * k, 2.0);
+    expect_reg(REG_STATUS, 16'h0000, "STATUS after busy levels between core_clk edges");
+  endtask
+
+  task automatic busy_held();
+    east_busy = 1'b1;
+    #(200);
+    for (int k = 1; k <= 3; k++) expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS in a long busy level, read %0d", k));
+    spi_write(REG_STATUS, 16'h0000);
+    expect_reg(REG_STATUS, 16'h0020, "STATUS after a write with east_busy high");
+    east_busy = 1'b0;
+    #(200);
+    for (int k = 1; k <= 3; k++) expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS read %0d after east_busy fell", k));
+
+    // writes one address bit away
+    foreach (neighbours[i]) begin
+      spi_write(neighbours[i], 16'hffff);
+      expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS after a write to %02h", neighbours[i]));
+    end
+
+    spi_write(REG_STATUS, 16'h0000);
+    expect_reg(REG_STATUS, 16'h0000, "STATUS after the long busy level was cleared");
+  endtask
+
+  // Read take cycle. A rise of east_busy first sampled at core edge n after the 8th SPI edge (edge 0 comes just
+  // before it) sets the bit at edge n + 2, so reads see it up to some n and miss it after. Neither reads nor
+  // writes have an exact cycle after their SPI edge, so we measure the read's here. Writes cross on the same
+  // request toggle, so a write is taken in the same cycle after its 24th SPI edge and acts at the end of it.
+  task automatic busy_read_sweep(output int take_edge);
+    real read_phase[2] = '{1.0, 5.5};
+    take_edge = -1;
+    foreach (read_phase[i]) begin
+      int last_set;
+      bit missed;
+      int value;
+      last_set = -2;
+      missed = 1'b0;
+      for (int n = -1; n <= 4; n++) begin
+        real t_edge;
+        real t8;
+        spi_write(REG_STATUS, 16'h0000);
+        @(posedge core_clk);
+        t_edge = $realtime;
+        t8 = t_edge + 100.0 * period + read_phase[i];
+        fork
+          begin
+            #(t8 - 7.5 * SPI_PERIOD - $realtime);
+            spi_read(REG_STATUS, value);
+          end
+          begin
+            #(t_edge + (100.0 + n) * period - 3.0 - $realtime);
+            east_busy = 1'b1;
+          end
+        join
+        if (value == 16'h0020 && !missed) begin
+          last_set = n;
+        end else if (value == 16'h0000 && !missed) begin
+          missed = 1'b1;
+          expect_reg(REG_STATUS, 16'h0020, $sformatf("STATUS in the read after one that missed a set %0d edges after the 8th SPI edge", n + 2));
+        end else if (value != 16'h0000) begin
+          fail($sformatf("STATUS %04h with east_busy first sampled at core edge %0d after the 8th SPI edge (%0.1f ns after an edge), after a read that missed an earlier one",
+                         value, n, read_phase[i]));
+        end
+        east_busy = 1'b0;
+      end
+      if (last_set < -1 || !missed)
+        fail($sformatf("reads %0.1f ns after a core edge: the first busy sampled %0s", read_phase[i], missed ? "missed" : "seen, and so is the last"));
+      $display("busy_seen: a read %0.1f ns after a core edge sees a set up to edge %0d after its 8th SPI edge", read_phase[i], last_set + 2);
+      if (take_edge < 0) take_edge = last_set + 2;
+      else if (last_set + 2 != take_edge) fail($sformatf("reads take STATUS from edge %0d or %0d after the 8th SPI edge, depending on its phase", take_edge, last_set + 2));
+    end
+    if (take_edge < 1 || take_edge > 5) begin
+      fail($sformatf("read taken from core edge %0d after the 8th SPI edge, outside 1 to 5 (an answer within 6 cycles)", take_edge));
+      take_edge = 2;
+    end
+  endtask
+
+  // Write against the last set. The write acts at edge take_edge + 1 after its 24th SPI edge, and the last edge
+  // that samples busy high sets the bit `shift` periods after that. At shift 0 both fall in one cycle and the write
+  // must win.
+  task automatic busy_write_sweep(bit stay_high, int take_edge);
+    real write_phase[3] = '{1.0, 4.2, 7.4};
+    real fall_phase[3] = '{3.0, 6.5, 1.5};
+    string how;
+    how = stay_high ? ", busy still high" : "";
+    for (int shift = -2; shift <= 2; shift++) begin
+      if (stay_high && (shift < -1 || shift > 1)) continue;
+      for (int i = 0; i < 3; i++) begin
+        real t_edge;
+        real t24;
+        real t_act;
+        real t_fall;
+        int data;
+        int expected;
+        data = clear_data[(shift + 2 + i) % 3];
+        east_busy = 1'b1;
+        @(posedge core_clk);
+        t_edge = $realtime;
+        t24 = t_edge + 320.0 * period + write_phase[i];
+        t_act = t_edge + (320.0 + take_edge + 1) * period;
+        t_fall = t_act + (shift - 2) * period + fall_phase[i];
+        fork
+          begin
+            #(t24 - 23.5 * SPI_PERIOD - $realtime);
+            spi_write(REG_STATUS, data);
+          end
+          if (!stay_high) begin
+            #(t_fall - $realtime);
+            east_busy = 1'b0;
+          end
+        join
+        expected = (stay_high || shift > 0) ? 16'h0020 : 16'h0000;
+        expect_reg(REG_STATUS, expected, $sformatf("STATUS after a write of %04h %0.1f ns after a core edge, last busy set %0d cycles after the write%0s",
+                                                   data, write_phase[i], shift, how));
+        east_busy = 1'b0;
+      end
+    end
+  endtask
+
+  // Chip reset in traffic. Busy is high inside the reset only, or from before it until 20 cycles after rst_n rises.
+  // The first access starts at the first falling core_clk edge after the rise.
+  task automatic busy_chip_reset(bit across, bit write_first);
+    toggle_start();
+    #(2000);
+    toggle_stop();
+    if (!across) expect_reg(REG_STATUS, 16'h0020, "STATUS after busy toggling in traffic");
+    traffic_triggers = 1'b0;
+    #(200);
+    traffic_tag_offset = 16;
+    if (across) east_busy = 1'b1;
+    fork
+      begin
+        chip_reset(CHIP_RESET_NS);
+        @(negedge core_clk);
+        if (write_first) spi_write(REG_STATUS, 16'hffff);
+        expect_reg(REG_STATUS, (across && !write_first) ? 16'h0020 : 16'h0000,
+                   write_first ? "STATUS after a write first after the chip reset" : "STATUS first after the chip reset");
+      end
+      begin
+        wait (rst_n === 1'b0);
+        if (!across) begin
+          #(10);
+          east_busy = 1'b1;
+          #(CHIP_RESET_NS - 50.0);
+        end else begin
+          wait (rst_n === 1'b1);
+          #(20.0 * period);
+        end
+        east_busy = 1'b0;
+      end
+    join
+    traffic_tag_offset = 0;
+    #(300);
+    traffic_triggers = 1'b1;
+  endtask
+
+  // EVENT_RESET in traffic. Busy is high while the reset holds, and then low or on until 40 cycles after the 24th
+  // SPI edge of the releasing write.
+  task automatic busy_event_reset(bit across, bit write_first);
+    toggle_start();
+    #(2000);
+    toggle_stop();
+    if (!across) expect_reg(REG_STATUS, 16'h0020, "STATUS after busy toggling in traffic");
+    traffic_triggers = 1'b0;
+    #(200);
+    traffic_tag_offset = 16;
+    write_control(2, 0);
+    east_busy = 1'b1;
+    if (!across) begin
+      expect_reg(REG_STATUS, 16'h0018, "STATUS in the event-path reset with east_busy high");
+      expect_reg(REG_STATUS, 16'h0018, "STATUS read again in the event-path reset");
+      east_busy = 1'b0;
+    end
+    fork
+      write_control(0, 2);
+      begin
+        #(23.5 * SPI_PERIOD + 40.0 * period);
+        east_busy = 1'b0;
+      end
+    join
+    traffic_tag_offset = 0;
+    if (write_first) spi_write(REG_STATUS, 16'h0020);
+    expect_reg(REG_STATUS, (across && !write_first) ? 16'h0020 : 16'h0000,
+               write_first ? "STATUS after a write first after the event-path reset" : "STATUS first after the event-path reset");
+    #(300);
+    traffic_triggers = 1'b1;
+  endtask
+
+  // BIST in traffic, busy toggling through it and high from BIST done until 30 cycles after test_bist_en falls.
+  // The first access starts with the fall. A write-first run has bit 13 of SRAM 5 stuck at 1.
+  task automatic busy_bist(bit write_first);
+    real t_rise;
+    toggle_start();
+    #(2000);
+    traffic_triggers = 1'b0;
+    #(300);
+    t_rise = $realtime;
+    bist_enable_rise();
+
+    // The fault goes on with the event path held, so no event reads it, and before March C- reads anything (its
+    // first element writes all 512 words).
+    #(100);
+    if (write_first) begin
+      sram_stuck_column = 5;
+      sram_stuck_address = -1;
+      sram_stuck_bit = 13;
+      sram_stuck_value = 1'b1;
+    end
+    #(1900);
+    toggle_stop();
+    east_busy = 1'b1;
+    expect_reg(REG_STATUS, 16'h001c, "STATUS in BIST with east_busy high");
+
+    toggle_start();
+    await_bist_done(t_rise);
+    toggle_stop();
+    east_busy = 1'b1;
+    expect_reg(REG_STATUS, write_first ? 16'h001b : 16'h0019, "STATUS when BIST is done, east_busy high");
+    sram_stuck_column = -1;
+
+    fork
+      bist_enable_fall();
+      begin
+        if (write_first) spi_write(REG_STATUS, 16'h0000);
+        expect_reg(REG_STATUS, write_first ? 16'h0003 : 16'h0021,
+                   write_first ? "STATUS after a write first after test_bist_en fell" : "STATUS first after test_bist_en fell");
+      end
+      begin
+        #(30.0 * period);
+        east_busy = 1'b0;
+      end
+    join
+    #(300);
+    traffic_triggers = 1'b1;
+  endtask
+
+  task automatic busy_resets();
+    traffic_on = 1'b1;
+    traffic_triggers = 1'b1;
+    fork
+      background();
+    join_none
+    #(1000);
+    busy_chip_reset(1'b0, 1'b0);
+    busy_chip_reset(1'b1, 1'b0);
+    busy_chip_reset(1'b1, 1'b1);
+    busy_event_reset(1'b0, 1'b0);
+    busy_event_reset(1'b1, 1'b0);
+    busy_event_reset(1'b1, 1'b1);
+    busy_bist(1'b0);
+    busy_bist(1'b1);
+    #(1000);
+    traffic_triggers = 1'b0;
+    #(300);
+    traffic_on = 1'b0;
+    #(100);
+    west_idle(2);
+    wait_drain(500.0, 40000.0);
+    check_all_counters();
+  endtask
+
+  // Data writes. BIST done and fail from busy_bist, LINK_RESET and values off their defaults give every other bit
+  // and register something to lose.
+  task automatic busy_write_data();
+    int snapshot[16];
+    traffic_run(100);
+    west_idle(2);
+    wait_drain(400.0, 20000.0);
+    test_spare = 16'h5ac3;
+    write_window(16'h55);
+    write_step(16'h1234);
+    write_control(1, 0);
+    #(500);
+    for (int a = 0; a < 16; a++) spi_read(a, snapshot[a]);
+    if (snapshot[REG_STATUS] != 16'h0013) fail($sformatf("STATUS %04h before the data writes, expected 0013", snapshot[REG_STATUS]));
+
+    foreach (clear_data[i]) begin
+      busy_pulse(2.0, 2.0 * period);
+      expect_reg(REG_STATUS, snapshot[REG_STATUS] | 16'h0020, "STATUS after a busy level, before a data write");
+      spi_write(REG_STATUS, clear_data[i]);
+      for (int a = 0; a < 16; a++)
+        expect_reg(a, snapshot[a], $sformatf("register %02h after a STATUS write of %04h", a, clear_data[i]));
+    end
+
+    write_control(0, 1);
+    write_step(22216);
+    write_window(8);
+  endtask
+
+  task automatic run_busy_seen();
+    int take_edge;
+    status_reads = 0;
+    status_open = 0;
+    power_up();
+    expect_reg(REG_STATUS, 16'h0000, "STATUS after power-up");
+    busy_two_periods();
+    busy_short_levels();
+    busy_held();
+    busy_read_sweep(take_edge);
+    busy_write_sweep(1'b0, take_edge);
+    busy_write_sweep(1'b1, take_edge);
+    busy_resets();
+    busy_write_data();
+    check_all_counters();
+    $display("busy_seen: %0d STATUS reads, bit 5 left open by the model in %0d", status_reads, status_open);
+  endtask
+
   initial begin
     real watchdog_ns;
     if ($value$plusargs("period_ns=%f", period)) core_half = period / 2.0;
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     model = new(period);
     void'($value$plusargs("verbose=%d", model.verbose));
-    watchdog_ns = 400000.0;
+
+    // Tests joined by + run one after another in a run, each from the chip reset of its own start, because the
+    // sign-off command takes twelve runs at most
+    tests.delete();
+    begin
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_list.len(); i++)
+        if (i == test_list.len() || test_list[i] == "+") begin
+          tests.push_back(test_list.substr(from, i - 1));
+          from = i + 1;
+        end
+    end
+    watchdog_ns = 0.0;
+    foreach (tests[i]) watchdog_ns += (tests[i] == "busy_seen") ? 1000000.0 : 400000.0;
     fork
       begin
         #(watchdog_ns);
@@ -1945,21 +2375,27 @@
         $finish;
       end
     join_none
-    case (test_name)
-      "workload": run_workload();
-      "latency": run_latency();
-      "expiry": run_expiry();
-      "spi": run_spi();
-      "fifo_full": run_fifo(1'b0);
-      "queue_full": run_fifo(1'b1);
-      "late_hits": run_late_hits();
-      "cut_words": run_cut_words();
-      "bist": run_bist();
-      "resets": run_resets();
-      "shift": run_shift();
-      "shift_load": run_shift_load();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i > 0) model.epoch_start($realtime, 1'b1);
+      case (test_name)
+        "workload": run_workload();
+        "latency": run_latency();
+        "expiry": run_expiry();
+        "spi": run_spi();
+        "fifo_full": run_fifo(1'b0);
+        "queue_full": run_fifo(1'b1);
+        "late_hits": run_late_hits();
+        "cut_words": run_cut_words();
+        "bist": run_bist();
+        "resets": run_resets();
+        "shift": run_shift();
+        "shift_load": run_shift_load();
+        "busy_seen": run_busy_seen();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
+    test_name = test_list;
     model.finish($realtime);
     if (model.unserved() != 0) fail($sformatf("%0d triggers without an event", model.unserved()));
     if (ev_words.size() != 0 && !test_mode) fail("an event was still open at the end");
