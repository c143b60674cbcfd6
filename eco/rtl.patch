diff --git a/rtl/dsctx.sv b/rtl/dsctx.sv
index 90057d3..41eb48a 100644
--- a/rtl/dsctx.sv
+++ b/rtl/dsctx.sv
@@ -114,6 +114,7 @@ module dsctx #(
   logic [287:0]        shadow_offsets;
   logic [143:0]        shadow_gains;
   logic [TAP_BITS-1:0] shadow_taps;
+  logic [47:0]         shadow_written;
   logic                commit_req;
   logic                commit_ack;
   logic                access_req;
@@ -356,6 +357,7 @@ module dsctx #(
     .shadow_offsets (shadow_offsets),
     .shadow_gains   (shadow_gains),
     .shadow_taps    (shadow_taps),
+    .shadow_written (shadow_written),
     .commit_req     (commit_req),
     .commit_ack     (commit_ack),
     .access_req     (access_req),
@@ -382,6 +384,7 @@ module dsctx #(
     .shadow_offsets      (shadow_offsets),
     .shadow_gains        (shadow_gains),
     .shadow_taps         (shadow_taps),
+    .shadow_written      (shadow_written),
     .commit_req          (commit_req),
     .commit_ack          (commit_ack),
     .access_req          (access_req),
diff --git a/rtl/dsctx_ahb.sv b/rtl/dsctx_ahb.sv
index 8a30c57..b4b55ac 100644
--- a/rtl/dsctx_ahb.sv
+++ b/rtl/dsctx_ahb.sv
@@ -23,6 +23,7 @@ module dsctx_ahb #(
   output logic [287:0]        shadow_offsets,
   output logic [143:0]        shadow_gains,
   output logic [TAPS*192-1:0] shadow_taps,
+  output logic [47:0]         shadow_written,
 
   output logic                commit_req,
   input  logic                commit_ack,
@@ -369,8 +370,21 @@ module dsctx_ahb #(
       stored_offset <= ahb_wdata[13:8];
     end
 
+    // The profile itself keeps no reset (a commit in flight may still copy
+    // it), so hresetn clears only this record of its first write.
+    logic written;
+
+    always_ff @(posedge clk) begin
+      if (!hresetn) begin
+        written <= 1'b0;
+      end else if (profile_enable[index]) begin
+        written <= 1'b1;
+      end
+    end
+
     assign profile_bits[index]    = stored_bits;
     assign profile_offsets[index] = stored_offset;
+    assign shadow_written[index]  = written;
   end
 
   for (genvar index = 0; index < 12; index++) begin : g_gain_store
diff --git a/rtl/dsctx_config.sv b/rtl/dsctx_config.sv
index 06582cf..df45f8b 100644
--- a/rtl/dsctx_config.sv
+++ b/rtl/dsctx_config.sv
@@ -13,6 +13,7 @@ module dsctx_config #(
   input  logic [287:0]        shadow_offsets,
   input  logic [143:0]        shadow_gains,
   input  logic [TAPS*192-1:0] shadow_taps,
+  input  logic [47:0]         shadow_written,
   input  logic                commit_req,
   output logic                commit_ack,
 
@@ -182,10 +183,11 @@ module dsctx_config #(
     end
   end
 
-  // list the profiles that can reach a table entry
+  // List the profiles that can reach a table entry. A shadow profile not
+  // written since hresetn counts as bit load 6, which reaches every entry.
   for (genvar lane = 0; lane < 12; lane++) begin : g_candidate
     for (genvar profile = 0; profile < 4; profile++) begin : g_profile
-      assign candidate_bits[profile][lane]        = shadow_bits[3*(12*profile + lane) +: 3];
+      assign candidate_bits[profile][lane]        = shadow_written[12*profile + lane] ? shadow_bits[3*(12*profile + lane) +: 3] : 3'd6;
       assign candidate_offsets[profile][lane]     = shadow_offsets[6*(12*profile + lane) +: 6];
       assign candidate_bits[profile + 4][lane]    = committed_bits[3*(12*profile + lane) +: 3];
       assign candidate_offsets[profile + 4][lane] = committed_offsets[6*(12*profile + lane) +: 6];
