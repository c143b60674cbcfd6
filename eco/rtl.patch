diff --git a/rtl/dsctx_ahb.sv b/rtl/dsctx_ahb.sv
index 8a30c57..fe0dbfa 100644
--- a/rtl/dsctx_ahb.sv
+++ b/rtl/dsctx_ahb.sv
@@ -99,6 +99,7 @@ module dsctx_ahb #(
   logic       shadow_locked;
   logic       pending_error;
   logic       core_error;
+  logic       blank_error;
   logic       request_error;
 
   logic        forward;
@@ -110,6 +111,9 @@ module dsctx_ahb #(
   logic                 ctrl_clk;
   logic [47:0]          profile_enable;
   logic [47:0]          profile_clk;
+  logic [47:0]          profile_written;
+  logic [3:0]           table_lane;
+  logic                 lane_written;
   logic [11:0]          gain_enable;
   logic [11:0]          gain_clk;
   logic [TAP_COUNT-1:0] tap_enable;
@@ -172,7 +176,15 @@ module dsctx_ahb #(
   assign read_only_error = ahb_write & (hit_id | hit_status);
   assign pending_error   = ahb_write & hit_shadow & shadow_locked;
   assign core_error      = hit_core & core_reset_seen;
-  assign request_error   = format_error | read_only_error | pending_error | core_error;
+  assign request_error   = format_error | read_only_error | pending_error | core_error | blank_error;
+
+  // A table write, or a commit, that would use a shadow profile not written
+  // since hresetn is refused here, so that its response never depends on
+  // the profiles' power-up values.
+  assign table_lane   = word[9:6] - 4'd4;
+  assign lane_written = profile_written[table_lane] & profile_written[12 + table_lane]
+                      & profile_written[24 + table_lane] & profile_written[36 + table_lane];
+  assign blank_error  = ahb_write & ((hit_table & ~lane_written) | (hit_commit & ~(&profile_written)));
 
   // A read right behind a write to the same register takes the write data,
   // because the register only changes at the edge that registers the read.
@@ -369,6 +381,16 @@ module dsctx_ahb #(
       stored_offset <= ahb_wdata[13:8];
     end
 
+    // The profile itself keeps no reset, since a commit in flight across
+    // hresetn may still copy it, so hresetn clears only this flag.
+    always_ff @(posedge clk) begin
+      if (!hresetn) begin
+        profile_written[index] <= 1'b0;
+      end else if (profile_enable[index]) begin
+        profile_written[index] <= 1'b1;
+      end
+    end
+
     assign profile_bits[index]    = stored_bits;
     assign profile_offsets[index] = stored_offset;
   end
