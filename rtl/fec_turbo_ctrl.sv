// Turbo controller
// verilator lint_off UNUSEDPARAM
module fec_turbo_ctrl #(
  parameter int PM_W = 12
) (
  // verilator lint_on UNUSEDPARAM
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  cfg_iterations,
  input  logic        start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [63:0] sb_data,
  input  logic [3:0]  sb_count,
  output logic [3:0]  sb_take,
  output logic        sb_done,
  input  logic        sb_malformed,
  output logic        ld_valid,
  output logic [1:0]  ld_tile,
  output logic        ld_slot,
  output logic        ld_blk,
  output logic        ld_tail,
  output logic [7:0]  ld_off,
  output logic [23:0] ld_data,
  output logic        ta_valid,
  output logic        ta_odd,
  output logic        ta_first,
  output logic        ta_blk,
  output logic        ta_half,
  output logic        ta_apriori,
  output logic [7:0]  ta_nat,
  output logic [7:0]  ta_own,
  output logic [23:0] ta_perm,
  output logic [5:0]  ta_addr,
  output logic        tx_valid,
  output logic        tx_odd,
  output logic        tx_blk,
  output logic        tx_half,
  output logic [7:0]  tx_nat,
  output logic [23:0] tx_perm,
  output logic [5:0]  tx_addr,
  output logic        tx_start,
  output logic [1:0]  tx_init,
  output logic [4:0]  tx_border,
  output logic        tx_save,
  output logic [4:0]  tx_save_idx,
  output logic        tx_tail,
  output logic        tx_final,
  output logic [3:0]  rd_en,
  output logic [9:0]  rd_addr,
  input  logic [3:0][3:0] rd_data,
  output logic        td_valid,
  output logic [31:0] td_data,
  output logic        td_last,
  output logic        td_blk,
  output logic [3:0]  td_tag,
  output logic        td_err,
  input  logic        td_ready,
  output logic        busy
);

  localparam logic [23:0] IDENTITY = {3'd7, 3'd6, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  // The first decision read follows the last backward command by 16 cycles
  localparam logic [4:0] DRAIN_CYCLES = 5'd15;

  typedef struct packed {
    logic [3:0]  tag_a;
    logic [3:0]  tag_b;
    logic        two;
    logic [5:0]  k64;
  } pair_t;

  typedef struct packed {
    logic       cmd;
    logic       odd;
    logic       blk;
    logic       half_odd;
    logic       half_zero;
    logic [7:0] step;
    logic [3:0] radix4;
    logic [1:0] slot;
    logic       window_end;
  } fwd_step_t;

  typedef struct packed {
    logic       cmd;
    logic       tail;
    logic       tail_start;
    logic       odd;
    logic       blk;
    logic       half_odd;
    logic       half_late;
    logic       half_final;
    logic [7:0] step;
    logic [3:0] radix4;
    logic [2:0] window;
    logic [1:0] slot;
    logic       window_last;
    logic       window_start;
  } bwd_step_t;

  typedef enum logic [2:0] {
    DEC_IDLE,
    DEC_SETUP,
    DEC_RUN,
    DEC_DRAIN,
    DEC_READ
  } dec_state_t;

  typedef enum logic [1:0] {
    AT_NONE,
    AT_PENDING,
    AT_LOADED,
    AT_READOUT
  } place_t;

  logic       parity;
  pair_t      pair_pending;
  pair_t      pair_loaded;
  logic [10:0] f1_pending;
  logic [10:0] f2_pending;
  logic       pending;
  logic       loaded;
  logic       load_go;
  logic       load_active;
  logic       load_begin;
  logic       err_pending;
  logic       err_loaded;
  logic       err_readout;
  place_t     newest;

  dec_state_t dec_state;
  logic [3:0] iterations;
  logic [5:0] win_len;
  logic [3:0] win_top;
  logic [3:0] last_top;
  logic [2:0] win_pen;
  logic [2:0] pad;
  logic [4:0] last_half;
  logic [5:0] lag;
  logic       bwd_launched;
  logic [4:0] drain;
  logic       qpp_setup;
  logic       qpp_ready;
  logic       fwd_go;
  logic       bwd_go;
  logic       read_go;
  logic       read_active;

  fwd_step_t  fwd0;
  fwd_step_t  fwd1;
  fwd_step_t  fwd2;
  bwd_step_t  bwd0;
  bwd_step_t  bwd1;
  bwd_step_t  bwd2;
  // Outputs of the forward timeline that only the backward one uses
  // verilator lint_off UNUSEDSIGNAL
  logic       fwd_tail;
  logic       fwd_tail_start;
  logic       fwd_half_late;
  logic       fwd_half_final;
  logic [2:0] fwd_window;
  logic       fwd_window_last;
  logic       fwd_window_start;
  logic       bwd_half_zero;
  logic       bwd_window_end;
  // verilator lint_on UNUSEDSIGNAL
  logic       fwd_active;
  logic       bwd_active;

  logic [7:0]  fwd_nat;
  logic [23:0] fwd_perm;
  logic [7:0]  bwd_nat;
  logic [23:0] bwd_perm;
  logic [4:0]  border_base;

  // Run-cycle parity, cycle A in even run cycles
  always_ff @(posedge clk) begin
    if (!rst_n)
      parity <= 1'b0;
    else if (run)
      parity <= !parity;
  end

  // Pair headers: pending at the parser, then loaded into the banks
  assign load_begin = pending && !load_active && !load_go && !loaded
                      && ((dec_state == DEC_IDLE) || (dec_state == DEC_READ));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_pending <= '0;
      pair_loaded <= '0;
      f1_pending <= 11'd0;
      f2_pending <= 11'd0;
      pending <= 1'b0;
      loaded <= 1'b0;
      load_go <= 1'b0;
      qpp_setup <= 1'b0;
    end else begin
      load_go <= load_begin;
      qpp_setup <= load_begin;
      if (start) begin
        pair_pending.tag_a <= header[59:56];
        pair_pending.tag_b <= header[55:52];
        pair_pending.two <= header[51];
        // The five-bit field carries K / 64 = 32 as 0
        pair_pending.k64 <= {header[50:46] == 5'd0, header[50:46]};
        f1_pending <= header[45:35];
        f2_pending <= header[34:24];
        pending <= 1'b1;
      end else if (load_begin) begin
        pending <= 1'b0;
      end
      if (load_begin)
        pair_loaded <= pair_pending;
      if (sb_done)
        loaded <= 1'b1;
      else if (dec_state == DEC_IDLE && loaded)
        loaded <= 1'b0;
    end
  end

  // Malformed flag of the newest packet, wherever its pair now is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_pending <= 1'b0;
      err_loaded <= 1'b0;
      err_readout <= 1'b0;
      newest <= AT_NONE;
    end else begin
      if (sb_malformed && newest == AT_PENDING)
        err_pending <= 1'b1;
      if (sb_malformed && newest == AT_LOADED)
        err_loaded <= 1'b1;
      if (sb_malformed && newest == AT_READOUT)
        err_readout <= 1'b1;

      if (load_begin) begin
        err_loaded <= err_pending || (sb_malformed && newest == AT_PENDING);
        if (newest == AT_PENDING)
          newest <= AT_LOADED;
      end
      if (read_go) begin
        err_readout <= err_loaded || (sb_malformed && newest == AT_LOADED);
        if (newest == AT_LOADED)
          newest <= AT_READOUT;
      end
      if (start) begin
        err_pending <= 1'b0;
        newest <= AT_PENDING;
      end
    end
  end

  // Loader
  fec_turbo_load u_load (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (run),
    .go       (load_go),
    .k64      (pair_loaded.k64),
    .two      (pair_loaded.two),
    .sb_data  (sb_data),
    .sb_count (sb_count),
    .sb_take  (sb_take),
    .sb_done  (sb_done),
    .active   (load_active),
    .ld_valid (ld_valid),
    .ld_tile  (ld_tile),
    .ld_slot  (ld_slot),
    .ld_blk   (ld_blk),
    .ld_tail  (ld_tail),
    .ld_off   (ld_off),
    .ld_data  (ld_data)
  );

  // Decoding and readout of the loaded pair. The sequencers start in the
  // first run cycle that sees their go, so go is built from registers alone.
  assign fwd_go = (dec_state == DEC_SETUP) && qpp_ready && !parity;
  assign bwd_go = (dec_state == DEC_RUN) && !bwd_launched && (lag == 6'd0);
  assign read_go = (dec_state == DEC_DRAIN) && (drain == 5'd0) && run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_state <= DEC_IDLE;
      iterations <= 4'd1;
      win_len <= 6'd32;
      win_top <= 4'd15;
      last_top <= 4'd15;
      win_pen <= 3'd0;
      pad <= 3'd0;
      last_half <= 5'd1;
      lag <= 6'd0;
      bwd_launched <= 1'b0;
      drain <= 5'd0;
    end else begin
      case (dec_state)
        DEC_IDLE: begin
          if (loaded) begin
            dec_state <= DEC_SETUP;
            iterations <= (cfg_iterations == 4'd0) ? 4'd1 : cfg_iterations;
            if (pair_loaded.k64 >= 6'd8) begin
              win_len <= 6'd32;
              win_top <= 4'd15;
              last_top <= (pair_loaded.k64[1:0] == 2'd0) ? 4'd15 : {pair_loaded.k64[1:0], 2'b00} - 4'd1;
              win_pen <= 3'(((pair_loaded.k64 + 6'd3) >> 2) - 6'd2);
            end else begin
              win_len <= 6'd16;
              win_top <= 4'd7;
              last_top <= pair_loaded.k64[0] ? 4'd3 : 4'd7;
              win_pen <= 3'(((pair_loaded.k64 + 6'd1) >> 1) - 6'd2);
            end
            case (pair_loaded.k64)
              6'd4: pad <= 3'd6;
              6'd5: pad <= 3'd2;
              default: pad <= 3'd0;
            endcase
          end
        end

        DEC_SETUP: begin
          last_half <= {iterations - 4'd1, 1'b1};
          if (run && fwd_go) begin
            dec_state <= DEC_RUN;
            lag <= win_len + 6'd7;
            bwd_launched <= 1'b0;
          end
        end

        DEC_RUN: begin
          if (run && lag != 6'd0)
            lag <= lag - 6'd1;
          if (run && bwd_go)
            bwd_launched <= 1'b1;
          if (run && bwd_launched && !bwd_active && !fwd_active) begin
            dec_state <= DEC_DRAIN;
            drain <= DRAIN_CYCLES;
          end
        end

        DEC_DRAIN: begin
          if (run && drain != 5'd0)
            drain <= drain - 5'd1;
          if (read_go)
            dec_state <= DEC_READ;
        end

        default: begin
          if (!read_active)
            dec_state <= DEC_IDLE;
        end
      endcase
    end
  end

  // Step constants of the interleaver, worked out while the pair loads.
  // The coefficients stay in the pending header until the body is done.
  fec_qpp u_qpp (
    .clk         (clk),
    .rst_n       (rst_n),
    .run         (run),
    .setup       (qpp_setup),
    .k64         (pair_loaded.k64),
    .f1          (f1_pending),
    .f2          (f2_pending),
    .ready       (qpp_ready),
    .fwd_restart (fwd1.cmd && fwd1.step == 8'd0),
    .fwd_advance (fwd1.cmd),
    .fwd_capture (fwd2.cmd && fwd2.window_end),
    .fwd_entry   (fwd2.slot[0]),
    .fwd_nat     (fwd_nat),
    .fwd_perm    (fwd_perm),
    .bwd_load    (bwd0.cmd && bwd0.window_start),
    .bwd_entry   (bwd0.slot[0]),
    .bwd_odd     (bwd2.odd),
    .bwd_nat     (bwd_nat),
    .bwd_perm    (bwd_perm)
  );

  // Forward and backward timelines, the second one window slot and 8 cycles behind
  fec_turbo_seq #(.REVERSE(1'b0)) u_fwd_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .go           (fwd_go),
    .win_len      (win_len),
    .win_top      (win_top),
    .last_top     (last_top),
    .win_pen      (win_pen),
    .pad          (pad),
    .last_half    (last_half),
    .two          (pair_loaded.two),
    .active       (fwd_active),
    .cmd          (fwd0.cmd),
    .tail         (fwd_tail),
    .tail_start   (fwd_tail_start),
    .odd          (fwd0.odd),
    .blk          (fwd0.blk),
    .half_odd     (fwd0.half_odd),
    .half_zero    (fwd0.half_zero),
    .half_late    (fwd_half_late),
    .half_final   (fwd_half_final),
    .step         (fwd0.step),
    .radix4       (fwd0.radix4),
    .window       (fwd_window),
    .slot         (fwd0.slot),
    .window_last  (fwd_window_last),
    .window_start (fwd_window_start),
    .window_end   (fwd0.window_end)
  );

  fec_turbo_seq #(.REVERSE(1'b1)) u_bwd_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .go           (bwd_go),
    .win_len      (win_len),
    .win_top      (win_top),
    .last_top     (last_top),
    .win_pen      (win_pen),
    .pad          (pad),
    .last_half    (last_half),
    .two          (pair_loaded.two),
    .active       (bwd_active),
    .cmd          (bwd0.cmd),
    .tail         (bwd0.tail),
    .tail_start   (bwd0.tail_start),
    .odd          (bwd0.odd),
    .blk          (bwd0.blk),
    .half_odd     (bwd0.half_odd),
    .half_zero    (bwd_half_zero),
    .half_late    (bwd0.half_late),
    .half_final   (bwd0.half_final),
    .step         (bwd0.step),
    .radix4       (bwd0.radix4),
    .window       (bwd0.window),
    .slot         (bwd0.slot),
    .window_last  (bwd0.window_last),
    .window_start (bwd0.window_start),
    .window_end   (bwd_window_end)
  );

  // Delay the descriptors by two stages, so that the backward generator can
  // load the end of a window two cycles ahead of its first command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd1 <= '0;
      fwd2 <= '0;
      bwd1 <= '0;
      bwd2 <= '0;
    end else if (run) begin
      fwd1 <= fwd0;
      fwd2 <= fwd1;
      bwd1 <= bwd0;
      bwd2 <= bwd1;
    end
  end

  // Border entry 14 b + 7 c + n - 1 for the border at n L
  always_comb begin
    case ({bwd2.blk, bwd2.half_odd})
      2'b01: border_base = 5'd7;
      2'b10: border_base = 5'd14;
      2'b11: border_base = 5'd21;
      default: border_base = 5'd0;
    endcase
  end

  // Forward commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_valid <= 1'b0;
      ta_odd <= 1'b0;
      ta_first <= 1'b0;
      ta_blk <= 1'b0;
      ta_half <= 1'b0;
      ta_apriori <= 1'b0;
      ta_nat <= 8'd0;
      ta_own <= 8'd0;
      ta_perm <= 24'd0;
      ta_addr <= 6'd0;
    end else if (run) begin
      ta_valid <= fwd2.cmd;
      ta_odd <= fwd2.odd;
      ta_first <= fwd2.cmd && (fwd2.step == 8'd0);
      ta_blk <= fwd2.blk;
      ta_half <= fwd2.half_odd;
      ta_apriori <= !fwd2.half_zero;
      ta_nat <= fwd2.half_odd ? fwd_nat : fwd2.step;
      ta_own <= fwd2.step;
      ta_perm <= fwd2.half_odd ? fwd_perm : IDENTITY;
      ta_addr <= {fwd2.slot, fwd2.radix4};
    end
  end

  // Backward and tail commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_odd <= 1'b0;
      tx_blk <= 1'b0;
      tx_half <= 1'b0;
      tx_nat <= 8'd0;
      tx_perm <= 24'd0;
      tx_addr <= 6'd0;
      tx_start <= 1'b0;
      tx_init <= 2'd0;
      tx_border <= 5'd0;
      tx_save <= 1'b0;
      tx_save_idx <= 5'd0;
      tx_tail <= 1'b0;
      tx_final <= 1'b0;
    end else if (run) begin
      tx_valid <= bwd2.cmd || bwd2.tail;
      tx_odd <= bwd2.odd;
      tx_blk <= bwd2.blk;
      tx_half <= bwd2.half_odd;
      tx_tail <= bwd2.tail;
      tx_final <= (bwd2.cmd || bwd2.tail) && bwd2.half_final;
      if (bwd2.tail) begin
        tx_nat <= 8'd0;
        tx_perm <= 24'd0;
        tx_addr <= 6'd0;
        tx_start <= bwd2.tail_start;
        tx_init <= 2'd2;
        tx_border <= 5'd0;
        tx_save <= 1'b0;
        tx_save_idx <= 5'd0;
      end else begin
        tx_nat <= bwd2.half_odd ? bwd_nat : bwd2.step;
        tx_perm <= bwd2.half_odd ? bwd_perm : IDENTITY;
        tx_addr <= {bwd2.slot, bwd2.radix4};
        tx_start <= bwd2.cmd && bwd2.window_start;
        if (bwd2.window_last)
          tx_init <= 2'd2;
        else if (!bwd2.half_late)
          tx_init <= 2'd1;
        else
          tx_init <= 2'd0;
        tx_border <= bwd2.window_last ? 5'd0 : border_base + {2'b00, bwd2.window};
        // Window 0 stores the start of its sub-block in entry 28 + 2 b + c
        tx_save <= bwd2.cmd && (bwd2.radix4 == 4'd0) && !bwd2.odd;
        tx_save_idx <= (bwd2.window == 3'd0) ? {3'b111, bwd2.blk, bwd2.half_odd}
                                             : border_base + {2'b00, bwd2.window} - 5'd1;
      end
    end
  end

  // Decision readout
  fec_turbo_read u_read (
    .clk      (clk),
    .rst_n    (rst_n),
    .run      (run),
    .go       (read_go),
    .k64      (pair_loaded.k64),
    .two      (pair_loaded.two),
    .tag_a    (pair_loaded.tag_a),
    .tag_b    (pair_loaded.tag_b),
    .err      (err_readout),
    .active   (read_active),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .td_valid (td_valid),
    .td_data  (td_data),
    .td_last  (td_last),
    .td_blk   (td_blk),
    .td_tag   (td_tag),
    .td_err   (td_err),
    .td_ready (td_ready)
  );

  assign busy = pending || load_go || load_active || loaded || (dec_state != DEC_IDLE) || read_active || td_valid;

endmodule
