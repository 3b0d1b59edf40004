// Turbo window sequencer
module fec_turbo_seq #(
  parameter bit REVERSE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       go,
  input  logic [5:0] win_len,
  input  logic [3:0] win_count,
  input  logic [5:0] last_len,
  input  logic [2:0] pad,
  input  logic [4:0] last_half,
  input  logic       two,
  output logic       active,
  output logic       cmd,
  output logic       tail,
  output logic       tail_start,
  output logic       odd,
  output logic       blk,
  output logic [4:0] half,
  output logic [7:0] step,
  output logic [3:0] radix4,
  output logic [2:0] window,
  output logic [1:0] slot,
  output logic       window_last,
  output logic       window_start,
  output logic       window_end
);

  typedef enum logic [1:0] {
    MODE_WINDOW,
    MODE_GAP,
    MODE_PAD
  } mode_t;

  mode_t      mode;
  logic       mute;
  logic [7:0] base;
  logic [5:0] length;
  logic [2:0] count;

  mode_t      mode_next;
  logic       active_next;
  logic       mute_next;
  logic       blk_next;
  logic [4:0] half_next;
  logic [2:0] window_next;
  logic [7:0] base_next;
  logic [5:0] length_next;
  logic [3:0] radix4_next;
  logic       odd_next;
  logic [2:0] count_next;
  logic [1:0] slot_next;
  logic       new_window;
  logic       new_period;
  logic       first_window;
  logic [3:0] radix4_top;
  logic [3:0] radix4_final;
  logic       step_end;
  logic       period_last;

  // Window bounds in radix-4 steps
  assign radix4_top = length[4:1] - 4'd1;
  assign radix4_final = REVERSE ? 4'd0 : radix4_top;
  assign step_end = odd && (radix4 == radix4_final);
  assign period_last = (half == last_half) && (blk || !two);

  // Next state of the timeline
  always_comb begin
    mode_next = mode;
    active_next = active;
    mute_next = mute;
    blk_next = blk;
    half_next = half;
    window_next = window;
    base_next = base;
    length_next = length;
    radix4_next = radix4;
    odd_next = odd;
    count_next = count;
    new_window = 1'b0;
    new_period = 1'b0;
    first_window = 1'b0;

    if (!active) begin
      if (go) begin
        active_next = 1'b1;
        blk_next = 1'b0;
        half_next = 5'd0;
        new_period = 1'b1;
        first_window = 1'b1;
      end
    end else begin
      case (mode)
        MODE_WINDOW: begin
          if (!odd) begin
            odd_next = 1'b1;
          end else if (!step_end) begin
            odd_next = 1'b0;
            radix4_next = REVERSE ? radix4 - 4'd1 : radix4 + 4'd1;
          end else if ({1'b0, window} == win_count - 4'd1) begin
            if (pad != 3'd0) begin
              mode_next = MODE_PAD;
              count_next = 3'd0;
            end else if (period_last) begin
              active_next = 1'b0;
            end else begin
              new_period = 1'b1;
            end
          end else if ({1'b0, window} == win_count - 4'd2) begin
            mode_next = MODE_GAP;
            count_next = 3'd0;
          end else begin
            new_window = 1'b1;
            window_next = window + 3'd1;
            base_next = base + {2'b00, win_len};
            length_next = win_len;
          end
        end

        MODE_GAP: begin
          if (count == 3'd3) begin
            new_window = 1'b1;
            window_next = window + 3'd1;
            base_next = base + {2'b00, win_len};
            length_next = last_len;
          end else begin
            count_next = count + 3'd1;
          end
        end

        default: begin
          if (count == pad - 3'd1) begin
            if (period_last)
              active_next = 1'b0;
            else
              new_period = 1'b1;
          end else begin
            count_next = count + 3'd1;
          end
        end
      endcase

      // Advance the period: A and B alternate, then the half-iteration
      if (new_period) begin
        blk_next = !blk;
        if (blk)
          half_next = half + 5'd1;
      end
    end

    // Start window 0 of a new period
    if (new_period) begin
      new_window = 1'b1;
      mute_next = blk_next && !two;
      window_next = 3'd0;
      base_next = 8'd0;
      length_next = win_len;
    end

    if (new_window) begin
      mode_next = MODE_WINDOW;
      odd_next = 1'b0;
      radix4_next = REVERSE ? length_next[4:1] - 4'd1 : 4'd0;
    end
  end

  // Window count for the alpha slots, muted periods excluded
  always_comb begin
    slot_next = slot;
    if (first_window)
      slot_next = 2'd0;
    else if (new_window && !mute_next)
      slot_next = slot + 2'd1;
  end

  // Timeline state and descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_WINDOW;
      mute <= 1'b0;
      blk <= 1'b0;
      half <= 5'd0;
      window <= 3'd0;
      base <= 8'd0;
      length <= 6'd0;
      radix4 <= 4'd0;
      odd <= 1'b0;
      count <= 3'd0;
      slot <= 2'd0;
      cmd <= 1'b0;
      tail <= 1'b0;
      tail_start <= 1'b0;
      step <= 8'd0;
      window_last <= 1'b0;
      window_start <= 1'b0;
      window_end <= 1'b0;
    end else if (run) begin
      active <= active_next;
      mode <= mode_next;
      mute <= mute_next;
      blk <= blk_next;
      half <= half_next;
      window <= window_next;
      base <= base_next;
      length <= length_next;
      radix4 <= radix4_next;
      odd <= (mode_next == MODE_GAP) ? count_next[0] : odd_next;
      count <= count_next;
      slot <= slot_next;
      cmd <= active_next && (mode_next == MODE_WINDOW) && !mute_next;
      tail <= REVERSE && active_next && (mode_next == MODE_GAP) && !mute_next;
      tail_start <= REVERSE && active_next && (mode_next == MODE_GAP) && !mute_next && (count_next == 3'd0);
      step <= base_next + {3'b000, radix4_next, odd_next};
      window_last <= ({1'b0, window_next} == win_count - 4'd1);
      window_start <= !odd_next && (radix4_next == (REVERSE ? length_next[4:1] - 4'd1 : 4'd0));
      window_end <= odd_next && (radix4_next == (REVERSE ? 4'd0 : length_next[4:1] - 4'd1));
    end
  end

endmodule
