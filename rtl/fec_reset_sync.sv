// Reset synchronizer
module fec_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [4:0] held_n,
  output logic       sync_n,
  output logic [4:0] reset_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // sample the reset pin on two edges
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Bypass the synchronizer and the reset pipeline in test mode with cells
  // of their own, so that case analysis on test_mode cuts the reset pin from
  // the logic in functional mode.
  INVx1_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_sync (
    .A1(test_mode),
    .A2(rst_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y (sync_n)
  );

  for (genvar i = 0; i < 5; i++) begin : g_bypass
    AO22x1_ASAP7_75t_R u_bypass (
      .A1(test_mode),
      .A2(rst_n),
      .B1(test_mode_n),
      .B2(held_n[i]),
      .Y (reset_n[i])
    );
  end

endmodule
