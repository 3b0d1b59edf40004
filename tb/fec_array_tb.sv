// Trellis-decoder array testbench
`timescale 1ns/1ps

// Stimulus helpers
// The functions here are kept out of line in Verilator (no_inline_task), because the tests call them from
// many places and an inlined copy at every call makes the bench take many minutes to build.
package fec_array_tb_pkg;
  import fec_model_pkg::*;

  // Random numbers
  function automatic bit [31:0] lcg_next(inout bit [63:0] state);
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state[63:32];
  endfunction

  function automatic int lcg_below(inout bit [63:0] state, input int n);
    /*verilator no_inline_task*/
    bit [31:0] r;
    r = lcg_next(state);
    return int'(r % 32'(n));
  endfunction

  function automatic real gauss(inout bit [63:0] state);
    /*verilator no_inline_task*/
    real u1;
    real u2;
    u1 = (real'(lcg_next(state)) + 0.5) / 4294967296.0;
    u2 = (real'(lcg_next(state)) + 0.5) / 4294967296.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
  endfunction

  function automatic byte clip_symbol(real value);
    /*verilator no_inline_task*/
    int r;
    r = $rtoi($floor(value + 0.5));
    if (r > 127)
      r = 127;
    if (r < -128)
      r = -128;
    return byte'(r);
  endfunction

  // Map a code bit to a noisy 8-bit symbol, positive for bit 0
  function automatic byte channel_symbol(bit code, real amplitude, real sigma, inout bit [63:0] state);
    /*verilator no_inline_task*/
    real value;
    value = code ? -amplitude : amplitude;
    if (sigma > 0.0)
      value += sigma * gauss(state);
    return clip_symbol(value);
  endfunction

  // Quantized symbol q as an 8-bit symbol at path-metric width pm_w
  function automatic byte quantum_symbol(int q, int pm_w);
    return byte'(q * (1 << (14 - pm_w)));
  endfunction

  function automatic int largest_quantum(int pm_w);
    return (1 << (pm_w - 7)) - 1;
  endfunction

  // Noise deviation for Eb/N0 in dB (99 or more is noise-free)
  function automatic real noise_sigma(real amplitude, real symbols_per_bit, real ebn0_db);
    /*verilator no_inline_task*/
    if (ebn0_db >= 99.0)
      return 0.0;
    return amplitude * $sqrt(symbols_per_bit / (2.0 * $pow(10.0, ebn0_db / 10.0)));
  endfunction

  // Configurations
  function automatic fec_cfg_t make_cfg(int mode, bit logmap, int iterations, bit [6:0] g0, bit [6:0] g1,
                                        bit [6:0] g2, int period, bit [23:0] mask, bit label);
    /*verilator no_inline_task*/
    fec_cfg_t c;
    c.mode = mode;
    c.logmap = logmap;
    c.iterations = iterations;
    c.poly0 = g0;
    c.poly1 = g1;
    c.poly2 = g2;
    c.period = period;
    c.mask = mask;
    c.force_label = label;
    return c;
  endfunction

  function automatic fec_cfg_t turbo_cfg(bit logmap, int iterations);
    /*verilator no_inline_task*/
    return make_cfg(2, logmap, iterations, 7'o171, 7'o133, 7'o0, 1, 24'h000101, 1'b0);
  endfunction

  function automatic fec_cfg_t idle_cfg();
    /*verilator no_inline_task*/
    return make_cfg(0, 1'b0, 1, 7'o171, 7'o133, 7'o0, 1, 24'h000101, 1'b0);
  endfunction

  // Viterbi codes by rate, all from the K = 7 polynomials 171, 133 and 165 (octal)
  function automatic fec_cfg_t rate_cfg(string rate);
    /*verilator no_inline_task*/
    case (rate)
      "1/3": return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o165, 1, 24'h010101, 1'b0);
      "3/4": return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o0, 3, 24'h000503, 1'b0);
      "7/8": return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o0, 7, 24'h002f51, 1'b0);
      "2/3": return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o0, 2, 24'h000103, 1'b0);
      "1/2 of 1/3": return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o165, 2, 24'h020103, 1'b0);
      default: return make_cfg(1, 1'b0, 1, 7'o171, 7'o133, 7'o0, 1, 24'h000101, 1'b0);
    endcase
  endfunction

  // Random valid Viterbi code that keeps a symbol in every phase
  function automatic fec_cfg_t random_code(inout bit [63:0] state);
    /*verilator no_inline_task*/
    fec_cfg_t c;
    bit [31:0] r;
    bit [6:0] g[3];
    int period;
    bit [23:0] mask;
    bit any;
    r = lcg_next(state);
    g[0] = (r[6:0] == 7'd0) ? 7'o171 : r[6:0];
    g[1] = r[13:7];
    g[2] = r[20] ? r[27:21] : 7'd0;
    period = 1 + lcg_below(state, 8);
    mask = lcg_next(state);
    for (int p = 0; p < period; p++) begin
      any = 1'b0;
      for (int j = 0; j < 3; j++)
        if (g[j] != 7'd0 && mask[8 * j + p])
          any = 1'b1;
      if (!any)
        mask[p] = 1'b1;
    end
    c.mode = 1;
    c.logmap = 1'b0;
    c.iterations = 1;
    c.poly0 = g[0];
    c.poly1 = g[1];
    c.poly2 = g[2];
    c.period = period;
    c.mask = mask;
    c.force_label = 1'b0;
    return c;
  endfunction

  function automatic bit [6:0] poly_of(fec_cfg_t c, int j);
    return (j == 0) ? c.poly0 : (j == 1) ? c.poly1 : c.poly2;
  endfunction

  function automatic bit symbol_kept(fec_cfg_t c, int step, int j);
    /*verilator no_inline_task*/
    return (poly_of(c, j) != 7'd0) && c.mask[8 * j + (step % int'(c.period))];
  endfunction

  function automatic bit config_valid(fec_cfg_t c);
    /*verilator no_inline_task*/
    bit any;
    if (c.mode == 3 || c.iterations == 0 || c.poly0 == 7'd0)
      return 1'b0;
    for (int p = 0; p < int'(c.period); p++) begin
      any = 1'b0;
      for (int j = 0; j < 3; j++)
        if (symbol_kept(c, p, j))
          any = 1'b1;
      if (!any)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Symbols kept per step over one puncturing period
  function automatic real symbols_per_step(fec_cfg_t c);
    /*verilator no_inline_task*/
    int kept;
    kept = 0;
    for (int p = 0; p < int'(c.period); p++)
      for (int j = 0; j < 3; j++)
        if (symbol_kept(c, p, j))
          kept++;
    return real'(kept) / real'(c.period);
  endfunction

  function automatic int viterbi_body_bytes(fec_cfg_t c, int n0, int n1);
    /*verilator no_inline_task*/
    int total;
    total = 0;
    for (int k = 0; k < n0 + n1; k++)
      for (int j = 0; j < 3; j++)
        if (symbol_kept(c, (k < n0) ? k : k - n0, j))
          total++;
    return total;
  endfunction

  // Headers
  function automatic bit [63:0] config_packet_header(fec_cfg_t c);
    /*verilator no_inline_task*/
    bit [63:0] h;
    h = '0;
    h[63:60] = 4'd1;
    h[59:58] = c.mode[1:0];
    h[57] = c.logmap;
    h[56:53] = c.iterations[3:0];
    h[52:46] = c.poly0;
    h[45:39] = c.poly1;
    h[38:32] = c.poly2;
    h[31:29] = 3'(c.period - 1);
    h[28:5] = c.mask;
    h[4] = c.force_label;
    return h;
  endfunction

  function automatic bit [63:0] pair_header(bit [3:0] tag0, bit [3:0] tag1, int n0, int n1);
    /*verilator no_inline_task*/
    bit [63:0] h;
    h = '0;
    h[63:60] = 4'd2;
    h[59:56] = tag0;
    h[55:52] = tag1;
    h[51:40] = 12'(n0);
    h[39:28] = 12'(n1);
    return h;
  endfunction

  // K = 2048 gives K / 64 = 32, which the five-bit field carries as 0
  function automatic bit [63:0] turbo_pair_header(bit [3:0] tag_a, bit [3:0] tag_b, bit two, int k, int f1, int f2);
    /*verilator no_inline_task*/
    bit [63:0] h;
    h = '0;
    h[63:60] = 4'd3;
    h[59:56] = tag_a;
    h[55:52] = tag_b;
    h[51] = two;
    h[50:46] = 5'(k / 64);
    h[45:35] = 11'(f1);
    h[34:24] = 11'(f2);
    return h;
  endfunction

  function automatic bit [63:0] readback_packet_header(bit stream, int first, int count);
    /*verilator no_inline_task*/
    bit [63:0] h;
    h = '0;
    h[63:60] = 4'd4;
    h[59] = stream;
    h[58:50] = 9'(first);
    h[48:40] = 9'(count - 1);
    return h;
  endfunction

  // Body beats sent when tlast moves by tlast_move beats
  function automatic int body_beats(int bytes, int tlast_move);
    int beats;
    beats = (bytes + 7) / 8 + tlast_move;
    return (beats < 0) ? 0 : beats;
  endfunction

  // Viterbi encoder of the specification
  function automatic void encode_viterbi(fec_cfg_t c, bit data[], output bit [2:0] code[]);
    /*verilator no_inline_task*/
    int n;
    bit [5:0] state;
    bit b;
    n = data.size() + 6;
    code = new[n];
    state = '0;
    for (int k = 0; k < n; k++) begin
      b = (k < data.size()) ? data[k] : 1'b0;
      for (int j = 0; j < 3; j++)
        code[k][j] = ^(poly_of(c, j) & {b, state});
      state = {b, state[5:1]};
    end
  endfunction

  // Random codeword symbols; returns the number of steps where the model's encoder disagrees
  function automatic int make_viterbi_stream(fec_cfg_t c, int n, real amplitude, real sigma, inout bit [63:0] state,
                                             output byte symbols[], output bit data[]);
    /*verilator no_inline_task*/
    bit [2:0] code[];
    bit [2:0] model_code[];
    bit [31:0] r;
    int wrong;
    symbols = new[3 * n];
    data = new[(n > 6) ? n - 6 : 0];
    if (n == 0)
      return 0;
    foreach (data[i]) begin
      r = lcg_next(state);
      data[i] = r[31];
    end
    encode_viterbi(c, data, code);
    vit_encode(c, data, model_code);
    wrong = (model_code.size() == n) ? 0 : 1;
    for (int k = 0; k < n; k++) begin
      if (k < model_code.size() && model_code[k] != code[k])
        wrong++;
      for (int j = 0; j < 3; j++)
        symbols[3 * k + j] = (poly_of(c, j) != 7'd0) ? channel_symbol(code[k][j], amplitude, sigma, state) : 8'sd0;
    end
    return wrong;
  endfunction

  // Turbo encoder of the specification
  function automatic int qpp_position(int k, int f1, int f2, int i);
    /*verilator no_inline_task*/
    return int'((longint'(f1) * i + longint'(f2) * i * i) % longint'(k));
  endfunction

  function automatic void rsc_step(inout bit [2:0] state, input bit u, output bit parity);
    bit a;
    a = u ^ state[1] ^ state[0];
    parity = a ^ state[2] ^ state[0];
    state = {a, state[2], state[1]};
  endfunction

  function automatic void encode_turbo(int k, int f1, int f2, bit data[], output bit p1[], output bit p2[],
                                       output bit tail[12]);
    /*verilator no_inline_task*/
    bit [2:0] state;
    bit u;
    bit parity;
    p1 = new[k];
    p2 = new[k];
    for (int e = 0; e < 2; e++) begin
      state = '0;
      for (int i = 0; i < k; i++) begin
        u = (e == 0) ? data[i] : data[qpp_position(k, f1, f2, i)];
        rsc_step(state, u, parity);
        if (e == 0)
          p1[i] = parity;
        else
          p2[i] = parity;
      end
      for (int t = 0; t < 3; t++) begin
        u = state[1] ^ state[0];
        rsc_step(state, u, parity);
        tail[6 * e + 2 * t] = u;
        tail[6 * e + 2 * t + 1] = parity;
      end
    end
  endfunction

  // Number of positions where the model's turbo encoder disagrees with the specification's
  function automatic int turbo_encoder_wrong(int k, int f1, int f2, bit data[], output bit p1[], output bit p2[],
                                             output bit tail[12]);
    /*verilator no_inline_task*/
    bit m_sys[];
    bit m_p1[];
    bit m_p2[];
    bit m_tail[12];
    int wrong;
    encode_turbo(k, f1, f2, data, p1, p2, tail);
    turbo_encode(k, f1, f2, data, m_sys, m_p1, m_p2, m_tail);
    if (m_sys.size() != k || m_p1.size() != k || m_p2.size() != k)
      return k;
    wrong = 0;
    for (int i = 0; i < k; i++)
      if (m_sys[i] != data[i] || m_p1[i] != p1[i] || m_p2[i] != p2[i])
        wrong++;
    for (int t = 0; t < 12; t++)
      if (m_tail[t] != tail[t])
        wrong++;
    return wrong;
  endfunction

  // Survivor columns
  function automatic int column_position(int half, int s);
    return 64 * (s % 4) + 32 * half + 2 * (4 * ((s >> 2) % 4) + s / 16);
  endfunction

  // Forced-label symbols that make every state take candidate x from update 3 on.
  // One step of each update carries a single symbol of one quantum, so the chosen candidate wins by a
  // margin of two, while the other step moves the common metric by a large random amount.
  function automatic void forced_symbols(int x, int n, int pm_w, inout bit [63:0] state, output byte y[]);
    /*verilator no_inline_task*/
    int q[3];
    int sign;
    int top;
    y = new[3 * n];
    foreach (y[i])
      y[i] = 8'sd0;
    top = largest_quantum(pm_w);
    for (int u = 3; u < n / 2; u++)
      for (int t = 0; t < 2; t++) begin
        sign = ((t == 0) ? x[0] : x[1]) ? -1 : 1;
        if (t == u % 2) begin
          q[0] = 1;
          q[1] = 0;
          q[2] = 0;
        end else begin
          for (int j = 0; j < 3; j++)
            q[j] = top / 2 + 1 + lcg_below(state, top - top / 2);
        end
        for (int j = 0; j < 3; j++)
          y[3 * (2 * u + t) + j] = quantum_symbol(sign * q[j], pm_w);
      end
  endfunction

  // Decisions of the forced updates that are not candidate x
  function automatic int forced_wrong(bit [255:0] cols[], int updates, int x);
    /*verilator no_inline_task*/
    int wrong;
    int u;
    wrong = 0;
    foreach (cols[i])
      for (int half = 0; half < 2; half++) begin
        u = 2 * i + half;
        if (u >= 3 && u < updates)
          for (int s = 0; s < 64; s++)
            if (cols[i][column_position(half, s) +: 2] != 2'(x))
              wrong++;
      end
    return wrong;
  endfunction

  // Short check: fixed symbols of updates 0 to 2, then sign pattern p on the six symbols of update 3
  function automatic void sign_pattern(byte fixed[24], int p, output byte y[]);
    /*verilator no_inline_task*/
    y = new[24];
    for (int i = 0; i < 24; i++)
      y[i] = (i >= 18 && p[i - 18]) ? -fixed[i] : fixed[i];
  endfunction

  function automatic int distinct_columns(bit [255:0] cols[]);
    /*verilator no_inline_task*/
    int distinct;
    bit seen;
    distinct = 0;
    foreach (cols[p]) begin
      seen = 1'b0;
      for (int q = 0; q < p; q++)
        if (cols[q] == cols[p])
          seen = 1'b1;
      if (!seen)
        distinct++;
    end
    return distinct;
  endfunction

  // States whose decision in the given half differs between some columns
  function automatic int varying_states(bit [255:0] cols[], int half);
    /*verilator no_inline_task*/
    int varying;
    bit moved;
    varying = 0;
    for (int s = 0; s < 64; s++) begin
      moved = 1'b0;
      foreach (cols[p])
        if (cols[p][column_position(half, s) +: 2] != cols[0][column_position(half, s) +: 2])
          moved = 1'b1;
      if (moved)
        varying++;
    end
    return varying;
  endfunction

endpackage

module fec_array_tb;
  import fec_model_pkg::*;
  import fec_array_tb_pkg::*;

  // Run settings
  string test_name = "workload";
  real period_ns = 1.111;
  int pm_w = 10;
  int seed = 1;
  int max_cycles = 300000;
  int stall_limit = 20000;
  int mismatch_limit = 10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [7:0] m_axis_tuser;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  fec_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Beat records
  typedef struct {
    bit [63:0] data;
    bit        last;
    int        packet;
    int        index;
  } in_beat_t;

  typedef struct {
    bit [31:0] data;
    bit [31:0] data_mask;
    bit        last;
    bit [7:0]  user;
    bit [7:0]  user_mask;
    int        packet;
    int        index;
  } out_beat_t;

  // Output channels: Viterbi stream 0 and 1, turbo block A and B, readback, error
  localparam int CHANNELS = 6;
  localparam int CH_TURBO_A = 2;
  localparam int CH_TURBO_B = 3;
  localparam int CH_READBACK = 4;
  localparam int CH_ERROR = 5;

  in_beat_t in_queue[$];

  // Expected beats, one queue a channel
  // Separate queues stand in for an array of queues, whose push_back Verilator gets wrong.
  out_beat_t expect_vit0[$];
  out_beat_t expect_vit1[$];
  out_beat_t expect_turbo_a[$];
  out_beat_t expect_turbo_b[$];
  out_beat_t expect_readback[$];
  out_beat_t expect_error_beats[$];

  function automatic int expect_size(int ch);
    case (ch)
      0: return expect_vit0.size();
      1: return expect_vit1.size();
      2: return expect_turbo_a.size();
      3: return expect_turbo_b.size();
      4: return expect_readback.size();
      default: return expect_error_beats.size();
    endcase
  endfunction

  function automatic out_beat_t expect_front(int ch);
    case (ch)
      0: return expect_vit0[0];
      1: return expect_vit1[0];
      2: return expect_turbo_a[0];
      3: return expect_turbo_b[0];
      4: return expect_readback[0];
      default: return expect_error_beats[0];
    endcase
  endfunction

  function automatic out_beat_t expect_pop(int ch);
    case (ch)
      0: return expect_vit0.pop_front();
      1: return expect_vit1.pop_front();
      2: return expect_turbo_a.pop_front();
      3: return expect_turbo_b.pop_front();
      4: return expect_readback.pop_front();
      default: return expect_error_beats.pop_front();
    endcase
  endfunction

  function automatic void expect_push(int ch, out_beat_t e);
    case (ch)
      0: expect_vit0.push_back(e);
      1: expect_vit1.push_back(e);
      2: expect_turbo_a.push_back(e);
      3: expect_turbo_b.push_back(e);
      4: expect_readback.push_back(e);
      default: expect_error_beats.push_back(e);
    endcase
  endfunction

  // Packets that still have expected beats
  function automatic void open_packets(ref bit open[int]);
    foreach (expect_vit0[i])
      open[expect_vit0[i].packet] = 1'b1;
    foreach (expect_vit1[i])
      open[expect_vit1[i].packet] = 1'b1;
    foreach (expect_turbo_a[i])
      open[expect_turbo_a[i].packet] = 1'b1;
    foreach (expect_turbo_b[i])
      open[expect_turbo_b[i].packet] = 1'b1;
    foreach (expect_readback[i])
      open[expect_readback[i].packet] = 1'b1;
    foreach (expect_error_beats[i])
      open[expect_error_beats[i].packet] = 1'b1;
  endfunction

  function automatic void expect_clear();
    expect_vit0.delete();
    expect_vit1.delete();
    expect_turbo_a.delete();
    expect_turbo_b.delete();
    expect_readback.delete();
    expect_error_beats.delete();
  endfunction

  // Packet records
  int next_packet = 1;
  string packet_name[int];
  bit packet_held[int];
  int packet_beats[int];
  int accept_count[int];
  int accept_first[int];
  int accept_body[int];
  int accept_last[int];
  int output_count[int];
  int output_first[int];
  int output_last[int];

  // Survivor memory image
  bit [255:0] column_image[2][512];
  bit column_known[2][512];
  int column_owner[2][512];
  int column_pointer[2] = '{0, 0};
  int last_start[2] = '{0, 0};
  int last_columns[2] = '{0, 0};

  // Turbo bank image of the last pair: the extrinsic value of each natural position, where every
  // half-iteration from the second iteration up to the last gives the same value
  int turbo_blocks = 0;
  int turbo_k = 0;
  int turbo_le[2][];
  bit turbo_le_fixed[2][];

  fec_cfg_t cfg_now;
  int tag_next = 1;

  // Monitor state
  int cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit beat_taken = 1'b0;
  int last_progress = 0;
  int reset_low_left = 8;
  int reset_edges_low = 0;
  int reset_edges_high = 0;
  bit reset_window = 1'b0;
  int reset_flushes = 0;
  int reopen_cycle = 0;
  // The first beat can be taken on the 17th rising edge that sees rst_n high
  localparam int OPEN_EDGE = 17;
  bit out_waiting = 1'b0;
  bit [40:0] out_waiting_beat = '0;

  // Flow control, in parts per thousand
  int in_gap_pm = 0;
  int in_burst_pm = 0;
  int in_burst_max = 1;
  int in_burst_left = 0;
  int out_stall_pm = 0;
  int out_burst_pm = 0;
  int out_burst_max = 1;
  int out_burst_left = 0;
  bit out_block = 1'b0;

  bit [63:0] data_state = 64'h243f6a8885a308d3;
  bit [63:0] flow_state = 64'h13198a2e03707344;

  // Messages
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= mismatch_limit)
      $display("[%0d] MISMATCH %s: %s", cycle, test_name, text);
  endfunction

  function automatic string pending_text();
    string text;
    text = $sformatf("input beats %0d, expected outputs", in_queue.size());
    for (int ch = 0; ch < CHANNELS; ch++) begin
      text = {text, $sformatf(" %0d", expect_size(ch))};
      if (expect_size(ch) > 0)
        text = {text, $sformatf(" (%s beat %0d)", packet_name[expect_front(ch).packet],
                                expect_front(ch).index)};
    end
    return text;
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d mismatches in %s", cycle, errors, test_name);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void abort_run(string text);
    errors++;
    $display("[%0d] MISMATCH %s: %s", cycle, test_name, text);
    $display("[%0d] pending: %s", cycle, pending_text());
    $display("BENCH FAIL");
    $error("%s failed", test_name);
    $finish;
  endfunction

  // Random numbers: data_state for traffic, flow_state for handshakes
  function automatic bit data_bit();
    bit [31:0] r;
    r = lcg_next(data_state);
    return r[31];
  endfunction

  function automatic bit [3:0] new_tag();
    tag_next = (tag_next + 1) % 16;
    return 4'(tag_next);
  endfunction

  // Packet and expectation bookkeeping
  function automatic int new_packet(string name, bit held);
    int id;
    id = next_packet;
    next_packet++;
    packet_name[id] = name;
    packet_held[id] = held;
    accept_count[id] = 0;
    output_count[id] = 0;
    return id;
  endfunction

  function automatic void expect_beat(int ch, bit [31:0] data, bit last, bit [7:0] user, bit [7:0] user_mask,
                                      int id, int index, bit [31:0] data_mask = '1);
    out_beat_t e;
    e.data = data;
    e.data_mask = data_mask;
    e.last = last;
    e.user = user;
    e.user_mask = user_mask;
    e.packet = id;
    e.index = index;
    expect_push(ch, e);
  endfunction

  function automatic void expect_bits(int ch, bit bits[], bit [7:0] user, int id);
    int beats;
    bit [31:0] word;
    beats = (bits.size() + 31) / 32;
    for (int i = 0; i < beats; i++) begin
      word = '0;
      for (int b = 0; b < 32; b++)
        if (32 * i + b < bits.size())
          word[b] = bits[32 * i + b];
      expect_beat(ch, word, i == beats - 1, user, 8'hff, id, i);
    end
  endfunction

  // Only the kind is given for error and readback beats
  function automatic void expect_error(int id, int code, bit [63:0] header);
    expect_beat(CH_ERROR, {4'(code), header[63:36]}, 1'b1, 8'h03, 8'h03, id, 0);
  endfunction

  // Queue a header and body beats; beats past the body carry random filler
  function automatic void queue_packet(int id, bit [63:0] header, byte body[$], int beats);
    int needed;
    bit [63:0] word;
    in_beat_t b;
    needed = (body.size() + 7) / 8;
    packet_beats[id] = beats + 1;
    b.data = header;
    b.last = (beats == 0);
    b.packet = id;
    b.index = 0;
    in_queue.push_back(b);
    for (int i = 0; i < beats; i++) begin
      word = '0;
      if (i < needed) begin
        for (int k = 0; k < 8; k++)
          if (8 * i + k < body.size())
            word[8 * k +: 8] = body[8 * i + k];
      end else begin
        word[63:32] = lcg_next(data_state);
        word[31:0] = lcg_next(data_state);
      end
      b.data = word;
      b.last = (i == beats - 1);
      b.index = i + 1;
      in_queue.push_back(b);
    end
  endfunction

  // Write a codeword's model columns into the survivor image
  function automatic void image_columns(int stream, bit [255:0] cols[], int id);
    int col;
    last_start[stream] = column_pointer[stream];
    last_columns[stream] = cols.size();
    foreach (cols[i]) begin
      col = (column_pointer[stream] + i) % 512;
      column_image[stream][col] = cols[i];
      column_known[stream][col] = 1'b1;
      column_owner[stream][col] = id;
    end
    column_pointer[stream] = (column_pointer[stream] + cols.size()) % 512;
  endfunction

  function automatic void forget_columns();
    for (int r = 0; r < 2; r++)
      for (int col = 0; col < 512; col++)
        column_known[r][col] = 1'b0;
  endfunction

  function automatic void image_range(int stream, int first, int count, output bit [255:0] cols[]);
    cols = new[count];
    foreach (cols[i])
      cols[i] = column_image[stream][(first + i) % 512];
  endfunction

  // Codeword pair from full symbol sets; tlast_move shifts tlast by whole beats
  function automatic int build_viterbi_symbols(string name, int n0, int n1, byte y0[], byte y1[], int tlast_move,
                                               bit data_check, bit data0[], bit data1[]);
    byte body[$];
    int dest[$];
    int items[2];
    int n[2];
    int first;
    int count;
    int beats;
    int received;
    int id;
    int updates;
    int errors_seen;
    bit malformed;
    bit [3:0] tags[2];
    byte syms[];
    bit dec[];
    bit [255:0] cols[];
    bit [63:0] header;

    n[0] = n0;
    n[1] = n1;
    tags[0] = new_tag();
    tags[1] = new_tag();
    for (int r = 0; r < 2; r++)
      items[r] = (n[r] == 0) ? 0 : (n[r] % 2 == 1) ? 1 + (n[r] - 1) / 2 : n[r] / 2;

    // Order symbols by items, stream 0 first
    for (int i = 0; i < ((items[0] > items[1]) ? items[0] : items[1]); i++)
      for (int r = 0; r < 2; r++)
        if (i < items[r]) begin
          if (n[r] % 2 == 1) begin
            first = (i == 0) ? 0 : 2 * i - 1;
            count = (i == 0) ? 1 : 2;
          end else begin
            first = 2 * i;
            count = 2;
          end
          for (int k = first; k < first + count; k++)
            for (int j = 0; j < 3; j++)
              if (symbol_kept(cfg_now, k, j)) begin
                body.push_back((r == 0) ? y0[3 * k + j] : y1[3 * k + j]);
                dest.push_back(r * 16384 + 3 * k + j);
              end
        end

    beats = body_beats(body.size(), tlast_move);
    malformed = (tlast_move != 0) && (beats != (body.size() + 7) / 8);
    received = (8 * beats < body.size()) ? 8 * beats : body.size();
    header = pair_header(tags[0], tags[1], n0, n1);
    id = new_packet(name, 1'b0);

    // Decode each stream with the model from the symbols that arrive
    for (int r = 0; r < 2; r++) begin
      if (n[r] == 0)
        continue;
      syms = new[3 * n[r]];
      foreach (syms[i])
        syms[i] = 8'sd0;
      for (int i = 0; i < received; i++)
        if (dest[i] / 16384 == r)
          syms[dest[i] % 16384] = body[i];
      vit_decode(cfg_now, pm_w, n[r], syms, dec, cols);
      updates = n[r] / 2;
      if (dec.size() != n[r] - 6 || cols.size() != (updates + 1) / 2)
        mismatch($sformatf("%s: model gave %0d bits and %0d columns for %0d steps", name, dec.size(),
                           cols.size(), n[r]));
      if (n[r] >= 512 && ((r == 0) ? data0.size() : data1.size()) == dec.size()) begin
        errors_seen = 0;
        foreach (dec[i])
          if (dec[i] != ((r == 0) ? data0[i] : data1[i]))
            errors_seen++;
        note($sformatf("%s stream %0d: %0d steps, %0d bit errors after decoding", name, r, n[r], errors_seen));
        if (data_check && !malformed && errors_seen != 0)
          mismatch($sformatf("%s: model decodes noise-free stream %0d wrongly", name, r));
      end
      expect_bits(r, dec, {tags[r], malformed, 1'(r), 2'd0}, id);
      image_columns(r, cols, id);
    end
    queue_packet(id, header, body, beats);
    return id;
  endfunction

  // Random codeword pair at Eb/N0 in dB with the current configuration
  function automatic int build_viterbi_pair(string name, int n0, int n1, real ebn0_db, int tlast_move);
    byte y0[];
    byte y1[];
    bit d0[];
    bit d1[];
    real amplitude;
    real sigma;
    amplitude = 32.0;
    sigma = noise_sigma(amplitude, symbols_per_step(cfg_now), ebn0_db);
    if (make_viterbi_stream(cfg_now, n0, amplitude, sigma, data_state, y0, d0) != 0 ||
        make_viterbi_stream(cfg_now, n1, amplitude, sigma, data_state, y1, d1) != 0)
      mismatch($sformatf("%s: model encoder differs from the specification's", name));
    return build_viterbi_symbols(name, n0, n1, y0, y1, tlast_move, ebn0_db >= 99.0, d0, d1);
  endfunction

  function automatic int build_config(string name, fec_cfg_t c, int extra_beats);
    bit [63:0] header;
    byte body[$];
    int id;
    header = config_packet_header(c);
    if (config_valid(c) && header != cfg_beat(c))
      mismatch($sformatf("%s: header %h, model gives %h", name, header, cfg_beat(c)));
    id = new_packet(name, 1'b1);
    if (extra_beats > 0)
      expect_error(id, 4, header);
    else if (!config_valid(c))
      expect_error(id, 2, header);
    else
      cfg_now = c;
    queue_packet(id, header, body, extra_beats);
    return id;
  endfunction

  function automatic int build_readback(string name, bit stream, int first, int count, int extra_beats);
    bit [63:0] header;
    byte body[$];
    int id;
    int col;
    header = readback_packet_header(stream, first, count);
    id = new_packet(name, 1'b1);
    if (extra_beats > 0) begin
      expect_error(id, 4, header);
    end else begin
      for (int i = 0; i < count; i++) begin
        col = (first + i) % 512;
        if (!column_known[stream][col])
          abort_run($sformatf("%s: the bench reads column %0d of stream %0d, which holds no known codeword", name,
                              col, stream));
        for (int b = 0; b < 8; b++)
          expect_beat(CH_READBACK, column_image[stream][col][32 * b +: 32], i == count - 1 && b == 7, 8'h02,
                      8'h03, id, 8 * i + b);
      end
    end
    queue_packet(id, header, body, extra_beats);
    return id;
  endfunction

  function automatic int build_rejected(string name, bit [63:0] header, int beats, int code);
    byte body[$];
    int id;
    id = new_packet(name, 1'b1);
    expect_error(id, code, header);
    queue_packet(id, header, body, beats);
    return id;
  endfunction

  // Check the bench's and the model's interleaver
  function automatic void qpp_check(int k, int f1, int f2);
    bit seen[];
    int p;
    seen = new[k];
    foreach (seen[i])
      seen[i] = 1'b0;
    for (int i = 0; i < k; i++) begin
      p = qpp_position(k, f1, f2, i);
      if (p != qpp(k, f1, f2, i))
        mismatch($sformatf("model interleaver at K %0d position %0d: %0d, expected %0d", k, i,
                           qpp(k, f1, f2, i), p));
      if (seen[p])
        abort_run($sformatf("the bench's interleaver K %0d f1 %0d f2 %0d is no permutation", k, f1, f2));
      seen[p] = 1'b1;
    end
  endfunction

  // Turbo pair (or block A alone) at Eb/N0 in dB with the current configuration
  function automatic int build_turbo_pair(string name, int k, int f1, int f2, bit two, real ebn0_db,
                                          int tlast_move, real amplitude);
    byte body[$];
    bit p1[];
    bit p2[];
    bit tail[12];
    byte y_sys[];
    byte y_p1[];
    byte y_p2[];
    byte y_tail[12];
    bit dec[];
    bit [3:0] tags[2];
    bit [63:0] header;
    real sigma;
    int blocks;
    int block_bytes;
    int beats;
    int received;
    int id;
    int base;
    int errors_seen;
    bit malformed;
    byte all_sys[2][];
    byte all_p1[2][];
    byte all_p2[2][];
    byte all_tail[2][12];
    bit all_data[2][];
    int app_all[];
    int ext_all[];

    qpp_check(k, f1, f2);
    sigma = noise_sigma(amplitude, 3.0, ebn0_db);
    blocks = two ? 2 : 1;
    block_bytes = 3 * k + 12;
    tags[0] = new_tag();
    tags[1] = new_tag();

    // Encode and map each block
    for (int b = 0; b < blocks; b++) begin
      all_data[b] = new[k];
      for (int i = 0; i < k; i++)
        all_data[b][i] = data_bit();
      if (turbo_encoder_wrong(k, f1, f2, all_data[b], p1, p2, tail) != 0)
        mismatch($sformatf("%s: model turbo encoder differs from the specification's", name));
      all_sys[b] = new[k];
      all_p1[b] = new[k];
      all_p2[b] = new[k];
      for (int i = 0; i < k; i++) begin
        all_sys[b][i] = channel_symbol(all_data[b][i], amplitude, sigma, data_state);
        all_p1[b][i] = channel_symbol(p1[i], amplitude, sigma, data_state);
        all_p2[b][i] = channel_symbol(p2[i], amplitude, sigma, data_state);
        body.push_back(all_sys[b][i]);
        body.push_back(all_p1[b][i]);
        body.push_back(all_p2[b][i]);
      end
      for (int t = 0; t < 12; t++) begin
        all_tail[b][t] = channel_symbol(tail[t], amplitude, sigma, data_state);
        body.push_back(all_tail[b][t]);
      end
    end

    beats = body_beats(body.size(), tlast_move);
    malformed = (tlast_move != 0) && (beats != (body.size() + 7) / 8);
    received = (8 * beats < body.size()) ? 8 * beats : body.size();
    header = turbo_pair_header(tags[0], tags[1], two, k, f1, f2);
    id = new_packet(name, 1'b0);

    // Decode each block with the model from the bytes that arrive
    for (int b = 0; b < blocks; b++) begin
      base = b * block_bytes;
      y_sys = new[k];
      y_p1 = new[k];
      y_p2 = new[k];
      for (int i = 0; i < k; i++) begin
        y_sys[i] = (base + 3 * i < received) ? all_sys[b][i] : 8'sd0;
        y_p1[i] = (base + 3 * i + 1 < received) ? all_p1[b][i] : 8'sd0;
        y_p2[i] = (base + 3 * i + 2 < received) ? all_p2[b][i] : 8'sd0;
      end
      for (int t = 0; t < 12; t++)
        y_tail[t] = (base + 3 * k + t < received) ? all_tail[b][t] : 8'sd0;
      turbo_trace(cfg_now, pm_w, k, f1, f2, y_sys, y_p1, y_p2, y_tail, app_all, ext_all, dec);
      keep_turbo_image(b, k, f1, f2, ext_all);
      if (dec.size() != k)
        mismatch($sformatf("%s: model gave %0d decisions for K %0d", name, dec.size(), k));
      errors_seen = 0;
      foreach (dec[i])
        if (dec[i] != all_data[b][i])
          errors_seen++;
      note($sformatf("%s, block %s: %0d bit errors after decoding", name, (b == 0) ? "A" : "B", errors_seen));
      if (ebn0_db >= 99.0 && !malformed && errors_seen != 0)
        mismatch($sformatf("%s: model decodes a noise-free block wrongly", name));
      expect_bits(CH_TURBO_A + b, dec, {tags[b], malformed, 1'(b), 2'd1}, id);
    end
    turbo_blocks = blocks;
    turbo_k = k;
    forget_columns();
    queue_packet(id, header, body, beats);
    return id;
  endfunction

  // Keep the extrinsic values that banks 2 and 3 hold from the end of the second iteration up to
  // the last half-iteration
  function automatic void keep_turbo_image(int b, int k, int f1, int f2, int ext_all[]);
    int halves;
    int position;
    int value;
    halves = ext_all.size() / k;
    turbo_le[b] = new[k];
    turbo_le_fixed[b] = new[k];
    foreach (turbo_le_fixed[b][p])
      turbo_le_fixed[b][p] = halves >= 4;
    for (int h = 2; h < halves - 1; h++)
      for (int i = 0; i < k; i++) begin
        position = (h % 2 == 0) ? i : qpp(k, f1, f2, i);
        value = ext_all[h * k + i];
        if (h == 2)
          turbo_le[b][position] = value;
        else if (value != turbo_le[b][position])
          turbo_le_fixed[b][position] = 1'b0;
      end
  endfunction

  // Read back the extrinsic words of a turbo block that a reset cut after its second iteration and
  // before its last half-iteration. Column j of stream 1 holds offset j of block A, and column
  // 256 + j that of block B. The decision bits must be zero, because only the last half-iteration
  // writes decisions, and an extrinsic field is compared only where every half-iteration in that
  // stretch gives the same value.
  function automatic int build_turbo_readback(string name, int block, int count);
    bit [63:0] header;
    byte body[$];
    int id;
    int e_w;
    int w;
    int fixed;
    int position;
    int value;
    bit [31:0] word;
    bit [31:0] mask;

    if (block >= turbo_blocks || count > turbo_k / 8)
      abort_run($sformatf("%s: the last turbo pair has no block %0d with %0d offsets", name, block, count));
    e_w = ext_width(pm_w);
    w = turbo_k / 8;
    fixed = 0;
    header = readback_packet_header(1'b1, 256 * block, count);
    id = new_packet(name, 1'b1);
    for (int j = 0; j < count; j++)
      for (int t = 0; t < 4; t++) begin
        word = '0;
        mask = '1;
        for (int e = 0; e < 2; e++) begin
          position = (2 * t + e) * w + j;
          value = turbo_le[block][position];
          if (turbo_le_fixed[block][position])
            fixed++;
          for (int i = 0; i < e_w; i++) begin
            word[e * e_w + i] = value[i];
            mask[e * e_w + i] = turbo_le_fixed[block][position];
          end
        end
        expect_beat(CH_READBACK, word, 1'b0, 8'h02, 8'h03, id, 8 * j + 2 * t, mask);
        expect_beat(CH_READBACK, '0, j == count - 1 && t == 3, 8'h02, 8'h03, id, 8 * j + 2 * t + 1);
      end
    note($sformatf("%s: %0d of %0d extrinsic values are the same in every half-iteration that can have written them",
                   name, fixed, 8 * count));
    queue_packet(id, header, body, 0);
    return id;
  endfunction

  // Waiting
  function automatic bit busy();
    if (in_queue.size() != 0)
      return 1'b1;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (expect_size(ch) != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_drained(string what);
    note($sformatf("waiting for %s", what));
    while (busy())
      @(posedge clk);
    @(posedge clk);
    note($sformatf("%s complete", what));
  endtask

  task automatic wait_accepted(int id, int beats);
    while (accept_count[id] < beats)
      @(posedge clk);
  endtask

  task automatic wait_output(int id, int beats);
    while (output_count[id] < beats)
      @(posedge clk);
  endtask

  // Assert rst_n for low_cycles cycles and return once the monitor has dropped the traffic
  task automatic apply_reset(string what, int low_cycles);
    int flushes;
    note($sformatf("asserting rst_n for %0d cycles: %s", low_cycles, what));
    flushes = reset_flushes;
    reset_low_left = low_cycles;
    while (reset_flushes == flushes)
      @(posedge clk);
  endtask

  task automatic wait_reopen();
    while (reset_window)
      @(posedge clk);
  endtask

  // Drop the traffic of a reset and the survivor columns of unfinished codewords
  function automatic void flush_for_reset();
    bit open[int];
    foreach (in_queue[i])
      open[in_queue[i].packet] = 1'b1;
    open_packets(open);
    for (int r = 0; r < 2; r++)
      for (int col = 0; col < 512; col++)
        if (column_known[r][col] && open.exists(column_owner[r][col]))
          column_known[r][col] = 1'b0;
    in_queue.delete();
    expect_clear();
    column_pointer[0] = 0;
    column_pointer[1] = 0;
    cfg_now = cfg_reset();
  endfunction

  // Input handshake
  function automatic void take_input();
    in_beat_t b;
    int held;
    if (in_queue.size() == 0) begin
      mismatch("s_axis handshake with no beat offered");
      return;
    end
    b = in_queue.pop_front();
    accept_count[b.packet]++;
    if (b.index == 0)
      accept_first[b.packet] = cycle;
    if (b.index == 1)
      accept_body[b.packet] = cycle;
    accept_last[b.packet] = cycle;
    beat_taken = 1'b1;
    last_progress = cycle;

    // Check that a held packet waited for every earlier block
    held = b.packet - 1;
    if (b.index == 0 && packet_held.exists(held) && packet_held[held])
      for (int ch = 0; ch < CHANNELS; ch++)
        if (expect_size(ch) != 0 && expect_front(ch).packet < held)
          mismatch($sformatf("%s accepted while %s, ahead of %s, still has output beats", packet_name[b.packet],
                             packet_name[expect_front(ch).packet], packet_name[held]));
  endfunction

  // Output handshake
  function automatic void take_output();
    out_beat_t e;
    int ch;
    bit [1:0] kind;
    kind = m_axis_tuser[1:0];
    ch = (kind == 2'd0) ? int'(m_axis_tuser[2]) : (kind == 2'd1) ? CH_TURBO_A + int'(m_axis_tuser[2]) :
         (kind == 2'd2) ? CH_READBACK : CH_ERROR;
    last_progress = cycle;
    if (expect_size(ch) == 0) begin
      mismatch($sformatf("unexpected output beat: data %h last %b user %h", m_axis_tdata, m_axis_tlast,
                         m_axis_tuser));
      return;
    end
    e = expect_pop(ch);
    if ((m_axis_tdata & e.data_mask) !== (e.data & e.data_mask) || m_axis_tlast !== e.last ||
        (m_axis_tuser & e.user_mask) !== (e.user & e.user_mask))
      mismatch($sformatf("%s beat %0d: expected data %h (mask %h) last %b user %h, got data %h last %b user %h",
                         packet_name[e.packet], e.index, e.data, e.data_mask, e.last, e.user & e.user_mask,
                         m_axis_tdata, m_axis_tlast, m_axis_tuser & e.user_mask));
    if (output_count[e.packet] == 0)
      output_first[e.packet] = cycle;
    output_count[e.packet]++;
    output_last[e.packet] = cycle;

    // Check the order across channels
    if (ch >= CH_READBACK) begin
      for (int other = 0; other < CHANNELS; other++)
        if (other != ch && expect_size(other) != 0 && expect_front(other).packet < e.packet)
          mismatch($sformatf("%s beat %0d left ahead of %s", packet_name[e.packet], e.index,
                             packet_name[expect_front(other).packet]));
    end else begin
      for (int other = CH_READBACK; other < CHANNELS; other++)
        if (expect_size(other) != 0 && expect_front(other).packet < e.packet)
          mismatch($sformatf("%s beat %0d left ahead of %s", packet_name[e.packet], e.index,
                             packet_name[expect_front(other).packet]));
      if (ch == CH_TURBO_B && expect_size(CH_TURBO_A) != 0 &&
          expect_front(CH_TURBO_A).packet <= e.packet)
        mismatch($sformatf("%s block B beat %0d left ahead of block A", packet_name[e.packet], e.index));
    end
  endfunction

  // Clock
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    // Round the high phase to whole picoseconds so that both phases add up to the period exactly
    half = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(half) clk = 1'b1;
      #(period_ns - half) clk = 1'b0;
    end
  end

  // Drive inputs on the falling edge
  always @(negedge clk) begin
    bit gap;
    bit [63:0] filler;
    rst_n <= (reset_low_left == 0);
    if (reset_low_left > 0)
      reset_low_left--;

    // Hold an offered beat until it is taken
    if (s_axis_tvalid && !beat_taken && in_queue.size() != 0) begin
      s_axis_tdata <= in_queue[0].data;
      s_axis_tlast <= in_queue[0].last;
    end else begin
      gap = 1'b0;
      if (in_burst_left > 0) begin
        gap = 1'b1;
        in_burst_left--;
      end else if (in_burst_pm > 0 && lcg_below(flow_state, 1000) < in_burst_pm) begin
        gap = 1'b1;
        in_burst_left = lcg_below(flow_state, in_burst_max);
      end else if (in_gap_pm > 0 && lcg_below(flow_state, 1000) < in_gap_pm) begin
        gap = 1'b1;
      end
      if (in_queue.size() != 0 && !gap) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_queue[0].data;
        s_axis_tlast <= in_queue[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        filler[63:32] = lcg_next(flow_state);
        filler[31:0] = lcg_next(flow_state);
        s_axis_tdata <= filler;
        s_axis_tlast <= lcg_below(flow_state, 2) == 1;
      end
    end
    beat_taken = 1'b0;

    // Output back-pressure
    if (out_block) begin
      m_axis_tready <= 1'b0;
    end else if (out_burst_left > 0) begin
      m_axis_tready <= 1'b0;
      out_burst_left--;
    end else if (out_burst_pm > 0 && lcg_below(flow_state, 1000) < out_burst_pm) begin
      m_axis_tready <= 1'b0;
      out_burst_left = lcg_below(flow_state, out_burst_max);
    end else begin
      m_axis_tready <= !(out_stall_pm > 0 && lcg_below(flow_state, 1000) < out_stall_pm);
    end
  end

  // Sample both ports on the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_edges_low <= 1) begin
        // The first two edges that see rst_n low may still complete a transfer
        if (checking) begin
          if (s_axis_tvalid && s_axis_tready === 1'b1)
            take_input();
          if (m_axis_tvalid === 1'b1 && m_axis_tready)
            take_output();
        end
        if (reset_edges_low == 1) begin
          flush_for_reset();
          reset_flushes++;
          reset_window = 1'b1;
          checking = 1'b1;
        end
      end else begin
        if (s_axis_tready !== 1'b0)
          mismatch("s_axis_tready high or unknown while rst_n is low");
        if (m_axis_tvalid !== 1'b0)
          mismatch("m_axis_tvalid high or unknown while rst_n is low");
      end
      reset_edges_low++;
      reset_edges_high = 0;
    end else begin
      reset_edges_low = 0;
      if (reset_window) begin
        reset_edges_high++;
        if (reset_edges_high <= 2) begin
          if (s_axis_tready !== 1'b0)
            mismatch("s_axis_tready high or unknown before the reset is released");
          if (m_axis_tvalid !== 1'b0)
            mismatch("m_axis_tvalid high or unknown before the reset is released");
        end else if (s_axis_tready === 1'b1 || reset_edges_high == OPEN_EDGE) begin
          reset_window = 1'b0;
          reopen_cycle = cycle;
          note($sformatf("s_axis_tready rose %0d cycles after the release", reset_edges_high - 2));
          if (s_axis_tready !== 1'b1)
            mismatch($sformatf("s_axis_tready still low at edge %0d after the release", OPEN_EDGE));
          else if (reset_edges_high != OPEN_EDGE)
            mismatch($sformatf("s_axis_tready open at edge %0d after the release, expected edge %0d",
                               reset_edges_high, OPEN_EDGE));
        end
      end
      if (checking && !(reset_window && reset_edges_high <= 2)) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid}))
          mismatch($sformatf("unknown handshake output: s_axis_tready %b m_axis_tvalid %b", s_axis_tready,
                             m_axis_tvalid));
        if (s_axis_tvalid && s_axis_tready === 1'b1)
          take_input();
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
          take_output();
      end
    end

    // Check that an offered output beat stays until it is taken
    if (checking && rst_n && !reset_window) begin
      if (out_waiting && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tlast, m_axis_tuser} !== out_waiting_beat))
        mismatch($sformatf("m_axis beat %h withdrawn or changed to valid %b, %h before it was taken", out_waiting_beat,
                           m_axis_tvalid, {m_axis_tdata, m_axis_tlast, m_axis_tuser}));
      out_waiting = m_axis_tvalid === 1'b1 && !m_axis_tready;
      out_waiting_beat = {m_axis_tdata, m_axis_tlast, m_axis_tuser};
    end else begin
      out_waiting = 1'b0;
    end

    // Watchdogs
    if (errors > mismatch_limit)
      abort_run("too many mismatches");
    if (cycle > max_cycles)
      abort_run($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    if (busy() && cycle - last_progress > stall_limit)
      abort_run($sformatf("watchdog: no transfer for %0d cycles with work pending", stall_limit));
    if (!busy())
      last_progress = cycle;
  end

  // Packet commands
  // One worker process builds every packet, so each heavy step has a single call site and the tests
  // hold only these short requests.
  typedef enum int {CMD_CONFIG, CMD_VITERBI, CMD_SYMBOLS, CMD_TURBO, CMD_READBACK, CMD_TURBO_READBACK,
                    CMD_REJECTED} command_kind_t;

  typedef struct {
    command_kind_t kind;
    string         name;
    fec_cfg_t      cfg;
    int            n0;
    int            n1;
    real           ebn0;
    real           amplitude;
    int            move;
    int            k;
    int            f1;
    int            f2;
    bit            two;
    bit            stream;
    int            first;
    int            count;
    int            extra;
    bit [63:0]     header;
    int            code;
  } command_t;

  command_t command;
  byte command_y0[];
  byte command_y1[];
  bit command_d0[];
  bit command_d1[];
  int command_issued = 0;
  int command_done = 0;
  int last_id = 0;

  task automatic issue(command_t c);
    command = c;
    command_issued++;
    wait (command_done == command_issued);
  endtask

  initial begin
    forever begin
      wait (command_issued != command_done);
      case (command.kind)
        CMD_CONFIG: last_id = build_config(command.name, command.cfg, command.extra);
        CMD_VITERBI: last_id = build_viterbi_pair(command.name, command.n0, command.n1, command.ebn0, command.move);
        CMD_SYMBOLS: last_id = build_viterbi_symbols(command.name, command.n0, command.n1, command_y0, command_y1, 0,
                                                     1'b0, command_d0, command_d1);
        CMD_TURBO: last_id = build_turbo_pair(command.name, command.k, command.f1, command.f2, command.two,
                                              command.ebn0, command.move, command.amplitude);
        CMD_READBACK: last_id = build_readback(command.name, command.stream, command.first, command.count,
                                               command.extra);
        CMD_TURBO_READBACK: last_id = build_turbo_readback(command.name, command.first, command.count);
        default: last_id = build_rejected(command.name, command.header, command.extra, command.code);
      endcase
      command_done++;
    end
  end

  task automatic send_config(string name, fec_cfg_t c, int extra_beats = 0);
    command_t cmd;
    cmd.kind = CMD_CONFIG;
    cmd.name = name;
    cmd.cfg = c;
    cmd.extra = extra_beats;
    issue(cmd);
  endtask

  task automatic viterbi_pair(string name, int n0, int n1, real ebn0_db, int tlast_move = 0);
    command_t cmd;
    cmd.kind = CMD_VITERBI;
    cmd.name = name;
    cmd.n0 = n0;
    cmd.n1 = n1;
    cmd.ebn0 = ebn0_db;
    cmd.move = tlast_move;
    issue(cmd);
  endtask

  task automatic send_viterbi_symbols(string name, int n0, int n1, byte y0[], byte y1[], bit d0[], bit d1[]);
    command_t cmd;
    cmd.kind = CMD_SYMBOLS;
    cmd.name = name;
    cmd.n0 = n0;
    cmd.n1 = n1;
    command_y0 = y0;
    command_y1 = y1;
    command_d0 = d0;
    command_d1 = d1;
    issue(cmd);
  endtask

  task automatic turbo_pair(string name, int k, int f1, int f2, bit two, real ebn0_db, int tlast_move = 0,
                            real amplitude = 20.0);
    command_t cmd;
    cmd.kind = CMD_TURBO;
    cmd.name = name;
    cmd.k = k;
    cmd.f1 = f1;
    cmd.f2 = f2;
    cmd.two = two;
    cmd.ebn0 = ebn0_db;
    cmd.move = tlast_move;
    cmd.amplitude = amplitude;
    issue(cmd);
  endtask

  task automatic send_readback(string name, bit stream, int first, int count, int extra_beats = 0);
    command_t cmd;
    cmd.kind = CMD_READBACK;
    cmd.name = name;
    cmd.stream = stream;
    cmd.first = first;
    cmd.count = count;
    cmd.extra = extra_beats;
    issue(cmd);
  endtask

  task automatic turbo_readback(string name, int block, int count);
    command_t cmd;
    cmd.kind = CMD_TURBO_READBACK;
    cmd.name = name;
    cmd.first = block;
    cmd.count = count;
    issue(cmd);
  endtask

  // Read back every column of the last codeword of a stream
  task automatic readback_last(string name, bit stream);
    send_readback(name, stream, last_start[stream], last_columns[stream]);
  endtask

  task automatic send_rejected(string name, bit [63:0] header, int beats, int code);
    command_t cmd;
    cmd.kind = CMD_REJECTED;
    cmd.name = name;
    cmd.header = header;
    cmd.extra = beats;
    cmd.code = code;
    issue(cmd);
  endtask

  // Check that a header offered through a reset was taken in the cycle the port opened
  task automatic check_reopen_accept(int id);
    wait_reopen();
    while (accept_count[id] == 0)
      @(posedge clk);
    if (accept_first[id] != reopen_cycle)
      mismatch($sformatf("%s taken in cycle %0d, the port opened in cycle %0d", packet_name[id], accept_first[id],
                         reopen_cycle));
  endtask

  // Sustained workload
  task automatic test_workload();
    int first_pair;
    int last_pair;
    longint bits;
    int start_cycle;
    int end_cycle;
    int turbo_ids[2];
    longint apps;
    longint decode_cycles;
    real idle_start;

    out_stall_pm = 10;
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    wait_drained("configuration");

    note("Viterbi phase: five pairs of 2000 steps at rate 1/2, Eb/N0 3 dB");
    bits = 0;
    first_pair = next_packet;
    last_pair = first_pair;
    for (int i = 0; i < 5; i++) begin
      viterbi_pair($sformatf("workload pair %0d", i), 2000, 2000, 3.0);
      last_pair = last_id;
      bits += 2 * (2000 - 6);
    end
    wait_drained("Viterbi phase");

    // Decoded bits over the cycles from the first symbol beat accepted to the last output beat
    start_cycle = accept_body[first_pair];
    end_cycle = 0;
    for (int p = first_pair; p <= last_pair; p++)
      if (output_last[p] > end_cycle)
        end_cycle = output_last[p];
    note($sformatf("Viterbi phase: %0d bits from cycle %0d to %0d", bits, start_cycle, end_cycle));
    $display("FIGURE viterbi_bits_per_cycle %0.3f", real'(bits) / real'(end_cycle - start_cycle + 1));

    note("turbo phase: two pairs at K 2048, log-MAP, four iterations, Eb/N0 0.6 dB");
    send_config("configuration log-MAP, four iterations", turbo_cfg(1'b1, 4));
    for (int i = 0; i < 2; i++) begin
      turbo_pair($sformatf("workload turbo pair %0d", i), 2048, 31, 64, 1'b1, 0.6);
      turbo_ids[i] = last_id;
    end
    wait_drained("turbo phase");

    // APP values over the cycles from a pair's last input beat to its first output beat
    apps = 0;
    decode_cycles = 0;
    for (int i = 0; i < 2; i++) begin
      apps += 2 * 2048 * 2 * 4;
      decode_cycles += output_first[turbo_ids[i]] - accept_last[turbo_ids[i]];
      note($sformatf("%s: last input beat in cycle %0d, first output beat in cycle %0d", packet_name[turbo_ids[i]],
                     accept_last[turbo_ids[i]], output_first[turbo_ids[i]]));
    end
    $display("FIGURE turbo_app_per_cycle %0.3f", real'(apps) / real'(decode_cycles));

    note("idle stretch of 400 cycles");
    idle_start = $realtime;
    wait_cycles(400);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Zero-dB check of the BVD paper at K = 7, rate 1/3
  task automatic test_zero_db();
    fec_cfg_t c;
    byte y0[];
    byte y1[];
    bit d0[];
    bit d1[];
    real sigma;

    c = rate_cfg("1/3");
    send_config("configuration rate 1/3", c);
    sigma = noise_sigma(21.0, 3.0, 0.0);
    note($sformatf("zero-dB pair: symbols of +-21 with noise of deviation %0.2f", sigma));
    if (make_viterbi_stream(c, 2048, 21.0, sigma, data_state, y0, d0) != 0 ||
        make_viterbi_stream(c, 2047, 21.0, sigma, data_state, y1, d1) != 0)
      mismatch("model encoder differs from the specification's");
    send_viterbi_symbols("zero-dB pair 2048/2047", 2048, 2047, y0, y1, d0, d1);
    wait_drained("zero-dB codewords");

    note("reading back all 512 columns of each stream");
    readback_last("readback of stream 0", 0);
    readback_last("readback of stream 1", 1);
    wait_drained("zero-dB readback");
  endtask

  // Check that the model takes candidate x in every forced update of the last codeword
  function automatic void check_forced(int stream, int updates, int x);
    bit [255:0] cols[];
    int wrong;
    image_range(stream, last_start[stream], last_columns[stream], cols);
    wrong = forced_wrong(cols, updates, x);
    if (wrong != 0)
      mismatch($sformatf("model takes another candidate than %0d in %0d forced decisions", x, wrong));
  endfunction

  // Open and short metric-wire checks of the BVD paper
  task automatic test_metric_wires();
    fec_cfg_t c;
    byte y0[];
    byte y1[];
    byte fixed[24];
    bit none[];
    int n;
    int starts[4];
    int columns[4];
    int magnitude;
    int second_column[64];
    bit [255:0] seconds[];
    bit code;
    real sigma;

    // Open check: every state takes candidate x, which arrives over link x ^ tile
    c = rate_cfg("1/3");
    c.force_label = 1'b1;
    send_config("configuration rate 1/3 with the forced label", c);
    n = 134;
    for (int pair = 0; pair < 2; pair++) begin
      forced_symbols(2 * pair, n, pm_w, data_state, y0);
      forced_symbols(2 * pair + 1, n, pm_w, data_state, y1);
      send_viterbi_symbols($sformatf("open check, candidates %0d and %0d", 2 * pair, 2 * pair + 1), n, n, y0, y1,
                           none, none);
      for (int r = 0; r < 2; r++) begin
        starts[2 * pair + r] = last_start[r];
        columns[2 * pair + r] = last_columns[r];
        check_forced(r, n / 2, 2 * pair + r);
      end
    end
    for (int x = 0; x < 4; x++)
      send_readback($sformatf("open check readback, candidate %0d", x), 1'(x % 2), starts[x], columns[x]);
    wait_drained("open check");

    // Short check: fixed noisy updates, then all 64 sign patterns of six symbols
    c.force_label = 1'b0;
    send_config("configuration rate 1/3 for the short check", c);
    sigma = noise_sigma(21.0, 3.0, 0.0);
    for (int i = 0; i < 24; i++) begin
      code = data_bit();
      fixed[i] = channel_symbol(code, 21.0, sigma, data_state);
      if (i >= 18) begin
        magnitude = (fixed[i] < 0) ? -int'(fixed[i]) : int'(fixed[i]);
        if (magnitude < (1 << (14 - pm_w)))
          magnitude = 1 << (14 - pm_w);
        if (magnitude > 127)
          magnitude = 127;
        fixed[i] = byte'(magnitude);
      end
    end
    seconds = new[64];
    for (int pair = 0; pair < 32; pair++) begin
      sign_pattern(fixed, 2 * pair, y0);
      sign_pattern(fixed, 2 * pair + 1, y1);
      send_viterbi_symbols($sformatf("short check, sign patterns %0d and %0d", 2 * pair, 2 * pair + 1), 8, 8, y0,
                           y1, none, none);
      for (int r = 0; r < 2; r++) begin
        second_column[2 * pair + r] = (last_start[r] + 1) % 512;
        seconds[2 * pair + r] = column_image[r][second_column[2 * pair + r]];
      end
    end
    for (int p = 0; p < 64; p++)
      send_readback($sformatf("short check readback of column 1, pattern %0d", p), 1'(p % 2), second_column[p], 1);
    wait_drained("short check");
    note($sformatf("short check: %0d distinct second columns, %0d of 64 states change their decision",
                   distinct_columns(seconds), varying_states(seconds, 1)));
  endtask

  // Viterbi lengths and rates
  task automatic test_viterbi();
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 7/7 of the minimum length", 7, 7, 4.0);
    viterbi_pair("pair 7/8", 7, 8, 4.0);
    viterbi_pair("noise-free pair 200/1000", 200, 1000, 99.0);
    readback_last("readback of the 200-step codeword", 0);
    readback_last("readback of the 1000-step codeword", 1);
    viterbi_pair("single codeword of 333 steps on stream 1", 0, 333, 4.0);
    readback_last("readback of the 333-step codeword", 1);
    viterbi_pair("single codeword of 301 steps on stream 0", 301, 0, 4.0);
    viterbi_pair("back-to-back pair 130/131", 130, 131, 4.0);
    viterbi_pair("back-to-back pair 64/65", 64, 65, 4.0);
    viterbi_pair("back-to-back pair 66/9", 66, 9, 4.0);

    send_config("configuration rate 3/4", rate_cfg("3/4"));
    viterbi_pair("pair 500/501 at rate 3/4", 500, 501, 5.0);
    viterbi_pair("noise-free pair 99/100 at rate 3/4", 99, 100, 99.0);

    send_config("configuration rate 7/8", rate_cfg("7/8"));
    viterbi_pair("noise-free pair 400/399 at rate 7/8", 400, 399, 99.0);
    viterbi_pair("pair 256/255 at rate 7/8", 256, 255, 6.0);
    readback_last("readback of the rate 7/8 codeword", 0);

    send_config("configuration rate 2/3", rate_cfg("2/3"));
    viterbi_pair("pair 150/151 at rate 2/3", 150, 151, 4.0);

    send_config("configuration rate 1/2 from rate 1/3", rate_cfg("1/2 of 1/3"));
    viterbi_pair("pair 300/257 at rate 1/2 from 1/3", 300, 257, 3.0);

    send_config("configuration rate 1/3", rate_cfg("1/3"));
    viterbi_pair("pair 256/255 at rate 1/3", 256, 255, 2.0);
    readback_last("readback of the rate 1/3 codeword", 1);

    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 4095/1500, longer than the column ring", 4095, 1500, 4.0);
    send_readback("readback across column 511", 0, 500, 40);
    wait_drained("Viterbi variants");
  endtask

  // Turbo sizes, algorithms and iterations
  task automatic test_turbo();
    send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
    turbo_pair("K 256 block A alone, log-MAP, two iterations", 256, 15, 32, 1'b0, 1.0);
    send_config("configuration log-MAP, four iterations", turbo_cfg(1'b1, 4));
    turbo_pair("K 256 pair, log-MAP, four iterations", 256, 15, 32, 1'b1, 0.5);
    send_config("configuration max-log-MAP, three iterations", turbo_cfg(1'b0, 3));
    turbo_pair("K 320 pair, max-log-MAP, three iterations", 320, 21, 120, 1'b1, 1.0);
    send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
    turbo_pair("K 256 pair back to back, first", 256, 15, 32, 1'b1, 1.5);
    turbo_pair("K 256 pair back to back, second", 256, 15, 32, 1'b1, 1.5);
    turbo_pair("K 1024 pair, max-log-MAP, two iterations", 1024, 31, 64, 1'b1, 0.8);

    // Sub-blocks of 80 and 72 steps end in a window of 16 and of 8 steps
    turbo_pair("K 640 pair, max-log-MAP, two iterations", 640, 39, 80, 1'b1, 1.0);
    turbo_pair("K 576 block A alone, max-log-MAP, two iterations", 576, 65, 96, 1'b0, 1.0);
    send_config("configuration log-MAP, one iteration", turbo_cfg(1'b1, 1));
    turbo_pair("K 2048 block A alone, log-MAP, one iteration", 2048, 31, 64, 1'b0, 1.5);
    turbo_pair("noise-free K 512 pair, log-MAP, one iteration", 512, 31, 64, 1'b1, 99.0);

    // Strong symbols drive the APP and extrinsic values into saturation
    send_config("configuration log-MAP, four iterations", turbo_cfg(1'b1, 4));
    turbo_pair("noise-free K 256 pair of full-scale symbols", 256, 15, 32, 1'b1, 99.0, 0, 127.0);
    send_config("configuration max-log-MAP, three iterations", turbo_cfg(1'b0, 3));
    turbo_pair("K 320 pair of full-scale symbols at 4 dB", 320, 21, 120, 1'b1, 4.0, 0, 100.0);
    wait_drained("turbo blocks");
  endtask

  // Resets at several phases of traffic on both ports
  task automatic test_reset();
    int id;
    int kept_start;
    int kept_columns;
    int long_start;

    out_stall_pm = 150;
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 300/300 ahead of the resets", 300, 300, 4.0);
    kept_start = last_start[0];
    kept_columns = last_columns[0];
    readback_last("readback ahead of the resets", 0);
    wait_drained("traffic ahead of the resets");

    // Reset in the middle of a codeword packet
    viterbi_pair("pair 600/600 cut by a reset", 600, 600, 4.0);
    wait_accepted(last_id, 20);
    apply_reset("s_axis in the middle of a codeword packet", 5);
    send_rejected("codeword header offered through the reset, in idle mode", pair_header(4'd1, 4'd2, 40, 40), 10, 1);
    check_reopen_accept(last_id);
    send_config("configuration rate 1/2 after the reset", rate_cfg("1/2"));
    send_readback("readback of columns kept through the reset", 0, kept_start, kept_columns);
    viterbi_pair("pair 100/101 after the reset", 100, 101, 4.0);
    if (last_start[0] != 0 || last_start[1] != 0)
      abort_run("the bench's column pointers did not restart at 0");
    readback_last("readback of column 0 onwards after the reset", 0);
    wait_drained("traffic after the first reset");

    // Reset in the cycle a header is offered
    viterbi_pair("pair 200/200 whose header meets a reset", 200, 200, 4.0);
    apply_reset("header beat on s_axis", 4);
    send_config("configuration rate 1/3 offered through the reset", rate_cfg("1/3"));
    check_reopen_accept(last_id);
    viterbi_pair("pair 64/65 at rate 1/3", 64, 65, 4.0);
    readback_last("readback of the 65-step codeword", 1);
    wait_drained("traffic after the header reset");

    // Reset with the last beat of a packet
    viterbi_pair("pair 150/150 whose last beat meets a reset", 150, 150, 4.0);
    id = last_id;
    wait_accepted(id, packet_beats[id] - 1);
    apply_reset("last beat of a codeword packet", 6);
    send_config("configuration rate 1/2 offered through the reset", rate_cfg("1/2"));
    check_reopen_accept(last_id);
    viterbi_pair("pair 90/90", 90, 90, 4.0);
    wait_drained("traffic after the last-beat reset");

    // Reset in the middle of an output block
    viterbi_pair("pair 1500/0 whose output meets a reset", 1500, 0, 4.0);
    wait_output(last_id, 5);
    out_block = 1'b1;
    while (!m_axis_tvalid)
      @(posedge clk);
    wait_cycles(3);
    apply_reset("m_axis in the middle of a Viterbi block", 4);
    out_block = 1'b0;
    send_config("configuration rate 1/2 offered through the reset", rate_cfg("1/2"));
    check_reopen_accept(last_id);
    viterbi_pair("pair 50/51", 50, 51, 4.0);
    wait_drained("traffic after the output reset");

    // Reset in the middle of a readback
    viterbi_pair("pair 400/400 for a long readback", 400, 400, 4.0);
    long_start = last_start[0];
    readback_last("readback cut by a reset", 0);
    wait_output(last_id, 100);
    apply_reset("m_axis in the middle of a readback", 4);
    send_config("configuration rate 1/2 offered through the reset", rate_cfg("1/2"));
    check_reopen_accept(last_id);
    send_readback("readback repeated after the reset", 0, long_start, 100);
    wait_drained("traffic after the readback reset");

    // Reset while a configuration waits behind a pair
    viterbi_pair("pair 800/800 ahead of a held configuration", 800, 800, 4.0);
    id = last_id;
    send_config("configuration held behind the pair", rate_cfg("1/3"));
    wait_accepted(id, packet_beats[id]);
    wait_cycles(30);
    apply_reset("configuration held at the parser", 4);
    send_rejected("codeword header offered through the reset, in idle mode", pair_header(4'd3, 4'd4, 30, 30), 5, 1);
    check_reopen_accept(last_id);
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 60/60", 60, 60, 4.0);
    wait_drained("traffic after the held-configuration reset");

    // Resets while a turbo pair loads, decodes and leaves
    send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
    turbo_pair("K 512 pair cut while loading", 512, 31, 64, 1'b1, 1.0);
    wait_accepted(last_id, 60);
    apply_reset("s_axis in the middle of a turbo load", 4);
    send_config("turbo configuration offered through the reset", turbo_cfg(1'b0, 2));
    check_reopen_accept(last_id);
    turbo_pair("K 256 pair cut while decoding", 256, 15, 32, 1'b1, 1.0);
    id = last_id;
    wait_accepted(id, packet_beats[id]);
    wait_cycles(60);
    apply_reset("turbo decoding", 5);
    send_rejected("turbo header offered through the reset, in idle mode",
                  turbo_pair_header(4'd5, 4'd6, 1'b1, 256, 15, 32), 3, 1);
    check_reopen_accept(last_id);
    send_config("configuration log-MAP, one iteration", turbo_cfg(1'b1, 1));
    turbo_pair("K 256 pair cut while leaving", 256, 15, 32, 1'b1, 1.0);
    wait_output(last_id, 3);
    apply_reset("turbo output", 4);
    send_config("turbo configuration offered through the reset", turbo_cfg(1'b1, 1));
    check_reopen_accept(last_id);
    turbo_pair("K 256 pair after the turbo resets", 256, 15, 32, 1'b1, 1.0);
    wait_drained("turbo traffic after the resets");

    // Reset eleven periods of 42 cycles after the last beat, in the third of four iterations, when both
    // blocks have finished their second iteration and neither has reached its last half-iteration.
    // The banks keep the extrinsic words through the reset.
    send_config("configuration max-log-MAP, four iterations", turbo_cfg(1'b0, 4));
    turbo_pair("K 256 pair of full-scale symbols cut between half-iterations", 256, 15, 32, 1'b1, 99.0, 0, 127.0);
    id = last_id;
    wait_accepted(id, packet_beats[id]);
    wait_cycles(11 * 42);
    apply_reset("turbo decoding in its third iteration", 4);
    wait_reopen();
    turbo_readback("readback of block A's extrinsic words after the reset", 0, 32);
    turbo_readback("readback of block B's extrinsic words after the reset", 1, 32);
    wait_drained("readback of the turbo banks");

    // Reset while the array is idle and gated
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 100/100 ahead of an idle stretch", 100, 100, 4.0);
    wait_drained("pair ahead of the idle stretch");
    wait_cycles(300);
    apply_reset("idle with the clock gates closed", 4);
    send_config("configuration rate 1/2 offered through the reset", rate_cfg("1/2"));
    check_reopen_accept(last_id);
    viterbi_pair("pair 120/121 after the idle reset", 120, 121, 4.0);
    readback_last("readback after the idle reset", 0);
    wait_drained("traffic after the idle reset");
  endtask

  // Back-pressure and underflow
  task automatic test_stalls();
    note("long and short gaps on both ports");
    in_gap_pm = 250;
    in_burst_pm = 3;
    in_burst_max = 300;
    out_stall_pm = 300;
    out_burst_pm = 3;
    out_burst_max = 400;
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 700/701 with stalls", 700, 701, 3.0);
    viterbi_pair("pair 512/300 with stalls", 512, 300, 3.0);
    viterbi_pair("pair 1000/1001 with stalls", 1000, 1001, 3.0);
    send_readback("readback of 48 columns with stalls", 1, (last_start[1] + 100) % 512, 48);
    send_config("configuration rate 1/2 from rate 1/3", rate_cfg("1/2 of 1/3"));
    viterbi_pair("pair 400/399 with stalls", 400, 399, 3.0);
    wait_drained("Viterbi traffic with long stalls");

    note("single-cycle gaps on both ports");
    in_burst_pm = 0;
    out_burst_pm = 0;
    in_gap_pm = 500;
    out_stall_pm = 500;
    viterbi_pair("pair 300/300 with single-cycle stalls", 300, 300, 3.0);
    readback_last("readback with single-cycle stalls", 0);

    note("turbo traffic with stalls");
    in_burst_pm = 3;
    out_burst_pm = 5;
    in_gap_pm = 200;
    out_stall_pm = 300;
    send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
    turbo_pair("K 256 pair with stalls, first", 256, 15, 32, 1'b1, 1.0);
    turbo_pair("K 256 pair with stalls, second", 256, 15, 32, 1'b1, 1.0);
    send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
    turbo_pair("K 512 pair with stalls", 512, 31, 64, 1'b1, 1.0);
    wait_drained("turbo traffic with stalls");

    // Offer a beat in one cycle of five, so that the loader often has to join a position from two beats
    note("turbo pair from a slow source");
    in_burst_pm = 0;
    out_burst_pm = 0;
    in_gap_pm = 800;
    out_stall_pm = 100;
    turbo_pair("K 256 pair from a slow source", 256, 15, 32, 1'b1, 1.0);
    wait_drained("turbo pair from a slow source");
  endtask

  // Malformed packets, configurations and ordering
  task automatic test_packets();
    fec_cfg_t bad;
    int needed;
    int id;

    in_gap_pm = 50;
    out_stall_pm = 100;
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 40/41", 40, 41, 4.0);

    note("unknown packet types");
    send_rejected("type 0 header", {4'h0, 60'h123456789abcdef}, 0, 1);
    send_rejected("type 5 with two more beats", {4'h5, 60'hfedcba987654321}, 2, 1);
    send_rejected("type 15 with one more beat", {4'hf, 60'h0}, 1, 1);
    viterbi_pair("pair 30/31 after unknown types", 30, 31, 4.0);

    note("configurations out of range");
    bad = rate_cfg("1/3");
    bad.mode = 3;
    send_config("configuration with mode 3", bad);
    bad = rate_cfg("1/3");
    bad.iterations = 0;
    send_config("configuration with zero iterations", bad);
    bad = rate_cfg("1/3");
    bad.poly0 = 7'd0;
    send_config("configuration with polynomial 0 zero", bad);
    bad = rate_cfg("1/2");
    bad.period = 2;
    bad.mask = 24'h000101;
    send_config("configuration whose phase 1 keeps no symbol", bad);
    viterbi_pair("pair 120/121 on the unchanged configuration", 120, 121, 4.0);

    note("packets longer than one beat");
    send_config("configuration rate 1/3 with a second beat", rate_cfg("1/3"), 1);
    send_readback("readback with a second beat", 1'b0, 0, 1, 1);
    viterbi_pair("pair 60/61 on the unchanged configuration", 60, 61, 4.0);

    note("lengths out of range and a turbo pair in Viterbi mode");
    send_rejected("codeword pair with both lengths zero", pair_header(4'd1, 4'd2, 0, 0), 0, 3);
    send_rejected("codeword pair with length 5", pair_header(4'd1, 4'd2, 5, 100), 13, 3);
    send_rejected("codeword pair with length 1", pair_header(4'd1, 4'd2, 100, 1), 0, 3);
    send_rejected("codeword pair with lengths 6", pair_header(4'd1, 4'd2, 6, 6), 3, 3);
    send_rejected("turbo pair in Viterbi mode", turbo_pair_header(4'd1, 4'd2, 1'b0, 256, 15, 32), 98, 1);
    viterbi_pair("single codeword 7/0 after the rejected packets", 7, 0, 4.0);

    note("early and late tlast");
    needed = (viterbi_body_bytes(cfg_now, 100, 101) + 7) / 8;
    viterbi_pair("pair 100/101 with tlast after 3 body beats", 100, 101, 4.0, 3 - needed);
    viterbi_pair("pair 8/9 with tlast on the header", 8, 9, 4.0, -1000);
    viterbi_pair("pair 50/51 with four extra beats", 50, 51, 4.0, 4);
    viterbi_pair("single codeword 33/0 with tlast one beat early", 33, 0, 4.0, -1);
    viterbi_pair("pair 20/21 after the malformed packets", 20, 21, 4.0);

    note("back-to-back configurations");
    send_config("configuration rate 1/3, first of three", rate_cfg("1/3"));
    send_config("configuration rate 7/8, second of three", rate_cfg("7/8"));
    send_config("configuration rate 3/4, third of three", rate_cfg("3/4"));
    viterbi_pair("pair 300/301 at rate 3/4", 300, 301, 5.0);

    note("packets right behind a codeword pair");
    viterbi_pair("pair 600/600 ahead of a configuration", 600, 600, 4.0);
    send_config("configuration rate 1/3 right behind a pair", rate_cfg("1/3"));
    viterbi_pair("pair 200/201 at rate 1/3", 200, 201, 3.0);
    viterbi_pair("pair 400/401 ahead of a readback", 400, 401, 3.0);
    send_readback("readback right behind a pair", 1'b0, (last_start[0] + 80) % 512, 20);
    viterbi_pair("pair 300/300 ahead of an unknown type", 300, 300, 3.0);
    send_rejected("type 7 right behind a pair", {4'h7, 60'h5}, 1, 1);
    viterbi_pair("pair 80/81 after it", 80, 81, 3.0);

    note("idle mode");
    send_config("configuration idle", idle_cfg());
    send_rejected("codeword pair in idle mode", pair_header(4'd2, 4'd3, 50, 50), 13, 1);

    note("turbo packets");
    send_config("configuration max-log-MAP, two iterations", turbo_cfg(1'b0, 2));
    send_rejected("codeword pair in turbo mode", pair_header(4'd3, 4'd4, 100, 100), 50, 1);
    send_rejected("turbo pair with K / 64 of 2", turbo_pair_header(4'd1, 4'd2, 1'b1, 128, 15, 32), 0, 3);
    send_rejected("turbo pair with an even f1", turbo_pair_header(4'd1, 4'd2, 1'b1, 256, 16, 32), 5, 3);
    send_rejected("turbo pair with an odd f2", turbo_pair_header(4'd1, 4'd2, 1'b1, 256, 15, 33), 0, 3);
    send_rejected("turbo pair with f1 above K", turbo_pair_header(4'd1, 4'd2, 1'b0, 256, 257, 32), 0, 3);
    send_rejected("turbo pair with f2 above K", turbo_pair_header(4'd1, 4'd2, 1'b0, 256, 15, 258), 0, 3);
    turbo_pair("K 256 pair with tlast after 50 body beats", 256, 15, 32, 1'b1, 1.0, 50 - 195);
    turbo_pair("K 256 block with three extra beats", 256, 15, 32, 1'b0, 1.0, 3);
    turbo_pair("K 256 pair after the malformed packets", 256, 15, 32, 1'b1, 1.0);
    turbo_pair("K 256 pair with tlast after 49 body beats, right behind a pair", 256, 15, 32, 1'b1, 1.0, 49 - 195);
    turbo_pair("K 256 pair with tlast after 121 body beats", 256, 15, 32, 1'b1, 1.0, 121 - 195);
    turbo_pair("K 256 pair with tlast on the header", 256, 15, 32, 1'b1, 1.0, -195);
    turbo_pair("K 256 pair with two extra beats, right behind a malformed pair", 256, 15, 32, 1'b1, 1.0, 2);
    wait_drained("malformed turbo pairs");

    note("malformed turbo pair loaded while the pair ahead is read out");
    turbo_pair("K 1024 pair read out slowly", 1024, 31, 64, 1'b1, 1.0);
    id = last_id;
    turbo_pair("K 256 pair with tlast after 10 body beats, loaded behind it", 256, 15, 32, 1'b1, 1.0, 10 - 195);
    wait_output(id, 2);
    out_block = 1'b1;
    wait_cycles(300);
    out_block = 1'b0;
    wait_drained("packet checks");
  endtask

  // Mode changes, idle gating and wake-up
  task automatic test_modes();
    int base;
    int late;
    int base_latency;
    int late_latency;

    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 300/301", 300, 301, 4.0);
    send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
    turbo_pair("K 256 pair after Viterbi", 256, 15, 32, 1'b1, 1.0);
    send_config("configuration rate 1/3", rate_cfg("1/3"));
    viterbi_pair("pair 257/256 at rate 1/3 after turbo", 257, 256, 3.0);
    readback_last("readback of stream 0 after turbo", 0);
    readback_last("readback of stream 1 after turbo", 1);
    send_config("configuration max-log-MAP, one iteration", turbo_cfg(1'b0, 1));
    turbo_pair("K 512 block A alone", 512, 31, 64, 1'b0, 1.5);
    send_config("configuration rate 7/8", rate_cfg("7/8"));
    viterbi_pair("pair 200/200 at rate 7/8 after turbo", 200, 200, 6.0);
    wait_drained("mode changes");

    note("latency after a short pause and after a long idle stretch");
    wait_cycles(4);
    viterbi_pair("pair 400/400 after a short pause", 400, 400, 5.0);
    base = last_id;
    wait_drained("pair after a short pause");
    wait_cycles(600);
    viterbi_pair("pair 400/400 after 600 idle cycles", 400, 400, 5.0);
    late = last_id;
    wait_drained("pair after the idle stretch");
    base_latency = output_first[base] - accept_first[base];
    late_latency = output_first[late] - accept_first[late];
    note($sformatf("first output %0d cycles after the header, %0d after an idle stretch", base_latency, late_latency));
    if (late_latency > base_latency + 32)
      mismatch($sformatf("wake-up from idle adds %0d cycles of latency", late_latency - base_latency));

    // Compare a readback after a short pause with one after 100 quiet cycles, by which the array has
    // raised ctl_idle. The four wake-up cycles outlast the parser's own steps ahead of the first read,
    // and the stream's parity moves that read by at most one cycle, so expect two cycles more.
    note("readback latency after a short pause and after an idle stretch");
    wait_cycles(4);
    send_readback("readback of two columns after a short pause", 0, last_start[0], 2);
    base = last_id;
    wait_drained("readback after a short pause");
    wait_cycles(100);
    send_readback("readback of two columns after 100 idle cycles", 0, last_start[0], 2);
    late = last_id;
    wait_drained("readback after the idle stretch");
    base_latency = output_first[base] - accept_first[base];
    late_latency = output_first[late] - accept_first[late];
    note($sformatf("first readback beat %0d cycles after the header, %0d after an idle stretch", base_latency,
                   late_latency));
    if (late_latency < base_latency + 2)
      mismatch($sformatf("readback after an idle stretch took %0d cycles, at least %0d expected after the wake-up",
                         late_latency, base_latency + 2));

    note("idle mode and turbo after an idle stretch");
    send_config("configuration idle", idle_cfg());
    send_rejected("codeword pair in idle mode", pair_header(4'd5, 4'd6, 50, 50), 13, 1);
    wait_drained("idle mode");
    wait_cycles(300);
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 100/100 after idle mode", 100, 100, 4.0);
    send_config("configuration log-MAP, two iterations", turbo_cfg(1'b1, 2));
    wait_drained("traffic after idle mode");
    wait_cycles(500);
    turbo_pair("K 256 pair after 500 idle cycles", 256, 15, 32, 1'b1, 1.0);
    send_config("configuration rate 1/2", rate_cfg("1/2"));
    viterbi_pair("pair 64/64 at the end", 64, 64, 4.0);
    wait_drained("traffic after the turbo idle stretch");
  endtask

  // Other polynomials, puncturing patterns and random codes
  task automatic test_codes();
    fec_cfg_t c;
    string text;

    out_stall_pm = 100;
    in_gap_pm = 50;

    note("rate 1/3 codes of polynomials 117 and 127 with 133 or 155");
    c = make_cfg(1, 1'b0, 1, 7'o117, 7'o127, 7'o133, 1, 24'h010101, 1'b0);
    send_config("configuration rate 1/3, polynomials 117, 127, 133", c);
    viterbi_pair("pair 301/300 with polynomials 117, 127, 133", 301, 300, 2.0);
    readback_last("readback of stream 0, polynomials 117, 127, 133", 0);
    readback_last("readback of stream 1, polynomials 117, 127, 133", 1);
    c = make_cfg(1, 1'b0, 1, 7'o117, 7'o127, 7'o155, 1, 24'h010101, 1'b0);
    send_config("configuration rate 1/3, polynomials 117, 127, 155", c);
    viterbi_pair("pair 257/258 with polynomials 117, 127, 155", 257, 258, 2.0);
    readback_last("readback of stream 0, polynomials 117, 127, 155", 0);
    readback_last("readback of stream 1, polynomials 117, 127, 155", 1);

    note("rate 1/3 punctured over three phases");
    c = make_cfg(1, 1'b0, 1, 7'o133, 7'o171, 7'o165, 3, 24'h060503, 1'b0);
    send_config("configuration of period 3, masks 3, 5 and 6", c);
    viterbi_pair("pair 199/200 of period 3", 199, 200, 3.0);
    readback_last("readback of stream 0 of period 3", 0);
    readback_last("readback of stream 1 of period 3", 1);

    note("random codes");
    for (int i = 0; i < 8; i++) begin
      c = random_code(data_state);
      text = $sformatf("polynomials %o, %o, %o, period %0d, mask %h", c.poly0, c.poly1, c.poly2, c.period, c.mask);
      send_config($sformatf("configuration %0d, %s", i, text), c);
      viterbi_pair($sformatf("pair 101/102 of random code %0d", i), 101, 102, 3.0);
      readback_last($sformatf("readback of stream 0, random code %0d", i), 0);
      readback_last($sformatf("readback of stream 1, random code %0d", i), 1);
    end
    wait_drained("code variants");
  endtask

  // Hold four beats at the output, so that the array runs every other cycle while the final
  // tracebacks of an odd pair end one run cycle apart, stream 1 first. Step 0 differs between the
  // streams, so that a bit taken from the wrong stream shows.
  task automatic alternate_runs(int n1);
    byte y0[];
    byte y1[];
    bit d0[];
    bit d1[];
    int id;

    do begin
      if (make_viterbi_stream(cfg_now, n1 + 2, 32.0, 0.0, data_state, y0, d0) != 0 ||
          make_viterbi_stream(cfg_now, n1, 32.0, 0.0, data_state, y1, d1) != 0)
        mismatch("model encoder differs from the specification's");
    end while (d0[0] == d1[0]);
    wait_drained("output ahead of the held beats");
    out_block = 1'b1;
    viterbi_pair("pair 70/70 whose four beats stay in the output", 70, 70, 4.0);
    send_viterbi_symbols($sformatf("pair %0d/%0d decoded at half rate", n1 + 2, n1), n1 + 2, n1, y0, y1, d0, d1);
    id = last_id;
    wait_accepted(id, packet_beats[id]);
    wait_cycles(4 * n1 + 500);
    out_block = 1'b0;
    wait_drained("half-rate pair");
  endtask

  // Stalls between a survivor read and its use, and between step 0 and its output
  task automatic test_readback();
    int lengths[6] = '{11, 27, 51, 103, 203, 299};
    int noisy_start;
    int noisy_columns;

    in_gap_pm = 300;
    in_burst_pm = 5;
    in_burst_max = 40;
    out_stall_pm = 500;
    out_burst_pm = 5;
    out_burst_max = 60;
    send_config("configuration rate 1/2", rate_cfg("1/2"));

    note("odd pairs whose stream 1 ends its final traceback first");
    foreach (lengths[i]) begin
      viterbi_pair($sformatf("pair %0d/%0d", lengths[i] + 2, lengths[i]), lengths[i] + 2, lengths[i], 3.0);
      viterbi_pair($sformatf("pair %0d/%0d", lengths[i] + 4, lengths[i]), lengths[i] + 4, lengths[i], 3.0);
    end

    note("odd pairs decoded while the array runs every other cycle");
    alternate_runs(103);
    alternate_runs(51);
    alternate_runs(203);

    note("readbacks with output stalls, each followed by a pair with input gaps");
    viterbi_pair("noisy pair 1001/1000", 1001, 1000, 2.0);
    noisy_start = last_start[1];
    noisy_columns = last_columns[1];
    readback_last("readback of stream 0 of the noisy pair", 0);
    viterbi_pair("pair 301/300 behind the readback of stream 0", 301, 300, 3.0);
    send_readback("readback of stream 1 of the noisy pair", 1, noisy_start, noisy_columns);
    viterbi_pair("pair 201/200 behind the readback of stream 1", 201, 200, 3.0);
    wait_drained("stalled readbacks");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "zero_db": test_zero_db();
      "metric_wires": test_metric_wires();
      "viterbi": test_viterbi();
      "turbo": test_turbo();
      "reset": test_reset();
      "stalls": test_stalls();
      "packets": test_packets();
      "modes": test_modes();
      "codes": test_codes();
      "readback": test_readback();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    wait_drained("the run's traffic");
  endtask

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("pm_w=%d", value))
      pm_w = value;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    data_state = data_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    flow_state = flow_state ^ (64'(seed) * 64'hc2b2ae3d27d4eb4f);
    for (int i = 0; i < test_name.len(); i++)
      data_state = data_state * 64'd31 + 64'(test_name[i]);
    cfg_now = cfg_reset();
    forget_columns();
    note($sformatf("run %s, clock %0.3f ns, PM_W %0d for the model, seed %0d", test_name, period_ns, pm_w, seed));

    // Wait for the power-on reset
    while (reset_flushes == 0 || reset_window)
      @(posedge clk);
    note("power-on reset released");
    run_test();
    finish_run();
  end

endmodule
