// Activity window of the workload run
`timescale 1ns/1ps

module fec_idle_power_tb;

  fec_array_tb bench ();

  localparam int TILES = 4;

  string window = "";
  longint from_ps = 0;
  int window_cycles = 0;
  int cycles = 0;
  int run_cycles = 0;
  int idle_cycles = 0;
  bit started = 1'b0;

  wire [TILES-1:0] tile_run = {bench.dut.u_tile3.ctl_run, bench.dut.u_tile2.ctl_run,
                               bench.dut.u_tile1.ctl_run, bench.dut.u_tile0.ctl_run};
  wire [TILES-1:0] tile_idle = {bench.dut.u_tile3.ctl_idle, bench.dut.u_tile2.ctl_idle,
                                bench.dut.u_tile1.ctl_idle, bench.dut.u_tile0.ctl_idle};

  // Count the window's cycles in which every tile runs, and those in which every tile is idle
  always @(posedge bench.clk) begin
    if (started) begin
      cycles++;
      if (&tile_run)
        run_cycles++;
      if (&tile_idle)
        idle_cycles++;
      if (window == "idle" && !(&tile_idle && !(|tile_run))) begin
        $error("POWER FAIL: idle window left the idle state in its cycle %0d (ctl_idle %b, ctl_run %b)",
               cycles, tile_idle, tile_run);
        $finish;
      end
    end
  end

  // A load window ends after its cycles, and must have every tile running in 90% of them.
  // The idle window runs to the end of the workload, and every tile must stay idle.
  initial begin
    if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("power_from_ps=%d", from_ps))
      $fatal(1, "POWER FAIL: +power_window and +power_from_ps are needed");
    if (window != "idle" && !$value$plusargs("power_cycles=%d", window_cycles))
      $fatal(1, "POWER FAIL: a load window needs +power_cycles");

    #(from_ps * 1ps);
    started = 1'b1;
    $display("POWER %s window from %0d ps", window, from_ps);
    if (window != "idle") begin
      wait (cycles == window_cycles);
      report();
      if (run_cycles < 0.9 * window_cycles || idle_cycles != 0)
        $error("POWER FAIL: %s window is not at full load", window);
      $finish;
    end
  end

  final begin
    if (!started)
      $error("POWER FAIL: the run ended before the %s window at %0d ps", window, from_ps);
    else if (window == "idle")
      report();
  end

  function automatic void report();
    $display("POWER %s window: %0d cycles, every tile running in %0d, every tile idle in %0d", window, cycles,
             run_cycles, idle_cycles);
  endfunction

endmodule
