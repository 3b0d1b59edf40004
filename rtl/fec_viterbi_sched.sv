// Viterbi update scheduler
module fec_viterbi_sched
  import fec_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        par,
  input  logic [20:0] cfg_poly,
  input  logic [2:0]  cfg_period,
  input  logic [23:0] cfg_mask,
  input  logic        start,
  input  logic [31:0] header,
  input  logic [63:0] sb_data,
  input  logic [3:0]  sb_count,
  output logic [3:0]  sb_take,
  output logic        sb_done,
  input  logic        sb_malformed,
  input  logic [1:0]  job_waiting,
  input  logic        final_done,
  input  logic        final_pid,
  output logic        ready,
  output logic        busy,
  output logic        cmd_full,
  output logic        vit_valid,
  output logic        vit_stream,
  output logic [1:0]  vit_kind,
  output logic        vit_last,
  output logic [8:0]  vit_col,
  output logic [47:0] vit_sym,
  output logic        job_valid,
  output logic        job_stream,
  output tb_job_t     job,
  output logic [1:0]  pkt_resolved,
  output logic [1:0]  pkt_malformed
);

  // prefetch state
  logic        pf_active;
  logic        pf_cur;
  logic [11:0] pf_left [2];
  logic [2:0]  pf_phase_a [2];
  logic [2:0]  pf_phase_b [2];
  logic [1:0]  pf_first;
  logic [1:0]  pf_odd;
  logic [11:0] pf_length [2];
  logic [3:0]  pf_tag [2];
  logic        pf_pair;
  logic [5:0]  pf_pres [2];
  logic [2:0]  pf_need [2];
  logic [17:0] pf_src [2];
  logic        pf_sel;
  logic        done_q;
  logic        done_qq;

  logic [5:0]  cur_pres;
  logic [17:0] cur_src;
  logic [2:0]  cur_need;
  logic        cur_single;
  logic        pf_push;
  logic        pf_last;
  logic [5:0]  pres_next [2];
  logic [2:0]  need_next [2];
  logic [2:0]  phase_c [2];
  logic [2:0]  start_one;
  logic [2:0]  start_two;
  logic [2:0]  start_three;
  logic [47:0] item_sym;
  logic [5:0]  start_pres [2];
  logic [17:0] src_next [2];
  logic [17:0] start_src [2];

  // item buffer
  vit_item_t   fifo_mem [2];
  logic        fifo_wr;
  logic        fifo_rd;
  logic [1:0]  fifo_count;
  vit_item_t   head;
  vit_item_t   new_item;

  // issue state per stream
  logic [1:0]  act;
  logic [1:0]  expect_first;
  logic [10:0] upd [2];
  logic [10:0] upd_last [2];
  logic [7:0]  upd_pair [2];
  logic [8:0]  base [2];
  logic [8:0]  col_ptr [2];
  logic [4:0]  slides [2];
  logic [9:0]  done_cols [2];
  logic [6:0]  beats_left [2];
  logic [4:0]  last_bits [2];
  logic [3:0]  cw_tag [2];
  logic [1:0]  cw_pid;
  logic [1:0]  cw_odd;
  logic        cmd_full_q;

  logic        tp;
  logic        load;
  logic        match;
  logic        stream_busy;
  logic        take_item;
  logic        load_ok;
  logic [10:0] eu;
  logic [7:0]  ep;
  logic [10:0] head_updates;
  logic [8:0]  head_cols;
  logic [11:0] head_bits;
  logic        is_update;
  logic [8:0]  col;
  logic        last_upd;
  logic        sliding;
  logic        final_job;
  logic [6:0]  final_reads;
  logic [3:0]  final_beats;
  tb_job_t     new_job;

  // packet status
  logic        cur_pid;
  logic [1:0]  resolved;
  logic [1:0]  malformed;
  logic [1:0]  out_count [2];
  logic [1:0]  start_count;

  function automatic logic [2:0] step_pres(input logic [2:0] ph, input logic [23:0] mask, input logic [20:0] poly);
    logic [2:0] nonzero;
    nonzero = {poly[20:14] != 7'd0, poly[13:7] != 7'd0, poly[6:0] != 7'd0};
    step_pres = {mask[5'd16 + {2'b00, ph}], mask[5'd8 + {2'b00, ph}], mask[{2'b00, ph}]} & nonzero;
  endfunction

  function automatic logic [2:0] next_phase(input logic [2:0] ph, input logic [2:0] period);
    next_phase = (ph == period) ? 3'd0 : ph + 3'd1;
  endfunction

  function automatic logic [5:0] item_pres(input logic [2:0] ph, input logic single, input logic [2:0] period, input logic [23:0] mask, input logic [20:0] poly);
    logic [2:0] second;
    second = single ? 3'd0 : step_pres(next_phase(ph, period), mask, poly);
    item_pres = {second, step_pres(ph, mask, poly)};
  endfunction

  // source byte of each symbol slot: the number of kept slots below it
  function automatic logic [17:0] slot_sources(input logic [5:0] v);
    logic [2:0] n;
    logic [17:0] src;
    n = 3'd0;
    for (int i = 0; i < 6; i++) begin
      src[3 * i +: 3] = n;
      n = n + {2'b00, v[i]};
    end
    slot_sources = src;
  endfunction

  function automatic logic [2:0] count_ones(input logic [5:0] v);
    logic [2:0] n;
    n = 3'd0;
    for (int i = 0; i < 6; i++) begin
      n = n + {2'b00, v[i]};
    end
    count_ones = n;
  endfunction

  // Select the next item of the packet. The byte select has its own copy of
  // the stream register, which would otherwise fan out to every symbol bit.
  assign cur_pres = pf_pres[pf_sel];
  assign cur_src = pf_src[pf_sel];
  assign cur_need = pf_need[pf_cur];
  assign cur_single = pf_first[pf_cur] && pf_odd[pf_cur];
  assign pf_push = pf_active && (fifo_count != 2'd2) && (sb_count >= {1'b0, cur_need});
  assign pf_last = (pf_left[pf_cur] == 12'd1) && (pf_left[!pf_cur] == 12'd0);
  assign sb_take = pf_push ? {1'b0, cur_need} : 4'd0;
  assign sb_done = pf_push && pf_last;

  // Each stream keeps the phases of the two steps after its next item, so
  // that the item after it needs no phase arithmetic.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pres_next[r] = {step_pres(pf_phase_b[r], cfg_mask, cfg_poly), step_pres(pf_phase_a[r], cfg_mask, cfg_poly)};
      need_next[r] = count_ones(pres_next[r]);
      src_next[r] = slot_sources(pres_next[r]);
      phase_c[r] = next_phase(pf_phase_b[r], cfg_period);
    end
  end

  assign start_one = next_phase(3'd0, cfg_period);
  assign start_two = next_phase(start_one, cfg_period);
  assign start_three = next_phase(start_two, cfg_period);
  assign start_pres[0] = item_pres(3'd0, header[12], cfg_period, cfg_mask, cfg_poly);
  assign start_pres[1] = item_pres(3'd0, header[0], cfg_period, cfg_mask, cfg_poly);
  assign start_src[0] = slot_sources(start_pres[0]);
  assign start_src[1] = slot_sources(start_pres[1]);

  // insert erasures for punctured symbols
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      item_sym[8 * i +: 8] = cur_pres[i] ? sb_data[8 * cur_src[3 * i +: 3] +: 8] : 8'd0;
    end
  end

  always_comb begin
    new_item.stream = pf_cur;
    new_item.first = pf_first[pf_cur];
    new_item.init = cur_single;
    new_item.sym = item_sym;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_active <= 1'b0;
      pf_cur <= 1'b0;
      pf_sel <= 1'b0;
      pf_first <= 2'b00;
      pf_odd <= 2'b00;
      pf_pair <= 1'b0;
      done_q <= 1'b0;
      done_qq <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        pf_left[r] <= 12'd0;
        pf_phase_a[r] <= 3'd0;
        pf_phase_b[r] <= 3'd0;
        pf_length[r] <= 12'd0;
        pf_tag[r] <= 4'd0;
        pf_pres[r] <= 6'd0;
        pf_need[r] <= 3'd0;
        pf_src[r] <= 18'd0;
      end
    end else begin
      done_q <= sb_done;
      done_qq <= done_q;
      if (start) begin
        pf_active <= 1'b1;
        pf_cur <= (header[23:12] == 12'd0);
        pf_sel <= (header[23:12] == 12'd0);
        pf_first <= 2'b11;
        pf_odd <= {header[0], header[12]};
        pf_pair <= (header[11:0] != 12'd0);
        pf_left[0] <= 12'(({1'b0, header[23:12]} + 13'd1) >> 1);
        pf_left[1] <= 12'(({1'b0, header[11:0]} + 13'd1) >> 1);
        pf_length[0] <= header[23:12];
        pf_length[1] <= header[11:0];
        pf_tag[0] <= header[31:28];
        pf_tag[1] <= header[27:24];
        pf_phase_a[0] <= header[12] ? start_one : start_two;
        pf_phase_b[0] <= header[12] ? start_two : start_three;
        pf_phase_a[1] <= header[0] ? start_one : start_two;
        pf_phase_b[1] <= header[0] ? start_two : start_three;
        for (int r = 0; r < 2; r++) begin
          pf_pres[r] <= start_pres[r];
          pf_need[r] <= count_ones(start_pres[r]);
          pf_src[r] <= start_src[r];
        end
      end else if (pf_push) begin
        pf_left[pf_cur] <= pf_left[pf_cur] - 12'd1;
        pf_phase_a[pf_cur] <= phase_c[pf_cur];
        pf_phase_b[pf_cur] <= next_phase(phase_c[pf_cur], cfg_period);
        pf_first[pf_cur] <= 1'b0;
        pf_pres[pf_cur] <= pres_next[pf_cur];
        pf_need[pf_cur] <= need_next[pf_cur];
        pf_src[pf_cur] <= src_next[pf_cur];
        if (pf_left[!pf_cur] != 12'd0) begin
          pf_cur <= !pf_cur;
          pf_sel <= !pf_cur;
        end
        if (pf_last) begin
          pf_active <= 1'b0;
        end
      end
    end
  end

  // item buffer
  assign head = fifo_mem[fifo_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 1'b0;
      fifo_rd <= 1'b0;
      fifo_count <= 2'd0;
    end else begin
      if (pf_push) begin
        fifo_wr <= !fifo_wr;
      end
      if (take_item) begin
        fifo_rd <= !fifo_rd;
      end
      fifo_count <= fifo_count + {1'b0, pf_push} - {1'b0, take_item};
    end
  end

  always_ff @(posedge clk) begin
    if (pf_push) begin
      fifo_mem[fifo_wr] <= new_item;
    end
  end

  // fill the command register for the next run cycle
  assign tp = run ? !par : par;
  assign load = run || !cmd_full_q;
  assign match = (fifo_count != 2'd0) && (head.stream == tp);
  assign stream_busy = act[tp] || expect_first[tp];
  assign take_item = load && match && (stream_busy || head.first);
  assign load_ok = !stream_busy || match;
  assign cmd_full = load ? load_ok : cmd_full_q;

  // Sizes of a codeword at its first item. The next packet starts only after
  // the issue stage has taken this packet's items, so the prefetch registers
  // still hold them.
  assign head_updates = pf_length[tp][11:1];
  assign head_cols = 9'(({1'b0, head_updates} + 12'd1) >> 1);
  assign head_bits = pf_length[tp] - 12'd6;

  // A codeword has at least three updates, so its first item is never its
  // last and never ends a traceback window. Jobs use the stored values only.
  assign eu = head.first ? 11'd0 : upd[tp];
  assign ep = head.first ? 8'd0 : upd_pair[tp];
  assign is_update = !head.init;
  assign col = (head.first ? col_ptr[tp] : base[tp]) + eu[9:1];
  assign last_upd = !head.first && (upd[tp] == upd_last[tp]);

  // Traceback jobs. upd_pair is the update count modulo 192, which marks the
  // ends of decode blocks (95 and 191) without a division by 96.
  assign sliding = !head.first && !last_upd && ((upd_pair[tp] == 8'd191) || ((upd_pair[tp] == 8'd95) && (slides[tp] != 5'd0)));
  assign final_job = !head.first && last_upd;
  assign final_reads = 7'({1'b0, upd[tp][10:1]} + 11'd1 - {1'b0, done_cols[tp]});
  assign final_beats = 4'(beats_left[tp]);

  always_comb begin
    new_job.col = col;
    new_job.pos = upd_pair[tp][7:1];
    new_job.reads = sliding ? 7'd96 : final_reads;
    new_job.final_tb = final_job;
    new_job.half = final_job && !upd[tp][0];
    new_job.step0 = cw_odd[tp] && (slides[tp] == 5'd0);
    new_job.beats = sliding ? 4'd6 : final_beats;
    new_job.group = slides[tp][0];
    new_job.odd = cw_odd[tp];
    new_job.first = (slides[tp] == 5'd0);
    new_job.last_bits = last_bits[tp];
    new_job.tag = cw_tag[tp];
    new_job.pid = cw_pid[tp];
  end

  // hand the job to the traceback a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_stream <= 1'b0;
    end else begin
      job_valid <= take_item && (sliding || final_job);
      job_stream <= tp;
    end
  end

  always_ff @(posedge clk) begin
    if (take_item) begin
      job <= new_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_full_q <= 1'b1;
      act <= 2'b00;
      expect_first <= 2'b00;
      cw_pid <= 2'b00;
      cw_odd <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        upd[r] <= 11'd0;
        upd_last[r] <= 11'd0;
        upd_pair[r] <= 8'd0;
        base[r] <= 9'd0;
        col_ptr[r] <= 9'd0;
        slides[r] <= 5'd0;
        done_cols[r] <= 10'd0;
        beats_left[r] <= 7'd0;
        last_bits[r] <= 5'd0;
        cw_tag[r] <= 4'd0;
      end
    end else begin
      if (load) begin
        cmd_full_q <= load_ok;
      end
      if (take_item) begin
        if (head.first) begin
          act[tp] <= 1'b1;
          expect_first[tp] <= 1'b0;
          if (!tp && pf_pair) begin
            expect_first[1] <= 1'b1;
          end
          base[tp] <= col_ptr[tp];
          col_ptr[tp] <= col_ptr[tp] + head_cols;
          upd_last[tp] <= head_updates - 11'd1;
          beats_left[tp] <= 7'(({1'b0, head_bits} + 13'd31) >> 5);
          last_bits[tp] <= head_bits[4:0];
          cw_tag[tp] <= pf_tag[tp];
          cw_pid[tp] <= cur_pid;
          cw_odd[tp] <= pf_length[tp][0];
        end
        upd[tp] <= is_update ? eu + 11'd1 : 11'd0;
        upd_pair[tp] <= (is_update && (ep != 8'd191)) ? ep + 8'd1 : 8'd0;
        if (last_upd) begin
          act[tp] <= 1'b0;
        end
        if (head.first) begin
          slides[tp] <= 5'd0;
          done_cols[tp] <= 10'd0;
        end else if (sliding) begin
          slides[tp] <= slides[tp] + 5'd1;
          done_cols[tp] <= done_cols[tp] + 10'd48;
          beats_left[tp] <= beats_left[tp] - 7'd6;
        end
      end
    end
  end

  // command register to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vit_valid <= 1'b0;
      vit_stream <= 1'b0;
      vit_kind <= 2'd0;
      vit_last <= 1'b0;
      vit_col <= 9'd0;
      vit_sym <= 48'd0;
    end else if (load) begin
      vit_valid <= take_item;
      vit_stream <= tp;
      if (take_item) begin
        vit_kind <= head.init ? 2'd2 : (head.first ? 2'd1 : 2'd0);
        vit_last <= last_upd;
        vit_col <= col;
        vit_sym <= head.sym;
      end
    end
  end

  // packet status for the output
  assign start_count = {1'b0, header[23:12] != 12'd0} + {1'b0, header[11:0] != 12'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_pid <= 1'b1;
      resolved <= 2'b11;
      malformed <= 2'b00;
      out_count[0] <= 2'd0;
      out_count[1] <= 2'd0;
    end else begin
      if (start) begin
        cur_pid <= !cur_pid;
        resolved[!cur_pid] <= 1'b0;
        malformed[!cur_pid] <= 1'b0;
      end else if (pf_active && sb_malformed) begin
        malformed[cur_pid] <= 1'b1;
      end else if (done_qq) begin
        resolved[cur_pid] <= 1'b1;
        malformed[cur_pid] <= malformed[cur_pid] || sb_malformed;
      end
      for (int p = 0; p < 2; p++) begin
        if (start && (p[0] == !cur_pid)) begin
          out_count[p] <= start_count;
        end else if (final_done && (p[0] == final_pid)) begin
          out_count[p] <= out_count[p] - 2'd1;
        end
      end
    end
  end

  assign pkt_resolved = resolved;
  assign pkt_malformed = malformed;

  assign ready = !pf_active && !done_q && !done_qq && !job_valid && (fifo_count == 2'd0) && (act == 2'b00) && (expect_first == 2'b00) && (job_waiting == 2'b00) && (out_count[!cur_pid] == 2'd0);
  assign busy = pf_active || done_q || done_qq || (fifo_count != 2'd0) || (act != 2'b00) || (expect_first != 2'b00) || (out_count[0] != 2'd0) || (out_count[1] != 2'd0);

endmodule
