// SRAM wrapper, 64 words of 256 bits, with read hold

module fec_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         gate_force,
  input  logic         run,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         access;
  logic         clk_sram;
  logic         fresh;
  logic [255:0] rd_out;
  logic [255:0] hold;

  assign access = run & ce;

  // Clock the macro only for an access
  fec_clock_gate u_gate (
    .clk       (clk),
    .enable    (access | gate_force),
    .test_mode (test_mode),
    .clk_gated (clk_sram)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we & access),
    .wd_in   (wdata),
    .clk     (clk_sram),
    .ce_in   (access)
  );

  // Mark the cycle in which the macro output holds a read
  always_ff @(posedge clk) begin
    if (!rst_n)
      fresh <= 1'b0;
    else
      fresh <= access && !we;
  end

  // Keep the last read across a stall, because the macro output is lost
  // once its chip enable has been low for an edge
  always_ff @(posedge clk) begin
    if (fresh)
      hold <= rd_out;
  end

  // Deliver the read from the hold register, a cycle after the macro
  assign rdata = hold;

endmodule
