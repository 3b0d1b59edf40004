// Reset synchronizer
module fec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_n
);

  logic stage1;
  logic stage2;

  // sample the reset pin on two edges
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // bypass in test mode
  assign sync_n = test_mode ? rst_n : stage2;

endmodule
