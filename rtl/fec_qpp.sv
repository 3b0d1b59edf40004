// QPP interleaver addressing
module fec_qpp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        setup,
  input  logic [5:0]  k64,
  input  logic [10:0] f1,
  input  logic [10:0] f2,
  output logic        ready,
  input  logic        fwd_restart,
  input  logic        fwd_advance,
  input  logic        fwd_capture,
  input  logic        fwd_entry,
  output logic [7:0]  fwd_nat,
  output logic [23:0] fwd_perm,
  input  logic        bwd_load,
  input  logic        bwd_entry,
  input  logic        bwd_odd,
  output logic [7:0]  bwd_nat,
  output logic [23:0] bwd_perm
);

  // A position p of the block is kept as p = q W + r with r below W, so that
  // r is the common natural offset and q the natural sub-block. Sums wrap in
  // q modulo 8 because K = 8 W. Each increment also keeps r - W, so that a
  // modular add is two parallel adds and a select.
  typedef struct packed {
    logic [2:0] q;
    logic [7:0] r;
  } split_t;

  typedef struct packed {
    split_t             value;
    logic signed [10:0] low;
  } step_t;

  logic [8:0]  width;
  logic [11:0] divisor;
  logic [11:0] dividend_g;
  logic [11:0] dividend_t;
  logic [2:0]  quotient_g;
  logic [2:0]  quotient_t;
  logic [2:0]  setup_count;
  logic        dividing;

  split_t             gamma0;
  split_t             delta;
  logic signed [10:0] delta_low;
  logic signed [10:0] delta_low2;
  logic [2:0]         slope0;
  logic [2:0]         slope_step;

  split_t      fwd_pos;
  step_t       fwd_inc;
  logic [2:0]  fwd_slope;
  split_t      fwd_neg;

  split_t      snap_pos [2];
  split_t      snap_inc [2];
  logic [2:0]  snap_slope [2];

  split_t      bwd_pos;
  step_t       bwd_inc;
  logic [2:0]  bwd_slope;
  split_t      bwd_pos_hist [2];
  logic [2:0]  bwd_slope_hist [2];
  split_t      bwd_sel_pos;
  logic [2:0]  bwd_sel_slope;

  // Position plus increment, modulo K
  function automatic split_t position_add(split_t pos, step_t inc);
    logic signed [10:0] over;
    split_t             result;
    over = {3'b000, pos.r} + inc.low;
    if (over >= 0) begin
      result.r = over[7:0];
      result.q = pos.q + inc.value.q + 3'd1;
    end else begin
      result.r = pos.r + inc.value.r;
      result.q = pos.q + inc.value.q;
    end
    return result;
  endfunction

  // Increment plus 2 f2, modulo K, with its r - W
  function automatic step_t increment_add(split_t inc, split_t d, logic signed [10:0] d_low,
                                          logic signed [10:0] d_low2);
    logic signed [10:0] over;
    step_t              result;
    over = {3'b000, inc.r} + d_low;
    if (over >= 0) begin
      result.value.r = over[7:0];
      result.value.q = inc.q + d.q + 3'd1;
      result.low = {3'b000, inc.r} + d_low2;
    end else begin
      result.value.r = inc.r + d.r;
      result.value.q = inc.q + d.q;
      result.low = over;
    end
    return result;
  endfunction

  // Natural sub-block of interleaved sub-block s is q + s a mod 8, where
  // a = f1 + 2 f2 i mod 8, because pi(s W + i) - pi(i) = s W (f1 + 2 f2 i)
  // modulo K when W is a multiple of 8
  function automatic logic [23:0] permutation(logic [2:0] q, logic [2:0] a);
    logic [23:0] result;
    for (int s = 0; s < 8; s++)
      result[3 * s +: 3] = q + 3'(s * a);
    return result;
  endfunction

  assign width = {k64, 3'b000};

  // Divisor K, 4 W, 2 W, W in the four division steps
  always_comb begin
    case (setup_count[1:0])
      2'd0: divisor = {k64, 6'd0};
      2'd1: divisor = {1'b0, k64, 5'd0};
      2'd2: divisor = {2'b00, k64, 4'd0};
      default: divisor = {3'b000, k64, 3'd0};
    endcase
  end

  // Divide f1 + f2 and 2 f2 by W, first reducing them modulo K
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      ready <= 1'b0;
      setup_count <= 3'd0;
      dividend_g <= 12'd0;
      dividend_t <= 12'd0;
      quotient_g <= 3'd0;
      quotient_t <= 3'd0;
      delta_low <= '0;
      delta_low2 <= '0;
      slope0 <= 3'd0;
      slope_step <= 3'd0;
    end else if (setup) begin
      dividing <= 1'b1;
      ready <= 1'b0;
      setup_count <= 3'd0;
      dividend_g <= {1'b0, f1} + {1'b0, f2};
      dividend_t <= {f2, 1'b0};
      slope0 <= f1[2:0];
      slope_step <= {f2[1:0], 1'b0};
    end else if (dividing) begin
      if (dividend_g >= divisor)
        dividend_g <= dividend_g - divisor;
      if (dividend_t >= divisor)
        dividend_t <= dividend_t - divisor;
      quotient_g <= {quotient_g[1:0], dividend_g >= divisor};
      quotient_t <= {quotient_t[1:0], dividend_t >= divisor};
      setup_count <= setup_count + 3'd1;
      if (setup_count == 3'd3)
        dividing <= 1'b0;
    end else if (!ready && setup_count == 3'd4) begin
      delta_low <= {3'b000, dividend_t[7:0]} - {2'b00, width};
      delta_low2 <= {3'b000, dividend_t[7:0]} - {1'b0, width, 1'b0};
      ready <= 1'b1;
    end
  end

  // Step g(0) = f1 + f2 and its growth 2 f2, both modulo K
  assign gamma0 = '{q: quotient_g, r: dividend_g[7:0]};
  assign delta = '{q: quotient_t, r: dividend_t[7:0]};

  // Forward generator, one trellis step per command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_pos <= '0;
      fwd_inc <= '0;
      fwd_slope <= 3'd0;
    end else if (run) begin
      if (fwd_restart) begin
        fwd_pos <= '0;
        fwd_inc.value <= gamma0;
        fwd_inc.low <= {3'b000, gamma0.r} - {2'b00, width};
        fwd_slope <= slope0;
      end else if (fwd_advance) begin
        fwd_pos <= position_add(fwd_pos, fwd_inc);
        fwd_inc <= increment_add(fwd_inc.value, delta, delta_low, delta_low2);
        fwd_slope <= fwd_slope + slope_step;
      end
    end
  end

  // The backward pass steps down from the last step e of a window by adding
  // -g(e - 1) = -g(e) + 2 f2, which then grows by 2 f2 a step like g. The
  // window keeps -g(e) and the load adds 2 f2.
  always_comb begin
    if (fwd_inc.value.r == 8'd0) begin
      fwd_neg.r = 8'd0;
      fwd_neg.q = -fwd_inc.value.q;
    end else begin
      fwd_neg.r = 8'(width - {1'b0, fwd_inc.value.r});
      fwd_neg.q = -fwd_inc.value.q - 3'd1;
    end
  end

  // Keep the state at the last step of each window for the backward pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        snap_pos[e] <= '0;
        snap_inc[e] <= '0;
        snap_slope[e] <= 3'd0;
      end
    end else if (run && fwd_capture) begin
      snap_pos[fwd_entry] <= fwd_pos;
      snap_inc[fwd_entry] <= fwd_neg;
      snap_slope[fwd_entry] <= fwd_slope;
    end
  end

  // Backward generator, one step down every cycle from the window end.
  // Cycle A takes the current value and cycle B the one from two cycles
  // earlier, which gives the order 2j, 2j + 1, 2j - 2, 2j - 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bwd_pos <= '0;
      bwd_inc <= '0;
      bwd_slope <= 3'd0;
      for (int e = 0; e < 2; e++) begin
        bwd_pos_hist[e] <= '0;
        bwd_slope_hist[e] <= 3'd0;
      end
    end else if (run) begin
      if (bwd_load) begin
        bwd_pos <= snap_pos[bwd_entry];
        bwd_inc <= increment_add(snap_inc[bwd_entry], delta, delta_low, delta_low2);
        bwd_slope <= snap_slope[bwd_entry];
      end else begin
        bwd_pos <= position_add(bwd_pos, bwd_inc);
        bwd_inc <= increment_add(bwd_inc.value, delta, delta_low, delta_low2);
        bwd_slope <= bwd_slope - slope_step;
      end
      bwd_pos_hist[0] <= bwd_pos;
      bwd_pos_hist[1] <= bwd_pos_hist[0];
      bwd_slope_hist[0] <= bwd_slope;
      bwd_slope_hist[1] <= bwd_slope_hist[0];
    end
  end

  // Offsets and permutations of the current steps
  assign bwd_sel_pos = bwd_odd ? bwd_pos_hist[1] : bwd_pos;
  assign bwd_sel_slope = bwd_odd ? bwd_slope_hist[1] : bwd_slope;

  assign fwd_nat = fwd_pos.r;
  assign fwd_perm = permutation(fwd_pos.q, fwd_slope);
  assign bwd_nat = bwd_sel_pos.r;
  assign bwd_perm = permutation(bwd_sel_pos.q, bwd_sel_slope);

endmodule
