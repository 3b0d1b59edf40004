// Forward-metric store and branch inputs of the backward pass

module fec_tile_alpha #(
  parameter int PM_W  = 12,
  parameter int Q_W   = PM_W - 6,
  parameter int E_W   = PM_W - 5,
  parameter int GS_W  = 2 * E_W + 2 * Q_W,
  parameter int VAL_W = PM_W - 5
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 gate_force,
  input  logic                 run,

  // Forward pass
  input  logic [8*PM_W-1:0]    alpha_vector,
  input  logic [2*GS_W-1:0]    gammas,
  input  logic                 alpha_slot_bmu,
  input  logic                 alpha_keep_first,
  input  logic                 alpha_keep_second,
  input  logic                 alpha_write,
  input  logic [5:0]           alpha_write_addr,
  output logic [4*VAL_W-1:0]   alpha_values,

  // Backward pass
  input  logic                 bwd_read,
  input  logic [5:0]           bwd_read_addr,
  input  logic                 bwd_word_capture,
  input  logic                 beta_source_word,
  input  logic                 beta_source_tail,
  input  logic                 beta_tail_radix2,
  input  logic                 beta_tail_blk,
  input  logic                 beta_tail_half,
  input  logic [24*Q_W-1:0]    tail_symbols,
  input  logic                 ext_slot,
  output logic [4*VAL_W-1:0]   beta_values,
  output logic [7*PM_W-1:0]    ext_alpha
);

  localparam int SLOT_W = 7 * PM_W + GS_W;
  localparam int WORD_W = 2 * SLOT_W;

  // Branch inputs of one slot at the width of the branch-metric unit
  function automatic logic [4*VAL_W-1:0] terms(input logic [GS_W-1:0] g);
    logic [E_W-1:0] ls_a;
    logic [Q_W-1:0] lp_a;
    logic [E_W-1:0] ls_b;
    logic [Q_W-1:0] lp_b;
    {lp_b, ls_b, lp_a, ls_a} = g;
    terms = {VAL_W'($signed(lp_b)), VAL_W'($signed(ls_b)), VAL_W'($signed(lp_a)), VAL_W'($signed(ls_a))};
  endfunction

  assign alpha_values = terms(gammas[int'(alpha_slot_bmu)*GS_W +: GS_W]);

  // Subtract state 0 from the metrics that enter each step
  logic [7*PM_W-1:0] differences;
  logic [7*PM_W-1:0] first_differences;
  logic [7*PM_W-1:0] second_differences;
  logic [2*GS_W-1:0] word_gammas;

  always_comb begin
    for (int s = 1; s < 8; s++)
      differences[(s-1)*PM_W +: PM_W] = alpha_vector[s*PM_W +: PM_W] - alpha_vector[PM_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (run && alpha_keep_first) begin
      first_differences <= differences;
      word_gammas <= gammas;
    end
    if (run && alpha_keep_second)
      second_differences <= differences;
  end

  logic [WORD_W-1:0] write_word;
  logic [WORD_W-1:0] word;
  logic [255:0]      held;

  assign write_word = {word_gammas[GS_W +: GS_W], second_differences, word_gammas[GS_W-1:0], first_differences};

  // Writes of the forward pass and reads of the backward pass alternate
  fec_sram_64x256 u_alpha (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .gate_force (gate_force),
    .run        (run),
    .ce         (alpha_write || bwd_read),
    .we         (alpha_write),
    .addr       (alpha_write ? alpha_write_addr : bwd_read_addr),
    .wdata      (256'(write_word)),
    .rdata      (held)
  );

  // Take slot 0's branch inputs from the hold register, which a write does not
  // replace, and keep the word for the cycles after the next read
  always_ff @(posedge clk) begin
    if (run && bwd_word_capture)
      word <= held[WORD_W-1:0];
  end

  // Select the beta engine's branch inputs: slot 0 from the hold register, slot 1 from the kept word
  logic [Q_W-1:0] tail_q [6];

  always_comb begin
    for (int i = 0; i < 6; i++)
      tail_q[i] = tail_symbols[(12*int'(beta_tail_blk) + 6*int'(beta_tail_half) + i)*Q_W +: Q_W];
  end

  always_comb begin
    if (beta_source_tail && beta_tail_radix2)
      beta_values = {VAL_W'(0), VAL_W'(0), VAL_W'($signed(tail_q[5])), VAL_W'($signed(tail_q[4]))};
    else if (beta_source_tail)
      beta_values = {VAL_W'($signed(tail_q[3])), VAL_W'($signed(tail_q[2])),
                     VAL_W'($signed(tail_q[1])), VAL_W'($signed(tail_q[0]))};
    else if (beta_source_word)
      beta_values = terms(word[SLOT_W + 7*PM_W +: GS_W]);
    else
      beta_values = terms(held[7*PM_W +: GS_W]);
  end

  // Pass one slot's differences a cycle to the extrinsic unit
  assign ext_alpha = word[int'(ext_slot)*SLOT_W +: 7*PM_W];

endmodule
