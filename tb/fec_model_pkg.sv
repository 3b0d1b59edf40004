// Missinaibi-FEC reference model

package fec_model_pkg;

  // Functions with loops carry a no-inline pragma, because inlining them at every
  // call site makes the simulator's build take minutes.

  typedef struct {
    int unsigned mode;
    bit          logmap;
    int unsigned iterations;
    bit [6:0]    poly0, poly1, poly2;
    int unsigned period;
    bit [23:0]   mask;
    bit          force_label;
  } fec_cfg_t;

  // Widths
  function automatic int sym_width(int pm_w);
    return pm_w - 6;
  endfunction

  function automatic int ext_width(int pm_w);
    return pm_w - 5;
  endfunction

  function automatic int floor_offset(int pm_w);
    return 1 << (pm_w - 4);
  endfunction

  // Modulo arithmetic
  function automatic int wrap(int value, int width);
    return value & ((1 << width) - 1);
  endfunction

  function automatic int signed_of(int value, int width);
    int v;
    v = value & ((1 << width) - 1);
    if (v >= (1 << (width - 1)))
      v -= 1 << width;
    return v;
  endfunction

  function automatic bit greater(int a, int b, int width);
    return signed_of(a - b, width) > 0;
  endfunction

  function automatic int saturate(int value, int width);
    int limit;
    limit = (1 << (width - 1)) - 1;
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int quantize(byte y, int q_w);
    int v;
    int low;
    v = int'(y) >>> (8 - q_w);
    low = -((1 << (q_w - 1)) - 1);
    return (v < low) ? low : v;
  endfunction

  // Configuration
  function automatic fec_cfg_t cfg_reset();
    fec_cfg_t c;
    c.mode = 0;
    c.logmap = 1'b0;
    c.iterations = 1;
    c.poly0 = 7'o171;
    c.poly1 = 7'o133;
    c.poly2 = 7'o0;
    c.period = 1;
    c.mask = 24'h00ffff;
    c.force_label = 1'b0;
    return c;
  endfunction

  function automatic bit [63:0] cfg_beat(fec_cfg_t c);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd1;
    beat[59:58] = c.mode[1:0];
    beat[57] = c.logmap;
    beat[56:53] = c.iterations[3:0];
    beat[52:46] = c.poly0;
    beat[45:39] = c.poly1;
    beat[38:32] = c.poly2;
    beat[31:29] = 3'(c.period - 1);
    beat[28:5] = c.mask;
    beat[4] = c.force_label;
    return beat;
  endfunction

  function automatic bit [6:0] poly(fec_cfg_t c, int j);
    case (j)
      0: return c.poly0;
      1: return c.poly1;
      default: return c.poly2;
    endcase
  endfunction

  function automatic bit sym_sent(fec_cfg_t c, int step, int j);
    int phase;
    phase = step % int'(c.period);
    return (poly(c, j) != 7'd0) && c.mask[8 * j + phase];
  endfunction

  // Viterbi trellis
  function automatic bit code_bit(bit [6:0] g, int b, int p);
    bit [6:0] reg_bits;
    reg_bits = 7'((b << 6) | p);
    return ^(g & reg_bits);
  endfunction

  function automatic int vit_next(int p, int b);
    return (b << 5) | (p >> 1);
  endfunction

  function automatic void vit_encode(fec_cfg_t c, bit data[], output bit [2:0] code[]);
    /* verilator no_inline_task */
    int n;
    int state;
    int b;
    n = data.size() + 6;
    code = new[n];
    state = 0;
    for (int k = 0; k < n; k++) begin
      b = (k < data.size()) ? int'(data[k]) : 0;
      for (int j = 0; j < 3; j++)
        code[k][j] = code_bit(poly(c, j), b, state);
      state = vit_next(state, b);
    end
  endfunction

  // Quantized symbols of every step, zero where punctured or absent
  function automatic void vit_quantize(fec_cfg_t c, int pm_w, int n_steps, byte syms[], output int q[]);
    /* verilator no_inline_task */
    q = new[3 * n_steps];
    for (int k = 0; k < n_steps; k++)
      for (int j = 0; j < 3; j++) begin
        if (sym_sent(c, k, j) && (3 * k + j < syms.size()))
          q[3 * k + j] = quantize(syms[3 * k + j], sym_width(pm_w));
        else
          q[3 * k + j] = 0;
      end
  endfunction

  function automatic int branch_metric(bit [2:0] code, int q0, int q1, int q2);
    int bm;
    bm = code[0] ? -q0 : q0;
    bm += code[1] ? -q1 : q1;
    bm += code[2] ? -q2 : q2;
    return bm;
  endfunction

  function automatic bit [2:0] step_code(fec_cfg_t c, int b, int p);
    /* verilator no_inline_task */
    bit [2:0] code;
    for (int j = 0; j < 3; j++)
      code[j] = code_bit(poly(c, j), b, p);
    return code;
  endfunction

  // One radix-4 update, with the first step's symbols in qa and the second's in qb
  function automatic void vit_update(fec_cfg_t c, int pm_w, int qa[3], int qb[3], int pm_in[64],
                                     output int pm_out[64], output bit [1:0] dec[64]);
    /* verilator no_inline_task */
    int cand[4];
    int p;
    int m;
    int b0;
    int b1;
    int bm_first;
    int bm_second;
    int win01;
    int win23;
    int win;
    bit [2:0] code_first;
    bit [2:0] code_second;

    for (int s = 0; s < 64; s++) begin
      b0 = (s >> 4) & 1;
      b1 = (s >> 5) & 1;
      for (int x = 0; x < 4; x++) begin
        p = ((4 * s) & 63) + x;
        m = vit_next(p, b0);
        if (c.force_label) begin
          code_first = {3{x[0]}};
          code_second = {3{x[1]}};
        end else begin
          code_first = step_code(c, b0, p);
          code_second = step_code(c, b1, m);
        end
        bm_first = branch_metric(code_first, qa[0], qa[1], qa[2]);
        bm_second = branch_metric(code_second, qb[0], qb[1], qb[2]);
        cand[x] = wrap(pm_in[p] + bm_first + bm_second, pm_w);
      end

      // Pick the winner, keeping the lower index on a tie
      win01 = greater(cand[1], cand[0], pm_w) ? 1 : 0;
      win23 = greater(cand[3], cand[2], pm_w) ? 3 : 2;
      win = greater(cand[win23], cand[win01], pm_w) ? win23 : win01;
      pm_out[s] = cand[win];
      dec[s] = win[1:0];
    end
  endfunction

  // Metrics before the first radix-4 update
  function automatic void vit_start(fec_cfg_t c, int pm_w, int n_steps, int q[], output int pm[64]);
    /* verilator no_inline_task */
    int low;
    low = wrap(-floor_offset(pm_w), pm_w);
    for (int s = 0; s < 64; s++)
      pm[s] = low;
    if (n_steps % 2 == 0) begin
      pm[0] = 0;
    end else begin
      pm[0] = wrap(branch_metric(step_code(c, 0, 0), q[0], q[1], q[2]), pm_w);
      pm[32] = wrap(branch_metric(step_code(c, 1, 0), q[0], q[1], q[2]), pm_w);
    end
  endfunction

  // Run every update of a codeword, with decisions in dec[64 e + s] and the metrics
  // after update 'upto' in pm_at
  function automatic void vit_forward(fec_cfg_t c, int pm_w, int n_steps, byte syms[], int upto,
                                      output bit [1:0] dec[], output int pm_at[64]);
    /* verilator no_inline_task */
    int q[];
    int pm[64];
    int pm_next[64];
    int qa[3];
    int qb[3];
    bit [1:0] dec_update[64];
    int updates;
    int first;

    vit_quantize(c, pm_w, n_steps, syms, q);
    updates = n_steps / 2;
    first = n_steps % 2;
    dec = new[64 * updates];
    vit_start(c, pm_w, n_steps, q, pm);
    pm_at = pm;

    for (int e = 0; e < updates; e++) begin
      for (int j = 0; j < 3; j++) begin
        qa[j] = q[3 * (first + 2 * e) + j];
        qb[j] = q[3 * (first + 2 * e + 1) + j];
      end
      vit_update(c, pm_w, qa, qb, pm, pm_next, dec_update);
      pm = pm_next;
      for (int s = 0; s < 64; s++)
        dec[64 * e + s] = dec_update[s];
      if (e == upto)
        pm_at = pm;
    end
  endfunction

  // Metrics after update 'upto_update', or before the first update at -1
  function automatic void vit_metrics(fec_cfg_t c, int pm_w, int n_steps, byte syms[], int upto_update,
                                      output bit [12:0] pm[64]);
    /* verilator no_inline_task */
    bit [1:0] dec[];
    int pm_at[64];
    vit_forward(c, pm_w, n_steps, syms, upto_update, dec, pm_at);
    for (int s = 0; s < 64; s++)
      pm[s] = 13'(pm_at[s]);
  endfunction

  // Survivor column layout
  function automatic int col_bit(int half, int s);
    int tile;
    int u;
    int k;
    tile = s % 4;
    u = (s >> 2) & 3;
    k = s >> 4;
    return 64 * tile + 32 * half + 2 * (4 * u + k);
  endfunction

  function automatic void vit_columns(bit [1:0] dec[], output bit [255:0] cols[]);
    /* verilator no_inline_task */
    int updates;
    int e;
    updates = dec.size() / 64;
    cols = new[(updates + 1) / 2];
    foreach (cols[col]) begin
      cols[col] = '0;
      for (int half = 0; half < 2; half++) begin
        e = 2 * col + half;
        if (e < updates)
          for (int s = 0; s < 64; s++)
            cols[col][col_bit(half, s) +: 2] = dec[64 * e + s];
      end
    end
  endfunction

  // Trace back from update 'from' down to 'to', storing bits when 'emit' is set
  function automatic int vit_trace(bit [1:0] dec[], int first, int state, int from, int to, bit emit,
                                   ref bit bits[]);
    /* verilator no_inline_task */
    int s;
    s = state;
    for (int e = from; e >= to; e--) begin
      if (emit) begin
        bits[first + 2 * e] = s[4];
        bits[first + 2 * e + 1] = s[5];
      end
      s = ((4 * s) & 63) + int'(dec[64 * e + s]);
    end
    return s;
  endfunction

  function automatic void vit_traceback(int n_steps, bit [1:0] dec[], output bit data[]);
    /* verilator no_inline_task */
    bit bits[];
    int updates;
    int first;
    int sliding;
    int s;

    updates = n_steps / 2;
    first = n_steps % 2;
    bits = new[n_steps];
    sliding = 0;
    while (96 * (sliding + 2) < updates)
      sliding++;

    for (int t = 1; t <= sliding; t++) begin
      s = vit_trace(dec, first, 0, 96 * (t + 1) - 1, 96 * t, 1'b0, bits);
      s = vit_trace(dec, first, s, 96 * t - 1, 96 * (t - 1), 1'b1, bits);
      if (t == 1 && first == 1)
        bits[0] = s[5];
    end

    s = vit_trace(dec, first, 0, updates - 1, 96 * sliding, 1'b1, bits);
    if (sliding == 0 && first == 1)
      bits[0] = s[5];

    data = new[n_steps - 6];
    foreach (data[k])
      data[k] = bits[k];
  endfunction

  function automatic void vit_decode(fec_cfg_t c, int pm_w, int n_steps, byte syms[],
                                     output bit data[], output bit [255:0] cols[]);
    bit [1:0] dec[];
    int unused_pm[64];
    vit_forward(c, pm_w, n_steps, syms, -1, dec, unused_pm);
    vit_columns(dec, cols);
    vit_traceback(n_steps, dec, data);
  endfunction

  // Turbo trellis
  function automatic int trb_next(int s, int u);
    int a;
    a = u ^ ((s >> 1) & 1) ^ (s & 1);
    return (a << 2) | (s >> 1);
  endfunction

  function automatic int trb_parity(int s, int u);
    int a;
    a = u ^ ((s >> 1) & 1) ^ (s & 1);
    return a ^ ((s >> 2) & 1) ^ (s & 1);
  endfunction

  function automatic int trb_input(int s, int a);
    return a ^ ((s >> 1) & 1) ^ (s & 1);
  endfunction

  function automatic int qpp(int k, int f1, int f2, int i);
    longint value;
    value = (longint'(f1) * i + longint'(f2) * i * i) % longint'(k);
    return int'(value);
  endfunction

  function automatic void trb_encode_one(bit u[], output bit parity[], output bit [5:0] tail);
    /* verilator no_inline_task */
    int s;
    int t;
    s = 0;
    parity = new[u.size()];
    foreach (u[i]) begin
      parity[i] = trb_parity(s, int'(u[i])) != 0;
      s = trb_next(s, int'(u[i]));
    end
    for (int step = 0; step < 3; step++) begin
      t = ((s >> 1) & 1) ^ (s & 1);
      tail[2 * step] = t[0];
      tail[2 * step + 1] = trb_parity(s, t) != 0;
      s = trb_next(s, t);
    end
  endfunction

  function automatic void turbo_encode(int k, int f1, int f2, bit data[],
                                       output bit sys[], output bit p1[], output bit p2[], output bit tail[12]);
    /* verilator no_inline_task */
    bit interleaved[];
    bit [5:0] tail1;
    bit [5:0] tail2;
    sys = data;
    interleaved = new[k];
    for (int i = 0; i < k; i++)
      interleaved[i] = data[qpp(k, f1, f2, i)];
    trb_encode_one(data, p1, tail1);
    trb_encode_one(interleaved, p2, tail2);
    for (int i = 0; i < 6; i++) begin
      tail[i] = tail1[i];
      tail[6 + i] = tail2[i];
    end
  endfunction

  // max* and its trees
  function automatic int max_star(int a, int b, int pm_w, bit logmap);
    int d;
    int larger;
    int corr;
    d = signed_of(a - b, pm_w);
    larger = (d > 0) ? a : b;
    if (d < 0)
      d = -d;
    if (!logmap || d >= 9)
      corr = 0;
    else if (d >= 4)
      corr = 1;
    else if (d >= 1)
      corr = 2;
    else
      corr = 3;
    return wrap(larger + corr, pm_w);
  endfunction

  function automatic int max_star4(int v[4], int pm_w, bit logmap);
    return max_star(max_star(v[0], v[1], pm_w, logmap), max_star(v[2], v[3], pm_w, logmap), pm_w, logmap);
  endfunction

  function automatic int max_star8(int v[8], int pm_w, bit logmap);
    /* verilator no_inline_task */
    int lower[4];
    int upper[4];
    for (int i = 0; i < 4; i++) begin
      lower[i] = v[i];
      upper[i] = v[4 + i];
    end
    return max_star(max_star4(lower, pm_w, logmap), max_star4(upper, pm_w, logmap), pm_w, logmap);
  endfunction

  function automatic int gamma(int s, int u, int ls, int lp);
    return ((u == 0) ? ls : 0) + ((trb_parity(s, u) == 0) ? lp : 0);
  endfunction

  // Forward steps to alpha(k+1) and alpha(k+2)
  function automatic void trb_forward2(int pm_w, bit logmap, int alpha[8], int ls, int lp, output int next[8]);
    /* verilator no_inline_task */
    int s;
    int u;
    int cand[2];
    for (int e = 0; e < 8; e++) begin
      for (int b = 0; b < 2; b++) begin
        s = ((e & 3) << 1) | b;
        u = trb_input(s, e >> 2);
        cand[b] = alpha[s] + gamma(s, u, ls, lp);
      end
      next[e] = max_star(cand[0], cand[1], pm_w, logmap);
    end
  endfunction

  function automatic void trb_forward4(int pm_w, bit logmap, int alpha[8], int ls0, int lp0, int ls1, int lp1,
                                       output int next[8]);
    /* verilator no_inline_task */
    int s;
    int m;
    int u0;
    int u1;
    int cand[4];
    for (int e = 0; e < 8; e++) begin
      for (int t = 0; t < 4; t++) begin
        s = ((e & 1) << 2) | t;
        u0 = trb_input(s, (e >> 1) & 1);
        m = trb_next(s, u0);
        u1 = trb_input(m, e >> 2);
        cand[t] = alpha[s] + gamma(s, u0, ls0, lp0) + gamma(m, u1, ls1, lp1);
      end
      next[e] = max_star4(cand, pm_w, logmap);
    end
  endfunction

  // Backward steps to beta(k) from beta(k+1) or beta(k+2)
  function automatic void trb_backward2(int pm_w, bit logmap, int beta[8], int ls, int lp, output int prev[8]);
    /* verilator no_inline_task */
    int u;
    int cand[2];
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 2; a++) begin
        u = trb_input(s, a);
        cand[a] = beta[trb_next(s, u)] + gamma(s, u, ls, lp);
      end
      prev[s] = max_star(cand[0], cand[1], pm_w, logmap);
    end
  endfunction

  function automatic void trb_backward4(int pm_w, bit logmap, int beta[8], int ls0, int lp0, int ls1, int lp1,
                                        output int prev[8]);
    /* verilator no_inline_task */
    int m;
    int u0;
    int u1;
    int cand[4];
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 4; t++) begin
        u0 = trb_input(s, t & 1);
        m = trb_next(s, u0);
        u1 = trb_input(m, t >> 1);
        cand[t] = gamma(s, u0, ls0, lp0) + gamma(m, u1, ls1, lp1) + beta[trb_next(m, u1)];
      end
      prev[s] = max_star4(cand, pm_w, logmap);
    end
  endfunction

  // APP of one step from alpha(k), beta(k+1) and the step's inputs
  function automatic int trb_app(int pm_w, bit logmap, int alpha[8], int beta[8], int ls, int lp);
    /* verilator no_inline_task */
    int zero[8];
    int one[8];
    for (int s = 0; s < 8; s++) begin
      zero[s] = alpha[s] + gamma(s, 0, ls, lp) + beta[trb_next(s, 0)];
      one[s] = alpha[s] + gamma(s, 1, ls, lp) + beta[trb_next(s, 1)];
    end
    return signed_of(max_star8(zero, pm_w, logmap) - max_star8(one, pm_w, logmap), pm_w);
  endfunction

  function automatic int trb_extrinsic(int pm_w, bit logmap, int app, int ls);
    int le;
    le = app - ls;
    if (!logmap)
      le = (3 * le) >>> 2;
    return saturate(le, ext_width(pm_w));
  endfunction

  // Border store and restore
  function automatic int border_pack(int pm_w, int beta_s, int beta_0);
    return saturate(signed_of(beta_s - beta_0, pm_w) >>> 2, 6);
  endfunction

  function automatic void border_restore(int pm_w, int stored[8], output int beta[8]);
    /* verilator no_inline_task */
    beta[0] = 0;
    for (int s = 1; s < 8; s++)
      beta[s] = wrap(stored[s] << 2, pm_w);
  endfunction

  // beta(K) of one constituent from its six tail symbols (x, z per step)
  function automatic void trb_tail_beta(int pm_w, bit logmap, int tail_q[6], output int beta[8]);
    /* verilator no_inline_task */
    int end_beta[8];
    int mid_beta[8];
    end_beta[0] = 0;
    for (int s = 1; s < 8; s++)
      end_beta[s] = wrap(-floor_offset(pm_w), pm_w);
    trb_backward2(pm_w, logmap, end_beta, tail_q[4], tail_q[5], mid_beta);
    trb_backward4(pm_w, logmap, mid_beta, tail_q[0], tail_q[1], tail_q[2], tail_q[3], beta);
  endfunction

  function automatic int window_length(int k);
    return (k / 8 >= 64) ? 32 : 16;
  endfunction

  // One half-iteration of one block, with ls and lp in the constituent's step order.
  // Entry (8 sub + n) * 8 + s of border holds state s of beta(n L) in sub-block sub, so
  // n = 0 holds its beta(0), and entry (64 + sub) * 8 + s holds state s of its alpha(W).
  // Every value is rewritten, and the values of the previous half-iteration of this
  // constituent are read when 'have_border' is set.
  function automatic void turbo_half(fec_cfg_t c, int pm_w, int k, int ls[], int lp[], int tail_q[6],
                                     bit have_border, ref int border[], output int app[]);
    /* verilator no_inline_task */
    int w;
    int l;
    int windows;
    int base;
    int start;
    int stop;
    int alpha[][8];
    int alpha_start[8];
    int beta_even[8];
    int beta_odd[8];
    int beta_next[8];
    int tail_beta[8];
    int stored[8];
    int previous[];
    int low;
    bit logmap;

    logmap = c.logmap;
    w = k / 8;
    l = window_length(k);
    windows = (w + l - 1) / l;
    low = wrap(-floor_offset(pm_w), pm_w);
    app = new[k];
    alpha = new[w + 1];
    previous = border;
    trb_tail_beta(pm_w, logmap, tail_q, tail_beta);

    for (int sub = 0; sub < 8; sub++) begin
      base = sub * w;

      // Start from state 0, or from the end of the sub-block before
      if (sub == 0) begin
        for (int s = 0; s < 8; s++)
          alpha_start[s] = (s != 0) ? low : 0;
      end else if (have_border) begin
        for (int s = 0; s < 8; s++)
          stored[s] = previous[(64 + sub - 1) * 8 + s];
        border_restore(pm_w, stored, alpha_start);
      end else begin
        alpha_start = '{default: 0};
      end
      alpha[0] = alpha_start;

      // Run the forward pass over the sub-block
      for (int j = 0; 2 * j < w; j++) begin
        trb_forward2(pm_w, logmap, alpha[2 * j], ls[base + 2 * j], lp[base + 2 * j], alpha[2 * j + 1]);
        trb_forward4(pm_w, logmap, alpha[2 * j], ls[base + 2 * j], lp[base + 2 * j],
                     ls[base + 2 * j + 1], lp[base + 2 * j + 1], alpha[2 * j + 2]);
      end
      border[(64 + sub) * 8] = 0;
      for (int s = 1; s < 8; s++)
        border[(64 + sub) * 8 + s] = border_pack(pm_w, alpha[w][s], alpha[w][0]);

      // Run the backward pass window by window. The last window of a sub-block starts
      // from the start of the sub-block after it.
      for (int n = 0; n < windows; n++) begin
        start = n * l;
        stop = (start + l < w) ? start + l : w;
        if (n == windows - 1 && sub == 7) begin
          beta_even = tail_beta;
        end else if (!have_border) begin
          beta_even = '{default: 0};
        end else begin
          for (int s = 0; s < 8; s++)
            stored[s] = (n == windows - 1) ? previous[8 * (sub + 1) * 8 + s] : previous[(8 * sub + n + 1) * 8 + s];
          border_restore(pm_w, stored, beta_even);
        end

        for (int j = stop / 2 - 1; j >= start / 2; j--) begin
          trb_backward2(pm_w, logmap, beta_even, ls[base + 2 * j + 1], lp[base + 2 * j + 1], beta_odd);
          app[base + 2 * j + 1] = trb_app(pm_w, logmap, alpha[2 * j + 1], beta_even,
                                          ls[base + 2 * j + 1], lp[base + 2 * j + 1]);
          app[base + 2 * j] = trb_app(pm_w, logmap, alpha[2 * j], beta_odd, ls[base + 2 * j], lp[base + 2 * j]);
          trb_backward4(pm_w, logmap, beta_even, ls[base + 2 * j], lp[base + 2 * j],
                        ls[base + 2 * j + 1], lp[base + 2 * j + 1], beta_next);
          beta_even = beta_next;
        end

        border[(8 * sub + n) * 8] = 0;
        for (int s = 1; s < 8; s++)
          border[(8 * sub + n) * 8 + s] = border_pack(pm_w, beta_even[s], beta_even[0]);
      end
    end
  endfunction

  // Decode a whole block. app_all and ext_all hold half-iteration h at h K + i, in
  // the constituent's step order i.
  function automatic void turbo_trace(fec_cfg_t c, int pm_w, int k, int f1, int f2,
                                      byte sys[], byte p1[], byte p2[], byte tail[12],
                                      output int app_all[], output int ext_all[], output bit dec[]);
    /* verilator no_inline_task */
    int q_w;
    int e_w;
    int halves;
    int position;
    int half;
    int sys_q[];
    int ext[];
    int ext_new[];
    int ls[];
    int lp[];
    int app[];
    int tail_q[6];
    int border0[];
    int border1[];

    q_w = sym_width(pm_w);
    e_w = ext_width(pm_w);
    halves = 2 * ((c.iterations == 0) ? 1 : int'(c.iterations));
    sys_q = new[k];
    ext = new[k];
    ext_new = new[k];
    ls = new[k];
    lp = new[k];
    border0 = new[72 * 8];
    border1 = new[72 * 8];
    app_all = new[halves * k];
    ext_all = new[halves * k];
    dec = new[k];
    for (int i = 0; i < k; i++) begin
      sys_q[i] = quantize(sys[i], q_w);
      ext[i] = 0;
    end

    for (int h = 0; h < halves; h++) begin
      half = h % 2;

      // Form the step inputs
      for (int i = 0; i < k; i++) begin
        position = (half == 0) ? i : qpp(k, f1, f2, i);
        ls[i] = saturate(sys_q[position] + ext[position], e_w);
        lp[i] = quantize((half == 0) ? p1[i] : p2[i], q_w);
      end
      for (int t = 0; t < 6; t++)
        tail_q[t] = quantize(tail[6 * half + t], q_w);

      if (half == 0)
        turbo_half(c, pm_w, k, ls, lp, tail_q, h >= 2, border0, app);
      else
        turbo_half(c, pm_w, k, ls, lp, tail_q, h >= 2, border1, app);

      // Write extrinsic values and decisions
      for (int i = 0; i < k; i++) begin
        position = (half == 0) ? i : qpp(k, f1, f2, i);
        ext_new[position] = trb_extrinsic(pm_w, c.logmap, app[i], ls[i]);
        app_all[h * k + i] = app[i];
        ext_all[h * k + i] = ext_new[position];
        if (h == halves - 1)
          dec[position] = app[i] < 0;
      end
      ext = ext_new;
    end
  endfunction

  function automatic void turbo_decode(fec_cfg_t c, int pm_w, int k, int f1, int f2,
                                       byte sys[], byte p1[], byte p2[], byte tail[12],
                                       output bit dec[]);
    int app_all[];
    int ext_all[];
    turbo_trace(c, pm_w, k, f1, f2, sys, p1, p2, tail, app_all, ext_all, dec);
  endfunction

  // Output packing
  function automatic void pack_bits(bit data[], output bit [31:0] beats[]);
    /* verilator no_inline_task */
    beats = new[(data.size() + 31) / 32];
    foreach (beats[b])
      beats[b] = '0;
    foreach (data[k])
      beats[k / 32][k % 32] = data[k];
  endfunction

  function automatic bit [31:0] column_beat(bit [255:0] col, int b);
    return col[32 * b +: 32];
  endfunction

  function automatic bit [31:0] error_beat(int code, bit [63:0] header);
    return {4'(code), header[63:36]};
  endfunction

  // Packets
  function automatic bit [63:0] vit_header(int tag0, int tag1, int n0, int n1);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd2;
    beat[59:56] = 4'(tag0);
    beat[55:52] = 4'(tag1);
    beat[51:40] = 12'(n0);
    beat[39:28] = 12'(n1);
    return beat;
  endfunction

  function automatic bit [63:0] turbo_header(int tag_a, int tag_b, bit two_blocks, int k, int f1, int f2);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd3;
    beat[59:56] = 4'(tag_a);
    beat[55:52] = 4'(tag_b);
    beat[51] = two_blocks;
    beat[50:46] = 5'(k / 64);
    beat[45:35] = 11'(f1);
    beat[34:24] = 11'(f2);
    return beat;
  endfunction

  function automatic bit [63:0] readback_header(int stream, int first, int count);
    bit [63:0] beat;
    beat = '0;
    beat[63:60] = 4'd4;
    beat[59] = stream[0];
    beat[58:50] = 9'(first);
    beat[48:40] = 9'(count - 1);
    return beat;
  endfunction

  // Sent symbols of one item of a stream, in step and polynomial order
  function automatic void vit_item(fec_cfg_t c, int n_steps, byte syms[], int item, ref byte bytes[$]);
    /* verilator no_inline_task */
    int first;
    int last;
    if (n_steps % 2 == 1) begin
      first = (item == 0) ? 0 : 2 * item - 1;
      last = 2 * item;
    end else begin
      first = 2 * item;
      last = 2 * item + 1;
    end
    for (int k = first; k <= last; k++)
      for (int j = 0; j < 3; j++)
        if (sym_sent(c, k, j))
          bytes.push_back(syms[3 * k + j]);
  endfunction

  // Payload of a codeword pair from de-punctured symbols, where length 0 leaves a stream unused
  function automatic void vit_payload(fec_cfg_t c, int n0, byte syms0[], int n1, byte syms1[], output byte bytes[]);
    /* verilator no_inline_task */
    byte queue[$];
    int items0;
    int items1;
    items0 = (n0 + 1) / 2;
    items1 = (n1 + 1) / 2;
    for (int item = 0; item < items0 || item < items1; item++) begin
      if (item < items0)
        vit_item(c, n0, syms0, item, queue);
      if (item < items1)
        vit_item(c, n1, syms1, item, queue);
    end
    bytes = new[queue.size()];
    foreach (queue[i])
      bytes[i] = queue[i];
  endfunction

  // Payload of one turbo block, to which block B's bytes are appended
  function automatic void turbo_payload(int k, byte sys[], byte p1[], byte p2[], byte tail[12], output byte bytes[]);
    /* verilator no_inline_task */
    bytes = new[3 * k + 12];
    for (int i = 0; i < k; i++) begin
      bytes[3 * i] = sys[i];
      bytes[3 * i + 1] = p1[i];
      bytes[3 * i + 2] = p2[i];
    end
    for (int i = 0; i < 12; i++)
      bytes[3 * k + i] = tail[i];
  endfunction

  function automatic void beats_of_bytes(byte bytes[], output bit [63:0] beats[]);
    /* verilator no_inline_task */
    beats = new[(bytes.size() + 7) / 8];
    foreach (beats[b])
      beats[b] = '0;
    foreach (bytes[i])
      beats[i / 8][8 * (i % 8) +: 8] = bytes[i];
  endfunction

endpackage
