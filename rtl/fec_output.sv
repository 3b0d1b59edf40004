// Output formatter
module fec_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        run_tile,
  input  logic        ports_open,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  input  logic [7:0]  beat_user,
  input  logic        td_valid,
  input  logic [31:0] td_data,
  input  logic        td_last,
  input  logic        td_blk,
  input  logic [3:0]  td_tag,
  input  logic        td_err,
  output logic        td_ready,
  input  logic        err_valid,
  input  logic [31:0] err_data,
  input  logic [7:0]  err_user,
  output logic        err_ack,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  output logic        room,
  output logic        empty
);

  localparam int DEPTH = 4;

  logic [40:0] mem [DEPTH];
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [2:0]  count;
  logic        array_push;
  logic        side_ok;
  logic        td_push;
  logic        err_push;
  logic        push;
  logic        pop;
  logic [40:0] push_word;
  logic        out_valid;
  logic [2:0]  reserved;

  // Beats of the traceback and readback are pushed in tile-run cycles and are
  // never refused. The run enable keeps a free entry for each of them, and the
  // turbo and error beats wait while such a beat is offered.
  assign array_push = run_tile && beat_valid;
  assign reserved = count + {2'b00, run};
  assign side_ok = !beat_valid && (reserved <= 3'(DEPTH - 1));
  assign td_ready = side_ok;
  assign td_push = td_valid && side_ok;
  assign err_push = err_valid && side_ok && !td_valid;
  assign err_ack = err_push;
  assign push = array_push || td_push || err_push;
  assign room = (reserved + {2'b00, push}) <= 3'(DEPTH - 1);

  always_comb begin
    if (beat_valid) begin
      push_word = {beat_user, beat_last, beat_data};
    end else if (td_valid) begin
      push_word = {td_tag, td_err, td_blk, 2'd1, td_last, td_data};
    end else begin
      push_word = {err_user, 1'b1, err_data};
    end
  end

  // queue of beats
  assign pop = (count != 3'd0) && (!out_valid || (m_axis_tready && ports_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Write the free entry in every cycle, so that the late push only moves the
  // pointer.
  always_ff @(posedge clk) begin
    if (count != 3'(DEPTH)) begin
      mem[wr_ptr] <= push_word;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 8'd0;
    end else if (pop) begin
      out_valid <= 1'b1;
      m_axis_tdata <= mem[rd_ptr][31:0];
      m_axis_tlast <= mem[rd_ptr][32];
      m_axis_tuser <= mem[rd_ptr][40:33];
    end else if (m_axis_tready && ports_open) begin
      out_valid <= 1'b0;
    end
  end

  assign m_axis_tvalid = out_valid && ports_open;
  assign empty = (count == 3'd0) && !out_valid;

endmodule
