// Processing element

module fec_pe #(
  parameter int PM_W = 12,
  parameter int BM_W = PM_W - 3,
  parameter bit LINK_COPY = 1'b1
) (
  input  logic              clk,
  input  logic              enable,
  input  logic [4*PM_W-1:0] metric_in,
  input  logic [4*BM_W-1:0] branch_in,
  input  logic [PM_W-1:0]   start_metric,
  input  logic              a_correct,
  input  logic              a_force,
  input  logic              a_force_pick,
  input  logic              b_correct,
  input  logic              b_force,
  input  logic              b_radix2,
  input  logic              b_start,
  output logic [PM_W-1:0]   metric,
  output logic [PM_W-1:0]   metric_link,
  output logic [1:0]        decision
);

  // Correction of max-star from the difference of its operands
  function automatic logic [1:0] correction(input logic [PM_W-1:0] difference);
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

  logic [PM_W-1:0] candidate [4];
  logic [PM_W-1:0] diff01;
  logic [PM_W-1:0] diff23;
  logic            pick1;
  logic            pick3;

  logic [PM_W-1:0] win01_q;
  logic [PM_W-1:0] win23_q;
  logic            pick1_q;
  logic            pick3_q;
  logic [1:0]      corr01_q;
  logic [1:0]      corr23_q;

  logic [PM_W-1:0] diff;
  logic            pick_upper;
  logic [PM_W-1:0] winner;
  logic [1:0]      winner_corr;
  logic [1:0]      corr;
  logic [PM_W-1:0] metric_next;

  // Stage A: add branch metrics, first compare level
  always_comb begin
    for (int i = 0; i < 4; i++)
      candidate[i] = metric_in[i*PM_W +: PM_W] + PM_W'($signed(branch_in[i*BM_W +: BM_W]));
  end

  assign diff01 = candidate[0] - candidate[1];
  assign diff23 = candidate[2] - candidate[3];

  // Take the higher index only when it is strictly greater
  assign pick1 = a_force ? a_force_pick : diff01[PM_W-1];
  assign pick3 = diff23[PM_W-1];

  always_ff @(posedge clk) begin
    if (enable) begin
      win01_q  <= pick1 ? candidate[1] : candidate[0];
      win23_q  <= pick3 ? candidate[3] : candidate[2];
      pick1_q  <= pick1;
      pick3_q  <= pick3;
      corr01_q <= a_correct ? correction(diff01) : 2'd0;
      corr23_q <= a_correct ? correction(diff23) : 2'd0;
    end
  end

  // Stage B: second compare level and select. The corrections of the first level
  // enter the compare as small operands and are added once, with the last one.
  assign diff = win01_q + PM_W'(corr01_q) - win23_q - PM_W'(corr23_q);
  assign pick_upper = diff[PM_W-1] & ~b_force & ~b_radix2;
  assign winner = pick_upper ? win23_q : win01_q;
  assign winner_corr = pick_upper ? corr23_q : corr01_q;
  assign corr = (b_correct && !b_radix2) ? correction(diff) : 2'd0;

  // A codeword starts from the metrics loaded here in the cycle before its first update
  always_comb begin
    if (b_start)
      metric_next = start_metric;
    else
      metric_next = winner + PM_W'({1'b0, winner_corr} + {1'b0, corr});
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      metric   <= metric_next;
      decision <= {pick_upper, pick_upper ? pick3_q : pick1_q};
    end
  end

  // A copy of the metric drives the link output alone, so that the link pin
  // is not slowed by the local loads of the metric
  if (LINK_COPY) begin : g_link_copy
    always_ff @(posedge clk) begin
      if (enable)
        metric_link <= metric_next;
    end
  end else begin : g_no_link_copy
    assign metric_link = metric;
  end

endmodule
