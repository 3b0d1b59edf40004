diff --git a/tb/fec_array_tb.sv b/tb/fec_array_tb.sv
index 420c5db..454231b 100644
--- a/tb/fec_array_tb.sv
+++ b/tb/fec_array_tb.sv
@@ -118,7 +118,7 @@ package fec_array_tb_pkg;
     bit any;
     r = lcg_next(state);
     g[0] = (r[6:0] == 7'd0) ? 7'o171 : r[6:0];
-    g[1] = r[13:7];
+    g[1] = (r[13:7] == 7'd0) ? 7'o133 : r[13:7];
     g[2] = r[20] ? r[27:21] : 7'd0;
     period = 1 + lcg_below(state, 8);
     mask = lcg_next(state);
@@ -154,7 +154,7 @@ package fec_array_tb_pkg;
   function automatic bit config_valid(fec_cfg_t c);
     /*verilator no_inline_task*/
     bit any;
-    if (c.mode == 3 || c.iterations == 0 || c.poly0 == 7'd0)
+    if (c.mode == 3 || c.iterations == 0 || c.poly0 == 7'd0 || c.poly1 == 7'd0)
       return 1'b0;
     for (int p = 0; p < int'(c.period); p++) begin
       any = 1'b0;
@@ -167,6 +167,16 @@ package fec_array_tb_pkg;
     return 1'b1;
   endfunction
 
+  // Check that a configuration breaks no rule but the one on polynomial 1
+  function automatic bit poly1_only(fec_cfg_t c);
+    /*verilator no_inline_task*/
+    fec_cfg_t other;
+    other = c;
+    other.poly1 = 7'o133;
+    other.mask[15:8] = 8'h00;
+    return c.poly1 == 7'd0 && config_valid(other);
+  endfunction
+
   // Symbols kept per step over one puncturing period
   function automatic real symbols_per_step(fec_cfg_t c);
     /*verilator no_inline_task*/
@@ -648,6 +658,11 @@ module fec_array_tb;
   int le_checked = 0;
   bit le_required = 1'b0;
 
+  // Decisions of the turbo pairs built while contrast_on is set that contrast_cfg would change
+  bit contrast_on = 1'b0;
+  fec_cfg_t contrast_cfg;
+  int contrast_changed = 0;
+
   fec_cfg_t cfg_now;
   int tag_next = 1;
 
@@ -781,7 +796,7 @@ module fec_array_tb;
 
   // Only the kind is given for error and readback beats
   function automatic void expect_error(int id, int code, bit [63:0] header);
-    expect_beat(CH_ERROR, {4'(code), header[63:36]}, 1'b1, 8'h03, 8'h03, id, 0);
+    expect_beat(CH_ERROR, error_beat(code, header), 1'b1, 8'h03, 8'h03, id, 0);
   endfunction
 
   // Queue a header and body beats; beats past the body carry random filler
@@ -943,14 +958,18 @@ module fec_array_tb;
     bit [63:0] header;
     byte body[$];
     int id;
+    int code;
+    int bench_code;
     header = config_packet_header(c);
     if (config_valid(c) && header != cfg_beat(c))
       mismatch($sformatf("%s: header %h, model gives %h", name, header, cfg_beat(c)));
+    code = cfg_code(header, extra_beats == 0);
+    bench_code = (extra_beats > 0) ? 4 : config_valid(c) ? 0 : 2;
+    if (code != bench_code)
+      mismatch($sformatf("%s: the model gives error code %0d, the bench %0d", name, code, bench_code));
     id = new_packet(name, 1'b1);
-    if (extra_beats > 0)
-      expect_error(id, 4, header);
-    else if (!config_valid(c))
-      expect_error(id, 2, header);
+    if (code != 0)
+      expect_error(id, code, header);
     else
       cfg_now = c;
     queue_packet(id, header, body, extra_beats);
@@ -1038,6 +1057,7 @@ module fec_array_tb;
     bit all_data[2][];
     int app_all[];
     int ext_all[];
+    bit other_dec[];
 
     qpp_check(k, f1, f2);
     sigma = noise_sigma(amplitude, 3.0, ebn0_db);
@@ -1102,6 +1122,12 @@ module fec_array_tb;
       if (ebn0_db >= 99.0 && !malformed && errors_seen != 0)
         mismatch($sformatf("%s: model decodes a noise-free block wrongly", name));
       expect_bits(CH_TURBO_A + b, dec, {tags[b], malformed, 1'(b), 2'd1}, id);
+      if (contrast_on) begin
+        turbo_trace(contrast_cfg, pm_w, k, f1, f2, y_sys, y_p1, y_p2, y_tail, app_all, ext_all, other_dec);
+        foreach (dec[i])
+          if (other_dec[i] != dec[i])
+            contrast_changed++;
+      end
     end
     turbo_blocks = blocks;
     turbo_k = k;
@@ -2418,6 +2444,258 @@ module fec_array_tb;
     wait_drained("stalled readbacks");
   endtask
 
+  // Cases of a test that report their own results
+  localparam int CASE_QUIET = 4000;
+  string case_name = "";
+  int case_errors = 0;
+  int cases_run = 0;
+  int cases_passed = 0;
+  int rejected_ids[$];
+
+  task automatic begin_case(string name);
+    case_name = name;
+    case_errors = errors;
+    cases_run++;
+    rejected_ids.delete();
+    note($sformatf("case %0d: %s", cases_run, name));
+  endtask
+
+  // Wait for the case's traffic. Traffic that stops moving fails the case, and a reset then clears it,
+  // so that the next case starts from a known state.
+  task automatic settle_case();
+    note($sformatf("waiting for the traffic of case %s", case_name));
+    while (busy() && cycle - last_progress < CASE_QUIET)
+      @(posedge clk);
+    if (busy()) begin
+      mismatch($sformatf("case %s: no transfer for %0d cycles, %s", case_name, CASE_QUIET, pending_text()));
+      apply_reset($sformatf("recovery after case %s", case_name), 4);
+      wait_reopen();
+      rejected_ids.delete();
+    end
+    @(posedge clk);
+
+    // Check that each rejected configuration gave exactly one error beat
+    foreach (rejected_ids[i])
+      if (output_count[rejected_ids[i]] != 1)
+        mismatch($sformatf("%s gave %0d error beats, expected one", packet_name[rejected_ids[i]],
+                           output_count[rejected_ids[i]]));
+  endtask
+
+  task automatic case_result();
+    if (errors == case_errors) begin
+      cases_passed++;
+      note($sformatf("case %s passed", case_name));
+    end else begin
+      note($sformatf("case %s FAILED with %0d mismatches", case_name, errors - case_errors));
+    end
+  endtask
+
+  // Send a configuration that must be rejected with code 2. Apart from a zero polynomial 0, only
+  // polynomial 1 may put it out of range.
+  task automatic send_rejected_config(string name, fec_cfg_t bad);
+    if (config_valid(bad))
+      abort_run($sformatf("%s is a valid configuration", name));
+    if (bad.poly0 != 7'd0 && !poly1_only(bad))
+      abort_run($sformatf("%s breaks a rule besides the one on polynomial 1", name));
+    send_config(name, bad);
+    rejected_ids.push_back(last_id);
+  endtask
+
+  // Check that the pair after a configuration change has another length under each configuration,
+  // so that the wrong one shows in its beats
+  function automatic void check_length_differs(string name, fec_cfg_t other, int n0, int n1);
+    if (body_beats(viterbi_body_bytes(other, n0, n1), 0) == body_beats(viterbi_body_bytes(cfg_now, n0, n1), 0))
+      abort_run($sformatf("the pair after %s has the same length under either configuration", name));
+  endfunction
+
+  // Send a rejected configuration and a pair that must decode under the configuration ahead of it
+  task automatic reject_then_pair(string name, fec_cfg_t bad, int n0, int n1);
+    check_length_differs(name, bad, n0, n1);
+    send_rejected_config(name, bad);
+    viterbi_pair($sformatf("pair %0d/%0d after the %s", n0, n1, name), n0, n1, 3.0);
+  endtask
+
+  // Send an accepted configuration and a pair that must decode under it
+  task automatic accept_then_pair(string name, fec_cfg_t good, int n0, int n1);
+    if (!config_valid(good))
+      abort_run($sformatf("%s is out of range", name));
+    check_length_differs(name, good, n0, n1);
+    send_config(name, good);
+    viterbi_pair($sformatf("pair %0d/%0d under the %s", n0, n1, name), n0, n1, 3.0);
+  endtask
+
+  // Check that a rejected configuration was taken while the block ahead of it was in flight, and
+  // that its error beat left after that block
+  function automatic void check_held(int id, int ahead);
+    if (output_count[id] == 0 || output_count[ahead] == 0)
+      return;
+    if (accept_first[id] >= output_last[ahead])
+      mismatch($sformatf("%s was taken in cycle %0d, after %s had left, so it was never held", packet_name[id],
+                         accept_first[id], packet_name[ahead]));
+    if (output_first[id] <= output_last[ahead])
+      mismatch($sformatf("%s: error beat in cycle %0d, ahead of the last beat of %s in cycle %0d",
+                         packet_name[id], output_first[id], packet_name[ahead], output_last[ahead]));
+    note($sformatf("%s taken in cycle %0d, error beat in cycle %0d, %0d cycles after %s left", packet_name[id],
+                   accept_first[id], output_first[id], output_first[id] - output_last[ahead], packet_name[ahead]));
+  endfunction
+
+  // Configurations whose polynomial 1 is zero, and the codes next to them
+  task automatic test_poly1_zero();
+    fec_cfg_t base;
+    fec_cfg_t bad;
+    int ahead;
+    int second;
+    int id;
+    int second_id;
+    int waited;
+    bit [63:0] header;
+
+    // Let every case run to its end on a design that takes these configurations, so that each case
+    // reports its own result
+    mismatch_limit = 500;
+    in_gap_pm = 50;
+    out_stall_pm = 100;
+    base = make_cfg(1, 1'b0, 1, 7'o117, 7'o127, 7'o155, 1, 24'h010101, 1'b0);
+
+    begin_case("polynomials 1 and 2 zero");
+    send_config("configuration rate 1/3, polynomials 117, 127, 155", base);
+    viterbi_pair("pair 101/102 at rate 1/3", 101, 102, 3.0);
+    reject_then_pair("configuration of polynomial 171 alone",
+                     make_cfg(1, 1'b0, 1, 7'o171, 7'o0, 7'o0, 1, 24'h000101, 1'b0), 120, 121);
+    settle_case();
+    case_result();
+
+    begin_case("polynomial 1 zero, polynomial 2 nonzero");
+    send_config("configuration rate 1/3, polynomials 117, 127, 155", base);
+    reject_then_pair("configuration of polynomials 171, 0, 165",
+                     make_cfg(1, 1'b0, 1, 7'o171, 7'o0, 7'o165, 1, 24'h010101, 1'b0), 90, 91);
+    reject_then_pair("configuration of polynomials 171, 0, 165 punctured over two phases",
+                     make_cfg(1, 1'b0, 1, 7'o171, 7'o0, 7'o165, 2, 24'h020301, 1'b0), 61, 60);
+    settle_case();
+    case_result();
+
+    begin_case("polynomials 0 and 1 zero");
+    send_config("configuration rate 1/3, polynomials 117, 127, 155", base);
+    reject_then_pair("configuration of polynomial 165 alone",
+                     make_cfg(1, 1'b0, 1, 7'o0, 7'o0, 7'o165, 1, 24'h010101, 1'b0), 70, 71);
+    reject_then_pair("configuration of three zero polynomials",
+                     make_cfg(1, 1'b0, 1, 7'o0, 7'o0, 7'o0, 1, 24'h010101, 1'b0), 71, 70);
+    settle_case();
+    case_result();
+
+    begin_case("polynomial 1 of 1");
+    send_config("configuration rate 1/3, polynomials 117, 127, 155", base);
+    accept_then_pair("configuration of polynomials 171, 1, 0",
+                     make_cfg(1, 1'b0, 1, 7'o171, 7'o1, 7'o0, 1, 24'h000101, 1'b0), 150, 151);
+    readback_last("readback of stream 1 under polynomial 1 of 1", 1);
+    settle_case();
+    case_result();
+
+    begin_case("polynomial 1 of 177");
+    send_config("configuration rate 1/2", rate_cfg("1/2"));
+    accept_then_pair("configuration of polynomials 133, 177, 165",
+                     make_cfg(1, 1'b0, 1, 7'o133, 7'o177, 7'o165, 1, 24'h010101, 1'b0), 151, 150);
+    readback_last("readback of stream 0 under polynomial 1 of 177", 0);
+    settle_case();
+    case_result();
+
+    begin_case("rejected configuration held behind a Viterbi pair");
+    send_config("configuration rate 1/2", rate_cfg("1/2"));
+    viterbi_pair("pair 700/700 ahead of the rejected configuration", 700, 700, 3.0);
+    ahead = last_id;
+    reject_then_pair("configuration of polynomial 133 alone, held behind a pair",
+                     make_cfg(1, 1'b0, 1, 7'o133, 7'o0, 7'o0, 1, 24'h000101, 1'b0), 200, 201);
+    id = rejected_ids[0];
+    settle_case();
+    check_held(id, ahead);
+    case_result();
+
+    // Count the decisions of the pair behind the rejected turbo configuration that it would change,
+    // because a pair that decodes the same under both shows nothing
+    begin_case("rejected configurations held behind turbo pairs");
+    send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
+    turbo_pair("K 512 pair ahead of a rejected configuration", 512, 31, 64, 1'b1, 1.0);
+    ahead = last_id;
+    bad = turbo_cfg(1'b1, 4);
+    bad.poly1 = 7'd0;
+    send_rejected_config("turbo configuration log-MAP, four iterations, polynomial 1 zero", bad);
+    id = last_id;
+    contrast_cfg = bad;
+    contrast_changed = 0;
+    contrast_on = 1'b1;
+    turbo_pair("K 256 pair under the earlier turbo configuration", 256, 15, 32, 1'b1, 0.5);
+    contrast_on = 1'b0;
+    second = last_id;
+    note($sformatf("the rejected turbo configuration would change %0d decisions of the pair behind it",
+                   contrast_changed));
+    if (contrast_changed == 0)
+      mismatch("the pair behind the rejected turbo configuration decodes the same under either configuration");
+    bad = rate_cfg("1/3");
+    bad.poly1 = 7'd0;
+    send_rejected_config("Viterbi configuration of polynomials 171, 0, 165 behind a turbo pair", bad);
+    second_id = last_id;
+    turbo_pair("K 256 pair after the rejected Viterbi configuration", 256, 15, 32, 1'b1, 1.0);
+    settle_case();
+    check_held(id, ahead);
+    check_held(second_id, second);
+    case_result();
+
+    begin_case("rejected configuration as the first beat after a reset");
+    send_config("configuration rate 1/2", rate_cfg("1/2"));
+    viterbi_pair("pair 600/600 cut by a reset", 600, 600, 3.0);
+    wait_accepted(last_id, 20);
+    apply_reset("s_axis in the middle of a codeword packet", 5);
+    bad = rate_cfg("1/2");
+    bad.poly1 = 7'd0;
+    send_rejected_config("configuration of polynomial 171 alone, offered through the reset", bad);
+    check_reopen_accept(last_id);
+    send_rejected("codeword pair in idle mode after the rejected configuration", pair_header(4'd1, 4'd2, 40, 40),
+                  10, 1);
+    send_config("configuration rate 1/3 after the reset", rate_cfg("1/3"));
+    viterbi_pair("pair 100/101 at rate 1/3 after the reset", 100, 101, 3.0);
+    settle_case();
+    case_result();
+
+    begin_case("reset while an error beat waits on m_axis_tready");
+    send_config("configuration rate 1/2", rate_cfg("1/2"));
+    viterbi_pair("pair 100/100 ahead of the held error beat", 100, 100, 3.0);
+    settle_case();
+    out_block = 1'b1;
+    bad = make_cfg(1, 1'b0, 1, 7'o171, 7'o0, 7'o165, 1, 24'h010101, 1'b0);
+    header = config_packet_header(bad);
+    send_rejected_config("configuration of polynomials 171, 0, 165 whose error beat is held", bad);
+    waited = 0;
+    while (m_axis_tvalid !== 1'b1 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (m_axis_tvalid !== 1'b1) begin
+      mismatch("no error beat offered within 1000 cycles of the rejected configuration");
+    end else begin
+      wait_cycles(8);
+      if (m_axis_tuser[1:0] !== 2'd3 || m_axis_tdata !== error_beat(2, header) || m_axis_tlast !== 1'b1)
+        mismatch($sformatf("offered beat data %h last %b user %h, expected the error beat %h with tlast",
+                           m_axis_tdata, m_axis_tlast, m_axis_tuser, error_beat(2, header)));
+      else
+        note($sformatf("error beat offered %0d cycles after the configuration, held 8 cycles", waited));
+    end
+
+    // The reset drops the waiting error beat
+    apply_reset("error beat waiting on m_axis_tready", 4);
+    rejected_ids.delete();
+    out_block = 1'b0;
+    send_config("configuration rate 1/3 offered through the reset", rate_cfg("1/3"));
+    check_reopen_accept(last_id);
+    viterbi_pair("pair 80/81 at rate 1/3 after the reset", 80, 81, 3.0);
+    readback_last("readback of stream 1 after the reset", 1);
+    reject_then_pair("configuration of polynomial 171 alone after the reset",
+                     make_cfg(1, 1'b0, 1, 7'o171, 7'o0, 7'o0, 1, 24'h000101, 1'b0), 60, 61);
+    settle_case();
+    case_result();
+
+    note($sformatf("%0d of %0d cases passed", cases_passed, cases_run));
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2431,6 +2709,7 @@ module fec_array_tb;
       "modes": test_modes();
       "codes": test_codes();
       "readback": test_readback();
+      "poly1_zero": test_poly1_zero();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     wait_drained("the run's traffic");
diff --git a/tb/fec_model_check.sv b/tb/fec_model_check.sv
index b40f573..b52488f 100644
--- a/tb/fec_model_check.sv
+++ b/tb/fec_model_check.sv
@@ -124,6 +124,58 @@ module fec_model_check;
     expect_true(cfg_beat(cfg_reset()) == 64'h103E_6D80_001F_FFE0, "reset configuration beat");
   endtask
 
+  // Configuration beat from its fields, with the label bit and reserved bits zero
+  function automatic bit [63:0] config_fields(bit [1:0] mode, bit [3:0] iterations, bit [6:0] g0, bit [6:0] g1,
+                                              bit [6:0] g2, bit [2:0] period_less_one, bit [23:0] mask);
+    return {4'd1, mode, 1'b0, iterations, g0, g1, g2, period_less_one, mask, 5'd0};
+  endfunction
+
+  // Check the error codes of configuration packets
+  task automatic check_configurations();
+    $display("configurations");
+    expect_true(cfg_code(64'h103E_6D80_001F_FFE0, 1'b1) == 0, "reset configuration accepted");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o133, 7'o0, 3'd0, 24'h000101), 1'b1) == 0,
+                "rate 1/2 accepted");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o133, 7'o0, 3'd2, 24'h000503), 1'b1) == 0,
+                "rate 3/4 accepted");
+    expect_true(cfg_code(config_fields(2'd2, 4'd4, 7'o171, 7'o133, 7'o0, 3'd0, 24'h000101), 1'b1) == 0,
+                "turbo configuration accepted");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o1, 7'o0, 3'd0, 24'h000101), 1'b1) == 0,
+                "polynomial 1 of 1 accepted");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o133, 7'o177, 7'o165, 3'd0, 24'h010101), 1'b1) == 0,
+                "polynomial 1 of 177 accepted");
+
+    // Check each field out of range
+    expect_true(cfg_code(config_fields(2'd3, 4'd1, 7'o171, 7'o133, 7'o0, 3'd0, 24'h000101), 1'b1) == 2,
+                "mode 3 rejected");
+    expect_true(cfg_code(config_fields(2'd2, 4'd0, 7'o171, 7'o133, 7'o0, 3'd0, 24'h000101), 1'b1) == 2,
+                "zero iterations rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o0, 7'o133, 7'o165, 3'd0, 24'h010101), 1'b1) == 2,
+                "polynomial 0 zero rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o133, 7'o0, 3'd1, 24'h000101), 1'b1) == 2,
+                "phase without a symbol rejected");
+
+    // Check the rate 1 codes
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o0, 7'o0, 3'd0, 24'h000101), 1'b1) == 2,
+                "polynomials 1 and 2 zero rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o0, 7'o165, 3'd0, 24'h010101), 1'b1) == 2,
+                "polynomial 1 zero with polynomial 2 rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o0, 7'o165, 3'd1, 24'h020301), 1'b1) == 2,
+                "polynomial 1 zero, punctured over two phases, rejected");
+    expect_true(cfg_code(config_fields(2'd2, 4'd2, 7'o171, 7'o0, 7'o0, 3'd0, 24'h000101), 1'b1) == 2,
+                "turbo configuration with polynomial 1 zero rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o0, 7'o0, 7'o165, 3'd0, 24'h010101), 1'b1) == 2,
+                "polynomials 0 and 1 zero rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o0, 7'o0, 7'o0, 3'd0, 24'h000101), 1'b1) == 2,
+                "all polynomials zero rejected");
+
+    // Check that a second beat takes precedence
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o133, 7'o0, 3'd0, 24'h000101), 1'b0) == 4,
+                "configuration of two beats rejected");
+    expect_true(cfg_code(config_fields(2'd1, 4'd1, 7'o171, 7'o0, 7'o0, 3'd0, 24'h000101), 1'b0) == 4,
+                "configuration of two beats with polynomial 1 zero rejected as too long");
+  endtask
+
   // Check the arithmetic against hand-worked values
   task automatic check_arithmetic();
     int beta[8];
@@ -459,6 +511,7 @@ module fec_model_check;
 
     check_arithmetic();
     check_encoders();
+    check_configurations();
 
     half_rate = cfg_reset();
     half_rate.mode = 1;
diff --git a/tb/fec_model_pkg.sv b/tb/fec_model_pkg.sv
index 7a0d72d..7345285 100644
--- a/tb/fec_model_pkg.sv
+++ b/tb/fec_model_pkg.sv
@@ -94,6 +94,28 @@ package fec_model_pkg;
     return beat;
   endfunction
 
+  // Error code of a configuration packet, 0 when it takes effect. A zero polynomial 1
+  // leaves a code of rate 1, which is rejected like a zero polynomial 0.
+  function automatic int cfg_code(bit [63:0] beat, bit one_beat);
+    /* verilator no_inline_task */
+    bit kept;
+    if (!one_beat)
+      return 4;
+    if (beat[59:58] == 2'd3 || beat[56:53] == 4'd0 || beat[52:46] == 7'd0 || beat[45:39] == 7'd0)
+      return 2;
+
+    // Check that every phase of the period keeps a symbol
+    for (int p = 0; p <= int'(beat[31:29]); p++) begin
+      kept = 1'b0;
+      for (int j = 0; j < 3; j++)
+        if (beat[52 - 7 * j -: 7] != 7'd0 && beat[5 + 8 * j + p])
+          kept = 1'b1;
+      if (!kept)
+        return 2;
+    end
+    return 0;
+  endfunction
+
   function automatic bit [6:0] poly(fec_cfg_t c, int j);
     case (j)
       0: return c.poly0;
