// Decision unit

module fec_decision (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  tile_index,
  input  logic [31:0] decisions,
  input  logic        second,
  output logic [63:0] word
);

  logic [31:0] ordered;
  logic [31:0] earlier;
  logic [31:0] earliest;

  // Order by state: element k of group g holds logical group g ^ T
  always_comb begin
    for (int u = 0; u < 4; u++)
      for (int k = 0; k < 4; k++)
        ordered[2*(4*u+k) +: 2] = decisions[2*(4*(u ^ int'(tile_index))+k) +: 2];
  end

  // Keep two cycles, since the streams alternate
  always_ff @(posedge clk) begin
    if (enable) begin
      earlier <= ordered;
      earliest <= earlier;
    end
  end

  assign word = second ? {ordered, earliest} : {32'd0, ordered};

endmodule
