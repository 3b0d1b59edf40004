// Border store of the backward recursion

module fec_border_store #(
  parameter int PM_W = 12
) (
  input  logic              clk,
  input  logic              run,
  input  logic [8*PM_W-1:0] beta_metric,
  input  logic              write,
  input  logic              write_slot,
  input  logic [4:0]        write_index,
  input  logic              load,
  input  logic [4:0]        read_index,
  input  logic              start_floor,
  input  logic              start_border,
  output logic [8*PM_W-1:0] start_metric
);

  localparam int ENTRIES = 28;
  localparam int VALUE_W = 6;
  localparam int VECTOR_W = 7 * VALUE_W;

  localparam logic [PM_W-1:0] FLOOR = PM_W'(-(2 ** (PM_W - 4)));

  // Pack beta(s) - beta(0) of states 1 to 7, a quarter of it within 31
  logic [VECTOR_W-1:0] packed_vector;

  always_comb begin
    for (int s = 1; s < 8; s++) begin
      logic signed [PM_W-1:0] difference;
      logic signed [PM_W-1:0] quarter;
      difference = $signed(beta_metric[s*PM_W +: PM_W] - beta_metric[PM_W-1:0]);
      quarter = difference >>> 2;
      if (quarter > 31)
        packed_vector[(s-1)*VALUE_W +: VALUE_W] = 6'sd31;
      else if (quarter < -31)
        packed_vector[(s-1)*VALUE_W +: VALUE_W] = -6'sd31;
      else
        packed_vector[(s-1)*VALUE_W +: VALUE_W] = VALUE_W'(quarter);
    end
  end

  // Entry 14 b + 7 c + n - 1 holds both slots of border n L
  logic [VECTOR_W-1:0] entry [ENTRIES][2];

  always_ff @(posedge clk) begin
    if (run && write)
      entry[write_index][write_slot] <= packed_vector;
  end

  // Slot 0 enters the engine first, slot 1 a cycle later
  logic [VECTOR_W-1:0] stored;
  logic [VECTOR_W-1:0] stored_second;

  always_ff @(posedge clk) begin
    if (run) begin
      if (load) begin
        stored <= entry[read_index][0];
        stored_second <= entry[read_index][1];
      end else begin
        stored <= stored_second;
      end
    end
  end

  // Form the start vector of the slot in the engine's stage A
  always_comb begin
    start_metric = '0;
    for (int s = 1; s < 8; s++) begin
      if (start_floor)
        start_metric[s*PM_W +: PM_W] = FLOOR;
      else if (start_border)
        start_metric[s*PM_W +: PM_W] = PM_W'($signed(stored[(s-1)*VALUE_W +: VALUE_W])) << 2;
    end
  end

endmodule
