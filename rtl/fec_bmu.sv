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
  input  logic [16*(BM_W-1)-1:0] vit_tables,
  input  logic [4*VAL_W-1:0]    alpha_values,
  input  logic [4*VAL_W-1:0]    beta_values,
  output logic [64*BM_W-1:0]    branch
);

  localparam int STEP_W = BM_W - 1;

  typedef logic [STEP_W-1:0] step_t;

  logic [6:0] generator [3];

  assign generator[0] = poly[6:0];
  assign generator[1] = poly[13:7];
  assign generator[2] = poly[20:14];

  // Form one turbo step's metric for every label {p == 0, u == 0}
  function automatic void turbo_step(input logic [VAL_W-1:0] ls, input logic [VAL_W-1:0] lp,
                                     output step_t metric [8]);
    for (int c = 0; c < 8; c++) begin
      metric[c] = (c[0] ? STEP_W'($signed(ls)) : STEP_W'(0)) + (c[1] ? STEP_W'($signed(lp)) : STEP_W'(0));
    end
  endfunction

  step_t vit_first [8];
  step_t vit_second [8];
  step_t alpha_first [8];
  step_t alpha_second [8];
  step_t beta_first [8];
  step_t beta_second [8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      vit_first[c] = vit_tables[c*STEP_W +: STEP_W];
      vit_second[c] = vit_tables[(8+c)*STEP_W +: STEP_W];
    end
    turbo_step(alpha_values[0 +: VAL_W], alpha_values[VAL_W +: VAL_W], alpha_first);
    turbo_step(alpha_values[2*VAL_W +: VAL_W], alpha_values[3*VAL_W +: VAL_W], alpha_second);
    turbo_step(beta_values[0 +: VAL_W], beta_values[VAL_W +: VAL_W], beta_first);
    turbo_step(beta_values[2*VAL_W +: VAL_W], beta_values[3*VAL_W +: VAL_W], beta_second);
  end

  // Choose step tables by group half: the beta engine takes its second step first
  step_t table_one [2][8];
  step_t table_two [2][8];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      table_one[0][c] = turbo ? alpha_first[c] : vit_first[c];
      table_one[1][c] = turbo ? beta_second[c] : vit_first[c];
      table_two[0][c] = turbo ? alpha_second[c] : vit_init ? vit_first[c] : vit_second[c];
      table_two[1][c] = turbo ? beta_first[c] : vit_init ? vit_first[c] : vit_second[c];
    end
  end

  // Pick a table entry by a one-hot select; no select gives zero
  function automatic step_t pick(input step_t entries [8], input logic [7:0] select);
    pick = '0;
    for (int c = 0; c < 8; c++)
      pick |= entries[c] & {STEP_W{select[c]}};
  endfunction

  // Context one: group, k bit 0 and candidate. Context two: group, k and one candidate bit.
  step_t context_one [4][2][4];
  step_t context_two [4][4][2];

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar k0 = 0; k0 < 2; k0++) begin : g_one
      for (genvar x = 0; x < 4; x++) begin : g_cand
        localparam bit X0 = 1'(x % 2);
        localparam bit X1 = 1'(x / 2);
        localparam bit GB = 1'(g % 2);

        // Alpha state {k1, g, k0} and beta state {g, k0, k1}: these terms need no k1
        localparam bit ALPHA_U = GB ^ X1 ^ X0;
        localparam bit ALPHA_P = GB ^ 1'(k0) ^ X0;
        localparam bit BETA_U = X1 ^ GB ^ 1'(k0);
        localparam bit BETA_P = X1 ^ X0 ^ 1'(k0);
        localparam logic [2:0] TURBO_LABEL = (g < 2) ? {1'b0, !ALPHA_P, !ALPHA_U} : {1'b0, !BETA_P, !BETA_U};

        logic [6:0] encoder;
        logic [2:0] label;
        logic [7:0] select;

        assign encoder = {1'(k0), tile_index ^ 2'(g), tile_index, X1, X0};

        always_comb begin
          for (int j = 0; j < 3; j++)
            label[j] = forced_label ? X0 : ^(generator[j] & encoder);
          if (turbo)
            select = 8'(1) << TURBO_LABEL;
          else if (vit_init)
            select = '0;
          else
            select = 8'(1) << label;
        end

        assign context_one[g][k0][x] = pick(table_one[g / 2], select);
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_two
      for (genvar y = 0; y < 2; y++) begin : g_half
        localparam bit Y = 1'(y);
        localparam bit GB = 1'(g % 2);
        localparam bit K0 = 1'(k % 2);
        localparam bit K1 = 1'(k / 2);

        // Alpha step two with y = x bit 1, beta step one with y = x bit 0
        localparam bit ALPHA_U = K1 ^ K0 ^ Y;
        localparam bit ALPHA_P = K1 ^ GB ^ Y;
        localparam bit BETA_U = Y ^ K0 ^ K1;
        localparam bit BETA_P = Y ^ GB ^ K1;
        localparam logic [2:0] TURBO_LABEL = (g < 2) ? {1'b0, !ALPHA_P, !ALPHA_U} : {1'b0, !BETA_P, !BETA_U};

        logic [6:0] encoder;
        logic [2:0] label;
        logic [7:0] select;

        assign encoder = {2'(k), tile_index ^ 2'(g), tile_index, Y};

        // The initialization step loads states 0 and 32 of tile 0 through candidate 0
        always_comb begin
          for (int j = 0; j < 3; j++)
            label[j] = forced_label ? Y : ^(generator[j] & encoder);
          if (turbo)
            select = 8'(1) << TURBO_LABEL;
          else if (vit_init) begin
            select = '0;
            if (tile_index == 2'd0 && g == 0 && y == 0 && k % 2 == 0)
              select = 8'(1) << ((k == 2) ? {generator[2][6], generator[1][6], generator[0][6]} : 3'd0);
          end else
            select = 8'(1) << label;
        end

        assign context_two[g][k][y] = pick(table_two[g / 2], select);
      end
    end

    // Add both contexts into each candidate metric
    for (genvar k = 0; k < 4; k++) begin : g_pe
      for (genvar x = 0; x < 4; x++) begin : g_sum
        logic [BM_W-1:0] sum;
        logic            y;

        assign y = (turbo && g >= 2) ? 1'(x % 2) : 1'(x / 2);
        assign sum = BM_W'($signed(context_one[g][k % 2][x])) + BM_W'($signed(context_two[g][k][y]));

        always_ff @(posedge clk) begin
          if (enable)
            branch[((4*g+k)*4+x)*BM_W +: BM_W] <= sum;
        end
      end
    end
  end

endmodule
