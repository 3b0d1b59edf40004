// Four-state reset check of the array
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime PERIOD = 1.111;
  localparam int OPEN_EDGES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int PACKET_TIMEOUT = 400;
  localparam int GATES = 7;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic [35:0] scan_out;

  // Hold every register unknown at the start: no reset, no initial value
  fec_array dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Control outputs: the handshakes, and the sideband that marks beats and
  // carries the malformed flag. m_axis_tdata is qualified by m_axis_tvalid,
  // and scan_out matters in test mode only.
  wire [1:0] handshakes = {s_axis_tready, m_axis_tvalid};
  wire [8:0] sideband = {m_axis_tlast, m_axis_tuser};

  // Clock gate enables of each tile, at the wrapper and latched in the cell
  `define TILE_GATES(T) { \
    dut.u_tile``T``.u_ctrl.u_root_gate.enable, \
    dut.u_tile``T``.u_ctrl.u_turbo_gate.enable, \
    dut.u_tile``T``.u_banks.g_bank[0].u_bank.u_gate.enable, \
    dut.u_tile``T``.u_banks.g_bank[1].u_bank.u_gate.enable, \
    dut.u_tile``T``.u_banks.g_bank[2].u_bank.u_gate.enable, \
    dut.u_tile``T``.u_banks.g_bank[3].u_bank.u_gate.enable, \
    dut.u_tile``T``.u_alpha.u_alpha.u_gate.enable}
  `define TILE_LATCHED(T) { \
    dut.u_tile``T``.u_ctrl.u_root_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_ctrl.u_turbo_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_banks.g_bank[0].u_bank.u_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_banks.g_bank[1].u_bank.u_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_banks.g_bank[2].u_bank.u_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_banks.g_bank[3].u_bank.u_gate.u_icg.enable_latched, \
    dut.u_tile``T``.u_alpha.u_alpha.u_gate.u_icg.enable_latched}
  `define TILE_IDLE(T) { \
    dut.u_tile``T``.u_ctrl.reset_n, \
    dut.u_tile``T``.u_ctrl.idle_q, \
    dut.u_tile``T``.u_ctrl.stretch, \
    dut.u_tile``T``.u_ctrl.gate_force, \
    dut.u_tile``T``.u_ctrl.turbo, \
    dut.tile_busy[T]}

  logic [GATES-1:0] gate_enable [4];
  logic [GATES-1:0] gate_latched [4];
  logic [8:0]       tile_idle [4];
  logic [9:0]       top_idle;

  assign gate_enable[0] = `TILE_GATES(0);
  assign gate_enable[1] = `TILE_GATES(1);
  assign gate_enable[2] = `TILE_GATES(2);
  assign gate_enable[3] = `TILE_GATES(3);
  assign gate_latched[0] = `TILE_LATCHED(0);
  assign gate_latched[1] = `TILE_LATCHED(1);
  assign gate_latched[2] = `TILE_LATCHED(2);
  assign gate_latched[3] = `TILE_LATCHED(3);
  assign tile_idle[0] = `TILE_IDLE(0);
  assign tile_idle[1] = `TILE_IDLE(1);
  assign tile_idle[2] = `TILE_IDLE(2);
  assign tile_idle[3] = `TILE_IDLE(3);
  assign top_idle = {dut.u_idle.ctl_idle, dut.u_idle.quiet_count, dut.u_idle.awake_count, dut.run_q};

  int    cycle;
  int    low_edges;
  int    high_edges;
  int    reset_cycles;
  int    failures;
  int    reported;
  int    opened_after;
  int    gated_cycles [4];
  int    gates_known_at;
  int    forced_from;
  int    forced_until;
  int    sideband_unknown_from;
  int    sideband_unknown_until;
  int    idle_known_at;
  int    beats;
  string phase;

  // Note a failure, printing the first few
  function automatic void miss(string what);
    failures++;
    if (reported < 20) begin
      reported++;
      $display("MISS cycle %0d (%s, edge %0d of rst_n low, %0d high): %s", cycle, phase, low_edges, high_edges,
               what);
    end
  endfunction

  // Wait for the next edge and check every output after it
  task automatic step();
    @(posedge clk);
    if (rst_n === 1'b0)
      low_edges++;
    else if (low_edges > 0 || reset_cycles == 0)
      high_edges++;
    cycle++;
    #(PERIOD / 4);
    check_outputs();
  endtask

  function automatic void check_outputs();
    bit released;
    bit opened;
    bit tiles_known;
    bit forced;
    released = rst_n === 1'b1 && (low_edges >= reset_cycles);
    opened = released && high_edges >= OPEN_EDGES;

    // Ports close after the second edge that sees rst_n low
    if (low_edges >= 2 || released) begin
      if ($isunknown(handshakes))
        miss($sformatf("s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      else if (!opened && handshakes != 2'b00)
        miss($sformatf("port open in reset: s_axis_tready %b, m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end

    // The sideband is qualified by m_axis_tvalid, so in reset it is only noted
    if (low_edges >= 2 && !released && $isunknown(sideband)) begin
      if (sideband_unknown_from < 0)
        sideband_unknown_from = low_edges;
      sideband_unknown_until = low_edges;
    end

    // Ports open right after the sixteenth edge that sees rst_n high
    if (released && opened_after < 0 && s_axis_tready === 1'b1)
      opened_after = high_edges;

    // Sideband and qualified data from the release on
    if (released) begin
      if ($isunknown(sideband))
        miss($sformatf("m_axis_tlast %b, m_axis_tuser %b", m_axis_tlast, m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        miss($sformatf("m_axis_tdata %h with m_axis_tvalid high", m_axis_tdata));
    end

    // Gate enables and idle registers of the tiles and the top
    tiles_known = !$isunknown(top_idle);
    for (int t = 0; t < 4; t++) begin
      if ($isunknown({gate_enable[t], gate_latched[t], tile_idle[t]}))
        tiles_known = 0;
    end
    if (tiles_known && gates_known_at < 0 && low_edges > 0)
      gates_known_at = cycle;
    forced = 1;
    for (int t = 0; t < 4; t++) begin
      if (gate_enable[t] !== '1 || gate_latched[t] !== '1)
        forced = 0;
    end
    if (forced && forced_from < 0) begin
      forced_from = cycle;
      forced_until = cycle;
    end else if (forced && forced_until == cycle - 1) begin
      forced_until = cycle;
    end
    if (opened) begin
      for (int t = 0; t < 4; t++) begin
        if ($isunknown(gate_enable[t]))
          miss($sformatf("tile %0d gate enables %b", t, gate_enable[t]));
        if ($isunknown(gate_latched[t]))
          miss($sformatf("tile %0d latched gate enables %b", t, gate_latched[t]));
        if ($isunknown(tile_idle[t]))
          miss($sformatf("tile %0d reset, idle, stretch, force, turbo, busy %b", t, tile_idle[t]));
        if (gate_latched[t][GATES-1] === 1'b0)
          gated_cycles[t]++;
      end
      if ($isunknown(top_idle))
        miss($sformatf("top idle, counts and run %b", top_idle));
    end
  endfunction

  // Send one beat when the port takes it
  task automatic send(input logic [63:0] data, input logic last);
    int waited;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < PACKET_TIMEOUT) begin
      step();
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      miss("beat not taken");
    step();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  initial begin
    logic [63:0] config_beat;
    logic [63:0] pair_beat;
    logic [63:0] symbols;
    int          waited;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    opened_after = -1;
    gates_known_at = -1;
    forced_from = -1;
    forced_until = -1;
    sideband_unknown_from = -1;
    sideband_unknown_until = -1;
    failures = 0;
    reported = 0;

    // Hold rst_n low from power-up, with the clock running
    phase = "reset";
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    $display("power-up with every register unknown, rst_n low for %0d edges", reset_cycles);
    while (low_edges < reset_cycles)
      step();
    rst_n = 1'b1;
    $display("rst_n released after edge %0d, cycle %0d", low_edges, cycle);

    // Wait for the ports to open
    phase = "release";
    while (high_edges < OPEN_EDGES + 4)
      step();
    if (opened_after != OPEN_EDGES)
      miss($sformatf("s_axis_tready rose after edge %0d of rst_n high, not %0d", opened_after, OPEN_EDGES));
    $display("ports open after edge %0d of rst_n high; gate enables and idle registers known from cycle %0d",
             opened_after, gates_known_at);
    $display("every gate enable of the tiles forced on from cycle %0d to %0d", forced_from, forced_until);
    if (sideband_unknown_from >= 0)
      $display("note: m_axis_tlast or m_axis_tuser unknown after edges %0d to %0d of rst_n low, with m_axis_tvalid low",
               sideband_unknown_from, sideband_unknown_until);

    // Stay idle
    phase = "idle";
    repeat (IDLE_CYCLES)
      step();
    $display("idle for %0d cycles, %0d misses so far; root gates closed for %0d, %0d, %0d, %0d cycles", IDLE_CYCLES,
             failures, gated_cycles[0], gated_cycles[1], gated_cycles[2], gated_cycles[3]);

    // Configure the default rate 1/2 code, then decode a codeword of 7 steps
    phase = "packet";
    config_beat = '0;
    config_beat[63:60] = 4'd1;
    config_beat[59:58] = 2'd1;
    config_beat[56:53] = 4'd1;
    config_beat[52:46] = 7'o171;
    config_beat[45:39] = 7'o133;
    config_beat[5] = 1'b1;
    config_beat[13] = 1'b1;
    send(config_beat, 1'b1);
    $display("configuration taken at cycle %0d", cycle);
    pair_beat = '0;
    pair_beat[63:60] = 4'd2;
    pair_beat[59:56] = 4'd5;
    pair_beat[51:40] = 12'd7;
    send(pair_beat, 1'b0);
    symbols = {8{8'sd64}};
    send(symbols, 1'b0);
    send({16'd0, symbols[47:0]}, 1'b1);
    $display("codeword of 7 steps taken at cycle %0d", cycle);

    // Take the decoded beat
    beats = 0;
    waited = 0;
    while (beats == 0 && waited < PACKET_TIMEOUT) begin
      step();
      waited++;
      if (m_axis_tvalid === 1'b1) begin
        beats++;
        $display("output beat at cycle %0d: data %h, last %b, user %h", cycle, m_axis_tdata, m_axis_tlast,
                 m_axis_tuser);
        if (m_axis_tlast !== 1'b1 || m_axis_tuser !== 8'h50 || m_axis_tdata !== 32'd0)
          miss("output beat is not the single zero bit of tag 5 with m_axis_tlast");
      end
    end
    if (beats == 0)
      miss($sformatf("no output beat within %0d cycles", PACKET_TIMEOUT));

    // Stay idle again
    phase = "tail";
    repeat (TAIL_CYCLES)
      step();
    $display("checked %0d cycles; root gates closed for %0d, %0d, %0d, %0d cycles", cycle, gated_cycles[0],
             gated_cycles[1], gated_cycles[2], gated_cycles[3]);
    for (int t = 0; t < 4; t++)
      $display("tile %0d: gate enables %b, latched %b, reset, idle, stretch, force, turbo, busy %b", t,
               gate_enable[t], gate_latched[t], tile_idle[t]);

    if (failures != 0) begin
      $display("RESET X FAIL: %0d misses", failures);
      $fatal(1);
    end
    $display("RESET X PASS: no unknown control output in %0d cycles", cycle);
    $finish;
  end

endmodule
