// Reference model self-check

module fec_model_check;
  import fec_model_pkg::*;

  int checks = 0;
  int failures = 0;
  int unsigned noise_state = 32'h2545_f491;

  function automatic void expect_true(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Noise source
  function automatic int unsigned next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++)
      sum += real'(next_random()) / 4294967296.0;
    return sum - 6.0;
  endfunction

  function automatic byte channel(bit value, real amplitude, real sigma);
    real y;
    int level;
    y = (value ? -amplitude : amplitude) + sigma * gaussian();
    level = int'(y);
    if (level > 127)
      level = 127;
    if (level < -128)
      level = -128;
    return byte'(level);
  endfunction

  function automatic real noise_sigma(real amplitude, real rate, real ebn0_db);
    return amplitude / $sqrt(2.0 * rate * (10.0 ** (ebn0_db / 10.0)));
  endfunction

  function automatic void random_bits(int n, output bit data[]);
    data = new[n];
    foreach (data[k])
      data[k] = next_random() & 1;
  endfunction

  function automatic int count_errors(bit a[], bit b[]);
    /* verilator no_inline_task */
    int errors;
    errors = (a.size() == b.size()) ? 0 : a.size() + b.size();
    for (int k = 0; k < a.size() && k < b.size(); k++)
      errors += int'(a[k] != b[k]);
    return errors;
  endfunction

  // Check the encoders against hand-worked sequences
  task automatic check_encoders();
    fec_cfg_t c;
    bit data[];
    bit [2:0] code[];
    bit sys[];
    bit p1[];
    bit p2[];
    bit tail[12];
    bit [7:0] impulse_parity;
    bit seen[];
    int errors;

    $display("encoders");
    c = cfg_reset();
    data = new[1];
    data[0] = 1'b1;
    vit_encode(c, data, code);
    errors = 0;
    for (int k = 0; k < 7; k++)
      errors += int'(code[k][0] != c.poly0[6 - k]) + int'(code[k][1] != c.poly1[6 - k]) + int'(code[k][2]);
    expect_true(code.size() == 7 && errors == 0, "convolutional impulse response");

    // Check the impulse response of 1 + D + D^3 over 1 + D^2 + D^3
    data = new[8];
    foreach (data[k])
      data[k] = (k == 0);
    turbo_encode(8, 1, 0, data, sys, p1, p2, tail);
    impulse_parity = 8'b0100_1111;
    errors = 0;
    for (int k = 0; k < 8; k++)
      errors += int'(p1[k] != impulse_parity[k]);
    expect_true(errors == 0, "turbo constituent impulse response");

    // Check the tail that returns encoder 1 from state 4 to state 0
    expect_true({tail[0], tail[1], tail[2], tail[3], tail[4], tail[5]} == 6'b01_10_11, "turbo tail bits");

    for (int pair = 0; pair < 6; pair++) begin
      int k;
      int f1;
      int f2;
      int missing;
      case (pair)
        0: begin k = 256; f1 = 15; f2 = 32; end
        5: begin k = 320; f1 = 21; f2 = 120; end
        1: begin k = 512; f1 = 31; f2 = 64; end
        2: begin k = 576; f1 = 65; f2 = 96; end
        3: begin k = 1024; f1 = 31; f2 = 64; end
        default: begin k = 2048; f1 = 31; f2 = 64; end
      endcase
      seen = new[k];
      for (int i = 0; i < k; i++)
        seen[qpp(k, f1, f2, i)] = 1'b1;
      missing = 0;
      foreach (seen[i])
        missing += int'(!seen[i]);
      expect_true(missing == 0, $sformatf("QPP K=%0d is a permutation", k));
    end

    expect_true(cfg_beat(cfg_reset()) == 64'h103E_6D80_001F_FFE0, "reset configuration beat");
  endtask

  // Check the arithmetic against hand-worked values
  task automatic check_arithmetic();
    int beta[8];
    int stored[8];
    $display("arithmetic");
    expect_true(quantize(-8'sd128, 6) == -31 && quantize(8'sd127, 6) == 31, "quantize limits at Q = 6");
    expect_true(quantize(-8'sd1, 6) == -1 && quantize(8'sd3, 6) == 0 && quantize(-8'sd5, 4) == -1,
                "quantize rounds toward minus infinity");
    expect_true(quantize(8'sd127, 4) == 7 && quantize(-8'sd128, 7) == -63, "quantize limits at Q = 4 and 7");
    expect_true(greater(5, 4095, 12) && !greater(4095, 5, 12) && !greater(7, 7, 12), "modulo comparison");
    expect_true(max_star(10, 10, 12, 1'b1) == 13 && max_star(10, 7, 12, 1'b1) == 12
                && max_star(7, 10, 12, 1'b1) == 12, "max* correction near zero");
    expect_true(max_star(10, 2, 12, 1'b1) == 11 && max_star(10, 1, 12, 1'b1) == 10
                && max_star(10, 10, 12, 1'b0) == 10, "max* correction far and off");
    expect_true(max_star(4095, 2, 12, 1'b1) == 4 && max_star(1022, 1, 10, 1'b0) == 1, "max* across the wrap");
    expect_true(trb_extrinsic(12, 1'b0, 10, 3) == 5 && trb_extrinsic(12, 1'b0, -10, 3) == -10,
                "extrinsic scaling rounds toward minus infinity");
    expect_true(trb_extrinsic(10, 1'b1, 40, -3) == 15 && trb_extrinsic(10, 1'b1, -40, 3) == -15,
                "extrinsic saturation at E = 5");
    expect_true(border_pack(12, 200, 0) == 31 && border_pack(12, 0, 200) == -31
                && border_pack(12, 4090, 3) == -3 && border_pack(12, 5, 0) == 1, "border store");
    stored = '{0, -3, 31, -31, 1, 0, 2, -1};
    border_restore(10, stored, beta);
    expect_true(beta[0] == 0 && beta[1] == 1012 && beta[2] == 124 && beta[3] == 900 && beta[7] == 1020,
                "border restore");
  endtask

  // ACS with unbounded metrics, to confirm the modulo comparison
  function automatic void wide_update(fec_cfg_t c, int pm_w, int qa[3], int qb[3], longint pm_in[64],
                                      output longint pm_out[64], output bit [1:0] dec[64]);
    /* verilator no_inline_task */
    longint cand[4];
    int p;
    int m;
    int win01;
    int win23;
    int win;
    for (int s = 0; s < 64; s++) begin
      for (int x = 0; x < 4; x++) begin
        p = ((4 * s) & 63) + x;
        m = ((s >> 4 & 1) << 5) | (p >> 1);
        cand[x] = pm_in[p] + branch_metric(c.force_label ? {3{x[0]}} : step_code(c, s >> 4 & 1, p), qa[0], qa[1], qa[2])
                  + branch_metric(c.force_label ? {3{x[1]}} : step_code(c, s >> 5 & 1, m), qb[0], qb[1], qb[2]);
      end
      win01 = (cand[1] > cand[0]) ? 1 : 0;
      win23 = (cand[3] > cand[2]) ? 3 : 2;
      win = (cand[win23] > cand[win01]) ? win23 : win01;
      pm_out[s] = cand[win];
      dec[s] = win[1:0];
    end
  endfunction

  function automatic int wide_mismatches(fec_cfg_t c, int pm_w, int n_steps, byte syms[]);
    /* verilator no_inline_task */
    int q[];
    int pm[64];
    int pm_next[64];
    longint wide[64];
    longint wide_next[64];
    int qa[3];
    int qb[3];
    bit [1:0] dec[64];
    bit [1:0] wide_dec[64];
    int first;
    int mismatches;

    vit_quantize(c, pm_w, n_steps, syms, q);
    vit_start(c, pm_w, n_steps, q, pm);
    for (int s = 0; s < 64; s++)
      wide[s] = signed_of(pm[s], pm_w);
    first = n_steps % 2;
    mismatches = 0;
    for (int e = 0; e < n_steps / 2; e++) begin
      for (int j = 0; j < 3; j++) begin
        qa[j] = q[3 * (first + 2 * e) + j];
        qb[j] = q[3 * (first + 2 * e + 1) + j];
      end
      vit_update(c, pm_w, qa, qb, pm, pm_next, dec);
      wide_update(c, pm_w, qa, qb, wide, wide_next, wide_dec);
      pm = pm_next;
      wide = wide_next;
      for (int s = 0; s < 64; s++)
        if (dec[s] != wide_dec[s] || longint'(signed_of(pm[s] - pm[0], pm_w)) != wide[s] - wide[0])
          mismatches++;
    end
    return mismatches;
  endfunction

  // Traceback from state 0 over the survivor columns alone
  function automatic void column_traceback(int n_steps, bit [255:0] cols[], output bit data[]);
    /* verilator no_inline_task */
    bit bits[];
    int updates;
    int first;
    int s;
    int index;
    int x;
    updates = n_steps / 2;
    first = n_steps % 2;
    bits = new[n_steps];
    s = 0;
    for (int e = updates - 1; e >= 0; e--) begin
      bits[first + 2 * e] = s[4];
      bits[first + 2 * e + 1] = s[5];
      index = 64 * (s & 3) + 32 * (e % 2) + 2 * (4 * ((s >> 2) & 3) + (s >> 4));
      x = cols[e / 2][index +: 2];
      s = ((4 * s) & 63) + x;
    end
    if (first == 1)
      bits[0] = s[5];
    data = new[n_steps - 6];
    foreach (data[k])
      data[k] = bits[k];
  endfunction

  task automatic check_viterbi(string name, fec_cfg_t c, int pm_w, int n_steps, real ebn0_db, bit noisy,
                               bit cross_check);
    bit data[];
    bit [2:0] code[];
    byte syms[];
    bit decoded[];
    bit traced[];
    bit [255:0] cols[];
    real rate;
    real sigma;
    int sent;
    int raw_errors;
    int errors;
    int wide;

    random_bits(n_steps - 6, data);
    vit_encode(c, data, code);
    sent = 0;
    for (int k = 0; k < n_steps; k++)
      for (int j = 0; j < 3; j++)
        sent += int'(sym_sent(c, k, j));
    rate = real'(n_steps) / real'(sent);
    sigma = noisy ? noise_sigma(64.0, rate, ebn0_db) : 0.0;

    syms = new[3 * n_steps];
    raw_errors = 0;
    for (int k = 0; k < n_steps; k++)
      for (int j = 0; j < 3; j++) begin
        syms[3 * k + j] = sym_sent(c, k, j) ? channel(code[k][j], 64.0, sigma) : 8'sd0;
        if (sym_sent(c, k, j))
          raw_errors += int'((syms[3 * k + j] < 0) != code[k][j]);
      end

    vit_decode(c, pm_w, n_steps, syms, decoded, cols);
    errors = count_errors(decoded, data);
    column_traceback(n_steps, cols, traced);
    wide = cross_check ? wide_mismatches(c, pm_w, n_steps, syms) : 0;
    $display("  %s P=%0d N=%0d: %0d symbol errors in, %0d bit errors out", name, pm_w, n_steps, raw_errors, errors);
    expect_true(errors == 0, $sformatf("%s P=%0d N=%0d decodes", name, pm_w, n_steps));
    expect_true(cols.size() == (n_steps / 2 + 1) / 2, $sformatf("%s N=%0d column count", name, n_steps));
    expect_true(count_errors(traced, data) == 0, $sformatf("%s N=%0d columns trace to the data", name, n_steps));
    expect_true(wide == 0, $sformatf("%s N=%0d modulo metrics agree with unbounded ones", name, n_steps));
  endtask

  // Compare the sliding traceback with a full-length one over long noisy codewords
  task automatic check_traceback_depth(string name, fec_cfg_t c, real ebn0_db, int codewords, real allowed);
    bit data[];
    bit [2:0] code[];
    byte syms[];
    bit decoded[];
    bit traced[];
    bit [255:0] cols[];
    real sigma;
    int sent;
    int sliding_errors;
    int full_errors;

    sent = 0;
    for (int k = 0; k < 4095; k++)
      for (int j = 0; j < 3; j++)
        sent += int'(sym_sent(c, k, j));
    sigma = noise_sigma(64.0, 4095.0 / real'(sent), ebn0_db);
    sliding_errors = 0;
    full_errors = 0;
    for (int word = 0; word < codewords; word++) begin
      random_bits(4089, data);
      vit_encode(c, data, code);
      syms = new[3 * 4095];
      for (int k = 0; k < 4095; k++)
        for (int j = 0; j < 3; j++)
          syms[3 * k + j] = sym_sent(c, k, j) ? channel(code[k][j], 64.0, sigma) : 8'sd0;
      vit_decode(c, 12, 4095, syms, decoded, cols);
      column_traceback(4095, cols, traced);
      sliding_errors += count_errors(decoded, data);
      full_errors += count_errors(traced, data);
    end
    $display("  %s %.1f dB, %0d bits: %0d errors with sliding traceback, %0d with full-length traceback", name,
             ebn0_db, 4089 * codewords, sliding_errors, full_errors);
    expect_true(full_errors > 0 && real'(sliding_errors) <= allowed * real'(full_errors) + 2.0,
                $sformatf("%s traceback depth", name));
  endtask

  // Check that forced-label decisions follow the symbol signs once the floor has decayed
  task automatic check_forced_label(int pm_w);
    fec_cfg_t c;
    byte syms[];
    bit [1:0] dec[];
    int unused_pm[64];
    int wrong;
    c = cfg_reset();
    c.mode = 1;
    c.force_label = 1'b1;
    syms = new[3 * 40];
    for (int k = 0; k < 40; k++)
      for (int j = 0; j < 2; j++)
        syms[3 * k + j] = (k % 2 == 0) ? 8'sd50 : -8'sd50;
    vit_forward(c, pm_w, 40, syms, -1, dec, unused_pm);
    wrong = 0;
    for (int e = 4; e < 20; e++)
      for (int s = 0; s < 64; s++)
        wrong += int'(dec[64 * e + s] != 2'd2);
    $display("  forced label P=%0d: %0d decisions differ from 2", pm_w, wrong);
    expect_true(wrong == 0, "forced label decisions");
  endtask

  // Decode one noisy turbo block. Errors within five steps of a sub-block start or
  // three of its end are counted apart as edge errors.
  task automatic turbo_block(int k, int f1, int f2, bit logmap, int pm_w, int iterations, real amplitude,
                             real ebn0_db, output int raw_errors, output int first_errors, output int errors,
                             output int edge_errors, output bit sized);
    fec_cfg_t c;
    bit data[];
    bit sys[];
    bit p1[];
    bit p2[];
    bit tail[12];
    bit decoded[];
    bit first_half[];
    byte y_sys[];
    byte y_p1[];
    byte y_p2[];
    byte y_tail[12];
    int app_all[];
    int ext_all[];
    real sigma;

    c = cfg_reset();
    c.mode = 2;
    c.logmap = logmap;
    c.iterations = iterations;
    random_bits(k, data);
    turbo_encode(k, f1, f2, data, sys, p1, p2, tail);
    sigma = noise_sigma(amplitude, real'(k) / real'(3 * k + 12), ebn0_db);
    y_sys = new[k];
    y_p1 = new[k];
    y_p2 = new[k];
    raw_errors = 0;
    for (int i = 0; i < k; i++) begin
      y_sys[i] = channel(sys[i], amplitude, sigma);
      y_p1[i] = channel(p1[i], amplitude, sigma);
      y_p2[i] = channel(p2[i], amplitude, sigma);
      raw_errors += int'((y_sys[i] < 0) != data[i]);
    end
    foreach (y_tail[i])
      y_tail[i] = channel(tail[i], amplitude, sigma);

    turbo_trace(c, pm_w, k, f1, f2, y_sys, y_p1, y_p2, y_tail, app_all, ext_all, decoded);
    first_half = new[k];
    for (int i = 0; i < k; i++)
      first_half[i] = app_all[i] < 0;
    first_errors = count_errors(first_half, data);
    errors = 0;
    edge_errors = 0;
    foreach (decoded[i])
      if (decoded[i] != data[i]) begin
        if (i % (k / 8) < 5 || i % (k / 8) >= k / 8 - 3)
          edge_errors++;
        else
          errors++;
      end
    sized = app_all.size() == 2 * iterations * k && ext_all.size() == 2 * iterations * k;
  endtask

  task automatic check_turbo(int k, int f1, int f2, bit logmap, int pm_w, int iterations, real amplitude,
                             real ebn0_db);
    int raw_errors;
    int first_errors;
    int errors;
    int edge_errors;
    bit sized;

    turbo_block(k, f1, f2, logmap, pm_w, iterations, amplitude, ebn0_db, raw_errors, first_errors, errors,
                edge_errors, sized);
    $display("  turbo K=%0d %s P=%0d %0d it, level %0.0f, %.1f dB: %0d in, %0d after half 0, %0d out, %0d at edges",
             k, logmap ? "log-MAP" : "max-log", pm_w, iterations, amplitude, ebn0_db, raw_errors, first_errors,
             errors, edge_errors);
    expect_true(errors + edge_errors == 0, $sformatf("turbo K=%0d logmap=%0d P=%0d decodes", k, logmap, pm_w));
    expect_true(sized, "turbo trace size");
  endtask

  // Count the blocks that keep errors after six log-MAP iterations at P = 12
  task automatic check_floor(int k, int f1, int f2, real ebn0_db, int blocks);
    int raw_errors;
    int first_errors;
    int errors;
    int edge_errors;
    bit sized;
    int failed_blocks;
    int edge_blocks;
    int bit_errors;

    failed_blocks = 0;
    edge_blocks = 0;
    bit_errors = 0;
    for (int block = 0; block < blocks; block++) begin
      turbo_block(k, f1, f2, 1'b1, 12, 6, 32.0, ebn0_db, raw_errors, first_errors, errors, edge_errors, sized);
      failed_blocks += int'(errors + edge_errors > 0);
      edge_blocks += int'(errors == 0 && edge_errors > 0);
      bit_errors += errors + edge_errors;
    end
    $display("  floor K=%0d %.1f dB: %0d of %0d blocks with errors, %0d of them only at edges, %0d bit errors",
             k, ebn0_db, failed_blocks, blocks, edge_blocks, bit_errors);
    expect_true(failed_blocks == 0, $sformatf("floor K=%0d %.1f dB", k, ebn0_db));
  endtask

  initial begin
    fec_cfg_t half_rate;
    fec_cfg_t third_rate;
    fec_cfg_t punctured;
    fec_cfg_t five_sixths;
    fec_cfg_t seven_eighths;
    int floor_blocks;

    check_arithmetic();
    check_encoders();

    half_rate = cfg_reset();
    half_rate.mode = 1;
    third_rate = half_rate;
    third_rate.poly0 = 7'o133;
    third_rate.poly1 = 7'o171;
    third_rate.poly2 = 7'o165;
    third_rate.mask = 24'hffffff;
    punctured = half_rate;
    punctured.period = 3;
    punctured.mask = 24'h000305;
    five_sixths = half_rate;
    five_sixths.period = 5;
    five_sixths.mask = 24'h000b15;
    seven_eighths = half_rate;
    seven_eighths.period = 7;
    seven_eighths.mask = 24'h002f51;

    $display("viterbi, noiseless");
    for (int w = 10; w <= 13; w++) begin
      check_viterbi("rate 1/2", half_rate, w, 70, 0.0, 1'b0, 1'b1);
      check_viterbi("rate 1/3", third_rate, w, 71, 0.0, 1'b0, 1'b1);
      check_viterbi("rate 3/4", punctured, w, 400, 0.0, 1'b0, 1'b0);
    end

    $display("viterbi, light noise");
    for (int w = 10; w <= 13; w++) begin
      check_viterbi("rate 1/2", half_rate, w, 1001, 4.5, 1'b1, 1'b1);
      check_viterbi("rate 1/2", half_rate, w, 450, 4.5, 1'b1, 1'b0);
      check_viterbi("rate 1/3", third_rate, w, 768, 4.0, 1'b1, 1'b1);
      check_viterbi("rate 1/3", third_rate, w, 193, 4.0, 1'b1, 1'b0);
      check_viterbi("rate 3/4", punctured, w, 777, 6.5, 1'b1, 1'b1);
      check_viterbi("rate 3/4", punctured, w, 8, 6.5, 1'b1, 1'b0);
      check_viterbi("rate 3/4 shortest", punctured, w, 7, 6.5, 1'b1, 1'b0);
    end

    // Rate 7/8 needs the deepest traceback and sets its depth, so it gets the
    // tightest allowance.
    $display("traceback depth");
    check_traceback_depth("rate 1/2", half_rate, 2.0, 4, 1.25);
    check_traceback_depth("rate 3/4", punctured, 3.0, 4, 1.25);
    check_traceback_depth("rate 5/6", five_sixths, 3.5, 12, 1.25);
    check_traceback_depth("rate 7/8", seven_eighths, 4.0, 12, 1.1);

    $display("forced label");
    check_forced_label(10);
    check_forced_label(13);

    // At P = 10 the symbols get a higher level, because Q = 4 keeps only the top four
    // bits and the log-MAP correction table assumes about four metric steps for each
    // unit of log-likelihood.
    $display("turbo");
    check_turbo(256, 15, 32, 1'b1, 12, 6, 32.0, 4.0);
    check_turbo(256, 15, 32, 1'b0, 12, 6, 32.0, 4.0);
    check_turbo(256, 15, 32, 1'b1, 10, 6, 96.0, 4.0);
    check_turbo(256, 15, 32, 1'b0, 10, 6, 64.0, 4.0);
    check_turbo(256, 15, 32, 1'b1, 13, 6, 32.0, 4.0);
    check_turbo(256, 15, 32, 1'b0, 13, 6, 32.0, 4.0);
    check_turbo(320, 21, 120, 1'b1, 12, 6, 32.0, 4.0);
    check_turbo(512, 31, 64, 1'b0, 11, 6, 32.0, 3.0);
    check_turbo(576, 65, 96, 1'b1, 11, 6, 32.0, 3.0);
    check_turbo(1024, 31, 64, 1'b1, 12, 6, 32.0, 2.5);
    check_turbo(2048, 31, 64, 1'b1, 12, 6, 32.0, 2.0);
    check_turbo(2048, 31, 64, 1'b0, 12, 6, 32.0, 2.0);
    check_turbo(2048, 31, 64, 1'b1, 10, 6, 96.0, 2.0);
    check_turbo(2048, 31, 64, 1'b0, 10, 6, 64.0, 2.0);
    check_turbo(2048, 31, 64, 1'b1, 13, 6, 32.0, 2.0);
    check_turbo(2048, 31, 64, 1'b0, 13, 6, 32.0, 2.0);

    // Blocks are added with +floor_blocks=N, for example 240 for a closer estimate
    if (!$value$plusargs("floor_blocks=%d", floor_blocks))
      floor_blocks = 24;
    $display("turbo error floor");
    check_floor(256, 15, 32, 3.5, floor_blocks);
    check_floor(2048, 31, 64, 2.0, floor_blocks);

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
