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
  output logic        alpha_keep_first,
  output logic        alpha_keep_second,
  output logic        alpha_write,
  output logic [5:0]  alpha_write_addr,

  // Backward reads, engine and extrinsic sequencing
  output logic        bwd_read,
  output logic [5:0]  bwd_read_addr,
  output logic        bwd_word_capture,
  output logic        border_read,
  output logic [4:0]  border_read_index,
  output logic        beta_source_word,
  output logic        beta_source_tail,
  output logic        beta_tail_radix2,
  output logic        beta_tail_blk,
  output logic        beta_tail_half,
  output logic [1:0]  beta_start_mode,
  output logic        beta_slot,
  output logic        beta_radix2,
  output logic        beta_b_radix2,
  output logic        ext_valid,
  output logic        ext_slot,
  output logic        border_write,
  output logic        border_write_slot,
  output logic [4:0]  border_write_index,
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

  // Port registers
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

  // Load of one position or tail symbol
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

  assign load_read = load_go && !ld_tail_q && ld_slot_q;
  assign load_write = (load_go && !ld_tail_q && !ld_slot_q) || rmw_pending;
  assign load_slot = rmw_pending;
  assign load_bank = rmw_pending ? rmw_bank : ld_off_q[0];
  assign load_addr = rmw_pending ? rmw_addr : {ld_blk_q, ld_off_q[7:1]};

  // Sub-block routing over the links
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

  // Forward pipeline, stage n holds the command driven n cycles earlier
  typedef struct packed {
    logic       valid;
    logic       odd;
    logic       first;
    logic       half;
    logic       apriori;
    logic [5:0] route;
    logic [5:0] addr;
  } forward_t;

  forward_t fwd_command;
  forward_t fwd [2:8];

  always_comb begin
    fwd_command.valid = run && turbo && ta_valid_q;
    fwd_command.odd = ta_odd_q;
    fwd_command.first = ta_first_q;
    fwd_command.half = ta_half_q;
    fwd_command.apriori = ta_apriori_q;
    fwd_command.route = {route_forward(tile_index, 1'b1, ta_half_q, ta_perm_q),
                    route_forward(tile_index, 1'b0, ta_half_q, ta_perm_q)};
    fwd_command.addr = ta_addr_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 2; i <= 8; i++)
        fwd[i].valid <= 1'b0;
    end else if (run) begin
      fwd[2].valid <= fwd_command.valid;
      for (int i = 3; i <= 8; i++)
        fwd[i].valid <= fwd[i-1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      fwd[2].odd <= fwd_command.odd;
      fwd[2].first <= fwd_command.first;
      fwd[2].half <= fwd_command.half;
      fwd[2].apriori <= fwd_command.apriori;
      fwd[2].route <= fwd_command.route;
      fwd[2].addr <= fwd_command.addr;
      for (int i = 3; i <= 8; i++) begin
        fwd[i].odd <= fwd[i-1].odd;
        fwd[i].first <= fwd[i-1].first;
        fwd[i].half <= fwd[i-1].half;
        fwd[i].apriori <= fwd[i-1].apriori;
        fwd[i].route <= fwd[i-1].route;
        fwd[i].addr <= fwd[i-1].addr;
      end
    end
  end

  // Cycle A reads the natural offset of step 2j from bank 0, cycle B that of 2j + 1 from bank 1
  assign fwd_read = fwd_command.valid;
  assign fwd_read_odd = ta_odd_q;
  assign fwd_read_apriori = ta_apriori_q;
  assign fwd_nat_addr = {ta_blk_q, ta_nat_q};
  assign fwd_own_addr = {ta_blk_q, ta_own_q};

  assign fwd_sum_odd = fwd[2].odd;
  assign fwd_sum_apriori = fwd[2].apriori;
  assign fwd_sum_half = fwd[2].half;
  assign fwd_route = fwd[3].route;
  assign fwd_collect = fwd[3].valid && fwd[3].odd;

  // Slot 0 enters the alpha engine six cycles after cycle A, slot 1 a cycle later
  assign alpha_slot_bmu = fwd[5].odd;
  assign alpha_enable = fwd[6].valid;
  assign alpha_init = fwd[6].odd ? fwd[7].first : fwd[6].first;
  assign alpha_floor = tile_index == 2'd0 && !fwd[6].odd;
  assign alpha_keep_first = fwd[6].valid && !fwd[6].odd;
  assign alpha_keep_second = fwd[6].valid && fwd[6].odd;
  assign alpha_write = fwd[7].valid && fwd[7].odd;
  assign alpha_write_addr = fwd[8].addr;

  // Backward pipeline
  typedef struct packed {
    logic       valid;
    logic       odd;
    logic       blk;
    logic       half;
    logic [6:0] nat;
    logic [5:0] route;
    logic       start;
    logic [1:0] init;
    logic [4:0] border;
    logic       save;
    logic [4:0] save_idx;
    logic       tail;
    logic       final_half;
  } backward_t;

  backward_t bwd_command;
  backward_t bwd [2:12];

  always_comb begin
    bwd_command.valid = run && turbo && tx_valid_q;
    bwd_command.odd = tx_odd_q;
    bwd_command.blk = tx_blk_q;
    bwd_command.half = tx_half_q;
    bwd_command.nat = tx_nat_q;
    bwd_command.route = {route_backward(tile_index, 1'b1, tx_half_q, tx_perm_q),
                    route_backward(tile_index, 1'b0, tx_half_q, tx_perm_q)};
    bwd_command.start = tx_start_q;
    bwd_command.init = tx_init_q;
    bwd_command.border = tx_border_q;
    bwd_command.save = tx_save_q;
    bwd_command.save_idx = tx_save_idx_q;
    bwd_command.tail = tx_tail_q;
    bwd_command.final_half = tx_final_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 2; i <= 12; i++)
        bwd[i].valid <= 1'b0;
    end else if (run) begin
      bwd[2].valid <= bwd_command.valid;
      for (int i = 3; i <= 12; i++)
        bwd[i].valid <= bwd[i-1].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      bwd[2].odd <= bwd_command.odd;
      bwd[2].blk <= bwd_command.blk;
      bwd[2].half <= bwd_command.half;
      bwd[2].nat <= bwd_command.nat;
      bwd[2].route <= bwd_command.route;
      bwd[2].start <= bwd_command.start;
      bwd[2].init <= bwd_command.init;
      bwd[2].border <= bwd_command.border;
      bwd[2].save <= bwd_command.save;
      bwd[2].save_idx <= bwd_command.save_idx;
      bwd[2].tail <= bwd_command.tail;
      bwd[2].final_half <= bwd_command.final_half;
      for (int i = 3; i <= 12; i++) begin
        bwd[i].odd <= bwd[i-1].odd;
        bwd[i].blk <= bwd[i-1].blk;
        bwd[i].half <= bwd[i-1].half;
        bwd[i].nat <= bwd[i-1].nat;
        bwd[i].route <= bwd[i-1].route;
        bwd[i].start <= bwd[i-1].start;
        bwd[i].init <= bwd[i-1].init;
        bwd[i].border <= bwd[i-1].border;
        bwd[i].save <= bwd[i-1].save;
        bwd[i].save_idx <= bwd[i-1].save_idx;
        bwd[i].tail <= bwd[i-1].tail;
        bwd[i].final_half <= bwd[i-1].final_half;
      end
    end
  end

  // One alpha word a radix-4 step, read in cycle A
  assign bwd_read = bwd_command.valid && !bwd_command.odd && !bwd_command.tail;
  assign bwd_read_addr = tx_addr_q;
  assign bwd_word_capture = bwd[2].valid && !bwd[2].odd;

  // Start values, decided in cycle A for both slots
  logic [1:0] start_mode [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (!bwd[2].start)
        start_mode[e] = START_KEEP;
      else if (bwd[2].init == 2'd0)
        start_mode[e] = START_BORDER;
      else if (bwd[2].init != 2'd2)
        start_mode[e] = START_ZERO;
      else if (bwd[2].tail)
        start_mode[e] = START_FLOOR;
      else if (tile_index == 2'd3 && e == 1)
        start_mode[e] = START_KEEP;
      else
        start_mode[e] = START_ZERO;
    end
  end

  assign border_read = bwd[2].valid && !bwd[2].odd && bwd[2].start && bwd[2].init == 2'd0;
  assign border_read_index = bwd[2].border;

  logic [1:0] start_mode_q [2];

  always_ff @(posedge clk) begin
    if (run && bwd[2].valid && !bwd[2].odd) begin
      start_mode_q[0] <= start_mode[0];
      start_mode_q[1] <= start_mode[1];
    end
  end

  // Branch inputs of the beta engine: from the alpha word, or the tail symbols
  logic tail_first_step;

  assign tail_first_step = bwd[2].odd ? bwd[3].start : bwd[2].start;
  assign beta_source_word = bwd[2].odd;
  assign beta_source_tail = bwd[2].tail;
  assign beta_tail_radix2 = tail_first_step;
  assign beta_tail_blk = bwd[2].blk;
  assign beta_tail_half = bwd[2].half;

  // Slot 0 enters the beta engine three cycles after cycle A, slot 1 a cycle later
  assign beta_slot = bwd[3].odd;
  assign beta_start_mode = bwd[3].valid ? start_mode_q[bwd[3].odd] : START_KEEP;
  assign beta_radix2 = bwd[3].tail && (bwd[3].odd ? bwd[4].start : bwd[3].start);
  assign beta_b_radix2 = bwd[4].tail && (bwd[4].odd ? bwd[5].start : bwd[4].start);
  assign ext_valid = bwd[3].valid && !bwd[3].tail;
  assign ext_slot = bwd[3].odd;

  // Border value of the window start, two cycles after the step's stage A
  assign border_write = bwd[5].valid && (bwd[5].odd ? bwd[6].save : bwd[5].save);
  assign border_write_slot = bwd[5].odd;
  assign border_write_index = bwd[5].odd ? bwd[6].save_idx : bwd[5].save_idx;

  // Extrinsic values: select at stage 10, write bank 2 or 3 at stage 12
  assign bwd_route = bwd[10].route;
  assign le_write = bwd[12].valid && !bwd[12].tail;
  assign le_write_odd = bwd[12].odd;
  assign le_write_final = bwd[12].final_half;
  assign le_write_addr = {bwd[12].blk, bwd[12].nat};

  // Busy while a command is in flight
  always_comb begin
    busy = ld_valid_q || ta_valid_q || tx_valid_q || rmw_pending;
    for (int i = 2; i <= 8; i++)
      busy = busy || fwd[i].valid;
    for (int i = 2; i <= 12; i++)
      busy = busy || bwd[i].valid;
  end

endmodule
