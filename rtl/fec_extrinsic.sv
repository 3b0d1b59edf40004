// Extrinsic unit

module fec_extrinsic #(
  parameter int PM_W = 12,
  parameter int E_W  = PM_W - 5
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 run,
  input  logic                 logmap,
  input  logic                 valid,
  input  logic                 slot,
  input  logic [7*PM_W-1:0]    alpha,
  input  logic [4*E_W-1:0]     branch_values,
  input  logic [8*PM_W-1:0]    beta,
  output logic [8*E_W+7:0]     traffic,
  output logic                 busy
);

  localparam int LAST = 4;

  typedef logic [PM_W-1:0] metric_t;

  // Correction of max-star from the difference of its operands
  function automatic logic [1:0] correction(input metric_t difference);
    logic signed [PM_W-1:0] d;
    d = $signed(difference);
    if (d == 0)
      correction = 2'd3;
    else if (d >= -3 && d <= 3)
      correction = 2'd2;
    else if (d >= -8 && d <= 8)
      correction = 2'd1;
    else
      correction = 2'd0;
  endfunction

  function automatic metric_t max_star(input metric_t a, input metric_t b, input logic correct);
    metric_t d;
    d = a - b;
    max_star = (d[PM_W-1] ? b : a) + (correct ? PM_W'(correction(d)) : PM_W'(0));
  endfunction

  // The same in two parts, the larger operand and its correction
  function automatic metric_t larger(input metric_t a, input metric_t b);
    metric_t d;
    d = a - b;
    larger = d[PM_W-1] ? b : a;
  endfunction

  function automatic logic [1:0] star_correction(input metric_t a, input metric_t b, input logic correct);
    star_correction = correct ? correction(a - b) : 2'd0;
  endfunction

  // Trellis of the constituent code
  function automatic logic [2:0] next_state(input logic [2:0] s, input logic u);
    next_state = {u ^ s[1] ^ s[0], s[2:1]};
  endfunction

  function automatic logic parity(input logic [2:0] s, input logic u);
    parity = u ^ s[1] ^ s[0] ^ s[2] ^ s[0];
  endfunction

  // Branch metric of one step from its table: none, Ls, Lp or both
  function automatic metric_t gamma(input logic [2:0] s, input logic u, input metric_t table_of [4]);
    gamma = table_of[{!parity(s, u), !u}];
  endfunction

  logic          stage_valid [1:LAST];
  logic          stage_slot [1:LAST];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 1; i <= LAST; i++)
        stage_valid[i] <= 1'b0;
    end else if (run) begin
      stage_valid[1] <= valid;
      for (int i = 2; i <= LAST; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      stage_slot[1] <= slot;
      for (int i = 2; i <= LAST; i++)
        stage_slot[i] <= stage_slot[i-1];
    end
  end

  // Branch tables of both steps, registered a cycle ahead of stage 0
  logic [E_W-1:0] ls_a;
  logic [E_W-1:0] lp_a;
  logic [E_W-1:0] ls_b;
  logic [E_W-1:0] lp_b;
  metric_t        table_a [4];
  metric_t        table_b [4];

  always_ff @(posedge clk) begin
    if (run) begin
      {lp_b, ls_b, lp_a, ls_a} <= branch_values;
      table_a[3] <= PM_W'($signed(branch_values[0 +: E_W])) + PM_W'($signed(branch_values[E_W +: E_W]));
      table_b[3] <= PM_W'($signed(branch_values[2*E_W +: E_W])) + PM_W'($signed(branch_values[3*E_W +: E_W]));
    end
  end

  assign table_a[0] = '0;
  assign table_a[1] = PM_W'($signed(ls_a));
  assign table_a[2] = PM_W'($signed(lp_a));
  assign table_b[0] = '0;
  assign table_b[1] = PM_W'($signed(ls_b));
  assign table_b[2] = PM_W'($signed(lp_b));

  // Stage 0: alpha of step 2j + 1 and beta of step 2j + 1 by one radix-2 step each
  metric_t        alpha_even [8];
  metric_t        beta_even [8];

  always_comb begin
    alpha_even[0] = '0;
    for (int s = 1; s < 8; s++)
      alpha_even[s] = alpha[(s-1)*PM_W +: PM_W];
    for (int s = 0; s < 8; s++)
      beta_even[s] = beta[s*PM_W +: PM_W];
  end

  metric_t        alpha0_q [8];
  metric_t        alpha1_q [8];
  metric_t        beta1_q [8];
  metric_t        beta2_q [8];
  logic [1:0]     alpha1_corr_q [8];
  logic [1:0]     beta1_corr_q [8];
  logic [E_W-1:0] ls_a_q [1:LAST];
  logic [E_W-1:0] ls_b_q [1:LAST];
  logic [E_W-1:0] lp_a_q;
  logic [E_W-1:0] lp_b_q;

  // Both radix-2 steps keep their correction apart; stage 1 adds it into its sums
  always_ff @(posedge clk) begin
    if (run) begin
      for (int m = 0; m < 8; m++) begin
        logic [2:0] s0;
        logic [2:0] s1;
        metric_t    c0;
        metric_t    c1;
        s0 = {m[1:0], 1'b0};
        s1 = {m[1:0], 1'b1};
        c0 = alpha_even[s0] + gamma(s0, m[2] ^ s0[1] ^ s0[0], table_a);
        c1 = alpha_even[s1] + gamma(s1, m[2] ^ s1[1] ^ s1[0], table_a);
        alpha1_q[m] <= larger(c0, c1);
        alpha1_corr_q[m] <= star_correction(c0, c1, logmap);
      end
      for (int s = 0; s < 8; s++) begin
        logic    u0;
        metric_t c0;
        metric_t c1;
        u0 = s[1] ^ s[0];
        c0 = beta_even[next_state(3'(s), u0)] + gamma(3'(s), u0, table_b);
        c1 = beta_even[next_state(3'(s), !u0)] + gamma(3'(s), !u0, table_b);
        beta1_q[s] <= larger(c0, c1);
        beta1_corr_q[s] <= star_correction(c0, c1, logmap);
        alpha0_q[s] <= alpha_even[s];
        beta2_q[s] <= beta_even[s];
      end
      lp_a_q <= lp_a;
      lp_b_q <= lp_b;
      ls_a_q[1] <= ls_a;
      ls_b_q[1] <= ls_b;
      for (int i = 2; i <= LAST; i++) begin
        ls_a_q[i] <= ls_a_q[i-1];
        ls_b_q[i] <= ls_b_q[i-1];
      end
    end
  end

  // Stage 1: branch sums of both steps, the systematic term left out of u = 0,
  // and the first level of the max-star trees
  metric_t sums [2][2][8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int u = 0; u < 2; u++) begin
        logic [2:0] m;
        m = next_state(3'(s), 1'(u));
        sums[0][u][s] = alpha0_q[s] + beta1_q[m] + PM_W'(beta1_corr_q[m])
                        + (!parity(3'(s), 1'(u)) ? PM_W'($signed(lp_a_q)) : PM_W'(0));
        sums[1][u][s] = alpha1_q[s] + PM_W'(alpha1_corr_q[s]) + beta2_q[m]
                        + (!parity(3'(s), 1'(u)) ? PM_W'($signed(lp_b_q)) : PM_W'(0));
      end
    end
  end

  // Stages 1 to 3: max-star trees over the eight branches of each kind. The first
  // level keeps its correction apart and the second level adds it, to balance the stages.
  metric_t    level1_q [2][2][4];
  logic [1:0] level1_corr_q [2][2][4];
  metric_t    level1 [2][2][4];
  metric_t    level2_q [2][2][2];
  metric_t    level3_q [2][2];

  always_comb begin
    for (int t = 0; t < 2; t++)
      for (int u = 0; u < 2; u++)
        for (int i = 0; i < 4; i++)
          level1[t][u][i] = level1_q[t][u][i] + PM_W'(level1_corr_q[t][u][i]);
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int t = 0; t < 2; t++) begin
        for (int u = 0; u < 2; u++) begin
          for (int i = 0; i < 4; i++) begin
            level1_q[t][u][i] <= larger(sums[t][u][2*i], sums[t][u][2*i+1]);
            level1_corr_q[t][u][i] <= star_correction(sums[t][u][2*i], sums[t][u][2*i+1], logmap);
          end
          for (int i = 0; i < 2; i++)
            level2_q[t][u][i] <= max_star(level1[t][u][2*i], level1[t][u][2*i+1], logmap);
          level3_q[t][u] <= max_star(level2_q[t][u][0], level2_q[t][u][1], logmap);
        end
      end
    end
  end

  // Stage 4: APP, extrinsic value and decision of both steps
  logic [E_W-1:0] le [2];
  logic           decision [2];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      logic [E_W-1:0]          ls;
      metric_t                 difference;
      logic signed [PM_W:0]    app_wide;
      logic signed [PM_W+2:0]  scaled;
      logic signed [E_W-1:0]   limit;
      ls = (t == 0) ? ls_a_q[LAST] : ls_b_q[LAST];
      difference = level3_q[t][0] - level3_q[t][1];
      app_wide = (PM_W+1)'($signed(ls)) + (PM_W+1)'($signed(difference));
      limit = E_W'(2 ** (E_W - 1) - 1);
      if (logmap)
        scaled = (PM_W+3)'($signed(difference));
      else
        scaled = ((PM_W+3)'($signed(difference)) * 3) >>> 2;

      // An APP that wraps leaves Le far out of range, on the side opposite to its sign
      if (app_wide > $signed((PM_W+1)'(2 ** (PM_W - 1) - 1)))
        le[t] = -limit;
      else if (app_wide < -$signed((PM_W+1)'(2 ** (PM_W - 1))))
        le[t] = limit;
      else if (scaled > (PM_W+3)'(limit))
        le[t] = limit;
      else if (scaled < -(PM_W+3)'(limit))
        le[t] = -limit;
      else
        le[t] = E_W'(scaled);
      decision[t] = app_wide[PM_W-1];
    end
  end

  // Send step 2j of both slots, then step 2j + 1
  logic [E_W-1:0] held_le [2];
  logic           held_decision [2];
  logic [2*E_W+1:0] pending;
  logic           pending_valid;

  always_ff @(posedge clk) begin
    if (run && stage_valid[LAST] && !stage_slot[LAST]) begin
      held_le[0] <= le[0];
      held_le[1] <= le[1];
      held_decision[0] <= decision[0];
      held_decision[1] <= decision[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      pending_valid <= 1'b0;
    else if (run)
      pending_valid <= stage_valid[LAST] && stage_slot[LAST];
  end

  // Keep a copy for the tile and one for each link, so that each drives a single pin
  always_ff @(posedge clk) begin
    if (run) begin
      if (stage_valid[LAST] && stage_slot[LAST]) begin
        traffic <= {4{decision[0], held_decision[0], le[0], held_le[0]}};
        pending <= {decision[1], held_decision[1], le[1], held_le[1]};
      end else if (pending_valid) begin
        traffic <= {4{pending}};
      end
    end
  end

  always_comb begin
    busy = pending_valid;
    for (int i = 1; i <= LAST; i++)
      busy = busy || stage_valid[i];
  end

endmodule
