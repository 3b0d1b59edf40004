// Turbo decision readout
module fec_turbo_read (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           run,
  input  logic           go,
  input  logic [5:0]     k64,
  input  logic           two,
  input  logic [3:0]     tag_a,
  input  logic [3:0]     tag_b,
  input  logic           err,
  output logic           active,
  output logic [3:0]     rd_en,
  output logic [9:0]     rd_addr,
  input  logic [3:0][3:0] rd_data,
  output logic           td_valid,
  output logic [31:0]    td_data,
  output logic           td_last,
  output logic           td_blk,
  output logic [3:0]     td_tag,
  output logic           td_err,
  input  logic           td_ready
);

  // Read latency in run cycles
  localparam int DEPTH = 5;

  logic             reading;
  logic             blk;
  logic [2:0]       sub;
  logic [6:0]       pair;
  logic [3:0]       tag_a_kept;
  logic [3:0]       tag_b_kept;
  logic             two_kept;
  logic [5:0]       k64_kept;
  logic [7:0]       pair_last;

  logic [DEPTH:0]   pipe_valid;
  logic [1:0]       pipe_tile [DEPTH+1];
  logic             pipe_slot [DEPTH+1];
  logic             pipe_end [DEPTH+1];
  logic             pipe_blk [DEPTH+1];

  logic [31:0]      word;
  logic [4:0]       word_count;
  logic             word_end;
  logic             word_blk;

  logic             shifted;
  logic [3:0]       in_flight;
  logic [5:0]       committed;
  logic             issue;
  logic             block_end;
  logic             arrive;
  logic [3:0]       arrive_data;
  logic [1:0]       arrive_bits;
  logic             move;
  logic             word_done;

  assign pair_last = {k64_kept, 2'b00} - 8'd1;
  assign block_end = (sub == 3'd7) && ({1'b0, pair} == pair_last);

  // Keep reads within what the assembly word and the output register hold
  always_comb begin
    in_flight = 4'd0;
    for (int d = 0; d <= DEPTH; d++)
      in_flight = in_flight + {3'd0, pipe_valid[d]};
  end

  assign committed = {2'b00, in_flight} + {1'b0, word_count} + (td_valid ? 6'd16 : 6'd0);
  assign issue = run && reading && (committed < 6'd32);

  // Take the returned decisions in the cycle after the read reaches the last
  // stage, stall or not. The tile counts its latency on its own copy of the
  // run enable, one cycle later, so the next read can replace the data in the
  // second cycle.
  assign arrive = shifted && pipe_valid[DEPTH];
  assign arrive_data = rd_data[pipe_tile[DEPTH]];
  assign arrive_bits = pipe_slot[DEPTH] ? {arrive_data[3], arrive_data[1]} : {arrive_data[2], arrive_data[0]};

  assign word_done = (word_count == 5'd16);
  assign move = word_done && (!td_valid || td_ready);

  // Read addresses in natural order, block A then block B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      blk <= 1'b0;
      sub <= 3'd0;
      pair <= 7'd0;
      tag_a_kept <= 4'd0;
      tag_b_kept <= 4'd0;
      two_kept <= 1'b0;
      k64_kept <= 6'd0;
    end else if (go) begin
      reading <= 1'b1;
      blk <= 1'b0;
      sub <= 3'd0;
      pair <= 7'd0;
      tag_a_kept <= tag_a;
      tag_b_kept <= tag_b;
      two_kept <= two;
      k64_kept <= k64;
    end else if (issue) begin
      pair <= pair + 7'd1;
      if ({1'b0, pair} == pair_last) begin
        pair <= 7'd0;
        sub <= sub + 3'd1;
        if (sub == 3'd7) begin
          if (!blk && two_kept)
            blk <= 1'b1;
          else
            reading <= 1'b0;
        end
      end
    end
  end

  // Read command and its return pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
      rd_addr <= 10'd0;
      shifted <= 1'b0;
      pipe_valid <= '0;
      for (int d = 0; d <= DEPTH; d++) begin
        pipe_tile[d] <= 2'd0;
        pipe_slot[d] <= 1'b0;
        pipe_end[d] <= 1'b0;
        pipe_blk[d] <= 1'b0;
      end
    end else begin
      shifted <= run;
      if (run) begin
        rd_en <= issue ? (4'd1 << sub[2:1]) : 4'd0;
        if (issue)
          rd_addr <= {2'b00, blk, pair};
        pipe_valid <= {pipe_valid[DEPTH-1:0], issue};
        pipe_tile[0] <= sub[2:1];
        pipe_slot[0] <= sub[0];
        pipe_end[0] <= block_end;
        pipe_blk[0] <= blk;
        for (int d = 1; d <= DEPTH; d++) begin
          pipe_tile[d] <= pipe_tile[d-1];
          pipe_slot[d] <= pipe_slot[d-1];
          pipe_end[d] <= pipe_end[d-1];
          pipe_blk[d] <= pipe_blk[d-1];
        end
      end
    end
  end

  // Gather 16 reads into a word, first decision in bit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 32'd0;
      word_count <= 5'd0;
      word_end <= 1'b0;
      word_blk <= 1'b0;
    end else begin
      if (move)
        word_count <= arrive ? 5'd1 : 5'd0;
      else if (arrive)
        word_count <= word_count + 5'd1;
      if (arrive) begin
        if (move)
          word[1:0] <= arrive_bits;
        else
          for (int pair_bits = 0; pair_bits < 16; pair_bits++) begin
            if (word_count[3:0] == 4'(pair_bits))
              word[2 * pair_bits +: 2] <= arrive_bits;
          end
        word_end <= pipe_end[DEPTH];
        word_blk <= pipe_blk[DEPTH];
      end
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      td_valid <= 1'b0;
      td_data <= 32'd0;
      td_last <= 1'b0;
      td_blk <= 1'b0;
      td_tag <= 4'd0;
      td_err <= 1'b0;
    end else if (move) begin
      td_valid <= 1'b1;
      td_data <= word;
      td_last <= word_end;
      td_blk <= word_blk;
      td_tag <= word_blk ? tag_b_kept : tag_a_kept;
      td_err <= err;
    end else if (td_ready) begin
      td_valid <= 1'b0;
    end
  end

  assign active = reading || (pipe_valid != '0) || (word_count != 5'd0);

endmodule
