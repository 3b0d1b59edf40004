// Survivor and turbo banks with their access schedule

module fec_tile_banks #(
  parameter int PM_W  = 12,
  parameter int Q_W   = PM_W - 6,
  parameter int E_W   = PM_W - 5,
  parameter int GS_W  = 2 * E_W + 2 * Q_W
) (
  input  logic                 clk,
  input  logic                 clk_turbo,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic                 gate_force,
  input  logic                 run,

  // Survivor words
  input  logic                 survivor_write,
  input  logic [1:0]           survivor_bank,
  input  logic [7:0]           survivor_addr,
  input  logic [63:0]          survivor_word,

  // Reads for the top
  input  logic                 tb_rd_en,
  input  logic                 tb_rd_kind,
  input  logic [9:0]           tb_rd_addr,
  output logic [63:0]          tb_data,

  // Turbo load
  input  logic [47:0]          symbols,
  input  logic                 load_write,
  input  logic                 load_read,
  input  logic                 load_tail,
  input  logic                 load_slot,
  input  logic                 load_bank,
  input  logic [7:0]           load_addr,
  input  logic [3:0]           load_tail_index,
  input  logic                 load_tail_blk,
  output logic [24*Q_W-1:0]    tail_symbols,

  // Forward reads
  input  logic                 fwd_read,
  input  logic                 fwd_read_odd,
  input  logic                 fwd_read_apriori,
  input  logic [7:0]           fwd_nat_addr,
  input  logic [7:0]           fwd_own_addr,
  input  logic                 fwd_sum_odd,
  input  logic                 fwd_sum_apriori,
  input  logic                 fwd_sum_half,
  input  logic [5:0]           fwd_route,
  input  logic                 fwd_collect,
  output logic [2*GS_W-1:0]    gammas,

  // Extrinsic values
  input  logic [5:0]           bwd_route,
  input  logic                 le_write,
  input  logic                 le_write_odd,
  input  logic                 le_write_final,
  input  logic [7:0]           le_write_addr,
  input  logic [8*E_W+7:0]     le_traffic,

  // Links
  input  logic [53:0]          edge_traffic,
  input  logic [4*PM_W-1:0]    link_h_in,
  input  logic [4*PM_W-1:0]    link_v_in,
  input  logic [4*PM_W-1:0]    link_d_in,
  output logic [12*PM_W-1:0]   link_traffic,

  output logic                 busy
);

  localparam int TRAFFIC_W = 4 * E_W + 2;

  // Quantize one turbo symbol
  function automatic logic [Q_W-1:0] quantize(input logic [7:0] symbol);
    logic signed [Q_W-1:0] shifted;
    logic signed [Q_W-1:0] low;
    shifted = Q_W'($signed(symbol) >>> (8 - Q_W));
    low = Q_W'(-(2 ** (Q_W - 1) - 1));
    quantize = (shifted < low) ? low : shifted;
  endfunction

  // Limit to the extrinsic width
  function automatic logic [E_W-1:0] saturate(input logic [E_W:0] value);
    logic signed [E_W:0] v;
    v = $signed(value);
    if (v > (2 ** (E_W - 1) - 1))
      saturate = E_W'(2 ** (E_W - 1) - 1);
    else if (v < -(2 ** (E_W - 1) - 1))
      saturate = E_W'(-(2 ** (E_W - 1) - 1));
    else
      saturate = E_W'(v);
  endfunction

  // Pipeline the reads of the top: register, access, select, output
  logic       rd_en_q;
  logic       rd_kind_q;
  logic [9:0] rd_addr_q;
  logic       rd_access;
  logic       rd_access_kind;
  logic [9:0] rd_access_addr;
  logic       rd_select;
  logic       rd_select_kind;
  logic [1:0] rd_select_bank;
  logic       rd_out;
  logic [63:0] rd_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_en_q <= 1'b0;
      rd_access <= 1'b0;
      rd_select <= 1'b0;
      rd_out <= 1'b0;
    end else begin
      rd_en_q <= tb_rd_en;
      if (run) begin
        rd_access <= rd_en_q;
        rd_select <= rd_access;
        rd_out <= rd_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_kind_q <= tb_rd_kind;
    rd_addr_q <= tb_rd_addr;
    if (run) begin
      rd_access_kind <= rd_kind_q;
      rd_access_addr <= rd_addr_q;
      rd_select_kind <= rd_access_kind;
      rd_select_bank <= rd_access_addr[9:8];
    end
  end

  // Request the banks
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata [4];
  logic [63:0] bank_rdata [4];
  logic [3*Q_W-1:0] load_fields;
  logic [3*Q_W-1:0] rmw_fields;
  logic [2*E_W+1:0] le_word;

  always_comb begin
    for (int j = 0; j < 3; j++)
      load_fields[j*Q_W +: Q_W] = quantize(symbols[8*j +: 8]);
  end

  // Keep the slot-1 fields for the write half of the read-modify-write
  always_ff @(posedge clk_turbo) begin
    if (run && load_read)
      rmw_fields <= load_fields;
  end

  // The schedule never puts two requests on one bank in a cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
      if (survivor_write && survivor_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = survivor_addr;
        bank_wdata[b] = survivor_word;
      end else if (b >= 2 && le_write && le_write_odd == (b == 3)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = le_write_addr;
        bank_wdata[b] = 64'(le_word);
      end else if (b < 2 && (load_write || load_read) && load_bank == (b == 1)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = load_write;
        bank_addr[b] = load_addr;
        if (load_slot)
          bank_wdata[b] = 64'({rmw_fields, bank_rdata[b][3*Q_W-1:0]});
        else
          bank_wdata[b] = 64'(load_fields);
      end else if (fwd_read && (b < 2 || fwd_read_apriori)) begin
        bank_ce[b] = b < 2 || fwd_read_odd == (b == 3);
        if (b == 0)
          bank_addr[b] = fwd_read_odd ? fwd_own_addr : fwd_nat_addr;
        else if (b == 1)
          bank_addr[b] = fwd_read_odd ? fwd_nat_addr : fwd_own_addr;
        else
          bank_addr[b] = fwd_nat_addr;
      end else if (rd_access && (rd_access_kind ? b >= 2 : rd_access_addr[9:8] == 2'(b))) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = rd_access_addr[7:0];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    fec_sram_256x64 u_bank (
      .clk        (clk),
      .rst_n      (reset_n),
      .test_mode  (test_mode),
      .gate_force (gate_force),
      .run        (run),
      .ce         (bank_ce[b]),
      .we         (bank_we[b]),
      .addr       (bank_addr[b]),
      .wdata      (bank_wdata[b]),
      .rdata      (bank_rdata[b])
    );
  end

  // Select the word or the four decisions, then drive the port
  always_ff @(posedge clk) begin
    if (run && rd_select) begin
      if (rd_select_kind)
        rd_word <= {60'd0, bank_rdata[3][2*E_W+1], bank_rdata[3][2*E_W],
                    bank_rdata[2][2*E_W+1], bank_rdata[2][2*E_W]};
      else
        rd_word <= bank_rdata[rd_select_bank];
    end
    if (run && rd_out)
      tb_data <= rd_word;
  end

  // Keep the tail symbols of both blocks
  logic [Q_W-1:0] tail [2][12];

  always_ff @(posedge clk_turbo) begin
    if (run && load_tail)
      tail[load_tail_blk][load_tail_index] <= load_fields[Q_W-1:0];
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 12; i++)
        tail_symbols[(12*b+i)*Q_W +: Q_W] = tail[b][i];
  end

  // Add systematic and a-priori values of both slots for every tile
  logic [63:0]      nat_word;
  logic [63:0]      own_word;
  logic [63:0]      ext_word;
  logic [8*E_W-1:0] ls_sent;
  logic [2*Q_W-1:0] lp_step;
  logic [2*Q_W-1:0] lp_earlier;

  assign nat_word = fwd_sum_odd ? bank_rdata[1] : bank_rdata[0];
  assign own_word = fwd_sum_odd ? bank_rdata[0] : bank_rdata[1];
  assign ext_word = fwd_sum_odd ? bank_rdata[3] : bank_rdata[2];

  // Keep a copy for the tile and one for each link, so that each drives a single pin
  always_ff @(posedge clk_turbo) begin
    if (run) begin
      for (int e = 0; e < 2; e++) begin
        logic [E_W-1:0] apriori;
        logic [E_W-1:0] ls;
        apriori = fwd_sum_apriori ? ext_word[e*E_W +: E_W] : '0;
        ls = saturate((E_W+1)'($signed(nat_word[3*e*Q_W +: Q_W])) + (E_W+1)'($signed(apriori)));
        for (int c = 0; c < 4; c++)
          ls_sent[(2*c+e)*E_W +: E_W] <= ls;
        lp_step[e*Q_W +: Q_W] <= own_word[(3*e+1+int'(fwd_sum_half))*Q_W +: Q_W];
      end
      lp_earlier <= lp_step;
    end
  end

  // Send the same traffic word on every link, with the edge values in the top 18 bits
  logic [TRAFFIC_W-1:0] traffic_in [4];

  for (genvar c = 1; c < 4; c++) begin : g_link_traffic
    assign link_traffic[(c-1)*4*PM_W +: 4*PM_W] = {edge_traffic[(c-1)*18 +: 18],
                                                   le_traffic[c*(2*E_W+2) +: 2*E_W+2],
                                                   ls_sent[c*2*E_W +: 2*E_W]};
  end

  assign traffic_in[0] = {le_traffic[2*E_W+1:0], ls_sent[2*E_W-1:0]};
  assign traffic_in[1] = TRAFFIC_W'(link_h_in);
  assign traffic_in[2] = TRAFFIC_W'(link_v_in);
  assign traffic_in[3] = TRAFFIC_W'(link_d_in);

  // Take the systematic values of the own sub-blocks from their natural tiles
  logic [2*E_W-1:0] ls_step;
  logic [2*E_W-1:0] ls_earlier;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [1:0] link;
      logic       slot;
      {link, slot} = fwd_route[3*e +: 3];
      ls_step[e*E_W +: E_W] = traffic_in[link][slot*E_W +: E_W];
    end
  end

  always_ff @(posedge clk_turbo) begin
    if (run)
      ls_earlier <= ls_step;
  end

  // Collect a radix-4 step at its cycle B: Ls and Lp of both trellis steps
  always_ff @(posedge clk_turbo) begin
    if (run && fwd_collect) begin
      for (int e = 0; e < 2; e++)
        gammas[e*GS_W +: GS_W] <= {lp_earlier[e*Q_W +: Q_W], ls_step[e*E_W +: E_W],
                                   lp_step[e*Q_W +: Q_W], ls_earlier[e*E_W +: E_W]};
    end
  end

  // Take the extrinsic values of the own natural sub-blocks, written two cycles later
  logic [2*E_W+1:0] le_received;
  logic [2*E_W+1:0] le_pending;

  always_ff @(posedge clk_turbo) begin
    if (run) begin
      for (int e = 0; e < 2; e++) begin
        logic [1:0] link;
        logic       slot;
        {link, slot} = bwd_route[3*e +: 3];
        le_received[e*E_W +: E_W] <= traffic_in[link][2*E_W + slot*E_W +: E_W];
        le_received[2*E_W + e] <= traffic_in[link][4*E_W + slot];
      end
      le_pending <= le_received;
    end
  end

  assign le_word = {le_pending[2*E_W+1:2*E_W] & {2{le_write_final}}, le_pending[2*E_W-1:0]};

  assign busy = rd_en_q || rd_access || rd_select || rd_out;

endmodule
