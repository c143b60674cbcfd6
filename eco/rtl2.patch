diff --git a/rtl/dsctx_ahb.sv b/rtl/dsctx_ahb.sv
--- a/rtl/dsctx_ahb.sv
+++ b/rtl/dsctx_ahb.sv
@@ -50,9 +50,23 @@
 
   localparam logic [31:0] ID_VALUE = {16'h4458, 8'(TAPS), 8'h01};
 
+  // shadow register words, decoded in the address phase and again for a
+  // write held in its data phase
+  function automatic logic is_profile(input logic [9:0] w);
+    return (w[9:6] == 4'h1) & (w[5:4] != 2'd3);
+  endfunction
+
+  function automatic logic is_gain(input logic [9:0] w);
+    return (w[9:4] == 6'h08) & (w[3:2] != 2'd3);
+  endfunction
+
+  function automatic logic is_tap(input logic [9:0] w);
+    return (w[9:6] == 4'h3) & ({1'b0, w[5:0]} < 7'(TAP_COUNT));
+  endfunction
+
   // A request pulse cut short by hresetn can still reach the core side.
   // Wait this many cycles after the reset so that the core_busy it raises is
-  // seen before any new request is sent.
+  // seen before any new request is sent, and before a shadow write is judged.
   localparam logic [2:0] QUIET_CYCLES = 3'd6;
 
   logic commit_ack_seen;
@@ -72,6 +86,13 @@
   logic       commit_pending;
   logic       recovering;
   logic [2:0] quiet;
+  logic       quiet_running;
+  logic       shadow_hold;
+  logic       held_write;
+  logic       held_ctrl;
+  logic       held_profile;
+  logic       held_gain;
+  logic       held_tap;
 
   logic        ctrl_register;
   logic [2:0]  profile_bits    [48];
@@ -155,9 +176,9 @@
   assign hit_commit      = (word == WORD_COMMIT);
   assign hit_status      = (word == WORD_STATUS);
   assign hit_core_status = (word == WORD_CORE_STATUS);
-  assign hit_profile     = (word[9:6] == 4'h1) & (word[5:4] != 2'd3);
-  assign hit_gain        = (word[9:4] == 6'h08) & (word[3:2] != 2'd3);
-  assign hit_tap         = (word[9:6] == 4'h3) & ({1'b0, word[5:0]} < 7'(TAP_COUNT));
+  assign hit_profile     = is_profile(word);
+  assign hit_gain        = is_gain(word);
+  assign hit_tap         = is_tap(word);
   assign hit_table       = (word[9:8] != 2'd0);
 
   assign hit_shadow = hit_ctrl | hit_profile | hit_gain | hit_tap;
@@ -169,12 +190,16 @@
 
   // After a reset the core side may still copy the shadow for a commit sent
   // before it, so shadow writes are refused until the core side is idle.
+  // core_busy_seen says so only once the quiet count has run out: a shadow
+  // write before then is held with wait states and judged when it has.
   assign shadow_locked = pending_now | (recovering & core_busy_seen);
+  assign quiet_running = (quiet != 3'd0);
+  assign shadow_hold   = ahb_write & hit_shadow & quiet_running;
 
   // collect the error cases
   assign format_error    = (ahb_size != 3'd2) | (ahb_addr[1:0] != 2'd0) | ~mapped;
   assign read_only_error = ahb_write & (hit_id | hit_status);
-  assign pending_error   = ahb_write & hit_shadow & shadow_locked;
+  assign pending_error   = ahb_write & hit_shadow & shadow_locked & ~quiet_running;
   assign core_error      = hit_core & core_reset_seen;
   assign request_error   = format_error | read_only_error | pending_error | core_error | blank_error;
 
@@ -200,8 +225,10 @@
     if (hit_ctrl) begin
       read_value[0] = ctrl_register;
     end
+    // CORE_BUSY reads 1 while the quiet count runs, since a request cut by
+    // hresetn shows in core_busy_seen only after some cycles.
     if (hit_status) begin
-      read_value[2:0] = {core_busy_seen, core_reset_seen, pending_now};
+      read_value[2:0] = {core_busy_seen | quiet_running, core_reset_seen, pending_now};
     end
     if (hit_profile) begin
       read_value[2:0]  = profile_bits[word[5:0]];
@@ -218,6 +245,15 @@
     end
   end
 
+  // A held shadow write is the one response state with ahb_readyout and
+  // ahb_resp low and no profile check or core access under way; its word
+  // and direction wait in data_word and data_write.
+  assign held_write   = ~ahb_readyout & ~ahb_resp & ~profile_wait & ~access_wait;
+  assign held_ctrl    = (data_word == WORD_CTRL);
+  assign held_profile = is_profile(data_word);
+  assign held_gain    = is_gain(data_word);
+  assign held_tap     = is_tap(data_word);
+
   // raise a request only once the core side has ended the previous one
   assign raise_access = access_wait & ~access_req & ~access_ack_seen & ~core_reset_seen & ~recovering;
   assign raise_commit = commit_pending & ~commit_req & ~commit_ack_seen & ~recovering;
@@ -250,6 +286,8 @@
           end else if (hit_core) begin
             ahb_readyout <= 1'b0;
             access_wait  <= 1'b1;
+          end else if (shadow_hold) begin
+            ahb_readyout <= 1'b0;
           end else if (ahb_write & hit_profile) begin
             ahb_readyout <= 1'b0;
             profile_wait <= 1'b1;
@@ -288,6 +326,20 @@
             end
           end
         end
+      end else if (held_write) begin
+        // judge a held shadow write once the quiet count has run out
+        if (!quiet_running) begin
+          if (shadow_locked) begin
+            ahb_resp <= 1'b1;
+          end else if (held_profile) begin
+            profile_wait <= 1'b1;
+          end else begin
+            ahb_readyout <= 1'b1;
+            write_ctrl   <= held_ctrl;
+            write_gain   <= held_gain;
+            write_tap    <= held_tap;
+          end
+        end
       end else if (core_reset_seen) begin
         access_wait <= 1'b0;
         ahb_resp    <= 1'b1;
