// Branch-metric unit

module fec_bmu #(
  parameter int PM_W  = 12,
  parameter int VAL_W = PM_W - 5,
  parameter int BM_W  = PM_W - 3
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic [1:0]            tile_index,
  input  logic                  turbo,
  input  logic                  vit_init,
  input  logic                  forced_label,
  input  logic [20:0]           poly,
  input  logic [6*VAL_W-1:0]    vit_values,
  input  logic [6*VAL_W-1:0]    alpha_values,
  input  logic [6*VAL_W-1:0]    beta_values,
  output logic [64*BM_W-1:0]    branch
);

  // Signed term of one symbol or gamma input
  function automatic logic [BM_W-1:0] term(input logic [VAL_W-1:0] value, input logic use_value,
                                           input logic negate);
    logic [BM_W-1:0] wide;
    wide = BM_W'($signed(value));
    if (!use_value)
      term = '0;
    else if (negate)
      term = -wide;
    else
      term = wide;
  endfunction

  logic [6:0] generator [3];

  assign generator[0] = poly[6:0];
  assign generator[1] = poly[13:7];
  assign generator[2] = poly[20:14];

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_pe
      for (genvar x = 0; x < 4; x++) begin : g_cand
        logic [5:0]       state;
        logic [6:0]       first_reg;
        logic [6:0]       second_reg;
        logic [5:0]       use_term;
        logic [5:0]       negate;
        logic [6*VAL_W-1:0] values;
        logic [BM_W-1:0]  sum;

        // Terms of the turbo gamma: Ls when u = 0 and Lp when p = 0, for both steps
        localparam int S = 4 * (g % 2) + k;
        localparam bit S0 = 1'(S % 2);
        localparam bit S1 = 1'((S / 2) % 2);
        localparam bit S2 = 1'(S / 4);
        localparam bit X0 = 1'(x % 2);
        localparam bit X1 = 1'(x / 2);
        localparam bit U1 = (g < 2) ? (S1 ^ X1 ^ X0) : (X0 ^ S1 ^ S0);
        localparam bit P1 = (g < 2) ? (S1 ^ S0 ^ X0) : (X0 ^ S2 ^ S0);
        localparam bit U2 = (g < 2) ? (S2 ^ S0 ^ X1) : (X1 ^ S2 ^ S1);
        localparam bit P2 = (g < 2) ? (S2 ^ S1 ^ X1) : (X1 ^ X0 ^ S1);
        localparam logic [5:0] TURBO_TERMS = {1'b0, !P2, !U2, 1'b0, !P1, !U1};

        // Viterbi state of the element, and the encoder registers of both steps
        assign state = {2'(k), tile_index ^ 2'(g), tile_index};
        assign first_reg = {state[4:0], 2'(x)};
        assign second_reg = {state, X1};

        // Select the terms and their signs by mode
        always_comb begin
          use_term = 6'b111111;
          negate = '0;
          if (turbo) begin
            use_term = TURBO_TERMS;
          end else if (vit_init) begin
            use_term = '0;
            if (tile_index == 2'd0 && g == 0 && x == 0 && (k == 0 || k == 2))
              use_term = 6'b000111;
            for (int j = 0; j < 3; j++)
              negate[j] = (k == 2) & generator[j][6];
          end else begin
            for (int j = 0; j < 3; j++) begin
              negate[j] = forced_label ? X0 : ^(generator[j] & first_reg);
              negate[3+j] = forced_label ? X1 : ^(generator[j] & second_reg);
            end
          end
        end

        assign values = !turbo ? vit_values : (g < 2) ? alpha_values : beta_values;

        always_comb begin
          sum = '0;
          for (int j = 0; j < 6; j++)
            sum += term(values[j*VAL_W +: VAL_W], use_term[j], negate[j]);
        end

        always_ff @(posedge clk) begin
          if (enable)
            branch[((4*g+k)*4+x)*BM_W +: BM_W] <= sum;
        end
      end
    end
  end

endmodule
