// Clock gate wrapper

module fec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk),
    .GCLK (clk_gated)
  );

endmodule
