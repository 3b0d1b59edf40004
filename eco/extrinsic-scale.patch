diff --git a/rtl/fec_extrinsic.sv b/rtl/fec_extrinsic.sv
index 224e0f9..80bdd5e 100644
--- a/rtl/fec_extrinsic.sv
+++ b/rtl/fec_extrinsic.sv
@@ -229,25 +229,25 @@ module fec_extrinsic #(
       logic [E_W-1:0]          ls;
       metric_t                 difference;
       logic signed [PM_W:0]    app_wide;
-      logic signed [PM_W+2:0]  scaled;
+      logic signed [PM_W+3:0]  scaled;
       logic signed [E_W-1:0]   limit;
       ls = (t == 0) ? ls_a_q[LAST] : ls_b_q[LAST];
       difference = level3_q[t][0] - level3_q[t][1];
       app_wide = (PM_W+1)'($signed(ls)) + (PM_W+1)'($signed(difference));
       limit = E_W'(2 ** (E_W - 1) - 1);
       if (logmap)
-        scaled = (PM_W+3)'($signed(difference));
+        scaled = (PM_W+4)'($signed(difference));
       else
-        scaled = ((PM_W+3)'($signed(difference)) * 3) >>> 2;
+        scaled = ((PM_W+4)'($signed(difference)) * 11) >>> 4;
 
       // An APP that wraps leaves Le far out of range, on the side opposite to its sign
       if (app_wide > $signed((PM_W+1)'(2 ** (PM_W - 1) - 1)))
         le[t] = -limit;
       else if (app_wide < -$signed((PM_W+1)'(2 ** (PM_W - 1))))
         le[t] = limit;
-      else if (scaled > (PM_W+3)'(limit))
+      else if (scaled > (PM_W+4)'(limit))
         le[t] = limit;
-      else if (scaled < -(PM_W+3)'(limit))
+      else if (scaled < -(PM_W+4)'(limit))
         le[t] = -limit;
       else
         le[t] = E_W'(scaled);
diff --git a/tb/fec_array_tb.sv b/tb/fec_array_tb.sv
index 1a9eef4..420c5db 100644
--- a/tb/fec_array_tb.sv
+++ b/tb/fec_array_tb.sv
@@ -518,6 +518,8 @@ module fec_array_tb;
     bit [7:0]  user_mask;
     int        packet;
     int        index;
+    bit        le_counted;
+    bit [2*LE_CLASSES-1:0] le_class;
   } out_beat_t;
 
   // Output channels: Viterbi stream 0 and 1, turbo block A and B, readback, error
@@ -635,6 +637,17 @@ module fec_array_tb;
   int turbo_le[2][];
   bit turbo_le_fixed[2][];
 
+  // The last half-iteration's extrinsic values and decisions of the last pair by natural
+  // position, which the banks hold once the pair has left, and the classes of the
+  // max-log-MAP values among them
+  bit turbo_logmap = 1'b0;
+  int turbo_final_le[2][];
+  bit turbo_final_dec[2][];
+  bit [LE_CLASSES-1:0] turbo_final_class[2][];
+  int le_tally[LE_CLASSES];
+  int le_checked = 0;
+  bit le_required = 1'b0;
+
   fec_cfg_t cfg_now;
   int tag_next = 1;
 
@@ -738,7 +751,8 @@ module fec_array_tb;
   endfunction
 
   function automatic void expect_beat(int ch, bit [31:0] data, bit last, bit [7:0] user, bit [7:0] user_mask,
-                                      int id, int index, bit [31:0] data_mask = '1);
+                                      int id, int index, bit [31:0] data_mask = '1, bit le_counted = 1'b0,
+                                      bit [2*LE_CLASSES-1:0] le_class = '0);
     out_beat_t e;
     e.data = data;
     e.data_mask = data_mask;
@@ -747,6 +761,8 @@ module fec_array_tb;
     e.user_mask = user_mask;
     e.packet = id;
     e.index = index;
+    e.le_counted = le_counted;
+    e.le_class = le_class;
     expect_push(ch, e);
   endfunction
 
@@ -1075,6 +1091,7 @@ module fec_array_tb;
         y_tail[t] = (base + 3 * k + t < received) ? all_tail[b][t] : 8'sd0;
       turbo_trace(cfg_now, pm_w, k, f1, f2, y_sys, y_p1, y_p2, y_tail, app_all, ext_all, dec);
       keep_turbo_image(b, k, f1, f2, ext_all);
+      keep_turbo_final(name, b, k, f1, f2, y_sys, app_all, ext_all, dec);
       if (dec.size() != k)
         mismatch($sformatf("%s: model gave %0d decisions for K %0d", name, dec.size(), k));
       errors_seen = 0;
@@ -1088,6 +1105,7 @@ module fec_array_tb;
     end
     turbo_blocks = blocks;
     turbo_k = k;
+    turbo_logmap = cfg_now.logmap;
     forget_columns();
     queue_packet(id, header, body, beats);
     return id;
@@ -1115,6 +1133,92 @@ module fec_array_tb;
       end
   endfunction
 
+  // Keep the last half-iteration's values by natural position. Ls is formed again from the
+  // extrinsic values of the half-iteration before, and must give the model's Le.
+  function automatic void keep_turbo_final(string name, int b, int k, int f1, int f2, byte y_sys[], int app_all[],
+                                           int ext_all[], bit dec[]);
+    int h;
+    int position;
+    int ls;
+    int wrong;
+    int ext_before[];
+    h = ext_all.size() / k - 1;
+    ext_before = new[k];
+    for (int i = 0; i < k; i++)
+      ext_before[i] = 0;
+    if (h > 0)
+      for (int i = 0; i < k; i++)
+        ext_before[((h - 1) % 2 == 0) ? i : qpp(k, f1, f2, i)] = ext_all[(h - 1) * k + i];
+    turbo_final_le[b] = new[k];
+    turbo_final_dec[b] = new[k];
+    turbo_final_class[b] = new[k];
+    wrong = 0;
+    for (int i = 0; i < k; i++) begin
+      position = (h % 2 == 0) ? i : qpp(k, f1, f2, i);
+      ls = saturate(quantize(y_sys[position], sym_width(pm_w)) + ext_before[position], ext_width(pm_w));
+      if (trb_extrinsic(pm_w, cfg_now.logmap, app_all[h * k + i], ls) != ext_all[h * k + i])
+        wrong++;
+      turbo_final_le[b][position] = ext_all[h * k + i];
+      turbo_final_dec[b][position] = dec[position];
+      turbo_final_class[b][position] = le_classes(pm_w, app_all[h * k + i], ls);
+    end
+    if (wrong != 0)
+      mismatch($sformatf("%s: %0d extrinsic values of the last half-iteration differ from the bench's Ls", name, wrong));
+  endfunction
+
+  // Read back the extrinsic values and decisions that the last half-iteration left in the banks,
+  // offsets 0 to count - 1 of a block of the last pair
+  function automatic int build_turbo_final_readback(string name, int block, int count);
+    bit [63:0] header;
+    byte body[$];
+    int id;
+    int e_w;
+    int w;
+    int position;
+    bit [31:0] word;
+    bit [2*LE_CLASSES-1:0] classes;
+
+    if (block >= turbo_blocks || count > turbo_k / 8)
+      abort_run($sformatf("%s: the last turbo pair has no block %0d with %0d offsets", name, block, count));
+    e_w = ext_width(pm_w);
+    w = turbo_k / 8;
+    header = readback_packet_header(1'b1, 256 * block, count);
+    id = new_packet(name, 1'b1);
+    for (int j = 0; j < count; j++)
+      for (int t = 0; t < 4; t++) begin
+        word = '0;
+        for (int e = 0; e < 2; e++) begin
+          position = (2 * t + e) * w + j;
+          for (int i = 0; i < e_w; i++)
+            word[e * e_w + i] = turbo_final_le[block][position][i];
+          word[2 * e_w + e] = turbo_final_dec[block][position];
+          classes[e * LE_CLASSES +: LE_CLASSES] = turbo_final_class[block][position];
+        end
+        expect_beat(CH_READBACK, word, 1'b0, 8'h02, 8'h03, id, 8 * j + 2 * t, '1, !turbo_logmap, classes);
+        expect_beat(CH_READBACK, '0, j == count - 1 && t == 3, 8'h02, 8'h03, id, 8 * j + 2 * t + 1);
+      end
+    note($sformatf("%s: %0d extrinsic values and decisions of offsets 0 to %0d", name, 8 * count, count - 1));
+    queue_packet(id, header, body, 0);
+    return id;
+  endfunction
+
+  // Print the classes of the max-log-MAP Le values read back. A run that must reach
+  // them fails if one is missing.
+  function automatic void report_le_classes();
+    string text;
+    int missing;
+    text = $sformatf("LE_SCALE checked=%0d", le_checked);
+    missing = 0;
+    for (int k = 0; k < LE_CLASSES; k++) begin
+      text = {text, $sformatf(" %s=%0d", le_class_name(k), le_tally[k])};
+      if (le_tally[k] == 0)
+        missing++;
+    end
+    $display("%s", text);
+    if (le_required && missing > 0)
+      mismatch($sformatf("%0d classes of max-log-MAP Le values were never checked", missing));
+  endfunction
+
   // Read back the extrinsic words of a turbo block that a reset cut after its second iteration and
   // before its last half-iteration. Column j of stream 1 holds offset j of block A, and column
   // 256 + j that of block B. The decision bits must be zero, because only the last half-iteration
@@ -1273,6 +1377,11 @@ module fec_array_tb;
       mismatch($sformatf("%s beat %0d: expected data %h (mask %h) last %b user %h, got data %h last %b user %h",
                          packet_name[e.packet], e.index, e.data, e.data_mask, e.last, e.user & e.user_mask,
                          m_axis_tdata, m_axis_tlast, m_axis_tuser & e.user_mask));
+    if (e.le_counted) begin
+      for (int k = 0; k < 2 * LE_CLASSES; k++)
+        le_tally[k % LE_CLASSES] += int'(e.le_class[k]);
+      le_checked += 2;
+    end
     if (output_count[e.packet] == 0)
       output_first[e.packet] = cycle;
     output_count[e.packet]++;
@@ -1442,7 +1551,7 @@ module fec_array_tb;
   // One worker process builds every packet, so each heavy step has a single call site and the tests
   // hold only these short requests.
   typedef enum int {CMD_CONFIG, CMD_VITERBI, CMD_SYMBOLS, CMD_TURBO, CMD_READBACK, CMD_TURBO_READBACK,
-                    CMD_REJECTED} command_kind_t;
+                    CMD_TURBO_FINAL, CMD_REJECTED} command_kind_t;
 
   typedef struct {
     command_kind_t kind;
@@ -1493,6 +1602,7 @@ module fec_array_tb;
         CMD_READBACK: last_id = build_readback(command.name, command.stream, command.first, command.count,
                                                command.extra);
         CMD_TURBO_READBACK: last_id = build_turbo_readback(command.name, command.first, command.count);
+        CMD_TURBO_FINAL: last_id = build_turbo_final_readback(command.name, command.first, command.count);
         default: last_id = build_rejected(command.name, command.header, command.extra, command.code);
       endcase
       command_done++;
@@ -1567,6 +1677,15 @@ module fec_array_tb;
     issue(cmd);
   endtask
 
+  task automatic turbo_final_readback(string name, int block, int count);
+    command_t cmd;
+    cmd.kind = CMD_TURBO_FINAL;
+    cmd.name = name;
+    cmd.first = block;
+    cmd.count = count;
+    issue(cmd);
+  endtask
+
   // Read back every column of the last codeword of a stream
   task automatic readback_last(string name, bit stream);
     send_readback(name, stream, last_start[stream], last_columns[stream]);
@@ -1801,20 +1920,27 @@ module fec_array_tb;
 
   // Turbo sizes, algorithms and iterations
   task automatic test_turbo();
+    le_required = 1'b1;
     send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
     turbo_pair("K 256 block A alone, log-MAP, two iterations", 256, 15, 32, 1'b0, 1.0);
     send_config("configuration log-MAP, four iterations", turbo_cfg(1'b1, 4));
     turbo_pair("K 256 pair, log-MAP, four iterations", 256, 15, 32, 1'b1, 0.5);
     send_config("configuration max-log-MAP, three iterations", turbo_cfg(1'b0, 3));
     turbo_pair("K 320 pair, max-log-MAP, three iterations", 320, 21, 120, 1'b1, 1.0);
+    turbo_final_readback("readback of block A of the K 320 pair", 0, 40);
+    turbo_final_readback("readback of block B of the K 320 pair", 1, 40);
     send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
     turbo_pair("K 256 pair back to back, first", 256, 15, 32, 1'b1, 1.5);
     turbo_pair("K 256 pair back to back, second", 256, 15, 32, 1'b1, 1.5);
     turbo_pair("K 1024 pair, max-log-MAP, two iterations", 1024, 31, 64, 1'b1, 0.8);
+    turbo_final_readback("readback of block A of the K 1024 pair", 0, 128);
+    turbo_final_readback("readback of block B of the K 1024 pair", 1, 128);
 
     // Sub-blocks of 80 and 72 steps end in a window of 16 and of 8 steps
     turbo_pair("K 640 pair, max-log-MAP, two iterations", 640, 39, 80, 1'b1, 1.0);
+    turbo_final_readback("readback of block A of the K 640 pair", 0, 80);
     turbo_pair("K 576 block A alone, max-log-MAP, two iterations", 576, 65, 96, 1'b0, 1.0);
+    turbo_final_readback("readback of the K 576 block", 0, 72);
     send_config("configuration log-MAP, one iteration", turbo_cfg(1'b1, 1));
     turbo_pair("K 2048 block A alone, log-MAP, one iteration", 2048, 31, 64, 1'b0, 1.5);
     turbo_pair("noise-free K 512 pair, log-MAP, one iteration", 512, 31, 64, 1'b1, 99.0);
@@ -1824,6 +1950,8 @@ module fec_array_tb;
     turbo_pair("noise-free K 256 pair of full-scale symbols", 256, 15, 32, 1'b1, 99.0, 0, 127.0);
     send_config("configuration max-log-MAP, three iterations", turbo_cfg(1'b0, 3));
     turbo_pair("K 320 pair of full-scale symbols at 4 dB", 320, 21, 120, 1'b1, 4.0, 0, 100.0);
+    turbo_final_readback("readback of block A of the full-scale pair", 0, 40);
+    turbo_final_readback("readback of block B of the full-scale pair", 1, 40);
     wait_drained("turbo blocks");
   endtask
 
@@ -1991,13 +2119,16 @@ module fec_array_tb;
     readback_last("readback with single-cycle stalls", 0);
 
     note("turbo traffic with stalls");
+    le_required = 1'b1;
     in_burst_pm = 3;
     out_burst_pm = 5;
     in_gap_pm = 200;
     out_stall_pm = 300;
     send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
     turbo_pair("K 256 pair with stalls, first", 256, 15, 32, 1'b1, 1.0);
-    turbo_pair("K 256 pair with stalls, second", 256, 15, 32, 1'b1, 1.0);
+    turbo_pair("K 256 pair of strong symbols with stalls, second", 256, 15, 32, 1'b1, 3.0, 0, 100.0);
+    turbo_final_readback("readback of block A with stalls", 0, 32);
+    turbo_final_readback("readback of block B with stalls", 1, 32);
     send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
     turbo_pair("K 512 pair with stalls", 512, 31, 64, 1'b1, 1.0);
     wait_drained("turbo traffic with stalls");
@@ -2326,6 +2457,7 @@ module fec_array_tb;
       @(posedge clk);
     note("power-on reset released");
     run_test();
+    report_le_classes();
     finish_run();
   end
 
diff --git a/tb/fec_extrinsic_tb.sv b/tb/fec_extrinsic_tb.sv
new file mode 100644
index 0000000..1d68f03
--- /dev/null
+++ b/tb/fec_extrinsic_tb.sv
@@ -0,0 +1,382 @@
+// Extrinsic unit testbench
+`timescale 1ns/1ps
+
+module fec_extrinsic_tb;
+  import fec_model_pkg::*;
+
+  localparam int P = 10;
+  localparam int E = P - 5;
+  localparam int LIMIT = (1 << (E - 1)) - 1;
+  localparam int TRAFFIC_W = 8 * E + 8;
+
+  // Classes of le_classes, then the two directions of a wrapped APP
+  localparam int WRAP_POSITIVE = LE_CLASSES;
+  localparam int WRAP_NEGATIVE = LE_CLASSES + 1;
+  localparam int CLASSES = LE_CLASSES + 2;
+
+  // Run settings
+  int seed = 1;
+  int pairs = 300;
+  int max_cycles = 200000;
+  int mismatch_limit = 12;
+  int stall_permille = 60;
+
+  // Ports
+  logic clk = 1'b0;
+  logic reset_n = 1'b0;
+  logic run = 1'b0;
+  logic logmap = 1'b0;
+  logic valid = 1'b0;
+  logic slot = 1'b0;
+  logic [7*P-1:0] alpha = '0;
+  logic [4*E-1:0] branch_values = '0;
+  logic [8*P-1:0] beta = '0;
+  wire [TRAFFIC_W-1:0] traffic;
+  wire busy;
+
+  fec_extrinsic #(
+    .PM_W (P)
+  ) dut (
+    .clk           (clk),
+    .reset_n       (reset_n),
+    .run           (run),
+    .logmap        (logmap),
+    .valid         (valid),
+    .slot          (slot),
+    .alpha         (alpha),
+    .branch_values (branch_values),
+    .beta          (beta),
+    .traffic       (traffic),
+    .busy          (busy)
+  );
+
+  always #0.5 clk = ~clk;
+
+  // Messages
+  int cycle = 0;
+  int errors = 0;
+  int checks = 0;
+
+  function automatic void mismatch(string text);
+    errors++;
+    if (errors <= mismatch_limit)
+      $display("[%0d] MISMATCH %s", cycle, text);
+  endfunction
+
+  // Random numbers
+  bit [63:0] state = 64'h243f6a8885a308d3;
+
+  function automatic int random_below(int n);
+    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
+    return int'(longint'(state[63:32]) % longint'(n));
+  endfunction
+
+  function automatic int random_in(int low, int high);
+    return low + random_below(high - low + 1);
+  endfunction
+
+  // One input of the unit: seven alpha differences, eight beta metrics and the
+  // branch inputs of steps 2j (a) and 2j + 1 (b), with the model's results
+  typedef struct {
+    int alpha[7];
+    int beta[8];
+    int ls_a;
+    int lp_a;
+    int ls_b;
+    int lp_b;
+    int le[2];
+    bit decision[2];
+    bit [CLASSES-1:0] found[2];
+  } vector_t;
+
+  function automatic bit [CLASSES-1:0] classes_of(bit mode, int app, int ls);
+    bit [CLASSES-1:0] found;
+    int x;
+    int le;
+    int wide;
+    x = app - ls;
+    wide = ls + signed_of(app - ls, P);
+    le = trb_extrinsic(P, mode, app, ls);
+    found = '0;
+    if (!mode) begin
+      found[LE_CLASSES-1:0] = le_classes(P, app, ls);
+    end else begin
+      found[LE_ODD_POSITIVE] = x > 0 && x % 2 == 1 && le < LIMIT;
+      found[LE_ODD_NEGATIVE] = x < 0 && x % 2 == -1 && le > -LIMIT;
+      found[LE_AT_PLUS_LIMIT] = le == LIMIT;
+      found[LE_PLUS_INSIDE] = x == LIMIT - 1;
+      found[LE_AT_MINUS_LIMIT] = le == -LIMIT;
+      found[LE_MINUS_INSIDE] = x == -(LIMIT - 1);
+    end
+    found[WRAP_POSITIVE] = wide > (1 << (P - 1)) - 1;
+    found[WRAP_NEGATIVE] = wide < -(1 << (P - 1));
+    return found;
+  endfunction
+
+  function automatic string class_name(int k);
+    if (k == WRAP_POSITIVE)
+      return "wrap_positive";
+    if (k == WRAP_NEGATIVE)
+      return "wrap_negative";
+    return le_class_name(k);
+  endfunction
+
+  // Work out both steps as the model does: beta(2j + 1) and alpha(2j + 1) by one
+  // radix-2 step each, then APP, Le and the decision of each step
+  function automatic void evaluate(bit mode, ref vector_t v);
+    int alpha_even[8];
+    int alpha_odd[8];
+    int beta_even[8];
+    int beta_odd[8];
+    int app[2];
+    int ls[2];
+    alpha_even[0] = 0;
+    for (int s = 1; s < 8; s++)
+      alpha_even[s] = v.alpha[s - 1];
+    beta_even = v.beta;
+    trb_backward2(P, mode, beta_even, v.ls_b, v.lp_b, beta_odd);
+    trb_forward2(P, mode, alpha_even, v.ls_a, v.lp_a, alpha_odd);
+    app[0] = trb_app(P, mode, alpha_even, beta_odd, v.ls_a, v.lp_a);
+    app[1] = trb_app(P, mode, alpha_odd, beta_even, v.ls_b, v.lp_b);
+    ls[0] = v.ls_a;
+    ls[1] = v.ls_b;
+    for (int t = 0; t < 2; t++) begin
+      v.le[t] = trb_extrinsic(P, mode, app[t], ls[t]);
+      v.decision[t] = app[t] < 0;
+      v.found[t] = classes_of(mode, app[t], ls[t]);
+
+      // The model must keep the rule of a wrapped APP by itself
+      if (v.found[t][WRAP_POSITIVE] && v.le[t] != -LIMIT || v.found[t][WRAP_NEGATIVE] && v.le[t] != LIMIT)
+        mismatch($sformatf("model gives Le %0d for a wrapped APP %0d with Ls %0d", v.le[t], app[t], ls[t]));
+    end
+  endfunction
+
+  // Draw metrics of a spread that a decoder sees, or over the whole P-bit range
+  function automatic void draw(bit full, output vector_t v);
+    int spread;
+    int base;
+    spread = (random_below(3) == 0) ? 8 : (random_below(2) == 0) ? 40 : 150;
+    base = random_below(1 << P);
+    for (int s = 0; s < 7; s++)
+      v.alpha[s] = full ? random_below(1 << P) : wrap(random_in(-spread, spread), P);
+    for (int s = 0; s < 8; s++)
+      v.beta[s] = full ? random_below(1 << P) : wrap(base + random_in(-spread, spread), P);
+    v.ls_a = random_in(-(LIMIT + 1), LIMIT);
+    v.lp_a = random_in(-(LIMIT + 1), LIMIT);
+    v.ls_b = random_in(-(LIMIT + 1), LIMIT);
+    v.lp_b = random_in(-(LIMIT + 1), LIMIT);
+  endfunction
+
+  // Search for a vector with a value of the wanted class in either step
+  function automatic void search(bit mode, int wanted, output vector_t v);
+    bit full;
+    for (int attempt = 0; attempt < 4000; attempt++) begin
+      full = wanted >= WRAP_POSITIVE || random_below(8) == 0;
+      draw(full, v);
+      evaluate(mode, v);
+      if (v.found[0][wanted] || v.found[1][wanted])
+        return;
+    end
+  endfunction
+
+  // Plan of run edges, each with its inputs, and the traffic expected once a
+  // number of run edges has passed
+  typedef struct {
+    bit           valid;
+    bit           slot;
+    bit           logmap;
+    bit [7*P-1:0] alpha;
+    bit [8*P-1:0] beta;
+    bit [4*E-1:0] branch_next;
+  } drive_t;
+
+  drive_t plan[$];
+  bit [TRAFFIC_W-1:0] expect_traffic[int];
+  bit [CLASSES-1:0] due_found[int][2];
+  bit due_mode[int];
+  int tally[2][CLASSES];
+  int tally_checked[2];
+
+  function automatic drive_t idle_entry(bit mode);
+    drive_t d;
+    d = '{default: '0};
+    d.logmap = mode;
+    return d;
+  endfunction
+
+  function automatic bit [4*E-1:0] branch_word(vector_t v);
+    return {E'(v.lp_b), E'(v.ls_b), E'(v.lp_a), E'(v.ls_a)};
+  endfunction
+
+  // Append one pair of slot 0 and slot 1. Branch inputs go with the run edge
+  // before their vector's, and the unit sends step 2j five run edges after slot 1
+  // and step 2j + 1 one edge later.
+  function automatic void plan_pair(bit mode, vector_t v[2]);
+    int r;
+    bit [2*E+1:0] word;
+    r = plan.size();
+    plan[r - 1].branch_next = branch_word(v[0]);
+    for (int e = 0; e < 2; e++) begin
+      drive_t d;
+      d = idle_entry(mode);
+      d.valid = 1'b1;
+      d.slot = 1'(e);
+      for (int s = 0; s < 7; s++)
+        d.alpha[s * P +: P] = P'(v[e].alpha[s]);
+      for (int s = 0; s < 8; s++)
+        d.beta[s * P +: P] = P'(v[e].beta[s]);
+      if (e == 0)
+        d.branch_next = branch_word(v[1]);
+      plan.push_back(d);
+    end
+    for (int t = 0; t < 2; t++) begin
+      word = {1'(v[1].decision[t]), 1'(v[0].decision[t]), E'(v[1].le[t]), E'(v[0].le[t])};
+      expect_traffic[r + 6 + t] = {4{word}};
+      due_found[r + 6 + t][0] = v[0].found[t];
+      due_found[r + 6 + t][1] = v[1].found[t];
+      due_mode[r + 6 + t] = mode;
+    end
+  endfunction
+
+  // Pairs of one mode: every class searched in turn, and a share drawn freely
+  function automatic void plan_mode(bit mode, int count);
+    vector_t v[2];
+    int wanted;
+    wanted = 0;
+    for (int i = 0; i < count; i++) begin
+      for (int e = 0; e < 2; e++) begin
+        if (random_below(4) == 0) begin
+          draw(random_below(4) == 0, v[e]);
+          evaluate(mode, v[e]);
+        end else begin
+          if (mode)
+            while (wanted == LE_DIFFERING_POSITIVE || wanted == LE_DIFFERING_NEGATIVE)
+              wanted = (wanted + 1) % CLASSES;
+          search(mode, wanted, v[e]);
+          wanted = (wanted + 1) % CLASSES;
+        end
+      end
+      plan_pair(mode, v);
+
+      // Leave a gap now and then
+      if (random_below(5) == 0)
+        repeat (1 + random_below(3))
+          plan.push_back(idle_entry(mode));
+    end
+
+    // Drain before the mode changes
+    repeat (10)
+      plan.push_back(idle_entry(mode));
+  endfunction
+
+  // Driver and monitor on the falling edge. Inputs of stalled edges are random,
+  // and the unit must neither take them nor move its traffic.
+  int done = 0;
+  bit run_driven = 1'b0;
+  bit checking = 1'b0;
+
+  always @(negedge clk) begin
+    drive_t d;
+    bit [CLASSES-1:0] found;
+    cycle++;
+    if (cycle > max_cycles) begin
+      $display("[%0d] watchdog: the run did not end", cycle);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    if (run_driven)
+      done++;
+
+    // Compare the traffic due after 'done' run edges
+    if (checking && expect_traffic.exists(done)) begin
+      checks++;
+      if (traffic !== expect_traffic[done])
+        mismatch($sformatf("traffic after %0d run edges (%s): expected %h, got %h", done,
+                           due_mode[done] ? "log-MAP" : "max-log-MAP", expect_traffic[done], traffic));
+      if (due_found.exists(done)) begin
+        for (int e = 0; e < 2; e++) begin
+          found = due_found[done][e];
+          for (int k = 0; k < CLASSES; k++)
+            tally[due_mode[done]][k] += int'(found[k]);
+        end
+        tally_checked[due_mode[done]] += 2;
+        due_found.delete(done);
+      end
+    end
+
+    // Take the next run edge from the plan, or stall with random inputs
+    if (checking && random_below(1000) >= stall_permille) begin
+      d = (done < plan.size()) ? plan[done] : idle_entry(logmap);
+      run <= 1'b1;
+      valid <= d.valid;
+      slot <= d.slot;
+      logmap <= d.logmap;
+      alpha <= d.alpha;
+      beta <= d.beta;
+      branch_values <= d.branch_next;
+      run_driven = 1'b1;
+    end else if (checking) begin
+      run <= 1'b0;
+      valid <= 1'(random_below(2));
+      slot <= 1'(random_below(2));
+      alpha <= {$urandom, $urandom, $urandom};
+      beta <= {$urandom, $urandom, $urandom};
+      branch_values <= 20'($urandom);
+      run_driven = 1'b0;
+    end
+  end
+
+  function automatic void report(bit mode, bit [CLASSES-1:0] required);
+    string text;
+    text = $sformatf("LE_UNIT %s checked=%0d", mode ? "log-MAP" : "max-log-MAP", tally_checked[mode]);
+    for (int k = 0; k < CLASSES; k++) begin
+      text = {text, $sformatf(" %s=%0d", class_name(k), tally[mode][k])};
+      if (required[k] && tally[mode][k] == 0)
+        mismatch($sformatf("%s: no value of class %s was checked", mode ? "log-MAP" : "max-log-MAP", class_name(k)));
+    end
+    $display("%s", text);
+  endfunction
+
+  initial begin
+    int value;
+    bit [CLASSES-1:0] required;
+    if ($value$plusargs("seed=%d", value))
+      seed = value;
+    if ($value$plusargs("pairs=%d", value))
+      pairs = value;
+    state = state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
+    $display("[%0d] extrinsic unit at P = %0d, seed %0d, %0d pairs a mode", cycle, P, seed, pairs);
+
+    // Plan both modes
+    plan.push_back(idle_entry(1'b0));
+    plan_mode(1'b0, pairs);
+    $display("[%0d] max-log-MAP planned, %0d run edges", cycle, plan.size());
+    plan_mode(1'b1, pairs);
+    $display("[%0d] log-MAP planned, %0d run edges", cycle, plan.size());
+
+    // Reset, then run the plan
+    repeat (4) @(negedge clk);
+    reset_n <= 1'b1;
+    @(negedge clk);
+    checking = 1'b1;
+    while (done < plan.size() + 8)
+      @(negedge clk);
+    if (busy !== 1'b0)
+      mismatch("busy still high after the last pair");
+
+    required = '1;
+    report(1'b0, required);
+    required[LE_DIFFERING_POSITIVE] = 1'b0;
+    required[LE_DIFFERING_NEGATIVE] = 1'b0;
+    report(1'b1, required);
+    $display("[%0d] %0d checks of the traffic, %0d mismatches", cycle, checks, errors);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("extrinsic unit failed");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/fec_model_check.sv b/tb/fec_model_check.sv
index e9c7a08..b40f573 100644
--- a/tb/fec_model_check.sv
+++ b/tb/fec_model_check.sv
@@ -139,8 +139,13 @@ module fec_model_check;
     expect_true(max_star(10, 2, 12, 1'b1) == 11 && max_star(10, 1, 12, 1'b1) == 10
                 && max_star(10, 10, 12, 1'b0) == 10, "max* correction far and off");
     expect_true(max_star(4095, 2, 12, 1'b1) == 4 && max_star(1022, 1, 10, 1'b0) == 1, "max* across the wrap");
-    expect_true(trb_extrinsic(12, 1'b0, 10, 3) == 5 && trb_extrinsic(12, 1'b0, -10, 3) == -10,
+    expect_true(trb_extrinsic(12, 1'b0, 10, 3) == 4 && trb_extrinsic(12, 1'b0, -10, 3) == -9,
                 "extrinsic scaling rounds toward minus infinity");
+    expect_true(trb_extrinsic(10, 1'b0, 21, 0) == 14 && trb_extrinsic(10, 1'b0, 22, 0) == 15
+                && trb_extrinsic(10, 1'b0, -20, 0) == -14 && trb_extrinsic(10, 1'b0, -21, 0) == -15,
+                "extrinsic scaling of 11/16 at the limits of E = 5");
+    expect_true(trb_extrinsic(10, 1'b0, -509, 15) == -15 && trb_extrinsic(10, 1'b1, 500, -14) == 15,
+                "extrinsic value of a wrapped APP");
     expect_true(trb_extrinsic(10, 1'b1, 40, -3) == 15 && trb_extrinsic(10, 1'b1, -40, 3) == -15,
                 "extrinsic saturation at E = 5");
     expect_true(border_pack(12, 200, 0) == 31 && border_pack(12, 0, 200) == -31
diff --git a/tb/fec_model_pkg.sv b/tb/fec_model_pkg.sv
index 61e8a88..7a0d72d 100644
--- a/tb/fec_model_pkg.sv
+++ b/tb/fec_model_pkg.sv
@@ -531,14 +531,67 @@ package fec_model_pkg;
     return signed_of(max_star8(zero, pm_w, logmap) - max_star8(one, pm_w, logmap), pm_w);
   endfunction
 
+  // Le from the APP as a signed P-bit number. An APP that wrapped lies more than
+  // 2^(P-1) - 2^(E-1) from Ls, so Le saturates on the side opposite to the sign
+  // of the unwrapped APP, as the extrinsic unit does.
   function automatic int trb_extrinsic(int pm_w, bit logmap, int app, int ls);
     int le;
     le = app - ls;
     if (!logmap)
-      le = (3 * le) >>> 2;
+      le = (11 * le) >>> 4;
     return saturate(le, ext_width(pm_w));
   endfunction
 
+  // Coverage classes of a max-log-MAP extrinsic value, by x = APP - Ls, against
+  // the scaling of release 1.0, sat_E((3 x) >>> 2)
+  typedef enum int {
+    LE_DIFFERING_POSITIVE,
+    LE_DIFFERING_NEGATIVE,
+    LE_ODD_POSITIVE,
+    LE_ODD_NEGATIVE,
+    LE_AT_PLUS_LIMIT,
+    LE_PLUS_INSIDE,
+    LE_AT_MINUS_LIMIT,
+    LE_MINUS_INSIDE,
+    LE_CLASSES
+  } le_class_t;
+
+  function automatic string le_class_name(int k);
+    case (k)
+      LE_DIFFERING_POSITIVE: return "differing_positive";
+      LE_DIFFERING_NEGATIVE: return "differing_negative";
+      LE_ODD_POSITIVE: return "odd_positive";
+      LE_ODD_NEGATIVE: return "odd_negative";
+      LE_AT_PLUS_LIMIT: return "at_plus_limit";
+      LE_PLUS_INSIDE: return "plus_inside";
+      LE_AT_MINUS_LIMIT: return "at_minus_limit";
+      default: return "minus_inside";
+    endcase
+  endfunction
+
+  // One bit a class. Odd values count only where Le stays inside the limits.
+  function automatic bit [LE_CLASSES-1:0] le_classes(int pm_w, int app, int ls);
+    bit [LE_CLASSES-1:0] found;
+    int x;
+    int limit;
+    int now;
+    int earlier;
+    x = app - ls;
+    limit = (1 << (ext_width(pm_w) - 1)) - 1;
+    now = trb_extrinsic(pm_w, 1'b0, app, ls);
+    earlier = saturate((3 * x) >>> 2, ext_width(pm_w));
+    found = '0;
+    found[LE_DIFFERING_POSITIVE] = x > 0 && now != earlier;
+    found[LE_DIFFERING_NEGATIVE] = x < 0 && now != earlier;
+    found[LE_ODD_POSITIVE] = x > 0 && x % 2 == 1 && now < limit;
+    found[LE_ODD_NEGATIVE] = x < 0 && x % 2 == -1 && now > -limit;
+    found[LE_AT_PLUS_LIMIT] = now == limit;
+    found[LE_PLUS_INSIDE] = earlier == limit && now < limit;
+    found[LE_AT_MINUS_LIMIT] = now == -limit;
+    found[LE_MINUS_INSIDE] = earlier == -limit && now > -limit;
+    return found;
+  endfunction
+
   // Border store and restore
   function automatic int border_pack(int pm_w, int beta_s, int beta_0);
     return saturate(signed_of(beta_s - beta_0, pm_w) >>> 2, 6);
diff --git a/tb/fec_tile_tb.sv b/tb/fec_tile_tb.sv
index 8747be5..1068bcb 100644
--- a/tb/fec_tile_tb.sv
+++ b/tb/fec_tile_tb.sv
@@ -225,6 +225,12 @@ module fec_tile_tb;
   // Survivor banks as written so far
   bit [63:0] bank_image[4][256];
 
+  // Classes of the max-log-MAP Le values on the links, by the run cycle of their check
+  bit [LE_CLASSES-1:0] le_due[int][2];
+  int le_tally[LE_CLASSES];
+  int le_checked = 0;
+  bit le_required = 1'b0;
+
   function automatic cmd_t idle_cmd();
     cmd_t c;
     c = '0;
@@ -395,6 +401,13 @@ module fec_tile_tb;
                                link_what.exists(done) ? link_what[done] : "", link_expect[l - 1][done],
                                link_out(l), link_mask[l - 1][done]));
         end
+      if (le_due.exists(done)) begin
+        for (int e = 0; e < 2; e++)
+          for (int k = 0; k < LE_CLASSES; k++)
+            le_tally[k] += int'(le_due[done][e][k]);
+        le_checked += 2;
+        le_due.delete(done);
+      end
       if (data_mask.exists(done)) begin
         checks++;
         if (((tb_data ^ data_expect[done]) & data_mask[done]) != '0)
@@ -523,6 +536,7 @@ module fec_tile_tb;
     data_mask.delete();
     data_what.delete();
     link_what.delete();
+    le_due.delete();
   endfunction
 
   // Wait until the plan has been issued and its last results are due
@@ -795,6 +809,7 @@ module fec_tile_tb;
   bit gap_reads = 1'b0;
   int period_limit = 1000;
   bit pair_two = 1'b0;
+  bit pair_logmap = 1'b0;
   int pair_iterations = 1;
   int pair_last_backward = 0;
 
@@ -1150,6 +1165,11 @@ module fec_tile_tb;
       if (y == tile) begin
         for (int link = 1; link <= 3; link++)
           expect_link(link, x + 9, word, mask);
+        if (!pair_logmap)
+          for (int e = 0; e < 2; e++) begin
+            i = (2 * y + e) * img.w + own;
+            le_due[x + 9][e] = le_classes(P, img.app[h * img.k + i], img.ls[h * img.k + i]);
+          end
       end else begin
         drive_link(tile ^ y, x + 9, word, field_mask(2 * E, 2 * E + 2));
       end
@@ -1166,6 +1186,7 @@ module fec_tile_tb;
     c.logmap = logmap;
     c.iterations = iterations;
     pair_two = two;
+    pair_logmap = logmap;
     pair_iterations = iterations;
     for (int b = 0; b < (two ? 2 : 1); b++) begin
       blocks[b] = new(k, f1, f2);
@@ -1294,10 +1315,11 @@ module fec_tile_tb;
     stall_longest = 4;
     drop_in_stalls = 1'b1;
     garbage = 1'b1;
+    le_required = 1'b1;
     c = vit_cfg(7'o171, 7'o133, 7'o165, 1'b0);
     reconfigure(c);
     viterbi_batch(c, '{101, 60}, '{99, 64}, 1'b1, 0, "Viterbi with stalls");
-    turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 24.0, 20.0, "K 256 pair with stalls");
+    turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 80.0, 48.0, "K 256 pair of strong symbols with stalls");
     stall_permille = 400;
     stall_longest = 2;
     turbo_pair(320, 21, 120, 1'b0, 1, 1'b1, 24.0, 20.0, "K 320 block with frequent stalls");
@@ -1307,8 +1329,12 @@ module fec_tile_tb;
 
   task automatic test_turbo();
     garbage = 1'b1;
+    le_required = 1'b1;
     turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 24.0, 20.0, "K 256 pair, max-log-MAP");
     turbo_pair(512, 31, 64, 1'b1, 1, 1'b0, 24.0, 18.0, "K 512 pair, max-log-MAP");
+
+    // Strong noisy symbols spread APP - Ls over both limits of Le
+    turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 80.0, 48.0, "K 256 pair of strong symbols, max-log-MAP");
   endtask
 
   task automatic test_logmap();
@@ -1766,6 +1792,23 @@ module fec_tile_tb;
     void'(plan_lone(x + x % 2, 40, "lone commands with stalls"));
   endtask
 
+  // Print the classes of the max-log-MAP Le values checked on the links. A run that
+  // must reach them fails if one is missing.
+  function automatic void report_le_classes();
+    string text;
+    int missing;
+    text = $sformatf("LE_SCALE checked=%0d", le_checked);
+    missing = 0;
+    for (int k = 0; k < LE_CLASSES; k++) begin
+      text = {text, $sformatf(" %s=%0d", le_class_name(k), le_tally[k])};
+      if (le_tally[k] == 0)
+        missing++;
+    end
+    $display("%s", text);
+    if (le_required && missing > 0)
+      mismatch($sformatf("%0d classes of max-log-MAP Le values were never checked", missing));
+  endfunction
+
   // Stop the clock for a while; every output must hold
   task automatic idle_for(int cycles, string what);
     bit [LINK_W-1:0] links[3];
@@ -1837,6 +1880,7 @@ module fec_tile_tb;
     checking = 1'b1;
     run_test();
     note($sformatf("%0d checks, tile_busy high in %0d cycles", checks, busy_high));
+    report_le_classes();
     finish_run();
   end
 
