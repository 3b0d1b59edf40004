// Decoder array top level
module fec_array #(
  parameter int PM_W = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  import fec_top_pkg::*;

  localparam int LINK_W = 4 * PM_W;

  // reset and run
  logic        rst_int_n;
  logic [3:0]  tile_rst_n;
  logic        ports_open;
  logic        array_ready;
  logic        run_ok;
  logic        run_next;
  logic        run_q;
  logic        run_tile_q;
  logic [3:0]  ctl_run_q;
  logic        par_q;
  logic        ctl_idle;
  logic        work;
  logic        drained;

  // configuration
  logic [1:0]  cfg_mode;
  logic        cfg_logmap;
  logic [3:0]  cfg_iterations;
  logic [20:0] cfg_poly;
  logic [2:0]  cfg_period;
  logic [23:0] cfg_mask;
  logic        cfg_label;

  // parser
  logic        vit_start;
  logic        tc_start;
  logic        rb_start;
  logic [63:0] header;
  logic [63:0] sb_data;
  logic [3:0]  sb_count;
  logic        sb_malformed;
  logic [3:0]  vit_take;
  logic        vit_done;
  logic [3:0]  tc_take;
  logic        tc_done;
  logic        err_valid;
  logic [31:0] err_data;
  logic [7:0]  err_user;
  logic        err_ack;
  logic        parser_pending;

  // Viterbi scheduler
  logic        vit_ready;
  logic        vit_busy;
  logic        cmd_full;
  logic        vit_valid;
  logic        vit_stream;
  logic [1:0]  vit_kind;
  logic        vit_last;
  logic [8:0]  vit_col;
  logic [47:0] vit_sym;
  logic        job_valid;
  logic        job_stream;
  tb_job_t     job;
  logic [1:0]  job_waiting;
  logic [1:0]  pkt_resolved;
  logic [1:0]  pkt_malformed;
  logic        final_done;
  logic        final_pid;

  // traceback
  logic        rb_busy;
  logic        tb_busy;
  logic        tb_rd_en;
  logic [9:0]  tb_rd_addr;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [7:0]  beat_user;

  // output
  logic        out_room;
  logic        out_empty;

  // turbo controller
  logic        ld_valid;
  logic [1:0]  ld_tile;
  logic        ld_slot;
  logic        ld_blk;
  logic        ld_tail;
  logic [7:0]  ld_off;
  logic [23:0] ld_data;
  logic        ta_valid;
  logic        ta_odd;
  logic        ta_first;
  logic        ta_blk;
  logic        ta_half;
  logic        ta_apriori;
  logic [7:0]  ta_nat;
  logic [7:0]  ta_own;
  logic [23:0] ta_perm;
  logic [5:0]  ta_addr;
  logic        tx_valid;
  logic        tx_odd;
  logic        tx_blk;
  logic        tx_half;
  logic [7:0]  tx_nat;
  logic [23:0] tx_perm;
  logic [5:0]  tx_addr;
  logic        tx_start;
  logic [1:0]  tx_init;
  logic [4:0]  tx_border;
  logic        tx_save;
  logic [4:0]  tx_save_idx;
  logic        tx_tail;
  logic        tx_final;
  logic [3:0]  tc_rd_en;
  logic [9:0]  tc_rd_addr;
  logic [3:0][3:0] tc_rd_data;
  logic        td_valid;
  logic [31:0] td_data;
  logic        td_last;
  logic        td_blk;
  logic [3:0]  td_tag;
  logic        td_err;
  logic        td_ready;
  logic        tc_busy;

  // tiles
  logic [3:0][LINK_W-1:0] link_h_out;
  logic [3:0][LINK_W-1:0] link_v_out;
  logic [3:0][LINK_W-1:0] link_d_out;
  logic [3:0][LINK_W-1:0] link_h_in;
  logic [3:0][LINK_W-1:0] link_v_in;
  logic [3:0][LINK_W-1:0] link_d_in;
  logic [3:0][63:0]       tb_data;
  logic [3:0]             tile_busy;
  logic [3:0]             tile_rd_en;
  logic                   tile_rd_kind;
  logic [9:0]             tile_rd_addr;
  logic [47:0]            sym_data;

  fec_reset_ctrl u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_int_n  (rst_int_n),
    .tile_rst_n (tile_rst_n),
    .ports_open (ports_open),
    .array_ready(array_ready)
  );

  fec_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .ports_open    (ports_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .drained       (drained),
    .vit_ready     (vit_ready),
    .vit_idle      (!vit_busy),
    .rb_busy       (rb_busy),
    .cfg_mode      (cfg_mode),
    .cfg_logmap    (cfg_logmap),
    .cfg_iterations(cfg_iterations),
    .cfg_poly      (cfg_poly),
    .cfg_period    (cfg_period),
    .cfg_mask      (cfg_mask),
    .cfg_label     (cfg_label),
    .vit_start     (vit_start),
    .tc_start      (tc_start),
    .rb_start      (rb_start),
    .header        (header),
    .sb_data       (sb_data),
    .sb_count      (sb_count),
    .vit_take      (vit_take),
    .vit_done      (vit_done),
    .tc_take       (tc_take),
    .tc_done       (tc_done),
    .sb_malformed  (sb_malformed),
    .err_valid     (err_valid),
    .err_data      (err_data),
    .err_user      (err_user),
    .err_ack       (err_ack),
    .pending       (parser_pending)
  );

  // Stop the clock of the scheduler, traceback and turbo controller while
  // the array idles. The gate opens in the cycle that work appears, before
  // any of them can take a command, and stays open through reset.
  logic clk_units;

  fec_clock_gate u_units_gate (
    .clk       (clk),
    .enable    (!ctl_idle || work),
    .test_mode (test_mode),
    .clk_gated (clk_units)
  );

  fec_viterbi_sched u_sched (
    .clk          (clk_units),
    .rst_n        (rst_int_n),
    .run          (run_q),
    .par          (par_q),
    .cfg_poly     (cfg_poly),
    .cfg_period   (cfg_period),
    .cfg_mask     (cfg_mask),
    .start        (vit_start),
    .header       (header[59:28]),
    .sb_data      (sb_data),
    .sb_count     (sb_count),
    .sb_take      (vit_take),
    .sb_done      (vit_done),
    .sb_malformed (sb_malformed),
    .job_waiting  (job_waiting),
    .final_done   (final_done),
    .final_pid    (final_pid),
    .ready        (vit_ready),
    .busy         (vit_busy),
    .cmd_full     (cmd_full),
    .vit_valid    (vit_valid),
    .vit_stream   (vit_stream),
    .vit_kind     (vit_kind),
    .vit_last     (vit_last),
    .vit_col      (vit_col),
    .vit_sym      (vit_sym),
    .job_valid    (job_valid),
    .job_stream   (job_stream),
    .job          (job),
    .pkt_resolved (pkt_resolved),
    .pkt_malformed(pkt_malformed)
  );

  fec_traceback u_traceback (
    .clk          (clk_units),
    .rst_n        (rst_int_n),
    .run          (run_q),
    .run_tile     (run_tile_q),
    .par          (par_q),
    .job_valid    (job_valid),
    .job_stream   (job_stream),
    .job          (job),
    .job_waiting  (job_waiting),
    .pkt_resolved (pkt_resolved),
    .pkt_malformed(pkt_malformed),
    .final_done   (final_done),
    .final_pid    (final_pid),
    .rb_start     (rb_start),
    .rb_stream_in (header[59]),
    .rb_first     (header[58:50]),
    .rb_count     (header[48:40]),
    .rb_busy      (rb_busy),
    .rd_en        (tb_rd_en),
    .rd_addr      (tb_rd_addr),
    .tb_data      (tb_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .busy         (tb_busy)
  );

  fec_output u_output (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .run          (run_q),
    .run_tile     (run_tile_q),
    .ports_open   (ports_open),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .td_valid     (td_valid),
    .td_data      (td_data),
    .td_last      (td_last),
    .td_blk       (td_blk),
    .td_tag       (td_tag),
    .td_err       (td_err),
    .td_ready     (td_ready),
    .err_valid    (err_valid),
    .err_data     (err_data),
    .err_user     (err_user),
    .err_ack      (err_ack),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .room         (out_room),
    .empty        (out_empty)
  );

  fec_turbo_ctrl #(
    .PM_W(PM_W)
  ) u_turbo (
    .clk           (clk_units),
    .rst_n         (rst_int_n),
    .run           (run_q),
    .cfg_iterations(cfg_iterations),
    .start         (tc_start),
    .header        (header),
    .sb_data       (sb_data),
    .sb_count      (sb_count),
    .sb_take       (tc_take),
    .sb_done       (tc_done),
    .sb_malformed  (sb_malformed),
    .ld_valid      (ld_valid),
    .ld_tile       (ld_tile),
    .ld_slot       (ld_slot),
    .ld_blk        (ld_blk),
    .ld_tail       (ld_tail),
    .ld_off        (ld_off),
    .ld_data       (ld_data),
    .ta_valid      (ta_valid),
    .ta_odd        (ta_odd),
    .ta_first      (ta_first),
    .ta_blk        (ta_blk),
    .ta_half       (ta_half),
    .ta_apriori    (ta_apriori),
    .ta_nat        (ta_nat),
    .ta_own        (ta_own),
    .ta_perm       (ta_perm),
    .ta_addr       (ta_addr),
    .tx_valid      (tx_valid),
    .tx_odd        (tx_odd),
    .tx_blk        (tx_blk),
    .tx_half       (tx_half),
    .tx_nat        (tx_nat),
    .tx_perm       (tx_perm),
    .tx_addr       (tx_addr),
    .tx_start      (tx_start),
    .tx_init       (tx_init),
    .tx_border     (tx_border),
    .tx_save       (tx_save),
    .tx_save_idx   (tx_save_idx),
    .tx_tail       (tx_tail),
    .tx_final      (tx_final),
    .rd_en         (tc_rd_en),
    .rd_addr       (tc_rd_addr),
    .rd_data       (tc_rd_data),
    .td_valid      (td_valid),
    .td_data       (td_data),
    .td_last       (td_last),
    .td_blk        (td_blk),
    .td_tag        (td_tag),
    .td_err        (td_err),
    .td_ready      (td_ready),
    .busy          (tc_busy)
  );

  // array state for ordering and idle
  assign work = parser_pending || vit_busy || tb_busy || tc_busy || (tile_busy != 4'd0);
  assign drained = !vit_busy && !tb_busy && !tc_busy && (tile_busy == 4'd0) && out_empty;

  fec_idle_ctrl u_idle (
    .clk     (clk),
    .rst_n   (rst_int_n),
    .work    (work),
    .ctl_idle(ctl_idle),
    .run_ok  (run_ok)
  );

  // Stall the whole array by one registered enable. The tiles register their
  // copy again at the port, so the top also keeps the delayed copy.
  assign run_next = array_ready && run_ok && cmd_full && out_room;

  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      run_q <= 1'b0;
      run_tile_q <= 1'b0;
      ctl_run_q <= 4'd0;
      par_q <= 1'b0;
    end else begin
      run_q <= run_next;
      run_tile_q <= run_q;
      ctl_run_q <= {4{run_next}};
      par_q <= par_q ^ run_q;
    end
  end

  // tile read port: traceback and readback, or turbo decisions
  assign tile_rd_en = {4{tb_rd_en}} | tc_rd_en;
  assign tile_rd_kind = !tb_rd_en;
  assign tile_rd_addr = tb_rd_en ? tb_rd_addr : tc_rd_addr;
  assign sym_data = (cfg_mode == 2'd2) ? {24'd0, ld_data} : vit_sym;

  for (genvar t = 0; t < 4; t++) begin : g_tile_links
    assign link_h_in[t] = link_h_out[t ^ 1];
    assign link_v_in[t] = link_v_out[t ^ 2];
    assign link_d_in[t] = link_d_out[t ^ 3];
    assign tc_rd_data[t] = tb_data[t][3:0];
  end

  // tiles: SW, SE, NW, NE
  // The tiles are hardened at their own default width, which PM_W must equal.
  fec_tile u_tile0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .tile_index (2'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .link_h_in  (link_h_in[0]),
    .link_v_in  (link_v_in[0]),
    .link_d_in  (link_d_in[0]),
    .link_h_out (link_h_out[0]),
    .link_v_out (link_v_out[0]),
    .link_d_out (link_d_out[0]),
    .cfg_mode   (cfg_mode),
    .cfg_logmap (cfg_logmap),
    .cfg_poly   (cfg_poly),
    .cfg_label  (cfg_label),
    .ctl_run    (ctl_run_q[0]),
    .ctl_idle   (ctl_idle),
    .vit_valid  (vit_valid),
    .vit_stream (vit_stream),
    .vit_kind   (vit_kind),
    .vit_last   (vit_last),
    .vit_col    (vit_col),
    .sym_data   (sym_data),
    .ld_valid   (ld_valid),
    .ld_tile    (ld_tile),
    .ld_slot    (ld_slot),
    .ld_blk     (ld_blk),
    .ld_tail    (ld_tail),
    .ld_off     (ld_off),
    .ta_valid   (ta_valid),
    .ta_odd     (ta_odd),
    .ta_first   (ta_first),
    .ta_blk     (ta_blk),
    .ta_half    (ta_half),
    .ta_apriori (ta_apriori),
    .ta_nat     (ta_nat),
    .ta_own     (ta_own),
    .ta_perm    (ta_perm),
    .ta_addr    (ta_addr),
    .tx_valid   (tx_valid),
    .tx_odd     (tx_odd),
    .tx_blk     (tx_blk),
    .tx_half    (tx_half),
    .tx_nat     (tx_nat),
    .tx_perm    (tx_perm),
    .tx_addr    (tx_addr),
    .tx_start   (tx_start),
    .tx_init    (tx_init),
    .tx_border  (tx_border),
    .tx_save    (tx_save),
    .tx_save_idx(tx_save_idx),
    .tx_tail    (tx_tail),
    .tx_final   (tx_final),
    .tb_rd_en   (tile_rd_en[0]),
    .tb_rd_kind (tile_rd_kind),
    .tb_rd_addr (tile_rd_addr),
    .tb_data    (tb_data[0]),
    .tile_busy  (tile_busy[0])
  );

  fec_tile u_tile1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .tile_index (2'd1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .link_h_in  (link_h_in[1]),
    .link_v_in  (link_v_in[1]),
    .link_d_in  (link_d_in[1]),
    .link_h_out (link_h_out[1]),
    .link_v_out (link_v_out[1]),
    .link_d_out (link_d_out[1]),
    .cfg_mode   (cfg_mode),
    .cfg_logmap (cfg_logmap),
    .cfg_poly   (cfg_poly),
    .cfg_label  (cfg_label),
    .ctl_run    (ctl_run_q[1]),
    .ctl_idle   (ctl_idle),
    .vit_valid  (vit_valid),
    .vit_stream (vit_stream),
    .vit_kind   (vit_kind),
    .vit_last   (vit_last),
    .vit_col    (vit_col),
    .sym_data   (sym_data),
    .ld_valid   (ld_valid),
    .ld_tile    (ld_tile),
    .ld_slot    (ld_slot),
    .ld_blk     (ld_blk),
    .ld_tail    (ld_tail),
    .ld_off     (ld_off),
    .ta_valid   (ta_valid),
    .ta_odd     (ta_odd),
    .ta_first   (ta_first),
    .ta_blk     (ta_blk),
    .ta_half    (ta_half),
    .ta_apriori (ta_apriori),
    .ta_nat     (ta_nat),
    .ta_own     (ta_own),
    .ta_perm    (ta_perm),
    .ta_addr    (ta_addr),
    .tx_valid   (tx_valid),
    .tx_odd     (tx_odd),
    .tx_blk     (tx_blk),
    .tx_half    (tx_half),
    .tx_nat     (tx_nat),
    .tx_perm    (tx_perm),
    .tx_addr    (tx_addr),
    .tx_start   (tx_start),
    .tx_init    (tx_init),
    .tx_border  (tx_border),
    .tx_save    (tx_save),
    .tx_save_idx(tx_save_idx),
    .tx_tail    (tx_tail),
    .tx_final   (tx_final),
    .tb_rd_en   (tile_rd_en[1]),
    .tb_rd_kind (tile_rd_kind),
    .tb_rd_addr (tile_rd_addr),
    .tb_data    (tb_data[1]),
    .tile_busy  (tile_busy[1])
  );

  fec_tile u_tile2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .tile_index (2'd2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .link_h_in  (link_h_in[2]),
    .link_v_in  (link_v_in[2]),
    .link_d_in  (link_d_in[2]),
    .link_h_out (link_h_out[2]),
    .link_v_out (link_v_out[2]),
    .link_d_out (link_d_out[2]),
    .cfg_mode   (cfg_mode),
    .cfg_logmap (cfg_logmap),
    .cfg_poly   (cfg_poly),
    .cfg_label  (cfg_label),
    .ctl_run    (ctl_run_q[2]),
    .ctl_idle   (ctl_idle),
    .vit_valid  (vit_valid),
    .vit_stream (vit_stream),
    .vit_kind   (vit_kind),
    .vit_last   (vit_last),
    .vit_col    (vit_col),
    .sym_data   (sym_data),
    .ld_valid   (ld_valid),
    .ld_tile    (ld_tile),
    .ld_slot    (ld_slot),
    .ld_blk     (ld_blk),
    .ld_tail    (ld_tail),
    .ld_off     (ld_off),
    .ta_valid   (ta_valid),
    .ta_odd     (ta_odd),
    .ta_first   (ta_first),
    .ta_blk     (ta_blk),
    .ta_half    (ta_half),
    .ta_apriori (ta_apriori),
    .ta_nat     (ta_nat),
    .ta_own     (ta_own),
    .ta_perm    (ta_perm),
    .ta_addr    (ta_addr),
    .tx_valid   (tx_valid),
    .tx_odd     (tx_odd),
    .tx_blk     (tx_blk),
    .tx_half    (tx_half),
    .tx_nat     (tx_nat),
    .tx_perm    (tx_perm),
    .tx_addr    (tx_addr),
    .tx_start   (tx_start),
    .tx_init    (tx_init),
    .tx_border  (tx_border),
    .tx_save    (tx_save),
    .tx_save_idx(tx_save_idx),
    .tx_tail    (tx_tail),
    .tx_final   (tx_final),
    .tb_rd_en   (tile_rd_en[2]),
    .tb_rd_kind (tile_rd_kind),
    .tb_rd_addr (tile_rd_addr),
    .tb_data    (tb_data[2]),
    .tile_busy  (tile_busy[2])
  );

  fec_tile u_tile3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .tile_index (2'd3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .link_h_in  (link_h_in[3]),
    .link_v_in  (link_v_in[3]),
    .link_d_in  (link_d_in[3]),
    .link_h_out (link_h_out[3]),
    .link_v_out (link_v_out[3]),
    .link_d_out (link_d_out[3]),
    .cfg_mode   (cfg_mode),
    .cfg_logmap (cfg_logmap),
    .cfg_poly   (cfg_poly),
    .cfg_label  (cfg_label),
    .ctl_run    (ctl_run_q[3]),
    .ctl_idle   (ctl_idle),
    .vit_valid  (vit_valid),
    .vit_stream (vit_stream),
    .vit_kind   (vit_kind),
    .vit_last   (vit_last),
    .vit_col    (vit_col),
    .sym_data   (sym_data),
    .ld_valid   (ld_valid),
    .ld_tile    (ld_tile),
    .ld_slot    (ld_slot),
    .ld_blk     (ld_blk),
    .ld_tail    (ld_tail),
    .ld_off     (ld_off),
    .ta_valid   (ta_valid),
    .ta_odd     (ta_odd),
    .ta_first   (ta_first),
    .ta_blk     (ta_blk),
    .ta_half    (ta_half),
    .ta_apriori (ta_apriori),
    .ta_nat     (ta_nat),
    .ta_own     (ta_own),
    .ta_perm    (ta_perm),
    .ta_addr    (ta_addr),
    .tx_valid   (tx_valid),
    .tx_odd     (tx_odd),
    .tx_blk     (tx_blk),
    .tx_half    (tx_half),
    .tx_nat     (tx_nat),
    .tx_perm    (tx_perm),
    .tx_addr    (tx_addr),
    .tx_start   (tx_start),
    .tx_init    (tx_init),
    .tx_border  (tx_border),
    .tx_save    (tx_save),
    .tx_save_idx(tx_save_idx),
    .tx_tail    (tx_tail),
    .tx_final   (tx_final),
    .tb_rd_en   (tile_rd_en[3]),
    .tb_rd_kind (tile_rd_kind),
    .tb_rd_addr (tile_rd_addr),
    .tb_data    (tb_data[3]),
    .tile_busy  (tile_busy[3])
  );

  // top chains are stitched by the flow
  assign scan_out[35:32] = 4'd0;

endmodule
