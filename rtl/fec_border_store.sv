// Border and edge store of the turbo recursions

module fec_border_store #(
  parameter int PM_W = 12
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              run,
  input  logic [1:0]        tile_index,

  // Borders of the backward recursion
  input  logic [8*PM_W-1:0] beta_metric,
  input  logic              write,
  input  logic              write_slot,
  input  logic [4:0]        write_index,
  input  logic              load,
  input  logic [4:0]        read_index,
  input  logic              start_floor,
  input  logic              start_border,
  output logic [8*PM_W-1:0] start_metric,

  // Sub-block edges
  input  logic              edge_clear,
  input  logic              edge_clear_blk,
  input  logic              edge_latch,
  input  logic [1:0]        edge_latch_entry,
  input  logic              border_edge,
  output logic [1:0]        edge_valid,
  input  logic              beta_send,
  input  logic [1:0]        beta_send_entry,
  input  logic [8*PM_W-1:0] alpha_metric,
  input  logic              alpha_keep,
  input  logic              alpha_send,
  input  logic [1:0]        alpha_edge_entry,
  input  logic              alpha_floor,
  input  logic [1:0]        alpha_start_entry,
  input  logic              alpha_start_slot,
  output logic [8*PM_W-1:0] alpha_start,

  // Spare link bits
  input  logic [17:0]       edge_h_in,
  input  logic [17:0]       edge_d_in,
  output logic [17:0]       edge_h_out,
  output logic [17:0]       edge_d_out
);

  localparam int ENTRIES = 32;
  localparam int VALUE_W = 6;
  localparam int VECTOR_W = 7 * VALUE_W;
  localparam int CHUNK_W = 3 * VALUE_W;

  localparam logic [PM_W-1:0] FLOOR = PM_W'(-(2 ** (PM_W - 4)));

  // Keep a quarter of m(s) - m(0) for states 1 to 7, within 31
  function automatic logic [VECTOR_W-1:0] pack(input logic [8*PM_W-1:0] values);
    for (int s = 1; s < 8; s++) begin
      logic signed [PM_W-1:0] difference;
      logic signed [PM_W-1:0] quarter;
      difference = $signed(values[s*PM_W +: PM_W] - values[PM_W-1:0]);
      quarter = difference >>> 2;
      if (quarter > 31)
        pack[(s-1)*VALUE_W +: VALUE_W] = 6'sd31;
      else if (quarter < -31)
        pack[(s-1)*VALUE_W +: VALUE_W] = -6'sd31;
      else
        pack[(s-1)*VALUE_W +: VALUE_W] = VALUE_W'(quarter);
    end
  endfunction

  function automatic logic [8*PM_W-1:0] restore(input logic [VECTOR_W-1:0] value);
    restore = '0;
    for (int s = 1; s < 8; s++)
      restore[s*PM_W +: PM_W] = PM_W'($signed(value[(s-1)*VALUE_W +: VALUE_W])) << 2;
  endfunction

  logic [VECTOR_W-1:0] beta_packed;
  logic [VECTOR_W-1:0] alpha_packed;

  assign beta_packed = pack(beta_metric);
  assign alpha_packed = pack(alpha_metric);

  // Entry 14 b + 7 c + n - 1 holds both slots of border n L. Entry 28 + 2 b + c holds
  // the end values of both slots, slot 0's from its own slot 1 and slot 1's from tile t + 1.
  logic [VECTOR_W-1:0] entry [ENTRIES][2];

  // Receive the chunks that the neighbours send
  logic [17:0] alpha_in;
  logic [17:0] beta_in;
  logic [2:0]  alpha_phase;
  logic [2:0]  beta_phase;
  logic [1:0]  alpha_phase_entry;
  logic [1:0]  beta_phase_entry;
  logic        alpha_receive;
  logic        beta_receive;

  // Take alpha chunks from tile t - 1 on link t ^ (t - 1), beta chunks from tile t + 1
  // on link t ^ (t + 1)
  assign alpha_in = tile_index[0] ? edge_h_in : edge_d_in;
  assign beta_in = tile_index[0] ? edge_d_in : edge_h_in;
  assign alpha_receive = tile_index != 2'd0;
  assign beta_receive = tile_index != 2'd3;

  always_ff @(posedge clk) begin
    if (run && write)
      entry[write_index][write_slot] <= beta_packed;
    for (int v = 0; v < 7; v++) begin
      if (run && beta_receive && beta_phase[v/3])
        entry[{3'b111, beta_phase_entry}][1][v*VALUE_W +: VALUE_W] <= beta_in[(v%3)*VALUE_W +: VALUE_W];
    end
  end

  // Keep a valid bit for each slot of the edge entries, indexed by block and constituent
  logic [1:0] beta_valid [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++)
        beta_valid[i] <= 2'b00;
    end else if (edge_clear) begin
      beta_valid[{edge_clear_blk, 1'b0}] <= 2'b00;
      beta_valid[{edge_clear_blk, 1'b1}] <= 2'b00;
    end else if (run) begin
      if (write && write_index[4:2] == 3'b111)
        beta_valid[write_index[1:0]][0] <= 1'b1;
      if (beta_receive && beta_phase[2])
        beta_valid[beta_phase_entry][1] <= 1'b1;
    end
  end

  // Latch the end values of the previous half-iteration at window 0's save, before they
  // are replaced
  logic [VECTOR_W-1:0] edge_value [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_valid <= 2'b00;
    end else if (run && edge_latch) begin
      edge_valid <= beta_valid[edge_latch_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (run && edge_latch) begin
      edge_value[0] <= entry[{3'b111, edge_latch_entry}][0];
      edge_value[1] <= entry[{3'b111, edge_latch_entry}][1];
    end
  end

  // Slot 0 enters the engine first, slot 1 a cycle later
  logic [VECTOR_W-1:0] stored;
  logic [VECTOR_W-1:0] stored_second;

  always_ff @(posedge clk) begin
    if (run) begin
      if (load && border_edge) begin
        stored <= edge_value[0];
        stored_second <= edge_value[1];
      end else if (load) begin
        stored <= entry[read_index][0];
        stored_second <= entry[read_index][1];
      end else begin
        stored <= stored_second;
      end
    end
  end

  // Form the start vector of the slot in the engine's stage A
  always_comb begin
    start_metric = '0;
    if (start_floor) begin
      for (int s = 1; s < 8; s++)
        start_metric[s*PM_W +: PM_W] = FLOOR;
    end else if (start_border) begin
      start_metric = restore(stored);
    end
  end

  // Keep alpha(W) for every block and constituent, as slot 1's start from the own slot 0
  // and slot 0's start from tile t - 1
  logic [VECTOR_W-1:0] alpha_entry [4][2];
  logic [1:0]          alpha_valid [4];

  always_ff @(posedge clk) begin
    if (run && alpha_keep)
      alpha_entry[alpha_edge_entry][1] <= alpha_packed;
    for (int v = 0; v < 7; v++) begin
      if (run && alpha_receive && alpha_phase[v/3])
        alpha_entry[alpha_phase_entry][0][v*VALUE_W +: VALUE_W] <= alpha_in[(v%3)*VALUE_W +: VALUE_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++)
        alpha_valid[i] <= 2'b00;
    end else if (edge_clear) begin
      alpha_valid[{edge_clear_blk, 1'b0}] <= 2'b00;
      alpha_valid[{edge_clear_blk, 1'b1}] <= 2'b00;
    end else if (run) begin
      if (alpha_keep)
        alpha_valid[alpha_edge_entry][1] <= 1'b1;
      if (alpha_receive && alpha_phase[2])
        alpha_valid[alpha_phase_entry][0] <= 1'b1;
    end
  end

  // Form the start vector of the alpha engine. Sub-block 0 starts from state 0.
  logic [VECTOR_W-1:0] alpha_value;
  logic                alpha_edge;

  assign alpha_value = alpha_entry[alpha_start_entry][alpha_start_slot];
  assign alpha_edge = alpha_valid[alpha_start_entry][alpha_start_slot];

  always_comb begin
    alpha_start = '0;
    if (alpha_floor) begin
      for (int s = 1; s < 8; s++)
        alpha_start[s*PM_W +: PM_W] = FLOOR;
    end else if (alpha_edge) begin
      alpha_start = restore(alpha_value);
    end
  end

  // Send a vector in three chunks of three states: the first from the packer, the
  // other two from a holding register
  logic [VECTOR_W-CHUNK_W-1:0] alpha_rest;
  logic [VECTOR_W-CHUNK_W-1:0] beta_rest;
  logic [17:0]                 alpha_chunk;
  logic [17:0]                 beta_chunk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alpha_phase <= 3'b000;
      beta_phase <= 3'b000;
    end else if (run) begin
      alpha_phase <= {alpha_phase[1:0], alpha_send};
      beta_phase <= {beta_phase[1:0], beta_send};
    end
  end

  always_ff @(posedge clk) begin
    if (run && alpha_send) begin
      alpha_rest <= alpha_packed[VECTOR_W-1:CHUNK_W];
      alpha_phase_entry <= alpha_edge_entry;
    end else if (run) begin
      alpha_rest <= alpha_rest >> CHUNK_W;
    end
    if (run && beta_send) begin
      beta_rest <= beta_packed[VECTOR_W-1:CHUNK_W];
      beta_phase_entry <= beta_send_entry;
    end else if (run) begin
      beta_rest <= beta_rest >> CHUNK_W;
    end
  end

  always_comb begin
    alpha_chunk = '0;
    beta_chunk = '0;
    if (alpha_send)
      alpha_chunk = alpha_packed[CHUNK_W-1:0];
    else if (alpha_phase[1:0] != 2'b00)
      alpha_chunk = alpha_rest[CHUNK_W-1:0];
    if (beta_send)
      beta_chunk = beta_packed[CHUNK_W-1:0];
    else if (beta_phase[1:0] != 2'b00)
      beta_chunk = beta_rest[CHUNK_W-1:0];
  end

  // Drive each link from its own register: alpha goes to t + 1 and beta to t - 1
  always_ff @(posedge clk) begin
    if (run) begin
      edge_h_out <= tile_index[0] ? beta_chunk : alpha_chunk;
      edge_d_out <= tile_index[0] ? alpha_chunk : beta_chunk;
    end
  end

endmodule
