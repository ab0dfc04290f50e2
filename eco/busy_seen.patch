Release 1.2: STATUS bit 5 (BUSY_SEEN) on the RTL of release 1.1. make eco-source applies this file to a copy of
rtl/, tb/ and design.json in build/eco/source, so that rtl/ keeps building the base layers of release 1.1.

diff -ru a/rtl/bluffton_core.sv b/rtl/bluffton_core.sv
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
diff -ru a/rtl/csr.sv b/rtl/csr.sv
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
