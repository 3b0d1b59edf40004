// Shuffle-exchange network of the processing elements

module fec_shuffle #(
  parameter int PM_W = 12
) (
  input  logic                 clk,
  input  logic [1:0]           tile_index,
  input  logic                 turbo,
  input  logic                 alpha_init,
  input  logic [8*PM_W-1:0]    alpha_start,
  input  logic                 beta_init,
  input  logic                 beta_radix2,
  input  logic [8*PM_W-1:0]    beta_start,
  input  logic [16*PM_W-1:0]   metric,
  input  logic [16*PM_W-1:0]   metric_link,
  input  logic [4*PM_W-1:0]    link_h_in,
  input  logic [4*PM_W-1:0]    link_v_in,
  input  logic [4*PM_W-1:0]    link_d_in,
  input  logic [12*PM_W-1:0]   link_traffic,
  output logic [64*PM_W-1:0]   metric_in,
  output logic [8*PM_W-1:0]    alpha_metric,
  output logic [8*PM_W-1:0]    alpha_vector,
  output logic [8*PM_W-1:0]    beta_vector,
  output logic [8*PM_W-1:0]    beta_metric,
  output logic [4*PM_W-1:0]    link_h_out,
  output logic [4*PM_W-1:0]    link_v_out,
  output logic [4*PM_W-1:0]    link_d_out
);

  // Map turbo states to elements: alpha {k1, g, k0} in groups 0 and 1,
  // beta {g, k0, k1} in groups 2 and 3
  function automatic int alpha_element(input int s);
    return 4 * ((s / 2) % 2) + 2 * (s / 4) + s % 2;
  endfunction

  function automatic int beta_element(input int s);
    return 4 * (2 + s / 4) + 2 * (s % 2) + (s / 2) % 2;
  endfunction

  logic [4*PM_W-1:0] link_in [4];

  // Link 0 is the tile itself: group 0 feeds the tile's own butterflies
  assign link_in[0] = metric[4*PM_W-1:0];
  assign link_in[1] = link_h_in;
  assign link_in[2] = link_v_in;
  assign link_in[3] = link_d_in;

  // Link outputs: group l drives link l, or turbo traffic in turbo mode.
  // Each bit has its own copy of the mode, so that the select of its
  // multiplexer needs no buffer between the clock and the pin.
  logic [4*PM_W-1:0] link_turbo [1:3];
  logic [4*PM_W-1:0] link_out [1:3];

  always_ff @(posedge clk) begin
    for (int l = 1; l < 4; l++)
      link_turbo[l] <= {4*PM_W{turbo}};
  end

  always_comb begin
    for (int l = 1; l < 4; l++)
      for (int b = 0; b < 4*PM_W; b++)
        link_out[l][b] = link_turbo[l][b] ? link_traffic[(l-1)*4*PM_W + b] : metric_link[4*l*PM_W + b];
  end

  assign link_h_out = link_out[1];
  assign link_v_out = link_out[2];
  assign link_d_out = link_out[3];

  // Form the 8-state vectors of the two turbo engines
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      alpha_metric[s*PM_W +: PM_W] = metric[alpha_element(s)*PM_W +: PM_W];
      beta_metric[s*PM_W +: PM_W] = metric[beta_element(s)*PM_W +: PM_W];
      if (alpha_init)
        alpha_vector[s*PM_W +: PM_W] = alpha_start[s*PM_W +: PM_W];
      else
        alpha_vector[s*PM_W +: PM_W] = alpha_metric[s*PM_W +: PM_W];
      if (beta_init)
        beta_vector[s*PM_W +: PM_W] = beta_start[s*PM_W +: PM_W];
      else
        beta_vector[s*PM_W +: PM_W] = beta_metric[s*PM_W +: PM_W];
    end
  end

  // Feed every element its candidates in order
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar k = 0; k < 4; k++) begin : g_pe
      for (genvar x = 0; x < 4; x++) begin : g_cand
        localparam int ALPHA_STATE = 4 * (k / 2) + 2 * (g % 2) + k % 2;
        localparam int BETA_STATE = 4 * (g % 2) + 2 * (k % 2) + k / 2;
        localparam int ALPHA_SOURCE = 4 * (ALPHA_STATE % 2) + x;
        localparam int BETA_SOURCE = 2 * x + BETA_STATE / 4;
        localparam int RADIX2_SOURCE = 4 * (x % 2) + 2 * (BETA_STATE / 4) + (BETA_STATE / 2) % 2;

        logic [PM_W-1:0] from_link;
        logic [PM_W-1:0] local_value;

        // Predecessor x arrives on link x ^ T in slot T ^ g
        always_comb begin
          case (tile_index)
            2'd0:    from_link = link_in[x ^ 0][(0 ^ g)*PM_W +: PM_W];
            2'd1:    from_link = link_in[x ^ 1][(1 ^ g)*PM_W +: PM_W];
            2'd2:    from_link = link_in[x ^ 2][(2 ^ g)*PM_W +: PM_W];
            default: from_link = link_in[x ^ 3][(3 ^ g)*PM_W +: PM_W];
          endcase
        end

        if (g < 2) begin : g_alpha
          assign local_value = alpha_vector[ALPHA_SOURCE*PM_W +: PM_W];
        end else begin : g_beta
          if (x < 2) begin : g_pair
            assign local_value = beta_radix2 ? beta_vector[RADIX2_SOURCE*PM_W +: PM_W]
                                             : beta_vector[BETA_SOURCE*PM_W +: PM_W];
          end else begin : g_single
            assign local_value = beta_vector[BETA_SOURCE*PM_W +: PM_W];
          end
        end

        // Mode multiplexer in front of the adders
        assign metric_in[((4*g+k)*4+x)*PM_W +: PM_W] = turbo ? local_value : from_link;
      end
    end
  end

endmodule
