// Turbo block loader
module fec_turbo_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        go,
  input  logic [5:0]  k64,
  input  logic        two,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] sb_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  sb_count,
  output logic [3:0]  sb_take,
  output logic        sb_done,
  output logic        active,
  output logic        ld_valid,
  output logic [1:0]  ld_tile,
  output logic        ld_slot,
  output logic        ld_blk,
  output logic        ld_tail,
  output logic [7:0]  ld_off,
  output logic [23:0] ld_data
);

  logic        blk;
  logic        in_tail;
  logic [2:0]  sub;
  logic [7:0]  offset;
  logic [3:0]  tail_index;
  logic [1:0]  have;
  logic [15:0] partial;
  logic        hold;

  logic [8:0]  width;
  logic [1:0]  need;
  logic        enough;
  logic        issue;
  logic        collect;
  logic [23:0] bytes;

  assign width = {k64, 3'b000};

  // Bytes still needed for the current item
  assign need = (in_tail ? 2'd1 : 2'd3) - have;
  assign enough = sb_count >= {2'b00, need};

  // Issue no command in the run cycle after a slot-1 position, because the
  // tile writes that position back by read-modify-write. Collect the bytes of
  // an item that the parser offers in pieces.
  assign issue = run && active && !hold && enough;
  assign collect = run && active && !enough && (sb_count != 4'd0);

  always_comb begin
    if (issue)
      sb_take = {2'b00, need};
    else if (collect)
      sb_take = sb_count;
    else
      sb_take = 4'd0;
  end

  // Join the collected bytes with the new ones
  always_comb begin
    case (have)
      2'd1: bytes = {sb_data[15:0], partial[7:0]};
      2'd2: bytes = {sb_data[7:0], partial[15:0]};
      default: bytes = sb_data[23:0];
    endcase
  end

  // Walk positions in natural order, then the tail of each block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      blk <= 1'b0;
      in_tail <= 1'b0;
      sub <= 3'd0;
      offset <= 8'd0;
      tail_index <= 4'd0;
      have <= 2'd0;
      partial <= 16'd0;
      hold <= 1'b0;
      sb_done <= 1'b0;
    end else begin
      sb_done <= 1'b0;
      if (go) begin
        active <= 1'b1;
        blk <= 1'b0;
        in_tail <= 1'b0;
        sub <= 3'd0;
        offset <= 8'd0;
        tail_index <= 4'd0;
        have <= 2'd0;
        hold <= 1'b0;
      end else if (run && active) begin
        hold <= issue && !in_tail && sub[0];
        if (collect) begin
          if (have == 2'd0)
            partial <= sb_data[15:0];
          else if (have == 2'd1)
            partial[15:8] <= sb_data[7:0];
          have <= have + sb_count[1:0];
        end
        if (issue) begin
          have <= 2'd0;
          if (!in_tail) begin
            offset <= offset + 8'd1;
            if ({1'b0, offset} == width - 9'd1) begin
              offset <= 8'd0;
              sub <= sub + 3'd1;
              if (sub == 3'd7)
                in_tail <= 1'b1;
            end
          end else begin
            tail_index <= tail_index + 4'd1;
            if (tail_index == 4'd11) begin
              tail_index <= 4'd0;
              in_tail <= 1'b0;
              if (!blk && two) begin
                blk <= 1'b1;
              end else begin
                active <= 1'b0;
                sb_done <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Load command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_tile <= 2'd0;
      ld_slot <= 1'b0;
      ld_blk <= 1'b0;
      ld_tail <= 1'b0;
      ld_off <= 8'd0;
      ld_data <= 24'd0;
    end else if (run) begin
      ld_valid <= issue;
      if (issue) begin
        ld_blk <= blk;
        ld_tail <= in_tail;
        if (in_tail) begin
          ld_tile <= 2'd3;
          ld_slot <= 1'b1;
          ld_off <= {4'd0, tail_index};
          ld_data <= {16'd0, sb_data[7:0]};
        end else begin
          ld_tile <= sub[2:1];
          ld_slot <= sub[0];
          ld_off <= offset;
          ld_data <= bytes;
        end
      end
    end
  end

endmodule
