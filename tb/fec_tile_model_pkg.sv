// Tile view of the reference model

package fec_tile_model_pkg;
  import fec_model_pkg::*;

  localparam int STATES = 64;

  // State held by PE(u, k) of a tile
  function automatic int pe_state(int tile, int u, int k);
    return tile + 4 * u + 16 * k;
  endfunction

  // Word that a tile drives on link l from the metrics of all 64 states
  function automatic bit [63:0] vit_link_word(int pm_w, int pm[], int base, int tile, int link);
    /* verilator no_inline_task */
    bit [63:0] word;
    word = '0;
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < pm_w; b++)
        word[k * pm_w + b] = pm[base + pe_state(tile, tile ^ link, k)][b];
    return word;
  endfunction

  // Configuration word of the three polynomials
  function automatic bit [20:0] poly_word(fec_cfg_t c);
    return {c.poly2, c.poly1, c.poly0};
  endfunction

  // Every update of one codeword. pm[64 e + s] holds state s after update e - 1,
  // where e = 0 gives the metrics before the first radix-4 update (after step 0 of
  // an odd codeword), and dec[64 e + s] the decision of update e.
  function automatic void vit_history(fec_cfg_t c, int pm_w, int n_steps, byte syms[],
                                      output int pm[], output bit [1:0] dec[]);
    /* verilator no_inline_task */
    int q[];
    int now[64];
    int next[64];
    int qa[3];
    int qb[3];
    bit [1:0] dec_update[64];
    int updates;
    int first;

    vit_quantize(c, pm_w, n_steps, syms, q);
    updates = n_steps / 2;
    first = n_steps % 2;
    pm = new[STATES * (updates + 1)];
    dec = new[STATES * updates];
    vit_start(c, pm_w, n_steps, q, now);
    for (int s = 0; s < STATES; s++)
      pm[s] = now[s];

    for (int e = 0; e < updates; e++) begin
      for (int j = 0; j < 3; j++) begin
        qa[j] = q[3 * (first + 2 * e) + j];
        qb[j] = q[3 * (first + 2 * e + 1) + j];
      end
      vit_update(c, pm_w, qa, qb, now, next, dec_update);
      now = next;
      for (int s = 0; s < STATES; s++) begin
        pm[STATES * (e + 1) + s] = now[s];
        dec[STATES * e + s] = dec_update[s];
      end
    end
  endfunction

  // Radix-4 update with the tile's own compare, which takes the higher index of a
  // pair when (lower - higher) mod 2^P is negative. It differs from vit_update
  // only where two candidates are exactly 2^(P-1) apart.
  function automatic void tile_update(fec_cfg_t c, int pm_w, int qa[3], int qb[3], int pm_in[64],
                                      output int pm_out[64], output bit [1:0] dec[64]);
    /* verilator no_inline_task */
    int cand[4];
    int p;
    int m;
    int b0;
    int b1;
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
        cand[x] = wrap(pm_in[p] + branch_metric(code_first, qa[0], qa[1], qa[2]) +
                       branch_metric(code_second, qb[0], qb[1], qb[2]), pm_w);
      end
      win01 = (signed_of(cand[0] - cand[1], pm_w) < 0) ? 1 : 0;
      win23 = (signed_of(cand[2] - cand[3], pm_w) < 0) ? 3 : 2;
      win = (signed_of(cand[win01] - cand[win23], pm_w) < 0) ? win23 : win01;
      pm_out[s] = cand[win];
      dec[s] = win[1:0];
    end
  endfunction

  // Spread of 64 metrics taken modulo 2^P around the first
  function automatic int metric_spread(int pm_w, int pm[64]);
    /* verilator no_inline_task */
    int low;
    int high;
    int d;
    low = 0;
    high = 0;
    for (int s = 1; s < 64; s++) begin
      d = signed_of(pm[s] - pm[0], pm_w);
      if (d < low)
        low = d;
      if (d > high)
        high = d;
    end
    return high - low;
  endfunction

  // Metrics after the initialization step of an odd codeword, from the metrics
  // on the links in the cycle that it samples them
  function automatic void vit_init_step(fec_cfg_t c, int pm_w, int q[3], int pm_in[64], output int pm_out[64]);
    /* verilator no_inline_task */
    for (int s = 0; s < 64; s++)
      pm_out[s] = pm_in[((4 * s) & 63) + 1];
    pm_out[0] = wrap(branch_metric(step_code(c, 0, 0), q[0], q[1], q[2]), pm_w);
    pm_out[32] = wrap(branch_metric(step_code(c, 1, 0), q[0], q[1], q[2]), pm_w);
  endfunction

  // Survivor word of one tile for the pair of updates 2 col and 2 col + 1
  function automatic bit [63:0] vit_word(bit [1:0] dec[], int tile, int col);
    /* verilator no_inline_task */
    bit [63:0] word;
    int updates;
    int e;
    int u;
    int k;
    updates = dec.size() / STATES;
    word = '0;
    for (int half = 0; half < 2; half++) begin
      e = 2 * col + half;
      if (e < updates)
        for (int s = tile; s < STATES; s += 4) begin
          u = (s >> 2) & 3;
          k = s >> 4;
          word[32 * half + 2 * (4 * u + k) +: 2] = dec[STATES * e + s];
        end
    end
    return word;
  endfunction

  // Turbo block of the model, with the values of every half-iteration in the
  // constituent's step order (index h K + i), the extrinsic values by natural
  // position (index h K + position) and the stored border values.
  class turbo_image;
    int k;
    int f1;
    int f2;
    int w;
    int l;
    int windows;
    int halves;
    byte sys[];
    byte p1[];
    byte p2[];
    byte tail[12];
    int ls[];
    int lp[];
    int app[];
    int le[];
    int ext_nat[];
    int sys_q[];
    int border[];
    bit dec_nat[];
    int pm_w;

    function new(int k_bits, int f1_value, int f2_value);
      k = k_bits;
      f1 = f1_value;
      f2 = f2_value;
      w = k / 8;
      l = window_length(k);
      windows = (w + l - 1) / l;
      sys = new[k];
      p1 = new[k];
      p2 = new[k];
    endfunction

    function int position(int half, int i);
      return (half == 0) ? i : qpp(k, f1, f2, i);
    endfunction

    // Natural sub-block of interleaved sub-block s at own offset j
    function int perm_entry(int half, int s, int j);
      return position(half, s * w + j) / w;
    endfunction

    function int nat_offset(int half, int j);
      return position(half, j) % w;
    endfunction

    // Run every half-iteration
    function void decode(fec_cfg_t c, int width, int iterations);
      /* verilator no_inline_task */
      int e_w;
      int q_w;
      int pos;
      int half;
      int ext[];
      int ls_now[];
      int lp_now[];
      int app_now[];
      int tail_q[6];
      int border_half[2][];

      pm_w = width;
      q_w = sym_width(pm_w);
      e_w = ext_width(pm_w);
      halves = 2 * iterations;
      dec_nat = new[k];
      ls = new[halves * k];
      lp = new[halves * k];
      app = new[halves * k];
      le = new[halves * k];
      ext_nat = new[halves * k];
      border = new[halves * 576];
      sys_q = new[k];
      ext = new[k];
      ls_now = new[k];
      lp_now = new[k];
      border_half[0] = new[576];
      border_half[1] = new[576];
      for (int i = 0; i < k; i++) begin
        sys_q[i] = quantize(sys[i], q_w);
        ext[i] = 0;
      end

      for (int h = 0; h < halves; h++) begin
        half = h % 2;
        for (int i = 0; i < k; i++) begin
          pos = position(half, i);
          ls_now[i] = saturate(sys_q[pos] + ext[pos], e_w);
          lp_now[i] = quantize((half == 0) ? p1[i] : p2[i], q_w);
        end
        for (int t = 0; t < 6; t++)
          tail_q[t] = quantize(tail[6 * half + t], q_w);
        turbo_half(c, pm_w, k, ls_now, lp_now, tail_q, h >= 2, border_half[half], app_now);
        for (int i = 0; i < k; i++) begin
          pos = position(half, i);
          ls[h * k + i] = ls_now[i];
          lp[h * k + i] = lp_now[i];
          app[h * k + i] = app_now[i];
          le[h * k + i] = trb_extrinsic(pm_w, c.logmap, app_now[i], ls_now[i]);
          ext[pos] = le[h * k + i];
          if (h == halves - 1)
            dec_nat[pos] = app_now[i] < 0;
        end
        for (int i = 0; i < k; i++)
          ext_nat[h * k + i] = ext[i];
        for (int i = 0; i < 576; i++)
          border[h * 576 + i] = border_half[half][i];
      end
    endfunction

    // Ls that a tile sends for slot e at natural offset j in half-iteration h
    function int ls_sent(int h, int tile, int e, int j);
      int pos;
      pos = (2 * tile + e) * w + j;
      if (h == 0)
        return sys_q[pos];
      return ls_of(h, pos);
    endfunction

    function int ls_of(int h, int pos);
      return saturate(sys_q[pos] + ext_nat[(h - 1) * k + pos], ext_width(pm_w));
    endfunction

    // Stored alpha(W) and beta(0) of sub-block s after half-iteration h, state st
    function int alpha_edge(int h, int s, int st);
      return border[h * 576 + (64 + s) * 8 + st];
    endfunction

    function int beta_border(int h, int s, int n, int st);
      return border[h * 576 + (8 * s + n) * 8 + st];
    endfunction
  endclass

  // Sub-block whose Le a backward route takes for own natural sub-block n
  function automatic int le_source(bit half, bit [23:0] perm, int n);
    if (half)
      for (int s = 0; s < 8; s++)
        if (int'(perm[3 * s +: 3]) == n)
          return s;
    return n;
  endfunction

  // Encoded block with symbols of a given amplitude and noise
  function automatic void turbo_symbols(turbo_image img, bit data[], real amplitude, real sigma,
                                        inout bit [63:0] state);
    /* verilator no_inline_task */
    bit sys[];
    bit p1[];
    bit p2[];
    bit tail[12];
    turbo_encode(img.k, img.f1, img.f2, data, sys, p1, p2, tail);
    for (int i = 0; i < img.k; i++) begin
      img.sys[i] = noisy_symbol(sys[i], amplitude, sigma, state);
      img.p1[i] = noisy_symbol(p1[i], amplitude, sigma, state);
      img.p2[i] = noisy_symbol(p2[i], amplitude, sigma, state);
    end
    for (int i = 0; i < 12; i++)
      img.tail[i] = noisy_symbol(tail[i], amplitude, sigma, state);
  endfunction

  // Random numbers
  function automatic bit [31:0] random_next(inout bit [63:0] state);
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state[63:32];
  endfunction

  function automatic int random_below(inout bit [63:0] state, input int n);
    /* verilator no_inline_task */
    bit [31:0] r;
    r = random_next(state);
    return int'(longint'(r) % longint'(n));
  endfunction

  function automatic real gaussian(inout bit [63:0] state);
    /* verilator no_inline_task */
    real u1;
    real u2;
    u1 = (real'(random_next(state)) + 1.0) / 4294967297.0;
    u2 = real'(random_next(state)) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  // A positive symbol stands for code bit 0
  function automatic byte noisy_symbol(bit code, real amplitude, real sigma, inout bit [63:0] state);
    /* verilator no_inline_task */
    real value;
    value = (code ? -amplitude : amplitude) + sigma * gaussian(state);
    if (value > 127.0)
      return 8'sd127;
    if (value < -128.0)
      return -8'sd128;
    return byte'($rtoi(value));
  endfunction

endpackage
