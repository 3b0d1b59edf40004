// Turbo window sequencer
module fec_turbo_seq #(
  parameter bit REVERSE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,
  input  logic       go,
  input  logic [5:0] win_len,
  input  logic [3:0] win_top,
  input  logic [3:0] last_top,
  input  logic [2:0] win_pen,
  input  logic [2:0] pad,
  input  logic [4:0] last_half,
  input  logic       two,
  output logic       active,
  output logic       cmd,
  output logic       tail,
  output logic       tail_start,
  output logic       odd,
  output logic       blk,
  output logic       half_odd,
  output logic       half_zero,
  output logic       half_late,
  output logic       half_final,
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
  logic [4:0] half;
  logic [3:0] top;
  logic [7:0] base;
  logic [7:0] next_base;
  logic [7:0] next_first;
  logic [2:0] count;
  logic       count_last;
  logic       window_pen;
  logic       period_last;

  mode_t      mode_next;
  logic       active_next;
  logic       mute_next;
  logic       blk_next;
  logic [4:0] half_next;
  logic [2:0] window_next;
  logic [3:0] top_next;
  logic [7:0] base_next;
  logic [7:0] step_next;
  logic [3:0] radix4_next;
  logic       odd_next;
  logic [2:0] count_next;
  logic [1:0] slot_next;
  logic       window_last_next;
  logic       new_window;
  logic       new_period;
  logic       first_window;
  logic       period_last_next;
  logic [3:0] radix4_final;
  logic [7:0] period_first;
  logic [6:0] span_regular;
  logic [6:0] span_last;

  // Window bounds in radix-4 steps
  assign radix4_final = REVERSE ? 4'd0 : top;
  assign period_first = REVERSE ? {3'b000, win_top, 1'b0} : 8'd0;

  // First step of the next window, worked out while the current one runs.
  // Backward windows start at their top radix-4 step, base + 2 top.
  assign span_regular = {1'b0, win_len} + (REVERSE ? {2'b00, win_top, 1'b0} : 7'd0);
  assign span_last = {1'b0, win_len} + (REVERSE ? {2'b00, last_top, 1'b0} : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_base <= 8'd0;
      next_first <= 8'd0;
    end else if (run) begin
      next_base <= base + {2'b00, win_len};
      next_first <= base + {1'b0, (window == win_pen) ? span_last : span_regular};
    end
  end

  // Next state of the timeline
  always_comb begin
    mode_next = mode;
    active_next = active;
    mute_next = mute;
    blk_next = blk;
    half_next = half;
    window_next = window;
    top_next = top;
    base_next = base;
    step_next = step;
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
            step_next = step + 8'd1;
          end else if (!window_end) begin
            odd_next = 1'b0;
            radix4_next = REVERSE ? radix4 - 4'd1 : radix4 + 4'd1;
            step_next = REVERSE ? step - 8'd3 : step + 8'd1;
          end else if (window_last) begin
            if (pad != 3'd0) begin
              mode_next = MODE_PAD;
              count_next = 3'd0;
            end else if (period_last) begin
              active_next = 1'b0;
            end else begin
              new_period = 1'b1;
            end
          end else if (window_pen) begin
            mode_next = MODE_GAP;
            count_next = 3'd0;
            odd_next = 1'b0;
          end else begin
            new_window = 1'b1;
          end
        end

        MODE_GAP: begin
          odd_next = !odd;
          if (count_last) begin
            new_window = 1'b1;
          end else begin
            count_next = count + 3'd1;
          end
        end

        default: begin
          if (count_last) begin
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

    // Start the next window, or window 0 of a new period. The values come
    // from registers alone: a window after the gap is the last one, and a
    // new window of the same period continues from the current base.
    if (new_period) begin
      mute_next = blk_next && !two;
      window_next = 3'd0;
      base_next = 8'd0;
    end else if (new_window) begin
      window_next = window + 3'd1;
      base_next = next_base;
    end

    if (new_period || new_window) begin
      mode_next = MODE_WINDOW;
      odd_next = 1'b0;
      top_next = (mode == MODE_GAP) ? last_top : win_top;
      radix4_next = REVERSE ? ((mode == MODE_GAP) ? last_top : win_top) : 4'd0;
      step_next = (active && (mode == MODE_GAP || (mode == MODE_WINDOW && !window_last))) ? next_first : period_first;
    end
  end

  // Last period of the pair, known from the start of the period
  assign period_last_next = (half_next == last_half) && (blk_next || !two);

  // Window count for the alpha slots, muted periods excluded
  always_comb begin
    slot_next = slot;
    if (first_window)
      slot_next = 2'd0;
    else if ((new_window || new_period) && !mute_next)
      slot_next = slot + 2'd1;
  end

  always_comb begin
    if (new_period)
      window_last_next = 1'b0;
    else if (new_window)
      window_last_next = (window == win_pen);
    else
      window_last_next = window_last;
  end

  // Timeline state and descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= MODE_WINDOW;
      mute <= 1'b0;
      blk <= 1'b0;
      half <= 5'd0;
      half_odd <= 1'b0;
      half_zero <= 1'b0;
      half_late <= 1'b0;
      half_final <= 1'b0;
      window <= 3'd0;
      top <= 4'd0;
      base <= 8'd0;
      step <= 8'd0;
      radix4 <= 4'd0;
      odd <= 1'b0;
      count <= 3'd0;
      count_last <= 1'b0;
      window_pen <= 1'b0;
      period_last <= 1'b0;
      slot <= 2'd0;
      cmd <= 1'b0;
      tail <= 1'b0;
      tail_start <= 1'b0;
      window_last <= 1'b0;
      window_start <= 1'b0;
      window_end <= 1'b0;
    end else if (run) begin
      active <= active_next;
      mode <= mode_next;
      mute <= mute_next;
      blk <= blk_next;
      half <= half_next;
      half_odd <= half_next[0];
      half_zero <= (half_next == 5'd0);
      half_late <= (half_next[4:1] != 4'd0);
      half_final <= (half_next == last_half);
      window <= window_next;
      top <= top_next;
      base <= base_next;
      step <= step_next;
      radix4 <= radix4_next;
      odd <= odd_next;
      count <= count_next;
      count_last <= (mode_next == MODE_GAP) ? (count_next == 3'd3) : (count_next == pad - 3'd1);
      window_pen <= (window_next == win_pen);
      period_last <= period_last_next;
      slot <= slot_next;
      window_last <= window_last_next;
      cmd <= active_next && (mode_next == MODE_WINDOW) && !mute_next;
      tail <= REVERSE && active_next && (mode_next == MODE_GAP) && !mute_next;
      tail_start <= REVERSE && (mode != MODE_GAP) && (mode_next == MODE_GAP) && !mute_next;
      window_start <= new_window || new_period;
      window_end <= active && (mode == MODE_WINDOW) && !odd && (radix4 == radix4_final);
    end
  end

endmodule
