// Trellis-decoder partition

module fec_tile #(
  parameter int PM_W = 10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        tile_index,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out,

  input  logic [4*PM_W-1:0] link_h_in,
  input  logic [4*PM_W-1:0] link_v_in,
  input  logic [4*PM_W-1:0] link_d_in,
  output logic [4*PM_W-1:0] link_h_out,
  output logic [4*PM_W-1:0] link_v_out,
  output logic [4*PM_W-1:0] link_d_out,

  input  logic [1:0]        cfg_mode,
  input  logic              cfg_logmap,
  input  logic [20:0]       cfg_poly,
  input  logic              cfg_label,
  input  logic              ctl_run,
  input  logic              ctl_idle,

  input  logic              vit_valid,
  input  logic              vit_stream,
  input  logic [1:0]        vit_kind,
  input  logic              vit_last,
  input  logic [8:0]        vit_col,
  input  logic [47:0]       sym_data,

  input  logic              ld_valid,
  input  logic [1:0]        ld_tile,
  input  logic              ld_slot,
  input  logic              ld_blk,
  input  logic              ld_tail,
  input  logic [7:0]        ld_off,

  input  logic              ta_valid,
  input  logic              ta_odd,
  input  logic              ta_first,
  input  logic              ta_blk,
  input  logic              ta_half,
  input  logic              ta_apriori,
  input  logic [7:0]        ta_nat,
  input  logic [7:0]        ta_own,
  input  logic [23:0]       ta_perm,
  input  logic [5:0]        ta_addr,

  input  logic              tx_valid,
  input  logic              tx_odd,
  input  logic              tx_blk,
  input  logic              tx_half,
  input  logic [7:0]        tx_nat,
  input  logic [23:0]       tx_perm,
  input  logic [5:0]        tx_addr,
  input  logic              tx_start,
  input  logic [1:0]        tx_init,
  input  logic [4:0]        tx_border,
  input  logic              tx_save,
  input  logic [4:0]        tx_save_idx,
  input  logic              tx_tail,
  input  logic              tx_final,

  input  logic              tb_rd_en,
  input  logic              tb_rd_kind,
  input  logic [9:0]        tb_rd_addr,
  output logic [63:0]       tb_data,
  output logic              tile_busy
);

  localparam int Q_W   = PM_W - 6;
  localparam int E_W   = PM_W - 5;
  localparam int VAL_W = PM_W - 5;
  localparam int BM_W  = PM_W - 3;
  localparam int GS_W  = 2 * E_W + 2 * Q_W;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Register the tile index like every other input, since it is timed as a port
  logic [1:0] tile;

  always_ff @(posedge clk) begin
    tile <= tile_index;
  end

  // Clocking, reset, configuration and Viterbi sequencing
  logic               clk_root;
  logic               clk_turbo;
  logic               reset_n;
  logic               gate_force;
  logic               run;
  logic               turbo;
  logic               logmap;
  logic [20:0]        poly;
  logic               forced_label;
  logic [47:0]        symbols;
  logic [16*(BM_W-1)-1:0] vit_tables;
  logic               bmu_vit_init;
  logic               pe_vit_start;
  logic               pe_vit_init;
  logic               pe_b_vit_init;
  logic               survivor_write;
  logic [1:0]         survivor_bank;
  logic [7:0]         survivor_addr;
  logic               survivor_second;
  logic               busy_units;

  fec_tile_ctrl #(
    .PM_W (PM_W)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ctl_idle        (ctl_idle),
    .ctl_run         (ctl_run),
    .cfg_mode        (cfg_mode),
    .cfg_logmap      (cfg_logmap),
    .cfg_poly        (cfg_poly),
    .cfg_label       (cfg_label),
    .vit_valid       (vit_valid),
    .vit_stream      (vit_stream),
    .vit_kind        (vit_kind),
    .vit_last        (vit_last),
    .vit_col         (vit_col),
    .sym_data        (sym_data),
    .busy_units      (busy_units),
    .clk_root        (clk_root),
    .clk_turbo       (clk_turbo),
    .reset_n         (reset_n),
    .gate_force      (gate_force),
    .run             (run),
    .turbo           (turbo),
    .logmap          (logmap),
    .poly            (poly),
    .forced_label    (forced_label),
    .symbols         (symbols),
    .vit_tables      (vit_tables),
    .bmu_vit_init    (bmu_vit_init),
    .pe_vit_start    (pe_vit_start),
    .pe_vit_init     (pe_vit_init),
    .pe_b_vit_init   (pe_b_vit_init),
    .survivor_write  (survivor_write),
    .survivor_bank   (survivor_bank),
    .survivor_addr   (survivor_addr),
    .survivor_second (survivor_second),
    .tile_busy       (tile_busy)
  );

  // Turbo sequencing
  logic       load_write;
  logic       load_read;
  logic       load_tail;
  logic       load_slot;
  logic       load_bank;
  logic [7:0] load_addr;
  logic [3:0] load_tail_index;
  logic       load_tail_blk;
  logic       fwd_read;
  logic       fwd_read_odd;
  logic       fwd_read_apriori;
  logic [7:0] fwd_nat_addr;
  logic [7:0] fwd_own_addr;
  logic       fwd_sum_odd;
  logic       fwd_sum_apriori;
  logic       fwd_sum_half;
  logic [5:0] fwd_route;
  logic       fwd_collect;
  logic       alpha_slot_bmu;
  logic       alpha_enable;
  logic       alpha_init;
  logic       alpha_floor;
  logic [1:0] alpha_start_entry;
  logic       alpha_start_slot;
  logic       alpha_keep;
  logic       alpha_send;
  logic [1:0] alpha_edge_entry;
  logic       alpha_keep_first;
  logic       alpha_keep_second;
  logic       alpha_write;
  logic [5:0] alpha_write_addr;
  logic       bwd_read;
  logic [5:0] bwd_read_addr;
  logic       bwd_word_capture;
  logic       border_load;
  logic [4:0] border_read_index;
  logic       beta_source_word;
  logic       beta_source_tail;
  logic       beta_tail_radix2;
  logic       beta_tail_blk;
  logic       beta_tail_half;
  logic       beta_init;
  logic       beta_floor;
  logic       beta_border;
  logic       beta_radix2;
  logic       beta_b_radix2;
  logic       ext_valid;
  logic       ext_slot;
  logic       border_write;
  logic       border_write_slot;
  logic [4:0] border_write_index;
  logic       border_edge;
  logic [1:0] edge_valid;
  logic       edge_latch;
  logic [1:0] edge_latch_entry;
  logic       beta_send;
  logic [1:0] beta_send_entry;
  logic       edge_clear;
  logic       edge_clear_blk;
  logic [5:0] bwd_route;
  logic       le_write;
  logic       le_write_odd;
  logic       le_write_final;
  logic [7:0] le_write_addr;
  logic       busy_sequence;

  fec_tile_turbo_seq u_turbo_seq (
    .clk                (clk_turbo),
    .reset_n            (reset_n),
    .run                (run),
    .turbo              (turbo),
    .tile_index         (tile),
    .ld_valid           (ld_valid),
    .ld_tile            (ld_tile),
    .ld_slot            (ld_slot),
    .ld_blk             (ld_blk),
    .ld_tail            (ld_tail),
    .ld_off             (ld_off),
    .ta_valid           (ta_valid),
    .ta_odd             (ta_odd),
    .ta_first           (ta_first),
    .ta_blk             (ta_blk),
    .ta_half            (ta_half),
    .ta_apriori         (ta_apriori),
    .ta_nat             (ta_nat),
    .ta_own             (ta_own),
    .ta_perm            (ta_perm),
    .ta_addr            (ta_addr),
    .tx_valid           (tx_valid),
    .tx_odd             (tx_odd),
    .tx_blk             (tx_blk),
    .tx_half            (tx_half),
    .tx_nat             (tx_nat),
    .tx_perm            (tx_perm),
    .tx_addr            (tx_addr),
    .tx_start           (tx_start),
    .tx_init            (tx_init),
    .tx_border          (tx_border),
    .tx_save            (tx_save),
    .tx_save_idx        (tx_save_idx),
    .tx_tail            (tx_tail),
    .tx_final           (tx_final),
    .load_write         (load_write),
    .load_read          (load_read),
    .load_tail          (load_tail),
    .load_slot          (load_slot),
    .load_bank          (load_bank),
    .load_addr          (load_addr),
    .load_tail_index    (load_tail_index),
    .load_tail_blk      (load_tail_blk),
    .fwd_read           (fwd_read),
    .fwd_read_odd       (fwd_read_odd),
    .fwd_read_apriori   (fwd_read_apriori),
    .fwd_nat_addr       (fwd_nat_addr),
    .fwd_own_addr       (fwd_own_addr),
    .fwd_sum_odd        (fwd_sum_odd),
    .fwd_sum_apriori    (fwd_sum_apriori),
    .fwd_sum_half       (fwd_sum_half),
    .fwd_route          (fwd_route),
    .fwd_collect        (fwd_collect),
    .alpha_slot_bmu     (alpha_slot_bmu),
    .alpha_enable       (alpha_enable),
    .alpha_init         (alpha_init),
    .alpha_floor        (alpha_floor),
    .alpha_start_entry  (alpha_start_entry),
    .alpha_start_slot   (alpha_start_slot),
    .alpha_keep         (alpha_keep),
    .alpha_send         (alpha_send),
    .alpha_edge_entry   (alpha_edge_entry),
    .alpha_keep_first   (alpha_keep_first),
    .alpha_keep_second  (alpha_keep_second),
    .alpha_write        (alpha_write),
    .alpha_write_addr   (alpha_write_addr),
    .bwd_read           (bwd_read),
    .bwd_read_addr      (bwd_read_addr),
    .bwd_word_capture   (bwd_word_capture),
    .border_load        (border_load),
    .border_read_index  (border_read_index),
    .beta_source_word   (beta_source_word),
    .beta_source_tail   (beta_source_tail),
    .beta_tail_radix2   (beta_tail_radix2),
    .beta_tail_blk      (beta_tail_blk),
    .beta_tail_half     (beta_tail_half),
    .beta_init          (beta_init),
    .beta_floor         (beta_floor),
    .beta_border        (beta_border),
    .beta_radix2        (beta_radix2),
    .beta_b_radix2      (beta_b_radix2),
    .ext_valid          (ext_valid),
    .ext_slot           (ext_slot),
    .border_write       (border_write),
    .border_write_slot  (border_write_slot),
    .border_write_index (border_write_index),
    .border_edge        (border_edge),
    .edge_valid         (edge_valid),
    .edge_latch         (edge_latch),
    .edge_latch_entry   (edge_latch_entry),
    .beta_send          (beta_send),
    .beta_send_entry    (beta_send_entry),
    .edge_clear         (edge_clear),
    .edge_clear_blk     (edge_clear_blk),
    .bwd_route          (bwd_route),
    .le_write           (le_write),
    .le_write_odd       (le_write_odd),
    .le_write_final     (le_write_final),
    .le_write_addr      (le_write_addr),
    .busy               (busy_sequence)
  );

  // Processing elements, group g drives link g
  logic [16*PM_W-1:0]  metric;
  logic [16*PM_W-1:0]  metric_link;
  logic [32-1:0]       decisions;
  logic [64*PM_W-1:0]  metric_in;
  logic [64*BM_W-1:0]  branch;
  logic [8*PM_W-1:0]   alpha_metric;
  logic [8*PM_W-1:0]   alpha_start;
  logic [8*PM_W-1:0]   alpha_vector;
  logic [8*PM_W-1:0]   beta_vector;
  logic [8*PM_W-1:0]   beta_metric;
  logic [8*PM_W-1:0]   beta_start;
  logic [12*PM_W-1:0]  link_traffic;
  logic                correct;

  assign correct = turbo && logmap;

  localparam logic [PM_W-1:0] FLOOR = PM_W'(-(2 ** (PM_W - 4)));

  for (genvar i = 0; i < 16; i++) begin : g_pe
    logic            enable;
    logic            radix2;
    logic            state_zero;
    logic            live;

    // State 0 starts at 0 and every other state at the floor. In the initialization
    // step states 0 and 32 take candidate 0 and all others candidate 1, whose
    // predecessor is never state 0.
    assign state_zero = tile == 2'd0 && i == 0;
    assign live = tile == 2'd0 && (i == 0 || i == 2);

    // The alpha engine holds its metrics through idle forward cycles
    if (i < 8) begin : g_alpha
      assign enable = run && (!turbo || alpha_enable);
      assign radix2 = 1'b0;
    end else begin : g_beta
      assign enable = run;
      assign radix2 = turbo && beta_b_radix2;
    end

    fec_pe #(
      .PM_W      (PM_W),
      .LINK_COPY (i >= 4)
    ) u_pe (
      .clk           (clk_root),
      .enable        (enable),
      .metric_in     (metric_in[4*i*PM_W +: 4*PM_W]),
      .branch_in     (branch[4*i*BM_W +: 4*BM_W]),
      .start_metric  (state_zero ? '0 : FLOOR),
      .a_correct     (correct),
      .a_force       (!turbo && pe_vit_init),
      .a_force_pick  (!live),
      .b_correct     (correct),
      .b_force       (!turbo && pe_b_vit_init),
      .b_radix2      (radix2),
      .b_start       (!turbo && pe_vit_start),
      .metric        (metric[i*PM_W +: PM_W]),
      .metric_link   (metric_link[i*PM_W +: PM_W]),
      .decision      (decisions[2*i +: 2])
    );
  end

  // Shuffle-exchange network and link outputs
  fec_shuffle #(
    .PM_W (PM_W)
  ) u_shuffle (
    .clk          (clk_root),
    .tile_index   (tile),
    .turbo        (turbo),
    .alpha_init   (alpha_init),
    .alpha_start  (alpha_start),
    .beta_init    (beta_init),
    .beta_radix2  (beta_radix2),
    .beta_start   (beta_start),
    .metric       (metric),
    .metric_link  (metric_link),
    .link_h_in    (link_h_in),
    .link_v_in    (link_v_in),
    .link_d_in    (link_d_in),
    .link_traffic (link_traffic),
    .metric_in    (metric_in),
    .alpha_metric (alpha_metric),
    .alpha_vector (alpha_vector),
    .beta_vector  (beta_vector),
    .beta_metric  (beta_metric),
    .link_h_out   (link_h_out),
    .link_v_out   (link_v_out),
    .link_d_out   (link_d_out)
  );

  // Branch metrics and gamma values
  logic [4*VAL_W-1:0] alpha_values;
  logic [4*VAL_W-1:0] beta_values;

  fec_bmu #(
    .PM_W (PM_W)
  ) u_bmu (
    .clk          (clk_root),
    .enable       (run),
    .tile_index   (tile),
    .turbo        (turbo),
    .vit_init     (bmu_vit_init),
    .forced_label (forced_label),
    .poly         (poly),
    .vit_tables   (vit_tables),
    .alpha_values (alpha_values),
    .beta_values  (beta_values),
    .branch       (branch)
  );

  // Survivor words
  logic [63:0] survivor_word;

  fec_decision u_decision (
    .clk        (clk_root),
    .enable     (run),
    .tile_index (tile),
    .decisions  (decisions),
    .second     (survivor_second),
    .word       (survivor_word)
  );

  // Banks, loading, link traffic and the read port
  logic [24*Q_W-1:0] tail_symbols;
  logic [2*GS_W-1:0] gammas;
  logic [8*E_W+7:0]  le_traffic;
  logic [17:0]       edge_h_out;
  logic [17:0]       edge_d_out;
  logic              busy_banks;

  fec_tile_banks #(
    .PM_W (PM_W)
  ) u_banks (
    .clk              (clk_root),
    .clk_turbo        (clk_turbo),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .gate_force       (gate_force),
    .run              (run),
    .survivor_write   (survivor_write),
    .survivor_bank    (survivor_bank),
    .survivor_addr    (survivor_addr),
    .survivor_word    (survivor_word),
    .tb_rd_en         (tb_rd_en),
    .tb_rd_kind       (tb_rd_kind),
    .tb_rd_addr       (tb_rd_addr),
    .tb_data          (tb_data),
    .symbols          (symbols),
    .load_write       (load_write),
    .load_read        (load_read),
    .load_tail        (load_tail),
    .load_slot        (load_slot),
    .load_bank        (load_bank),
    .load_addr        (load_addr),
    .load_tail_index  (load_tail_index),
    .load_tail_blk    (load_tail_blk),
    .tail_symbols     (tail_symbols),
    .fwd_read         (fwd_read),
    .fwd_read_odd     (fwd_read_odd),
    .fwd_read_apriori (fwd_read_apriori),
    .fwd_nat_addr     (fwd_nat_addr),
    .fwd_own_addr     (fwd_own_addr),
    .fwd_sum_odd      (fwd_sum_odd),
    .fwd_sum_apriori  (fwd_sum_apriori),
    .fwd_sum_half     (fwd_sum_half),
    .fwd_route        (fwd_route),
    .fwd_collect      (fwd_collect),
    .gammas           (gammas),
    .bwd_route        (bwd_route),
    .le_write         (le_write),
    .le_write_odd     (le_write_odd),
    .le_write_final   (le_write_final),
    .le_write_addr    (le_write_addr),
    .le_traffic       (le_traffic),
    .edge_traffic     ({edge_d_out, 18'd0, edge_h_out}),
    .link_h_in        (link_h_in),
    .link_v_in        (link_v_in),
    .link_d_in        (link_d_in),
    .link_traffic     (link_traffic),
    .busy             (busy_banks)
  );

  // Forward-metric store
  logic [7*PM_W-1:0] ext_alpha;

  fec_tile_alpha #(
    .PM_W (PM_W)
  ) u_alpha (
    .clk               (clk_turbo),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .gate_force        (gate_force),
    .run               (run),
    .alpha_vector      (alpha_vector),
    .gammas            (gammas),
    .alpha_slot_bmu    (alpha_slot_bmu),
    .alpha_keep_first  (alpha_keep_first),
    .alpha_keep_second (alpha_keep_second),
    .alpha_write       (alpha_write),
    .alpha_write_addr  (alpha_write_addr),
    .alpha_values      (alpha_values),
    .bwd_read          (bwd_read),
    .bwd_read_addr     (bwd_read_addr),
    .bwd_word_capture  (bwd_word_capture),
    .beta_source_word  (beta_source_word),
    .beta_source_tail  (beta_source_tail),
    .beta_tail_radix2  (beta_tail_radix2),
    .beta_tail_blk     (beta_tail_blk),
    .beta_tail_half    (beta_tail_half),
    .tail_symbols      (tail_symbols),
    .ext_slot          (ext_slot),
    .beta_values       (beta_values),
    .ext_alpha         (ext_alpha)
  );

  // Border values and sub-block edges of both recursions
  fec_border_store #(
    .PM_W (PM_W)
  ) u_border (
    .clk               (clk_turbo),
    .reset_n           (reset_n),
    .run               (run),
    .tile_index        (tile),
    .beta_metric       (beta_metric),
    .write             (border_write),
    .write_slot        (border_write_slot),
    .write_index       (border_write_index),
    .load              (border_load),
    .read_index        (border_read_index),
    .start_floor       (beta_floor),
    .start_border      (beta_border),
    .start_metric      (beta_start),
    .edge_clear        (edge_clear),
    .edge_clear_blk    (edge_clear_blk),
    .edge_latch        (edge_latch),
    .edge_latch_entry  (edge_latch_entry),
    .border_edge       (border_edge),
    .edge_valid        (edge_valid),
    .beta_send         (beta_send),
    .beta_send_entry   (beta_send_entry),
    .alpha_metric      (alpha_metric),
    .alpha_keep        (alpha_keep),
    .alpha_send        (alpha_send),
    .alpha_edge_entry  (alpha_edge_entry),
    .alpha_floor       (alpha_floor),
    .alpha_start_entry (alpha_start_entry),
    .alpha_start_slot  (alpha_start_slot),
    .alpha_start       (alpha_start),
    .edge_h_in         (link_h_in[4*PM_W-1 -: 18]),
    .edge_d_in         (link_d_in[4*PM_W-1 -: 18]),
    .edge_h_out        (edge_h_out),
    .edge_d_out        (edge_d_out)
  );

  // APP and extrinsic values
  logic busy_extrinsic;

  fec_extrinsic #(
    .PM_W (PM_W)
  ) u_extrinsic (
    .clk           (clk_turbo),
    .reset_n       (reset_n),
    .run           (run),
    .logmap        (logmap),
    .valid         (ext_valid),
    .slot          (ext_slot),
    .alpha         (ext_alpha),
    .branch_values (beta_values),
    .beta          (beta_vector),
    .traffic       (le_traffic),
    .busy          (busy_extrinsic)
  );

  assign busy_units = busy_sequence || busy_banks || busy_extrinsic;

endmodule
