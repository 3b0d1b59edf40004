// Packet parser
module fec_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ports_open,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        drained,
  input  logic        vit_ready,
  input  logic        vit_idle,
  input  logic        rb_busy,
  output logic [1:0]  cfg_mode,
  output logic        cfg_logmap,
  output logic [3:0]  cfg_iterations,
  output logic [20:0] cfg_poly,
  output logic [2:0]  cfg_period,
  output logic [23:0] cfg_mask,
  output logic        cfg_label,
  output logic        vit_start,
  output logic        tc_start,
  output logic        rb_start,
  output logic [63:0] header,
  output logic [63:0] sb_data,
  output logic [3:0]  sb_count,
  input  logic [3:0]  vit_take,
  input  logic        vit_done,
  input  logic [3:0]  tc_take,
  input  logic        tc_done,
  output logic        sb_malformed,
  output logic        err_valid,
  output logic [31:0] err_data,
  output logic [7:0]  err_user,
  input  logic        err_ack,
  output logic        pending
);

  typedef enum logic [2:0] {
    ST_HEADER,
    ST_CHECK,
    ST_DISPATCH,
    ST_ERROR,
    ST_BODY,
    ST_DROP,
    ST_READBACK
  } state_t;

  state_t state;

  logic [63:0] in_data [3];
  logic [2:0]  in_last;
  logic [1:0]  in_wr;
  logic [1:0]  in_rd;
  logic [1:0]  in_next;
  logic [1:0]  in_count;
  logic [1:0]  in_count_next;
  logic [1:0]  in_count_push;
  logic        in_push;
  logic        in_pop;
  logic        in_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        ready_q;
  logic        hold_q;
  logic        hold_set;
  logic        hold_next;
  logic        release_hold;
  logic        port_header;
  logic        port_pair;
  logic        port_turbo;

  logic [63:0] hdr_q;
  logic        hdr_last_q;
  logic [3:0]  code_q;
  logic [3:0]  head_code;

  logic [2:0]  byte_off;
  logic [2:0]  sel_off;
  logic [1:0]  sel_rd;
  logic [1:0]  sel_next;
  logic        tlast_gone;
  logic        taken_last;
  logic        body_vit;
  logic        mal_q;
  logic        err_q;

  logic        second_ours;
  logic [4:0]  real_avail;
  logic [3:0]  take;
  logic        done;
  logic [3:0]  end_off;
  logic        head_done;
  logic        last_in_second;
  logic        taken_in_last;
  logic        early;
  logic        late;
  logic [63:0] sel_head;
  logic [63:0] sel_second;
  logic [3:0]  check_take;
  logic [4:0]  check_avail;
  logic        check_done;
  logic        check_second;
  logic        check_ours;
  logic        check_head_last;
  logic        check_next_last;
  logic        check_gone;

  // a length from 1 to 6
  function automatic logic length_bad(input logic [11:0] n);
    length_bad = (n[11:3] == 9'd0) && (n[2:0] != 3'd0) && (n[2:0] != 3'd7);
  endfunction

  function automatic logic pair_bad(input logic [11:0] n0, input logic [11:0] n1);
    pair_bad = ((n0 == 12'd0) && (n1 == 12'd0)) || length_bad(n0) || length_bad(n1);
  endfunction

  // The 5-bit field carries K / 64 = 32 (K = 2048) as 0
  // K is a multiple of 64, so f < K compares the bits above 5
  function automatic logic turbo_bad(input logic [4:0] k64, input logic [4:0] f1_high, input logic f1_low, input logic [4:0] f2_high, input logic f2_low);
    logic k_ok;
    logic f1_ok;
    logic f2_ok;
    k_ok = (k64 == 5'd0) || (k64 >= 5'd4);
    f1_ok = f1_low && ((k64 == 5'd0) || (f1_high < k64));
    f2_ok = !f2_low && ((k64 == 5'd0) || (f2_high < k64));
    turbo_bad = !(k_ok && f1_ok && f2_ok);
  endfunction

  // every phase of the period keeps a symbol
  function automatic logic mask_ok(input logic [63:0] h);
    logic [2:0] nonzero;
    logic       ok;
    nonzero = {h[38:32] != 7'd0, h[45:39] != 7'd0, h[52:46] != 7'd0};
    ok = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (p <= int'(h[31:29])) begin
        ok = ok & ((h[5 + p] & nonzero[0]) | (h[13 + p] & nonzero[1]) | (h[21 + p] & nonzero[2]));
      end
    end
    mask_ok = ok;
  endfunction

  function automatic logic [3:0] header_code(input logic [63:0] h, input logic last, input logic [1:0] mode);
    logic [3:0] code;
    code = 4'd0;
    case (h[63:60])
      4'd1: begin
        if (!last) begin
          code = 4'd4;
        end else if ((h[59:58] == 2'd3) || (h[56:53] == 4'd0) || (h[52:46] == 7'd0) || !mask_ok(h)) begin
          code = 4'd2;
        end
      end
      4'd2: begin
        if (mode != 2'd1) begin
          code = 4'd1;
        end else if (pair_bad(h[51:40], h[39:28])) begin
          code = 4'd3;
        end
      end
      4'd3: begin
        if (mode != 2'd2) begin
          code = 4'd1;
        end else if (turbo_bad(h[50:46], h[45:41], h[35], h[34:30], h[24])) begin
          code = 4'd3;
        end
      end
      4'd4: begin
        if (!last) begin
          code = 4'd4;
        end
      end
      default: begin
        code = 4'd1;
      end
    endcase
    header_code = code;
  endfunction

  // input buffer of three beats, so that a registered ready keeps up with
  // six body bytes a cycle
  assign in_push = s_axis_tvalid && s_axis_tready;
  assign in_valid = (in_count != 2'd0);
  assign head_data = in_data[in_rd];
  assign head_last = in_last[in_rd];
  assign in_next = (in_rd == 2'd2) ? 2'd0 : in_rd + 2'd1;
  assign in_count_push = in_count + {1'b0, in_push};
  assign in_count_next = in_count_push - {1'b0, in_pop};

  // close the port behind a header that must wait for the array
  assign port_pair = (s_axis_tdata[63:60] == 4'd2) && (cfg_mode == 2'd1) && !pair_bad(s_axis_tdata[51:40], s_axis_tdata[39:28]);
  assign port_turbo = (s_axis_tdata[63:60] == 4'd3) && (cfg_mode == 2'd2) && !turbo_bad(s_axis_tdata[50:46], s_axis_tdata[45:41], s_axis_tdata[35], s_axis_tdata[34:30], s_axis_tdata[24]);
  assign hold_set = in_push && port_header && !port_pair && !port_turbo;
  assign hold_next = hold_set || (hold_q && !release_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_wr <= 2'd0;
      in_rd <= 2'd0;
      sel_rd <= 2'd0;
      sel_next <= 2'd1;
      in_count <= 2'd0;
      ready_q <= 1'b0;
      hold_q <= 1'b0;
      port_header <= 1'b1;
    end else begin
      if (in_push) begin
        in_wr <= (in_wr == 2'd2) ? 2'd0 : in_wr + 2'd1;
        in_last[in_wr] <= s_axis_tlast;
        port_header <= s_axis_tlast;
      end
      if (in_pop) begin
        in_rd <= in_next;
        sel_rd <= in_next;
        sel_next <= (in_next == 2'd2) ? 2'd0 : in_next + 2'd1;
      end
      in_count <= in_count_next;
      hold_q <= hold_next;
      ready_q <= ((in_count_push != 2'd3) || in_pop) && !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_data[in_wr] <= s_axis_tdata;
    end
  end

  assign s_axis_tready = ready_q && ports_open;

  assign head_code = header_code(hdr_q, hdr_last_q, cfg_mode);

  // Body bytes are read from the input buffer at a byte offset. Bytes past
  // the packet's tlast beat read as zero erasures.
  assign second_ours = (in_count >= 2'd2) && !head_last;
  assign real_avail = (tlast_gone || !in_valid) ? 5'd0 : (5'd8 - {2'b00, byte_off}) + (second_ours ? 5'd8 : 5'd0);
  assign take = (state != ST_BODY) ? 4'd0 : (body_vit ? vit_take : tc_take);
  assign done = (state == ST_BODY) && (body_vit ? vit_done : tc_done);
  assign end_off = {1'b0, byte_off} + take;
  assign head_done = (state == ST_BODY) && !tlast_gone && in_valid && end_off[3];

  // The byte select has its own copies of the offset and pointers, which
  // would otherwise fan out to every bit of sb_data.
  assign sel_head = in_data[sel_rd];
  assign sel_second = in_data[sel_next];

  always_comb begin
    logic [3:0] pos;
    for (int i = 0; i < 8; i++) begin
      pos = {1'b0, sel_off} + 4'(i);
      if (tlast_gone || (pos[3] && !second_ours)) begin
        sb_data[8 * i +: 8] = 8'd0;
      end else begin
        sb_data[8 * i +: 8] = pos[3] ? sel_second[8 * pos[2:0] +: 8] : sel_head[8 * pos[2:0] +: 8];
      end
    end
  end

  assign sb_count = (tlast_gone || (in_valid && head_last) || (real_avail >= 5'd8)) ? 4'd8 : real_avail[3:0];

  // Check for early and late ends a cycle later, from registered copies, to
  // keep the check off the path from the consumer's take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_take <= 4'd0;
      check_done <= 1'b0;
    end else begin
      check_take <= take;
      check_done <= done;
    end
  end

  always_ff @(posedge clk) begin
    check_avail <= real_avail;
    check_second <= (end_off > 4'd8);
    check_ours <= second_ours;
    check_head_last <= head_last;
    check_next_last <= in_last[in_next];
    check_gone <= tlast_gone;
  end

  assign last_in_second = check_second;
  assign taken_in_last = (check_take == 4'd0) ? taken_last : (check_gone || (last_in_second ? !check_ours || check_next_last : check_head_last));
  assign early = ({1'b0, check_take} > check_avail);
  assign late = check_done && !taken_in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_off <= 3'd0;
      sel_off <= 3'd0;
      tlast_gone <= 1'b0;
      taken_last <= 1'b0;
      mal_q <= 1'b0;
    end else begin
      if (state == ST_BODY) begin
        byte_off <= end_off[2:0];
        sel_off <= end_off[2:0];
      end else begin
        byte_off <= 3'd0;
        sel_off <= 3'd0;
      end
      if (state == ST_DISPATCH) begin
        tlast_gone <= hdr_last_q;
      end else if ((state == ST_BODY) && head_done && head_last) begin
        tlast_gone <= 1'b1;
      end
      if (state == ST_DISPATCH) begin
        taken_last <= 1'b0;
      end else if (check_take != 4'd0) begin
        taken_last <= taken_in_last;
      end
      if (vit_start || tc_start) begin
        mal_q <= 1'b0;
      end else if (early || late) begin
        mal_q <= 1'b1;
      end
    end
  end

  assign sb_malformed = mal_q;

  // packet state machine
  always_comb begin
    in_pop = 1'b0;
    vit_start = 1'b0;
    tc_start = 1'b0;
    rb_start = 1'b0;
    release_hold = 1'b0;
    case (state)
      ST_HEADER: begin
        in_pop = in_valid;
      end
      ST_DISPATCH: begin
        if (code_q == 4'd0) begin
          case (hdr_q[63:60])
            4'd1: begin
              release_hold = drained;
            end
            4'd2: begin
              vit_start = vit_ready;
            end
            4'd3: begin
              tc_start = vit_idle;
            end
            default: begin
              rb_start = drained;
            end
          endcase
        end
      end
      ST_ERROR: begin
        release_hold = err_ack;
      end
      ST_BODY: begin
        in_pop = head_done;
      end
      ST_DROP: begin
        in_pop = in_valid;
      end
      ST_READBACK: begin
        release_hold = !rb_busy;
      end
      default: begin
        in_pop = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_HEADER;
      hdr_q <= 64'd0;
      hdr_last_q <= 1'b0;
      code_q <= 4'd0;
      body_vit <= 1'b0;
      err_q <= 1'b0;
    end else begin
      case (state)
        ST_HEADER: begin
          if (in_valid) begin
            hdr_q <= head_data;
            hdr_last_q <= head_last;
            state <= ST_CHECK;
          end
        end
        ST_CHECK: begin
          code_q <= head_code;
          state <= ST_DISPATCH;
        end
        ST_DISPATCH: begin
          body_vit <= (hdr_q[63:60] == 4'd2);
          if (code_q != 4'd0) begin
            if (drained) begin
              err_q <= 1'b1;
              state <= ST_ERROR;
            end
          end else if (release_hold) begin
            state <= ST_HEADER;
          end else if (vit_start || tc_start) begin
            state <= ST_BODY;
          end else if (rb_start) begin
            state <= ST_READBACK;
          end
        end
        ST_ERROR: begin
          if (err_ack) begin
            err_q <= 1'b0;
            state <= hdr_last_q ? ST_HEADER : ST_DROP;
          end
        end
        ST_BODY: begin
          if (done) begin
            state <= (tlast_gone || (head_done && head_last)) ? ST_HEADER : ST_DROP;
          end
        end
        ST_DROP: begin
          if (in_valid && head_last) begin
            state <= ST_HEADER;
          end
        end
        ST_READBACK: begin
          if (!rb_busy) begin
            state <= ST_HEADER;
          end
        end
        default: begin
          state <= ST_HEADER;
        end
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_mode <= 2'd0;
      cfg_logmap <= 1'b0;
      cfg_iterations <= 4'd1;
      cfg_poly <= {7'o000, 7'o133, 7'o171};
      cfg_period <= 3'd0;
      cfg_mask <= 24'h00ffff;
      cfg_label <= 1'b0;
    end else if ((state == ST_DISPATCH) && (code_q == 4'd0) && (hdr_q[63:60] == 4'd1) && drained) begin
      cfg_mode <= hdr_q[59:58];
      cfg_logmap <= hdr_q[57];
      cfg_iterations <= hdr_q[56:53];
      cfg_poly <= {hdr_q[38:32], hdr_q[45:39], hdr_q[52:46]};
      cfg_period <= hdr_q[31:29];
      cfg_mask <= hdr_q[28:5];
      cfg_label <= hdr_q[4];
    end
  end

  // error beat
  assign err_valid = err_q;
  assign err_data = {code_q, hdr_q[63:36]};
  assign err_user = {hdr_q[59:56], 1'b0, 1'b0, 2'd3};

  assign header = hdr_q;
  assign pending = (state != ST_HEADER) || in_valid;

endmodule
