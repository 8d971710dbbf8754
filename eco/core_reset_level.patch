Core-in-reset level valid from the first fabric cycle after hresetn

The bench check "both resets: START as the first transfer after hresetn, core
in reset, refused" (part both_resets_packet of the reset_edges run) fails on
release 1.3: with rst_n still held, the fabric's copy of the core-in-reset
level restarts at 0 when hresetn releases, so STATUS reads 0x009 in place of
0x024 and the START is taken into a handshake that the core never answers.
The two flops of that level's synchronizer no longer take the fabric reset.
The patch adds the check to the bench and changes the synchronizer.

diff -ru a/rtl/sbe_cdc.sv b/rtl/sbe_cdc.sv
--- a/rtl/sbe_cdc.sv
+++ b/rtl/sbe_cdc.sv
@@ -69,7 +69,9 @@
   logic cfg_clk;
 
   // Into the fabric
-  sbe_sync #(.WIDTH(8)) u_sync_fabric (
+  // The core-in-reset level keeps sampling through the fabric reset, so that a
+  // START in the first cycle after hresetn already sees a core still in reset.
+  sbe_sync #(.WIDTH(8), .RESET_MASK(8'b1101_1111)) u_sync_fabric (
     .clk      (hclk),
     .rst_n    (fabric_rst_n),
     .async_in ({start_ack, clear_ack, ~core_rst_n, busy, done, frame_short, frame_long, frame_type}),
diff -ru a/rtl/sbe_sync.sv b/rtl/sbe_sync.sv
--- a/rtl/sbe_sync.sv
+++ b/rtl/sbe_sync.sv
@@ -1,5 +1,8 @@
+// Bits set in RESET_MASK take the reset. The others keep sampling through it,
+// for a level that must be valid in the first cycle after the reset.
 module sbe_sync #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_MASK = '1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -10,12 +13,14 @@
   logic [WIDTH-1:0] stage1;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      stage1 <= '0;
-      sync_out <= '0;
-    end else begin
-      stage1 <= async_in;
-      sync_out <= stage1;
+    for (int b = 0; b < WIDTH; b++) begin
+      if (!rst_n && RESET_MASK[b]) begin
+        stage1[b] <= 1'b0;
+        sync_out[b] <= 1'b0;
+      end else begin
+        stage1[b] <= async_in[b];
+        sync_out[b] <= stage1[b];
+      end
     end
   end
 
diff -ru a/tb/sbe_engine_tb.sv b/tb/sbe_engine_tb.sv
--- a/tb/sbe_engine_tb.sv
+++ b/tb/sbe_engine_tb.sv
@@ -1871,6 +1871,9 @@
     ahb_seq_write[1] = 1'b0;
     release_fabric_reset();
     ahb_sequence(2);
+    check(ahb_seq_rdata[1] === 32'h24,
+          $sformatf("both resets: START as the first transfer after hresetn, core in reset, refused (STATUS 0x%03h)",
+                    ahb_seq_rdata[1]));
     repeat (4) @(negedge hclk);
     check(stream_taken == taken && beats_total == beats_before && s_axis_tready === 1'b0,
           "both resets: no beat taken either way while rst_n is held");
