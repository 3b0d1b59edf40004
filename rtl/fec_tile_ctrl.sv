// Tile clocking, reset, configuration and Viterbi sequencing

module fec_tile_ctrl #(
  parameter int PM_W   = 12,
  parameter int STEP_W = PM_W - 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               ctl_idle,
  input  logic               ctl_run,
  input  logic [1:0]         cfg_mode,
  input  logic               cfg_logmap,
  input  logic [20:0]        cfg_poly,
  input  logic               cfg_label,
  input  logic               vit_valid,
  input  logic               vit_stream,
  input  logic [1:0]         vit_kind,
  input  logic               vit_last,
  input  logic [8:0]         vit_col,
  input  logic [47:0]        sym_data,
  input  logic               busy_units,
  output logic               clk_root,
  output logic               clk_turbo,
  output logic               reset_n,
  output logic               gate_force,
  output logic               run,
  output logic               turbo,
  output logic               logmap,
  output logic [20:0]        poly,
  output logic               forced_label,
  output logic [47:0]        symbols,
  output logic [16*STEP_W-1:0] vit_tables,
  output logic               bmu_vit_init,
  output logic               pe_vit_start,
  output logic               pe_vit_init,
  output logic               pe_b_vit_init,
  output logic               survivor_write,
  output logic [1:0]         survivor_bank,
  output logic [7:0]         survivor_addr,
  output logic               survivor_second,
  output logic               tile_busy
);

  localparam int Q_W = PM_W - 6;
  localparam int RESET_STRETCH = 8;

  logic       idle_q;
  logic [3:0] stretch;
  logic       busy;

  // Capture reset and the idle request on the ungated clock
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    idle_q <= ctl_idle;
  end

  // Hold every gate open during reset and for eight cycles after it
  always_ff @(posedge clk) begin
    if (!reset_n)
      stretch <= 4'(RESET_STRETCH);
    else if (stretch != 0)
      stretch <= stretch - 1'b1;
  end

  assign gate_force = !reset_n || stretch != 0;

  fec_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (!(idle_q && !busy) || gate_force),
    .test_mode (test_mode),
    .clk_gated (clk_root)
  );

  fec_clock_gate u_turbo_gate (
    .clk       (clk_root),
    .enable    (turbo || gate_force),
    .test_mode (test_mode),
    .clk_gated (clk_turbo)
  );

  // Register the ports
  logic [1:0] mode_q;
  logic       viterbi;
  logic       vit_valid_q;
  logic       vit_stream_q;
  logic [1:0] vit_kind_q;
  logic       vit_last_q;
  logic [8:0] vit_col_q;

  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      run <= 1'b0;
      mode_q <= 2'd0;
      vit_valid_q <= 1'b0;
    end else begin
      run <= ctl_run;
      mode_q <= cfg_mode;
      vit_valid_q <= vit_valid;
    end
  end

  always_ff @(posedge clk_root) begin
    logmap <= cfg_logmap;
    poly <= cfg_poly;
    forced_label <= cfg_label;
    vit_stream_q <= vit_stream;
    vit_kind_q <= vit_kind;
    vit_last_q <= vit_last;
    vit_col_q <= vit_col;
    symbols <= sym_data;
  end

  assign viterbi = mode_q == 2'd1;
  assign turbo = mode_q == 2'd2;

  // Quantize the symbols of both steps, absent polynomials give zero
  function automatic logic [STEP_W-1:0] quantize(input logic [7:0] symbol, input logic present);
    logic signed [Q_W-1:0] shifted;
    logic signed [Q_W-1:0] low;
    shifted = Q_W'($signed(symbol) >>> (8 - Q_W));
    low = Q_W'(-(2 ** (Q_W - 1) - 1));
    if (!present)
      quantize = '0;
    else if (shifted < low)
      quantize = STEP_W'(low);
    else
      quantize = STEP_W'(shifted);
  endfunction

  // Form one step's branch metric for each of the eight code words
  logic [STEP_W-1:0] q [6];
  logic [STEP_W-1:0] step_metric [16];

  always_comb begin
    for (int j = 0; j < 6; j++)
      q[j] = quantize(symbols[8*j +: 8], present[j]);
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 8; c++) begin
        step_metric[8*t+c] = '0;
        for (int j = 0; j < 3; j++) begin
          if (c[j])
            step_metric[8*t+c] -= q[3*t+j];
          else
            step_metric[8*t+c] += q[3*t+j];
        end
      end
    end
  end

  logic [5:0] present;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      present[j] = poly[7*j +: 7] != 7'd0;
      present[3+j] = present[j];
    end
  end

  // Pipeline the updates: step tables, branch metrics, stage A, stage B, survivor write
  logic       stage_valid [2:5];
  logic       stage_stream [2:5];
  logic [1:0] stage_kind [2:5];
  logic       stage_last [2:5];
  logic [8:0] stage_col [2:5];
  logic       stage_second [2:5];
  logic [1:0] pair_half;
  logic       second;
  logic       go;

  assign go = run && vit_valid_q && viterbi;

  // Track the position of each update in its survivor pair
  always_comb begin
    if (vit_kind_q == 2'd1)
      second = 1'b0;
    else
      second = pair_half[vit_stream_q];
  end

  always_ff @(posedge clk_root) begin
    if (!reset_n)
      pair_half <= 2'b00;
    else if (go) begin
      if (vit_kind_q == 2'd2 || vit_last_q)
        pair_half[vit_stream_q] <= 1'b0;
      else
        pair_half[vit_stream_q] <= ~second;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!reset_n) begin
      for (int i = 2; i <= 5; i++)
        stage_valid[i] <= 1'b0;
    end else if (run) begin
      stage_valid[2] <= go;
      for (int i = 3; i <= 5; i++)
        stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk_root) begin
    if (run) begin
      for (int c = 0; c < 16; c++)
        vit_tables[c*STEP_W +: STEP_W] <= step_metric[c];
      stage_stream[2] <= vit_stream_q;
      stage_kind[2] <= vit_kind_q;
      stage_last[2] <= vit_last_q;
      stage_col[2] <= vit_col_q;
      stage_second[2] <= second;
      bmu_vit_init <= vit_kind_q == 2'd2;
      for (int i = 3; i <= 5; i++) begin
        stage_stream[i] <= stage_stream[i-1];
        stage_kind[i] <= stage_kind[i-1];
        stage_last[i] <= stage_last[i-1];
        stage_col[i] <= stage_col[i-1];
        stage_second[i] <= stage_second[i-1];
      end
    end
  end

  // Load the start metrics in the cycle before a codeword's first update.
  // Odd codewords take step 0 alone from the step-a symbols.
  assign pe_vit_start = stage_valid[2] && stage_kind[2] != 2'd0;
  assign pe_vit_init = stage_kind[3] == 2'd2;
  assign pe_b_vit_init = stage_kind[4] == 2'd2;

  // Write the pair after its second update, or after a lone last update
  assign survivor_write = stage_valid[5] && stage_kind[5] != 2'd2 && (stage_second[5] || stage_last[5]);
  assign survivor_bank = {stage_stream[5], stage_col[5][0]};
  assign survivor_addr = stage_col[5][8:1];
  assign survivor_second = stage_second[5];

  // Report busy while any command is in flight
  assign busy = vit_valid_q || stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5] || busy_units;

  always_ff @(posedge clk_root) begin
    if (!reset_n)
      tile_busy <= 1'b0;
    else
      tile_busy <= busy;
  end

endmodule
