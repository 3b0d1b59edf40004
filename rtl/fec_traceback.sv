// Traceback and survivor readback
module fec_traceback
  import fec_top_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            run_tile,
  input  logic            par,
  input  logic            job_valid,
  input  logic            job_stream,
  input  tb_job_t         job,
  output logic [1:0]      job_waiting,
  input  logic [1:0]      pkt_resolved,
  input  logic [1:0]      pkt_malformed,
  output logic            final_done,
  output logic            final_pid,
  input  logic            rb_start,
  input  logic            rb_stream_in,
  input  logic [8:0]      rb_first,
  input  logic [8:0]      rb_count,
  output logic            rb_busy,
  output logic            rd_en,
  output logic [9:0]      rd_addr,
  input  logic [3:0][63:0] tb_data,
  output logic            beat_valid,
  output logic [31:0]     beat_data,
  output logic            beat_last,
  output logic [7:0]      beat_user,
  output logic            busy
);

  // tile-run cycles from a read to its data on tb_data
  localparam int READ_DELAY = 4;
  // run cycles from an update command until its column may be read
  localparam logic [3:0] JOB_WAIT = 4'd14;
  // columns a sliding job reads before it decodes
  localparam logic [5:0] SKIP_READS = 6'd48;
  // reversal buffer columns a stream, two decode blocks
  localparam int BUF_COLS = 96;

  typedef enum logic [1:0] {
    RB_IDLE,
    RB_ISSUE,
    RB_WAIT,
    RB_EMIT
  } rb_state_t;

  // job queues, two entries a stream
  tb_job_t     q_mem [2][2];
  logic [3:0]  q_wait [2][2];
  logic [1:0]  q_rd;
  logic [1:0]  q_wr;
  logic [1:0]  q_count [2];

  // current job a stream
  logic [1:0]  cur_act;
  logic [8:0]  cur_col [2];
  logic [6:0]  cur_pos [2];
  logic [6:0]  cur_left [2];
  logic [5:0]  cur_skip [2];
  logic [1:0]  cur_step0;
  logic [1:0]  cur_slot;
  logic [1:0]  slot_next;
  tb_out_t     out_info [2][2];
  logic [1:0]  inflight [2];

  // read issue
  logic        tp;
  tb_job_t     head [2];
  logic [1:0]  can_start;
  logic [1:0]  slot_now;
  logic [1:0]  job_start;
  logic [1:0]  job_issue;
  logic        rb_issue;
  logic [8:0]  rd_col [2];
  logic [6:0]  rd_pos [2];
  logic [6:0]  rd_left [2];
  logic [5:0]  rd_skip [2];
  logic [1:0]  rd_step0;
  logic [1:0]  rd_slot;
  rd_tag_t     stream_tag [2];
  rd_tag_t     new_tag;
  rd_tag_t     tag_q;
  rd_tag_t     tag_tile;
  rd_tag_t     tag_pipe [READ_DELAY];
  rd_tag_t     col_tag;
  logic        col_here;

  // traceback stages
  logic [255:0] col;
  logic [5:0]   state_r [2];
  logic [5:0]   a_state;
  logic [1:0]   a_x1;
  logic [7:0]   a_cand;
  logic [1:0]   sa_hit;
  logic [1:0]   sa_write;
  logic [1:0]   sa_done;
  logic [5:0]   sa_state;
  logic [1:0]   sa_x1;
  logic [7:0]   sa_cand;
  logic         sa_step0;
  logic [6:0]   sa_pos;
  logic         sa_slot;
  logic [1:0]   b_x0;

  // reversal buffers and output
  logic [1:0][4 * BUF_COLS - 1:0] rev;
  logic [1:0]   step0_bit;
  logic [1:0]   ro_valid;
  tb_out_t      ro [2];
  logic [3:0]   ro_beats [2];
  logic [3:0]   ro_group [2];
  logic [1:0]   ro_started;
  logic [1:0]   carry;
  logic         rr;
  logic [1:0]   ro_ready;
  logic         sel;
  logic [31:0]  stream_chunk [2];
  logic [31:0]  chunk;
  logic         carry_in;
  logic [31:0]  vit_data;
  logic [31:0]  keep_mask;
  logic         last_beat;
  logic         vit_beat;
  logic         vit_push;

  // readback
  rb_state_t    rb_state;
  logic         rb_stream;
  logic [8:0]   rb_col;
  logic [8:0]   rb_left;
  logic [2:0]   rb_beat;
  logic         rb_push;

  // job queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_rd <= 2'b00;
      q_wr <= 2'b00;
      q_count[0] <= 2'd0;
      q_count[1] <= 2'd0;
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 2; i++) begin
          q_wait[r][i] <= 4'd0;
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < 2; i++) begin
          if (job_valid && (job_stream == r[0]) && (q_wr[r] == i[0])) begin
            q_wait[r][i] <= JOB_WAIT;
          end else if (run && (q_wait[r][i] != 4'd0)) begin
            q_wait[r][i] <= q_wait[r][i] - 4'd1;
          end
        end
        if (job_valid && (job_stream == r[0])) begin
          q_wr[r] <= !q_wr[r];
        end
        if (job_start[r]) begin
          q_rd[r] <= !q_rd[r];
        end
        q_count[r] <= q_count[r] + {1'b0, job_valid && (job_stream == r[0])} - {1'b0, job_start[r]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      q_mem[job_stream][q_wr[job_stream]] <= job;
    end
  end

  assign job_waiting = {q_count[1] == 2'd2, q_count[0] == 2'd2};

  // Each stream prepares its next read, and the run-cycle parity only picks
  // one of them. A final traceback starts only when its stream has no job in
  // flight and an empty reversal buffer, because it may write every position.
  assign tp = !par;
  assign rb_issue = run && (rb_state == RB_ISSUE) && (rb_stream == tp);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      head[r] = q_mem[r][q_rd[r]];
      can_start[r] = !cur_act[r] && (q_count[r] != 2'd0) && (q_wait[r][q_rd[r]] == 4'd0) && (rb_state == RB_IDLE)
                     && (!head[r].final_tb || ((inflight[r] == 2'd0) && !ro_valid[r]));
      slot_now[r] = run && (tp == r[0]);
      job_start[r] = slot_now[r] && can_start[r];
      job_issue[r] = slot_now[r] && (cur_act[r] || can_start[r]);
      rd_col[r] = can_start[r] ? head[r].col : cur_col[r];
      rd_pos[r] = can_start[r] ? head[r].pos : cur_pos[r];
      rd_left[r] = can_start[r] ? head[r].reads : cur_left[r];
      rd_skip[r] = can_start[r] ? (head[r].final_tb ? 6'd0 : SKIP_READS) : cur_skip[r];
      rd_step0[r] = can_start[r] ? head[r].step0 : cur_step0[r];
      rd_slot[r] = can_start[r] ? slot_next[r] : cur_slot[r];
      stream_tag[r].valid = cur_act[r] || can_start[r];
      stream_tag[r].readback = 1'b0;
      stream_tag[r].stream = r[0];
      stream_tag[r].first = can_start[r];
      stream_tag[r].half = can_start[r] && head[r].half;
      stream_tag[r].decode = (rd_skip[r] == 6'd0);
      stream_tag[r].last = (rd_left[r] == 7'd1);
      stream_tag[r].step0 = (rd_left[r] == 7'd1) && rd_step0[r];
      stream_tag[r].pos = rd_pos[r];
      stream_tag[r].slot = rd_slot[r];
    end
  end

  always_comb begin
    new_tag = stream_tag[tp];
    if (rb_issue) begin
      new_tag = '0;
      new_tag.valid = 1'b1;
      new_tag.readback = 1'b1;
      new_tag.stream = tp;
    end
  end

  // previous buffer position, wrapping
  function automatic logic [6:0] pos_before(input logic [6:0] pos);
    pos_before = (pos == 7'd0) ? 7'(BUF_COLS - 1) : pos - 7'd1;
  endfunction

  // step the current jobs, with the select after the arithmetic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_act <= 2'b00;
      cur_step0 <= 2'b00;
      cur_slot <= 2'b00;
      slot_next <= 2'b00;
      for (int r = 0; r < 2; r++) begin
        cur_col[r] <= 9'd0;
        cur_pos[r] <= 7'd0;
        cur_left[r] <= 7'd0;
        cur_skip[r] <= 6'd0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (job_issue[r]) begin
          cur_act[r] <= (rd_left[r] != 7'd1);
          cur_col[r] <= can_start[r] ? head[r].col - 9'd1 : cur_col[r] - 9'd1;
          cur_pos[r] <= can_start[r] ? pos_before(head[r].pos) : pos_before(cur_pos[r]);
          cur_left[r] <= can_start[r] ? head[r].reads - 7'd1 : cur_left[r] - 7'd1;
          cur_skip[r] <= can_start[r] ? (head[r].final_tb ? 6'd0 : SKIP_READS - 6'd1) : ((cur_skip[r] == 6'd0) ? 6'd0 : cur_skip[r] - 6'd1);
          cur_step0[r] <= rd_step0[r];
          cur_slot[r] <= rd_slot[r];
        end
        if (job_start[r]) begin
          slot_next[r] <= !slot_next[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (job_start[r]) begin
        out_info[r][slot_next[r]].beats <= head[r].beats;
        out_info[r][slot_next[r]].group <= head[r].group;
        out_info[r][slot_next[r]].odd <= head[r].odd;
        out_info[r][slot_next[r]].first <= head[r].first;
        out_info[r][slot_next[r]].final_tb <= head[r].final_tb;
        out_info[r][slot_next[r]].last_bits <= head[r].last_bits;
        out_info[r][slot_next[r]].tag <= head[r].tag;
        out_info[r][slot_next[r]].pid <= head[r].pid;
      end
    end
  end

  // read register to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 10'd0;
      tag_q <= '0;
    end else if (run) begin
      rd_en <= new_tag.valid;
      tag_q <= new_tag;
      if (rb_issue) begin
        rd_addr <= {rb_stream, rb_col[0], rb_col[8:1]};
      end else if (new_tag.valid) begin
        rd_addr <= {tp, rd_col[tp][0], rd_col[tp][8:1]};
      end
    end
  end

  // Follow each read in tile-run cycles. The tiles register ctl_run, so their
  // pipelines advance one cycle after the top's run cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_tile <= '0;
      for (int i = 0; i < READ_DELAY; i++) begin
        tag_pipe[i] <= '0;
      end
    end else begin
      tag_tile <= tag_q;
      tag_tile.valid <= tag_q.valid && run;
      if (run_tile) begin
        tag_pipe[0] <= tag_tile;
        for (int i = 1; i < READ_DELAY; i++) begin
          tag_pipe[i] <= tag_pipe[i - 1];
        end
      end
    end
  end

  // The tiles hold tb_data until the next read returns, so the column is
  // used straight from their port registers.
  assign col_tag = tag_pipe[READ_DELAY - 1];
  assign col_here = run_tile && col_tag.valid;
  assign col = tb_data;

  // stage A: decision of the second update and candidates of the first
  assign a_state = col_tag.first ? 6'd0 : state_r[col_tag.stream];
  assign a_x1 = col_tag.half ? 2'd0 : col[{a_state[1:0], 1'b1, a_state[3:2], a_state[5:4], 1'b0} +: 2];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      a_cand[2 * x +: 2] = col[{2'(x), 1'b0, a_state[1:0], a_state[3:2], 1'b0} +: 2];
    end
  end

  // one-hot stream flags, to keep the stream bit off the buffer enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_hit <= 2'b00;
      sa_write <= 2'b00;
      sa_done <= 2'b00;
    end else if (run_tile) begin
      for (int r = 0; r < 2; r++) begin
        sa_hit[r] <= col_tag.valid && !col_tag.readback && (col_tag.stream == r[0]);
        sa_write[r] <= col_tag.valid && !col_tag.readback && (col_tag.stream == r[0]) && col_tag.decode;
        sa_done[r] <= col_tag.valid && !col_tag.readback && (col_tag.stream == r[0]) && col_tag.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_tile) begin
      sa_state <= a_state;
      sa_x1 <= a_x1;
      sa_cand <= a_cand;
      sa_step0 <= col_tag.step0;
      sa_pos <= col_tag.pos;
      sa_slot <= col_tag.slot;
    end
  end

  // stage B: predecessor two updates back, and the decoded bits
  assign b_x0 = sa_cand[2 * sa_x1 +: 2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (run_tile && sa_hit[r]) begin
        state_r[r] <= {sa_state[1:0], sa_x1, b_x0};
        if (sa_step0) begin
          step0_bit[r] <= sa_state[1];
        end
      end
    end
  end

  // Write the reversal buffers nibble by nibble with constant indices, since
  // synthesis lost the variable part-select write into the buffer array.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int p = 0; p < BUF_COLS; p++) begin
        if (run_tile && sa_write[r] && (sa_pos == 7'(p))) begin
          rev[r][4 * p +: 4] <= sa_state[5:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight[0] <= 2'd0;
      inflight[1] <= 2'd0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        inflight[r] <= inflight[r] + {1'b0, job_start[r]} - {1'b0, run_tile && sa_done[r]};
      end
    end
  end

  // output of finished jobs, a beat a tile-run cycle
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ro_ready[r] = ro_valid[r] && (!ro[r].final_tb || pkt_resolved[ro[r].pid]);
    end
  end

  // pick each stream's chunk ahead of the late stream select
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      stream_chunk[r] = rev[r][32 * ro_group[r] +: 32];
    end
  end

  assign sel = (ro_ready == 2'b11) ? rr : ro_ready[1];
  assign chunk = stream_chunk[sel];
  assign carry_in = (ro[sel].first && !ro_started[sel]) ? step0_bit[sel] : carry[sel];
  assign last_beat = (ro_beats[sel] == 4'd1);
  assign keep_mask = (ro[sel].final_tb && last_beat && (ro[sel].last_bits != 5'd0)) ? ~(32'hffffffff << ro[sel].last_bits) : 32'hffffffff;
  assign vit_data = (ro[sel].odd ? {chunk[30:0], carry_in} : chunk) & keep_mask;
  assign vit_beat = (ro_ready != 2'b00);
  assign vit_push = run_tile && vit_beat && (rb_state != RB_EMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_valid <= 2'b00;
      ro_started <= 2'b00;
      rr <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        ro[r] <= '0;
        ro_beats[r] <= 4'd0;
        ro_group[r] <= 4'd0;
      end
    end else begin
      if (vit_push) begin
        rr <= !sel;
        ro_started[sel] <= 1'b1;
        ro_beats[sel] <= ro_beats[sel] - 4'd1;
        ro_group[sel] <= (ro_group[sel] == 4'(BUF_COLS / 8 - 1)) ? 4'd0 : ro_group[sel] + 4'd1;
        if (last_beat) begin
          ro_valid[sel] <= 1'b0;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (run_tile && sa_done[r]) begin
          ro_valid[r] <= 1'b1;
          ro_started[r] <= 1'b0;
          ro[r] <= out_info[r][sa_slot];
          ro_beats[r] <= out_info[r][sa_slot].beats;
          ro_group[r] <= out_info[r][sa_slot].group ? 4'(BUF_COLS / 16) : 4'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vit_push) begin
      carry[sel] <= chunk[31];
    end
  end

  assign final_done = vit_push && last_beat && ro[sel].final_tb;
  assign final_pid = ro[sel].pid;

  // survivor readback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_state <= RB_IDLE;
      rb_stream <= 1'b0;
      rb_col <= 9'd0;
      rb_left <= 9'd0;
      rb_beat <= 3'd0;
    end else begin
      case (rb_state)
        RB_IDLE: begin
          if (rb_start) begin
            rb_stream <= rb_stream_in;
            rb_col <= rb_first;
            rb_left <= rb_count;
            rb_state <= RB_ISSUE;
          end
        end
        RB_ISSUE: begin
          if (rb_issue) begin
            rb_state <= RB_WAIT;
          end
        end
        RB_WAIT: begin
          if (col_here && col_tag.readback) begin
            rb_beat <= 3'd0;
            rb_state <= RB_EMIT;
          end
        end
        default: begin
          if (run_tile) begin
            rb_beat <= rb_beat + 3'd1;
            if (rb_beat == 3'd7) begin
              rb_col <= rb_col + 9'd1;
              rb_left <= rb_left - 9'd1;
              rb_state <= (rb_left == 9'd0) ? RB_IDLE : RB_ISSUE;
            end
          end
        end
      endcase
    end
  end

  assign rb_push = (rb_state == RB_EMIT);
  assign rb_busy = (rb_state != RB_IDLE);

  // beat to the output unit
  assign beat_valid = rb_push || vit_beat;
  assign beat_data = rb_push ? col[32 * rb_beat +: 32] : vit_data;
  assign beat_last = rb_push ? ((rb_left == 9'd0) && (rb_beat == 3'd7)) : (ro[sel].final_tb && last_beat);
  assign beat_user = rb_push ? {4'd0, 1'b0, rb_stream, 2'd2} : {ro[sel].tag, pkt_malformed[ro[sel].pid], sel, 2'd0};

  assign busy = (q_count[0] != 2'd0) || (q_count[1] != 2'd0) || (cur_act != 2'b00) || (inflight[0] != 2'd0) || (inflight[1] != 2'd0) || (ro_valid != 2'b00) || rb_busy;

endmodule
