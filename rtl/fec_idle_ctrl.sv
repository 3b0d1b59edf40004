// Idle control
module fec_idle_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic work,
  output logic ctl_idle,
  output logic run_ok
);

  logic [4:0] quiet_count;
  logic [2:0] awake_count;
  logic       idle_next;
  logic [2:0] awake_next;

  // raise idle after 16 cycles without work
  assign idle_next = !work && (quiet_count == 5'd16);

  // count cycles with idle low, so commands follow 4 cycles after wake-up
  assign awake_next = ctl_idle ? 3'd0 : ((awake_count == 3'd4) ? 3'd4 : awake_count + 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 5'd0;
      awake_count <= 3'd0;
      ctl_idle <= 1'b0;
    end else begin
      if (work) begin
        quiet_count <= 5'd0;
      end else if (quiet_count != 5'd16) begin
        quiet_count <= quiet_count + 5'd1;
      end
      awake_count <= awake_next;
      ctl_idle <= idle_next;
    end
  end

  assign run_ok = !idle_next && (awake_next == 3'd4);

endmodule
