// Turbo command sequencing inside the tile

module fec_tile_turbo_seq (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        run,
  input  logic        turbo,
  input  logic [1:0]  tile_index,

  input  logic        ld_valid,
  input  logic [1:0]  ld_tile,
  input  logic        ld_slot,
  input  logic        ld_blk,
  input  logic        ld_tail,
  input  logic [7:0]  ld_off,

  input  logic        ta_valid,
  input  logic        ta_odd,
  input  logic        ta_first,
  input  logic        ta_blk,
  input  logic        ta_half,
  input  logic        ta_apriori,
  input  logic [7:0]  ta_nat,
  input  logic [7:0]  ta_own,
  input  logic [23:0] ta_perm,
  input  logic [5:0]  ta_addr,

  input  logic        tx_valid,
  input  logic        tx_odd,
  input  logic        tx_blk,
  input  logic        tx_half,
  input  logic [7:0]  tx_nat,
  input  logic [23:0] tx_perm,
  input  logic [5:0]  tx_addr,
  input  logic        tx_start,
  input  logic [1:0]  tx_init,
  input  logic [4:0]  tx_border,
  input  logic        tx_save,
  input  logic [4:0]  tx_save_idx,
  input  logic        tx_tail,
  input  logic        tx_final,

  // Load
  output logic        load_write,
  output logic        load_read,
  output logic        load_tail,
  output logic        load_slot,
  output logic        load_bank,
  output logic [7:0]  load_addr,
  output logic [3:0]  load_tail_index,
  output logic        load_tail_blk,

  // Forward reads and gamma collection
  output logic        fwd_read,
  output logic        fwd_read_odd,
  output logic        fwd_read_apriori,
  output logic [7:0]  fwd_nat_addr,
  output logic [7:0]  fwd_own_addr,
  output logic        fwd_sum_odd,
  output logic        fwd_sum_apriori,
  output logic        fwd_sum_half,
  output logic [5:0]  fwd_route,
  output logic        fwd_collect,
  output logic        alpha_slot_bmu,
  output logic        alpha_enable,
  output logic        alpha_init,
  output logic        alpha_floor,
  output logic [1:0]  alpha_start_entry,
  output logic        alpha_start_slot,
  output logic        alpha_keep,
  output logic        alpha_send,
  output logic [1:0]  alpha_edge_entry,
  output logic        alpha_keep_first,
  output logic        alpha_keep_second,
  output logic        alpha_write,
  output logic [5:0]  alpha_write_addr,

  // Backward reads, engine and extrinsic sequencing
  output logic        bwd_read,
  output logic [5:0]  bwd_read_addr,
  output logic        bwd_word_capture,
  output logic        border_load,
  output logic [4:0]  border_read_index,
  output logic        beta_source_word,
  output logic        beta_source_tail,
  output logic        beta_tail_radix2,
  output logic        beta_tail_blk,
  output logic        beta_tail_half,
  output logic        beta_init,
  output logic        beta_floor,
  output logic        beta_border,
  output logic        beta_radix2,
  output logic        beta_b_radix2,
  output logic        ext_valid,
  output logic        ext_slot,
  output logic        border_write,
  output logic        border_write_slot,
  output logic [4:0]  border_write_index,
  output logic        border_edge,
  input  logic [1:0]  edge_valid,
  output logic        edge_latch,
  output logic [1:0]  edge_latch_entry,
  output logic        beta_send,
  output logic [1:0]  beta_send_entry,
  output logic        edge_clear,
  output logic        edge_clear_blk,
  output logic [5:0]  bwd_route,
  output logic        le_write,
  output logic        le_write_odd,
  output logic        le_write_final,
  output logic [7:0]  le_write_addr,

  output logic        busy
);

  // Start modes of the backward engine
  localparam logic [1:0] START_KEEP = 2'd0;
  localparam logic [1:0] START_ZERO = 2'd1;
  localparam logic [1:0] START_FLOOR = 2'd2;
  localparam logic [1:0] START_BORDER = 2'd3;

  // Register the ports
  logic        ld_valid_q;
  logic [1:0]  ld_tile_q;
  logic        ld_slot_q;
  logic        ld_blk_q;
  logic        ld_tail_q;
  logic [7:0]  ld_off_q;
  logic        ta_valid_q;
  logic        ta_odd_q;
  logic        ta_first_q;
  logic        ta_blk_q;
  logic        ta_half_q;
  logic        ta_apriori_q;
  logic [6:0]  ta_nat_q;
  logic [6:0]  ta_own_q;
  logic [23:0] ta_perm_q;
  logic [5:0]  ta_addr_q;
  logic        tx_valid_q;
  logic        tx_odd_q;
  logic        tx_blk_q;
  logic        tx_half_q;
  logic [6:0]  tx_nat_q;
  logic [23:0] tx_perm_q;
  logic [5:0]  tx_addr_q;
  logic        tx_start_q;
  logic [1:0]  tx_init_q;
  logic [4:0]  tx_border_q;
  logic        tx_save_q;
  logic [4:0]  tx_save_idx_q;
  logic        tx_tail_q;
  logic        tx_final_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_valid_q <= 1'b0;
      ta_valid_q <= 1'b0;
      tx_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      ta_valid_q <= ta_valid;
      tx_valid_q <= tx_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_tile_q <= ld_tile;
    ld_slot_q <= ld_slot;
    ld_blk_q <= ld_blk;
    ld_tail_q <= ld_tail;
    ld_off_q <= ld_off;
    ta_odd_q <= ta_odd;
    ta_first_q <= ta_first;
    ta_blk_q <= ta_blk;
    ta_half_q <= ta_half;
    ta_apriori_q <= ta_apriori;
    ta_nat_q <= ta_nat[7:1];
    ta_own_q <= ta_own[7:1];
    ta_perm_q <= ta_perm;
    ta_addr_q <= ta_addr;
    tx_odd_q <= tx_odd;
    tx_blk_q <= tx_blk;
    tx_half_q <= tx_half;
    tx_nat_q <= tx_nat[7:1];
    tx_perm_q <= tx_perm;
    tx_addr_q <= tx_addr;
    tx_start_q <= tx_start;
    tx_init_q <= tx_init;
    tx_border_q <= tx_border;
    tx_save_q <= tx_save;
    tx_save_idx_q <= tx_save_idx;
    tx_tail_q <= tx_tail;
    tx_final_q <= tx_final;
  end

  // Load one position or tail symbol
  logic load_go;
  logic rmw_pending;

  assign load_go = run && turbo && ld_valid_q && ld_tile_q == tile_index;
  assign load_tail = load_go && ld_tail_q;
  assign load_tail_index = ld_off_q[3:0];
  assign load_tail_blk = ld_blk_q;

  // Slot 1 reads the word first and writes it back in the next run cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      rmw_pending <= 1'b0;
    else if (run)
      rmw_pending <= load_go && !ld_tail_q && ld_slot_q;
  end

  logic       rmw_bank;
  logic [7:0] rmw_addr;

  always_ff @(posedge clk) begin
    if (run && load_go) begin
      rmw_bank <= ld_off_q[0];
      rmw_addr <= {ld_blk_q, ld_off_q[7:1]};
    end
  end

  // Clear a block's edge values at any load command of that block, in every tile
  assign edge_clear = run && turbo && ld_valid_q;
  assign edge_clear_blk = ld_blk_q;

  assign load_read = load_go && !ld_tail_q && ld_slot_q;
  assign load_write = (load_go && !ld_tail_q && !ld_slot_q) || rmw_pending;
  assign load_slot = rmw_pending;
  assign load_bank = rmw_pending ? rmw_bank : ld_off_q[0];
  assign load_addr = rmw_pending ? rmw_addr : {ld_blk_q, ld_off_q[7:1]};

  // Route sub-blocks over the links
  function automatic logic [2:0] route_forward(input logic [1:0] tile, input logic slot, input logic half,
                                               input logic [23:0] perm);
    logic [2:0] own;
    logic [2:0] source;
    own = {tile, slot};
    source = half ? perm[3*own +: 3] : own;
    route_forward = {source[2:1] ^ tile, source[0]};
  endfunction

  function automatic logic [2:0] route_backward(input logic [1:0] tile, input logic slot, input logic half,
                                                input logic [23:0] perm);
    logic [2:0] own;
    logic [2:0] source;
    own = {tile, slot};
    source = own;
    if (half) begin
      for (int s = 7; s >= 0; s--) begin
        if (perm[3*s +: 3] == own)
          source = 3'(s);
      end
    end
    route_backward = {source[2:1] ^ tile, source[0]};
  endfunction

  // Forward pipeline: index n holds the command driven n cycles earlier
  logic       fwd_valid [2:8];
  logic       fwd_odd [2:7];
  logic       fwd_first [2:7];
  logic [5:0] fwd_addr [2:8];
  logic [5:0] fwd_route_q [2:3];
  logic       fwd_blk;
  logic       fwd_half;
  logic       fwd_apriori;
  logic       fwd_go;

  assign fwd_go = run && turbo && ta_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 2; i <= 8; i++)
        fwd_valid[i] <= 1'b0;
    end else if (run) begin
      fwd_valid[2] <= fwd_go;
      for (int i = 3; i <= 8; i++)
        fwd_valid[i] <= fwd_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      fwd_odd[2] <= ta_odd_q;
      fwd_first[2] <= ta_first_q;
      fwd_addr[2] <= ta_addr_q;
      fwd_route_q[2] <= {route_forward(tile_index, 1'b1, ta_half_q, ta_perm_q),
                         route_forward(tile_index, 1'b0, ta_half_q, ta_perm_q)};
      fwd_blk <= ta_blk_q;
      fwd_half <= ta_half_q;
      fwd_apriori <= ta_apriori_q;
      for (int i = 3; i <= 7; i++) begin
        fwd_odd[i] <= fwd_odd[i-1];
        fwd_first[i] <= fwd_first[i-1];
      end
      for (int i = 3; i <= 8; i++)
        fwd_addr[i] <= fwd_addr[i-1];
      fwd_route_q[3] <= fwd_route_q[2];
    end
  end

  // Cycle A reads the natural offset of step 2j from bank 0, cycle B that of 2j + 1 from bank 1
  assign fwd_read = fwd_go;
  assign fwd_read_odd = ta_odd_q;
  assign fwd_read_apriori = ta_apriori_q;
  assign fwd_nat_addr = {ta_blk_q, ta_nat_q};
  assign fwd_own_addr = {ta_blk_q, ta_own_q};

  assign fwd_sum_odd = fwd_odd[2];
  assign fwd_sum_apriori = fwd_apriori;
  assign fwd_sum_half = fwd_half;
  assign fwd_route = fwd_route_q[3];
  assign fwd_collect = fwd_valid[3] && fwd_odd[3];

  // Slot 0 enters the alpha engine six cycles after cycle A, slot 1 a cycle later
  assign alpha_slot_bmu = fwd_odd[5];
  assign alpha_enable = fwd_valid[6];
  // Register the start of the alpha engine a cycle ahead, since it fans out to every input.
  // Index 2 holds a later command of the same half-iteration, so it gives the block and
  // constituent.
  always_ff @(posedge clk) begin
    if (run) begin
      alpha_init <= fwd_odd[5] ? fwd_first[6] : fwd_first[5];
      alpha_floor <= tile_index == 2'd0 && !fwd_odd[5];
      alpha_start_entry <= {fwd_blk, fwd_half};
      alpha_start_slot <= fwd_odd[5];
    end
  end

  // Take alpha(W) of the previous half-iteration as the next one starts. The alpha
  // engine still holds it, for slot 0 in the first cycle of the start and for slot 1
  // in the second.
  logic alpha_second;
  logic previous_valid;
  logic [1:0] previous_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alpha_keep <= 1'b0;
      alpha_second <= 1'b0;
    end else if (run) begin
      alpha_keep <= fwd_valid[5] && !fwd_odd[5] && fwd_first[5] && previous_valid;
      alpha_second <= fwd_valid[5] && fwd_odd[5] && fwd_first[6];
    end
  end

  // Track the block and constituent of the last half-iteration since the last load
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
    end else if (edge_clear) begin
      previous_valid <= 1'b0;
    end else if (run && alpha_second) begin
      previous_valid <= 1'b1;
      previous_entry <= {fwd_blk, fwd_half};
    end
  end

  assign alpha_send = alpha_second && previous_valid;
  assign alpha_edge_entry = previous_entry;

  assign alpha_keep_first = fwd_valid[6] && !fwd_odd[6];
  assign alpha_keep_second = fwd_valid[6] && fwd_odd[6];
  assign alpha_write = fwd_valid[7] && fwd_odd[7];
  assign alpha_write_addr = fwd_addr[8];

  // Backward pipeline: the engine fields up to index 7, the extrinsic fields up to 12
  logic       bwd_go;
  logic       bwd_valid [2:7];
  logic       bwd_odd [2:6];
  logic       bwd_start [2:6];
  logic       bwd_tail [2:5];
  logic       bwd_save [2:7];
  logic [4:0] bwd_save_idx [2:7];
  logic [1:0] bwd_init [2:3];
  logic [4:0] bwd_border [2:3];
  logic       bwd_blk [2:3];
  logic       bwd_half [2:3];
  logic       ext_go [2:12];
  logic       ext_odd [2:12];
  logic       ext_blk [2:12];
  logic [6:0] ext_nat [2:12];
  logic       ext_final [2:12];
  logic [5:0] ext_route [2:10];

  assign bwd_go = run && turbo && tx_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 2; i <= 7; i++)
        bwd_valid[i] <= 1'b0;
      for (int i = 2; i <= 12; i++)
        ext_go[i] <= 1'b0;
    end else if (run) begin
      bwd_valid[2] <= bwd_go;
      ext_go[2] <= bwd_go && !tx_tail_q;
      for (int i = 3; i <= 7; i++)
        bwd_valid[i] <= bwd_valid[i-1];
      for (int i = 3; i <= 12; i++)
        ext_go[i] <= ext_go[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      bwd_odd[2] <= tx_odd_q;
      bwd_start[2] <= tx_start_q;
      bwd_tail[2] <= tx_tail_q;
      bwd_save[2] <= tx_save_q;
      bwd_save_idx[2] <= tx_save_idx_q;
      bwd_init[2] <= tx_init_q;
      bwd_border[2] <= tx_border_q;
      bwd_blk[2] <= tx_blk_q;
      bwd_half[2] <= tx_half_q;
      bwd_init[3] <= bwd_init[2];
      bwd_border[3] <= bwd_border[2];
      bwd_blk[3] <= bwd_blk[2];
      bwd_half[3] <= bwd_half[2];
      for (int i = 3; i <= 6; i++) begin
        bwd_odd[i] <= bwd_odd[i-1];
        bwd_start[i] <= bwd_start[i-1];
      end
      for (int i = 3; i <= 5; i++)
        bwd_tail[i] <= bwd_tail[i-1];
      for (int i = 3; i <= 7; i++) begin
        bwd_save[i] <= bwd_save[i-1];
        bwd_save_idx[i] <= bwd_save_idx[i-1];
      end
      ext_odd[2] <= tx_odd_q;
      ext_blk[2] <= tx_blk_q;
      ext_nat[2] <= tx_nat_q;
      ext_final[2] <= tx_final_q;
      ext_route[2] <= {route_backward(tile_index, 1'b1, tx_half_q, tx_perm_q),
                       route_backward(tile_index, 1'b0, tx_half_q, tx_perm_q)};
      for (int i = 3; i <= 12; i++) begin
        ext_odd[i] <= ext_odd[i-1];
        ext_blk[i] <= ext_blk[i-1];
        ext_nat[i] <= ext_nat[i-1];
        ext_final[i] <= ext_final[i-1];
      end
      for (int i = 3; i <= 10; i++)
        ext_route[i] <= ext_route[i-1];
    end
  end

  // One alpha word a radix-4 step, read in cycle A and kept from the third cycle
  assign bwd_read = bwd_go && !tx_odd_q && !tx_tail_q;
  assign bwd_read_addr = tx_addr_q;
  assign bwd_word_capture = bwd_valid[3] && !bwd_odd[3];

  // Decide the start values of both slots in cycle A
  logic [1:0] start_mode [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (!bwd_start[3])
        start_mode[e] = START_KEEP;
      else if (bwd_init[3] == 2'd0)
        start_mode[e] = START_BORDER;
      else if (bwd_init[3] != 2'd2)
        start_mode[e] = START_ZERO;
      else if (bwd_tail[3])
        start_mode[e] = START_FLOOR;
      else if (tile_index == 2'd3 && e == 1)
        start_mode[e] = START_KEEP;
      else if (edge_valid[e])
        start_mode[e] = START_BORDER;
      else
        start_mode[e] = START_ZERO;
    end
  end

  // Cycle A loads both slots' border values, cycle B moves slot 1's forward.
  // The last window starts from the edge values latched at window 0's save.
  assign border_load = !bwd_odd[3];
  assign border_read_index = bwd_border[3];
  assign border_edge = bwd_init[3] == 2'd2 && !bwd_tail[3];

  // Latch the edge values of the previous half-iteration before window 0 replaces them
  assign edge_latch = bwd_valid[3] && !bwd_odd[3] && bwd_save[3] && bwd_save_idx[3][4:2] == 3'b111;
  assign edge_latch_entry = bwd_save_idx[3][1:0];

  logic [1:0] second_mode;
  logic [1:0] next_mode;

  always_ff @(posedge clk) begin
    if (run && bwd_valid[3] && !bwd_odd[3])
      second_mode <= start_mode[1];
  end

  // Register the start of the slot that enters the beta engine next
  always_comb begin
    if (!bwd_valid[3])
      next_mode = START_KEEP;
    else if (bwd_odd[3])
      next_mode = second_mode;
    else
      next_mode = start_mode[0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beta_init <= 1'b0;
      beta_floor <= 1'b0;
      beta_border <= 1'b0;
      beta_radix2 <= 1'b0;
    end else if (run) begin
      beta_init <= next_mode != START_KEEP;
      beta_floor <= next_mode == START_FLOOR;
      beta_border <= next_mode == START_BORDER;
      beta_radix2 <= bwd_valid[3] && bwd_tail[3] && (bwd_odd[3] ? bwd_start[4] : bwd_start[3]);
    end
  end

  // Take the beta engine's branch inputs from the alpha word or the tail symbols
  assign beta_source_word = bwd_odd[3];
  assign beta_source_tail = bwd_tail[3];
  assign beta_tail_radix2 = bwd_odd[3] ? bwd_start[4] : bwd_start[3];
  assign beta_tail_blk = bwd_blk[3];
  assign beta_tail_half = bwd_half[3];

  // Slot 0 enters the beta engine four cycles after cycle A, slot 1 a cycle later
  assign beta_b_radix2 = bwd_tail[5] && (bwd_odd[5] ? bwd_start[6] : bwd_start[5]);
  assign ext_valid = ext_go[4];
  assign ext_slot = ext_odd[4];

  // Store the border value two cycles after the step's stage A. At an edge entry
  // beta(0) of slot 1 is the end value of slot 0, and that of slot 0 goes to tile t - 1.
  logic       save_now;
  logic [4:0] save_index;
  logic       save_edge;

  assign save_now = bwd_valid[6] && (bwd_odd[6] ? bwd_save[7] : bwd_save[6]);
  assign save_index = bwd_odd[6] ? bwd_save_idx[7] : bwd_save_idx[6];
  assign save_edge = save_index[4:2] == 3'b111;

  assign border_write = save_now && (bwd_odd[6] || !save_edge);
  assign border_write_slot = bwd_odd[6] && !save_edge;
  assign border_write_index = save_index;
  assign beta_send = save_now && save_edge && !bwd_odd[6];
  assign beta_send_entry = save_index[1:0];

  // Select extrinsic values at index 10 and write bank 2 or 3 at index 12
  assign bwd_route = ext_route[10];
  assign le_write = ext_go[12];
  assign le_write_odd = ext_odd[12];
  assign le_write_final = ext_final[12];
  assign le_write_addr = {ext_blk[12], ext_nat[12]};

  // Report busy while a command is in flight
  always_comb begin
    busy = ld_valid_q || ta_valid_q || tx_valid_q || rmw_pending;
    for (int i = 2; i <= 8; i++)
      busy = busy || fwd_valid[i];
    for (int i = 2; i <= 7; i++)
      busy = busy || bwd_valid[i];
    for (int i = 2; i <= 12; i++)
      busy = busy || ext_go[i];
  end

endmodule
