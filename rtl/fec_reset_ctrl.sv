// Reset control
module fec_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       rst_int_n,
  output logic [3:0] tile_rst_n,
  output logic       ports_open,
  output logic       array_ready
);

  // Ports open 13 cycles after the internal reset ends. The tiles leave reset
  // 3 cycles after the top and keep their gates on for 8 more.
  localparam int OPEN_CYCLES = 12;

  logic       sync_n;
  logic       int_n;
  logic       pipe_n;
  logic [3:0] tile_q;
  logic [3:0] open_count;
  logic       open_q;

  fec_reset_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .held_n   ({tile_q, int_n}),
    .sync_n   (sync_n),
    .reset_n  ({tile_rst_n, rst_int_n})
  );

  // Start the internal reset one cycle after the ports close, so that no
  // beat is taken by logic that is already in reset.
  always_ff @(posedge clk) begin
    int_n <= sync_n;
  end

  // pipeline the reset to the tiles
  always_ff @(posedge clk) begin
    pipe_n <= rst_int_n;
    tile_q <= {4{pipe_n}};
  end

  // count until every tile is out of reset
  always_ff @(posedge clk) begin
    if (!rst_int_n) begin
      open_count <= 4'd0;
      open_q <= 1'b0;
    end else begin
      if (open_count != 4'(OPEN_CYCLES)) begin
        open_count <= open_count + 4'd1;
      end
      open_q <= (open_count == 4'(OPEN_CYCLES));
    end
  end

  // close the ports from the synchronizer's output
  assign ports_open = open_q & sync_n;
  assign array_ready = open_q;

endmodule
