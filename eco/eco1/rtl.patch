diff -ruN a/rtl/corr_lane.sv b/rtl/corr_lane.sv
--- a/rtl/corr_lane.sv	2026-12-25 04:45:35.643567398 +0000
+++ b/rtl/corr_lane.sv	2026-12-25 04:45:44.862278561 +0000
@@ -289,7 +289,7 @@
     fraction_other <= {4{~rst & in_valid & ~in_frame}} & in_code[3:0];
     read_frame <= in_frame;
     read_code <= in_code;
-    read_ovr <= in_ovr;
+    read_ovr <= in_valid & in_ovr;
   end
 
   // Slope times fraction as four gated addends, compressed with the offset
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f	2026-12-25 04:45:35.643823689 +0000
+++ b/rtl/files.f	2026-12-25 04:45:35.652804559 +0000
@@ -8,6 +8,7 @@
 rtl/prefix_adder.sv
 rtl/corr_lane.sv
 rtl/deriv.sv
+rtl/round_source.sv
 rtl/skew_corr.sv
 rtl/gain_track.sv
 rtl/fusion.sv
diff -ruN a/rtl/fusion.sv b/rtl/fusion.sv
--- a/rtl/fusion.sv	2026-12-25 04:45:35.643945257 +0000
+++ b/rtl/fusion.sv	2026-12-25 04:45:44.862574275 +0000
@@ -123,8 +123,8 @@
       seq_zb[4+j] = in_zb[20*j +: 20];
       seq_ovr_a[4+j] = in_ovr_a[j];
       seq_ovr_b[4+j] = in_ovr_b[j];
-      seq_edge_a[4+j] = in_code_a[10*j +: 10] == 10'd0 || in_code_a[10*j +: 10] == 10'd1023;
-      seq_edge_b[4+j] = in_code_b[10*j +: 10] == 10'd0 || in_code_b[10*j +: 10] == 10'd1023;
+      seq_edge_a[4+j] = in_valid && (in_code_a[10*j +: 10] == 10'd0 || in_code_a[10*j +: 10] == 10'd1023);
+      seq_edge_b[4+j] = in_valid && (in_code_b[10*j +: 10] == 10'd0 || in_code_b[10*j +: 10] == 10'd1023);
     end
 
     // A written -4 is read as -3
diff -ruN a/rtl/lms_est.sv b/rtl/lms_est.sv
--- a/rtl/lms_est.sv	2026-12-25 04:45:35.644189234 +0000
+++ b/rtl/lms_est.sv	2026-12-25 04:45:44.863244151 +0000
@@ -65,6 +65,37 @@
     return total;
   endfunction
 
+  function automatic logic [25:0] widen(input logic [19:0] value);
+    return {{6{value[19]}}, value};
+  endfunction
+
+  // Sixteen times a sample plus a constant below 16
+  function automatic logic [25:0] sixteen(input logic [19:0] value, input logic [3:0] constant);
+    return {{2{value[19]}}, value, constant};
+  endfunction
+
+  // ~(8 x) and ~x, so that each row needs a +1 elsewhere
+  function automatic logic [25:0] not_eight(input logic [19:0] value);
+    return ~{{3{value[19]}}, value, 3'd0};
+  endfunction
+
+  function automatic logic [25:0] not_one(input logic [19:0] value);
+    return ~widen(value);
+  endfunction
+
+  // Carry-save add of three rows, {carry, sum}
+  function automatic logic [51:0] csa(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
+    logic [25:0] majority;
+    majority = (a & b) | (a & c) | (b & c);
+    return {majority[24:0], 1'b0, a ^ b ^ c};
+  endfunction
+
+  // a + b == 0 (mod 2^26) without a carry chain: every bit of a ^ b equals the carry that
+  // a | b sends up from the bit below.
+  function automatic logic sum_is_zero(input logic [25:0] a, input logic [25:0] b);
+    return (a ^ b) == {(a[24:0] | b[24:0]), 1'b0};
+  endfunction
+
   function automatic logic [1:0] sign_product(input logic [1:0] a, input logic [1:0] b);
     return {a[1] ^ b[1], a[0] & b[0]};
   endfunction
@@ -86,6 +117,12 @@
     logic [1:0]         word_fraction [4];
     logic               word_frame;
     logic               clean_last;       // sample 3 of the word before
+    logic [3:0]         word_clean;
+    logic signed [19:0] prev_z [1:3];     // samples 1 to 3 of the word before
+    logic [3:1]         prev_clean;
+    logic [51:0]        word_cubic [4];   // skew error of the word before in carry-save form, without this word's samples
+    logic [3:0]         word_skew_counted;
+    logic [1:0]         skew_d_sign [4];
 
     always_comb begin
       for (int j = 0; j < 4; j++) begin
@@ -127,6 +164,70 @@
       .sum      (last_sum)
     );
 
+    // Skew error es = 16 z[n] - 9 (z[n-1] + z[n+1]) + z[n-3] + z[n+3], a cycle after the two-point
+    // error, so that its adders start from the estimator's own registers. The terms of the word
+    // and of the word before are reduced to two carry-save rows first, and the next word's terms
+    // are added to them a cycle later, ahead of the sign's prefix adder.
+    // Each negated row is ~x, and its +1 sits in the low bits of the row of sixteen z[n]. Sample
+    // 3 also carries the +2 of the two rows that the next word adds.
+    logic [51:0] cubic_in [4];
+    logic [51:0] cubic_0a;
+    logic [51:0] cubic_0b;
+    logic [51:0] cubic_0c;
+    logic [51:0] cubic_0d;
+    logic [51:0] cubic_0e;
+    logic [51:0] cubic_1a;
+    logic [51:0] cubic_1b;
+    logic [51:0] cubic_1c;
+    logic [51:0] cubic_1d;
+    logic [51:0] cubic_2a;
+    logic [51:0] cubic_2b;
+    logic [51:0] cubic_2c;
+    logic [51:0] cubic_2d;
+    logic [51:0] cubic_3a;
+    logic [51:0] cubic_3b;
+
+    always_comb begin
+      cubic_0a = csa(sixteen(word_z[0], 4'd4), not_eight(prev_z[3]), not_one(prev_z[3]));
+      cubic_0b = csa(not_eight(word_z[1]), not_one(word_z[1]), widen(prev_z[1]));
+      cubic_0c = csa(cubic_0a[25:0], cubic_0a[51:26], widen(word_z[3]));
+      cubic_0d = csa(cubic_0c[25:0], cubic_0c[51:26], cubic_0b[25:0]);
+      cubic_0e = csa(cubic_0d[25:0], cubic_0d[51:26], cubic_0b[51:26]);
+
+      cubic_1a = csa(sixteen(word_z[1], 4'd4), not_eight(word_z[0]), not_one(word_z[0]));
+      cubic_1b = csa(not_eight(word_z[2]), not_one(word_z[2]), widen(prev_z[2]));
+      cubic_1c = csa(cubic_1a[25:0], cubic_1a[51:26], cubic_1b[25:0]);
+      cubic_1d = csa(cubic_1c[25:0], cubic_1c[51:26], cubic_1b[51:26]);
+
+      cubic_2a = csa(sixteen(word_z[2], 4'd4), not_eight(word_z[1]), not_one(word_z[1]));
+      cubic_2b = csa(not_eight(word_z[3]), not_one(word_z[3]), widen(prev_z[3]));
+      cubic_2c = csa(cubic_2a[25:0], cubic_2a[51:26], cubic_2b[25:0]);
+      cubic_2d = csa(cubic_2c[25:0], cubic_2c[51:26], cubic_2b[51:26]);
+
+      cubic_3a = csa(sixteen(word_z[3], 4'd4), not_eight(word_z[2]), not_one(word_z[2]));
+      cubic_3b = csa(cubic_3a[25:0], cubic_3a[51:26], widen(word_z[0]));
+
+      cubic_in[0] = cubic_0e;
+      cubic_in[1] = cubic_1d;
+      cubic_in[2] = cubic_2d;
+      cubic_in[3] = cubic_3b;
+    end
+
+    always_ff @(posedge clk) begin
+      for (int j = 0; j < 4; j++)
+        word_cubic[j] <= cubic_in[j];
+      word_skew_counted[0] <= &prev_clean[3:1] && &word_clean;
+      word_skew_counted[1] <= &prev_clean[3:2] && &word_clean;
+      word_skew_counted[2] <= prev_clean[3] && &word_clean;
+      word_skew_counted[3] <= &word_clean;
+      word_clean <= next_clean;
+      prev_clean <= word_clean[3:1];
+      for (int j = 1; j < 4; j++)
+        prev_z[j] <= word_z[j];
+      for (int j = 0; j < 4; j++)
+        skew_d_sign[j] <= word_d_sign[j];
+    end
+
     always_ff @(posedge clk) begin
       for (int j = 0; j < 3; j++)
         word_pair[j] <= pair_sum[j];
@@ -153,6 +254,16 @@
     logic [3:0]         error_negative;
     logic [1:0]         error_sign [4];
     logic [3:0]         counted;
+    logic [25:0]        cubic_row_a [4];
+    logic [25:0]        cubic_row_b [4];
+    logic [51:0]        cubic_1e;
+    logic [51:0]        cubic_2e;
+    logic [51:0]        cubic_3c;
+    logic [51:0]        cubic_3d;
+    logic [51:0]        cubic_3e;
+    logic [3:0]         cubic_negative;
+    logic [1:0]         skew_error_sign [4];
+    logic [3:0]         skew_counted;
     logic [3:0]         hit_any;
     logic [3:0]         hit_segment;
     logic [1:0]         ofs_sign [4];
@@ -160,6 +271,9 @@
     logic [1:0]         skw_sign [4];
     logic               hit_frame;
     logic               hit_counting;
+    logic               count_now;
+    logic               skew_frame;         // the skew counts run a cycle after the table counts
+    logic               skew_count_now;
 
     // Only the sign bit of each difference is formed.
     always_comb begin
@@ -171,6 +285,20 @@
       subtrahend[3] = {{2{next_z[0][19]}}, next_z[0]};
     end
 
+    always_comb begin
+      for (int j = 0; j < 4; j++)
+        skew_error_sign[j] = {cubic_negative[j], !sum_is_zero(cubic_row_a[j], cubic_row_b[j])};
+    end
+
+    for (genvar j = 0; j < 4; j++) begin : g_cubic_sign
+      prefix_adder #(.WIDTH(26), .SKIP(25)) u_sign (
+        .a        (cubic_row_a[j]),
+        .b        (cubic_row_b[j]),
+        .carry_in (1'b0),
+        .sum      (cubic_negative[j])
+      );
+    end
+
     for (genvar j = 0; j < 4; j++) begin : g_error
       prefix_adder #(.WIDTH(22), .SKIP(21)) u_sign (
         .a        (twice_z[j]),
@@ -188,23 +316,46 @@
       counted[3] = word_counted[3] && next_clean[0];
     end
 
+    always_comb begin
+      cubic_1e = csa(word_cubic[1][25:0], word_cubic[1][51:26], widen(word_z[0]));
+      cubic_2e = csa(word_cubic[2][25:0], word_cubic[2][51:26], widen(word_z[1]));
+      cubic_3c = csa(word_cubic[3][25:0], word_cubic[3][51:26], not_eight(word_z[0]));
+      cubic_3d = csa(cubic_3c[25:0], cubic_3c[51:26], not_one(word_z[0]));
+      cubic_3e = csa(cubic_3d[25:0], cubic_3d[51:26], widen(word_z[2]));
+      cubic_row_a[0] = word_cubic[0][25:0];
+      cubic_row_b[0] = word_cubic[0][51:26];
+      cubic_row_a[1] = cubic_1e[25:0];
+      cubic_row_b[1] = cubic_1e[51:26];
+      cubic_row_a[2] = cubic_2e[25:0];
+      cubic_row_b[2] = cubic_2e[51:26];
+      cubic_row_a[3] = cubic_3e[25:0];
+      cubic_row_b[3] = cubic_3e[51:26];
+      skew_counted[0] = word_skew_counted[0];
+      skew_counted[1] = word_skew_counted[1] && word_clean[0];
+      skew_counted[2] = word_skew_counted[2] && &word_clean[1:0];
+      skew_counted[3] = word_skew_counted[3] && &word_clean[2:0];
+    end
+
     always_ff @(posedge clk) begin
       for (int j = 0; j < 4; j++) begin
         hit_segment[j] <= counted[j] && word_segment[j] == pointer;
         ofs_sign[j] <= error_sign[j];
         slp_sign[j] <= sign_product(error_sign[j], word_fraction[j]);
-        skw_sign[j] <= sign_product(error_sign[j], word_d_sign[j]);
+        skw_sign[j] <= sign_product(skew_error_sign[j], skew_d_sign[j]);
+        hit_any[j] <= skew_counted[j] && skew_d_sign[j][0];
       end
-      hit_any <= counted;
       hit_frame <= word_frame;
-      if (rst)
+      skew_frame <= hit_frame;
+      if (rst) begin
         hit_counting <= 1'b0;
-      else
+        skew_count_now <= 1'b0;
+      end else begin
         hit_counting <= state == COUNT;
+        skew_count_now <= count_now;
+      end
     end
 
     // COUNTERS
-    logic        count_now;
     logic        clear_counters;
     logic        counters_clk;
     logic [15:0] hits [8];
@@ -213,12 +364,14 @@
     logic [15:0] skw_hits [8];
     logic [15:0] skw [8];
 
-    assign count_now = state == COUNT && hit_counting;
+    logic        skew_group_end;
+
+    assign count_now = hit_counting;
     assign clear_counters = state == WAIT && pending[8*x +: 8] == '0;
 
     clock_gate u_gate_counters (
       .clk         (clk),
-      .enable      (count_now | clear_counters | rst),
+      .enable      (count_now | skew_count_now | clear_counters | rst),
       .test_enable (test_enable),
       .gated_clk   (counters_clk)
     );
@@ -230,12 +383,16 @@
           hits[s] <= '0;
           ofs[s] <= '0;
           slp[s] <= '0;
-          skw_hits[s] <= '0;
-          skw[s] <= '0;
         end else if (count_now && hit_frame == (s < 4)) begin
           hits[s] <= step_count(hits[s], hit_segment[s % 4]);
           ofs[s] <= step_sum(ofs[s], hit_segment[s % 4] ? ofs_sign[s % 4] : 2'b00);
           slp[s] <= step_sum(slp[s], hit_segment[s % 4] ? slp_sign[s % 4] : 2'b00);
+        end
+        // The skew counts run over a group of four windows.
+        if (rst || (clear_counters && skew_group_end)) begin
+          skw_hits[s] <= '0;
+          skw[s] <= '0;
+        end else if (skew_count_now && skew_frame == (s < 4)) begin
           skw_hits[s] <= step_count(skw_hits[s], hit_any[s % 4]);
           skw[s] <= step_sum(skw[s], hit_any[s % 4] ? skw_sign[s % 4] : 2'b00);
         end
@@ -265,6 +422,10 @@
       end
     end
 
+    // From the window's end to the next window, the count is a multiple of four after the last
+    // window of a group.
+    assign skew_group_end = window_count[1:0] == 2'b00;
+
     // DECISION SEQUENCE
     // One sub-ADC per cycle is compared with all eight, in three stages.
     logic [3:0]         decide_step;
@@ -355,7 +516,7 @@
 
     assign offset_update = table_enable && !hits_short && ones(high_ofs) == 4'd4 && ones(low_ofs) == 4'd4;
     assign slope_update = table_enable && !hits_short && ones(high_slp) == 4'd4 && ones(low_slp) == 4'd4;
-    assign skew_update = skew_enable && !skw_hits_short && ones(high_skw) == 4'd4 && ones(low_skw) == 4'd4;
+    assign skew_update = skew_enable && skew_group_end && !skw_hits_short && ones(high_skw) == 4'd4 && ones(low_skw) == 4'd4;
 
     always_ff @(posedge clk) begin
       if (state == HOLD) begin
@@ -384,7 +545,9 @@
 
         case (state)
           COUNT: begin
-            decide_step <= '0;
+            // Two idle steps first: the last word's table counts land in the first, its skew
+            // counts in the second.
+            decide_step <= 4'hE;
             if (window_end)
               state <= DECIDE;
           end
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv	2026-12-25 04:45:35.644915366 +0000
+++ b/rtl/reg_port.sv	2026-12-25 04:45:35.653637010 +0000
@@ -28,6 +28,10 @@
   logic       request_level;
   logic       done_sync;
   logic       accept;
+  logic       flush_level;    // raised by the domain reset, held until the core answers
+  logic       flush_core;     // flush as the core samples it, sent back as the answer
+  logic       flush_seen;
+  logic       draining;       // flush not yet gone round both ways
 
   // REQUEST HISTORY
   // The domain reset ends four edges after cfg_rst_n rises. A request seen low
@@ -37,8 +41,24 @@
     request_low <= {request_low[2:0], !cfg_req};
   end
 
+  // FLUSH
+  // A short reset can fall between two core edges, so the core may never see the request drop.
+  // No new request is taken until the flush has reached the core and its end has come back,
+  // because the core has then sampled the request low, whatever the ratio of the clocks.
+  always_ff @(posedge cfg_clk) begin
+    if (cfg_rst) begin
+      flush_level <= 1'b1;
+      draining <= 1'b1;
+    end else begin
+      if (flush_seen)
+        flush_level <= 1'b0;
+      if (!flush_level && !flush_seen)
+        draining <= 1'b0;
+    end
+  end
+
   // HANDSHAKE
-  assign accept = !cfg_rst && state == IDLE && cfg_req && armed && !done_sync;
+  assign accept = !cfg_rst && !draining && state == IDLE && cfg_req && armed && !done_sync;
 
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
@@ -100,4 +120,16 @@
     .q   (done_sync)
   );
 
+  sync_bit u_sync_flush (
+    .clk (clk),
+    .d   (flush_level),
+    .q   (flush_core)
+  );
+
+  sync_bit u_sync_flush_seen (
+    .clk (cfg_clk),
+    .d   (flush_core),
+    .q   (flush_seen)
+  );
+
 endmodule
diff -ruN a/rtl/round_source.sv b/rtl/round_source.sv
--- a/rtl/round_source.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/round_source.sv	2026-12-25 04:45:35.653847465 +0000
@@ -0,0 +1,22 @@
+// Pseudo-random rounding terms for the skew products, restarted with every read run.
+module round_source (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        test_enable,
+  input  logic        in_valid,       // a word enters skew correction
+  output logic [32:0] state
+);
+
+  localparam logic [32:0] SEED = 33'h1_B4F3_9C2D;
+
+  // x^33 + x^20 + 1, one step a word. The seed is loaded in every cycle without a word, so the
+  // terms of a word depend only on its place in the run. The flops are off the scan chains, and
+  // the seed is also loaded in shift, so that they hold a known state at every capture.
+  always_ff @(posedge clk) begin
+    if (rst || test_enable || !in_valid)
+      state <= SEED;
+    else
+      state <= {state[31:0], state[32] ^ state[19]};
+  end
+
+endmodule
diff -ruN a/rtl/skew_corr.sv b/rtl/skew_corr.sv
--- a/rtl/skew_corr.sv	2026-12-25 04:45:35.645180092 +0000
+++ b/rtl/skew_corr.sv	2026-12-25 04:45:35.654089900 +0000
@@ -9,16 +9,18 @@
   input  logic [16:0]                          in_y,
   input  logic [derivative_width(DIFF_TAPS)-1:0] in_d,
   input  logic [11:0]                          in_k,
+  input  logic [7:0]                           in_round,   // random rounding term
   input  logic [SIDE_W-1:0]                    in_side,
   output logic                                 out_valid,
   output logic [19:0]                          out_z,
-  output logic [1:0]                           out_d_sign,
+  output logic [1:0]                           out_d_sign, // {d < 0, d outside SKEW_SHIFT - 6 signed bits}
   output logic [SIDE_W-1:0]                    out_side
 );
 
   localparam int D_W        = derivative_width(DIFF_TAPS);
   localparam int SKEW_SHIFT = DIFF_TAPS == 5 ? 17 : DIFF_TAPS == 7 ? 19 : DIFF_TAPS == 9 ? 23 : 24;
   localparam int WIDE       = SKEW_SHIFT + 20;
+  localparam int GATE_W     = SKEW_SHIFT - 6;
 
   // Tap weight C[i] of the differentiator
   function automatic int tap_weight(input int taps, input int i);
@@ -78,9 +80,12 @@
       row[6][2*k] = invert[k];
     end
 
-    // The all-ones low part of the sample row turns the floor of the product shift into the
-    // floor of the whole difference. The row fits in the tree at no extra depth.
-    row[7] = {{3{in_y[16]}}, in_y, {SKEW_SHIFT{1'b1}}};
+    // The low part of the sample row is 2^SKEW_SHIFT - 1 - R, with the rounding term
+    // R = in_round * 2^(SKEW_SHIFT-8) + 2^(SKEW_SHIFT-9). The difference is then y minus the
+    // floor of (k*d + R) / 2^SKEW_SHIFT, which on average equals the product to 1/256 LSB, so
+    // small derivatives still get their share of the correction. The row fits in the tree at no
+    // extra depth.
+    row[7] = {{3{in_y[16]}}, in_y, ~in_round, 1'b0, {(SKEW_SHIFT - 9){1'b1}}};
 
     {carry_1a, sum_1a} = compress(row[0], row[1], row[2]);
     {carry_1b, sum_1b} = compress(row[3], row[4], row[5]);
@@ -95,12 +100,16 @@
   logic [WIDE-1:0]   product_carry;
   logic [1:0]        d_sign_1;
   logic [SIDE_W-1:0] side_1;
+  logic              d_large;
+
+  // Only samples with a large derivative carry skew information in the estimator.
+  assign d_large = |in_d[D_W-1:GATE_W-1] && !(&in_d[D_W-1:GATE_W-1]);
 
   always_ff @(posedge clk) begin
     valid_1 <= ~rst & in_valid;
     product_sum <= sum_4;
     product_carry <= carry_4;
-    d_sign_1 <= {in_d[D_W-1], |in_d};
+    d_sign_1 <= {in_d[D_W-1], d_large};
     side_1 <= in_side;
   end
 
diff -ruN a/rtl/sogamoso_dfe.sv b/rtl/sogamoso_dfe.sv
--- a/rtl/sogamoso_dfe.sv	2026-12-25 04:45:35.645564994 +0000
+++ b/rtl/sogamoso_dfe.sv	2026-12-25 04:45:35.654345679 +0000
@@ -233,6 +233,20 @@
   logic [4*12-1:0]  skew_side_a;
   logic [4*12-1:0]  skew_side_b;
 
+  // ROUNDING TERMS
+  // Lane k of A takes byte k of the state and lane k of B byte k + 2 (mod 4). Bit 32 is unused.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [32:0] round_state;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  round_source u_round (
+    .clk         (core_clk),
+    .rst         (rst),
+    .test_enable (scan_en),
+    .in_valid    (deriv_valid_a),
+    .state       (round_state)
+  );
+
   // LANES
   for (genvar k = 0; k < 4; k++) begin : g_lane
     logic [11:0] coefficient_a;
@@ -316,6 +330,7 @@
       .in_y       (deriv_y_a[17*k +: 17]),
       .in_d       (deriv_d_a[D_W*k +: D_W]),
       .in_k       (coefficient_a),
+      .in_round   (round_state[8*k +: 8]),
       .in_side    (deriv_side_a[12*k +: 12]),
       .out_valid  (skew_valid_a[k]),
       .out_z      (skew_z_a[20*k +: 20]),
@@ -333,6 +348,7 @@
       .in_y       (deriv_y_b[17*k +: 17]),
       .in_d       (deriv_d_b[D_W*k +: D_W]),
       .in_k       (coefficient_b),
+      .in_round   (round_state[8*((k + 2) % 4) +: 8]),
       .in_side    (deriv_side_b[12*k +: 12]),
       .out_valid  (skew_valid_b[k]),
       .out_z      (skew_z_b[20*k +: 20]),
