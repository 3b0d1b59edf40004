// Partition testbench
`timescale 1ns/1ps

module fec_tile_tb;
  import fec_model_pkg::*;
  import fec_tile_model_pkg::*;

  localparam int P = 10;
  localparam int Q = P - 6;
  localparam int E = P - 5;
  localparam int LINK_W = 4 * P;
  localparam bit [LINK_W-1:0] EDGE_FREE = (LINK_W'(1) << (4 * E + 2)) - 1;
  localparam bit [LINK_W-1:0] EDGE_BITS = ~EDGE_FREE;

  // Latencies in run cycles after the command's own cycle
  localparam int READ_LAG = 5;
  localparam int WORD_WRITE_LAG = 8;

  // Spread of Viterbi metrics within which the model agrees with the tile
  localparam int SPREAD_LIMIT = (1 << (P - 1)) - 1 - 12 * ((1 << (Q - 1)) - 1);

  // Run settings
  string test_name = "viterbi";
  real period_ns = 1.111;
  int seed = 1;
  int tile = 1;
  int max_cycles = 400000;
  int mismatch_limit = 12;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] tile_index = 2'd1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic [LINK_W-1:0] link_h_in = '0;
  logic [LINK_W-1:0] link_v_in = '0;
  logic [LINK_W-1:0] link_d_in = '0;
  wire [LINK_W-1:0] link_h_out;
  wire [LINK_W-1:0] link_v_out;
  wire [LINK_W-1:0] link_d_out;
  logic [1:0] cfg_mode = '0;
  logic cfg_logmap = 1'b0;
  logic [20:0] cfg_poly = '0;
  logic cfg_label = 1'b0;
  logic ctl_run = 1'b0;
  logic ctl_idle = 1'b0;

  typedef struct packed {
    logic        vit_valid;
    logic        vit_stream;
    logic [1:0]  vit_kind;
    logic        vit_last;
    logic [8:0]  vit_col;
    logic [47:0] sym_data;
    logic        ld_valid;
    logic [1:0]  ld_tile;
    logic        ld_slot;
    logic        ld_blk;
    logic        ld_tail;
    logic [7:0]  ld_off;
    logic        ta_valid;
    logic        ta_odd;
    logic        ta_first;
    logic        ta_blk;
    logic        ta_half;
    logic        ta_apriori;
    logic [7:0]  ta_nat;
    logic [7:0]  ta_own;
    logic [23:0] ta_perm;
    logic [5:0]  ta_addr;
    logic        tx_valid;
    logic        tx_odd;
    logic        tx_blk;
    logic        tx_half;
    logic [7:0]  tx_nat;
    logic [23:0] tx_perm;
    logic [5:0]  tx_addr;
    logic        tx_start;
    logic [1:0]  tx_init;
    logic [4:0]  tx_border;
    logic        tx_save;
    logic [4:0]  tx_save_idx;
    logic        tx_tail;
    logic        tx_final;
    logic        tb_rd_en;
    logic        tb_rd_kind;
    logic [9:0]  tb_rd_addr;
  } cmd_t;

  cmd_t cmd = '0;
  wire [63:0] tb_data;
  wire tile_busy;

  fec_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_h_in(link_h_in),
    .link_v_in(link_v_in),
    .link_d_in(link_d_in),
    .link_h_out(link_h_out),
    .link_v_out(link_v_out),
    .link_d_out(link_d_out),
    .cfg_mode(cfg_mode),
    .cfg_logmap(cfg_logmap),
    .cfg_poly(cfg_poly),
    .cfg_label(cfg_label),
    .ctl_run(ctl_run),
    .ctl_idle(ctl_idle),
    .vit_valid(cmd.vit_valid),
    .vit_stream(cmd.vit_stream),
    .vit_kind(cmd.vit_kind),
    .vit_last(cmd.vit_last),
    .vit_col(cmd.vit_col),
    .sym_data(cmd.sym_data),
    .ld_valid(cmd.ld_valid),
    .ld_tile(cmd.ld_tile),
    .ld_slot(cmd.ld_slot),
    .ld_blk(cmd.ld_blk),
    .ld_tail(cmd.ld_tail),
    .ld_off(cmd.ld_off),
    .ta_valid(cmd.ta_valid),
    .ta_odd(cmd.ta_odd),
    .ta_first(cmd.ta_first),
    .ta_blk(cmd.ta_blk),
    .ta_half(cmd.ta_half),
    .ta_apriori(cmd.ta_apriori),
    .ta_nat(cmd.ta_nat),
    .ta_own(cmd.ta_own),
    .ta_perm(cmd.ta_perm),
    .ta_addr(cmd.ta_addr),
    .tx_valid(cmd.tx_valid),
    .tx_odd(cmd.tx_odd),
    .tx_blk(cmd.tx_blk),
    .tx_half(cmd.tx_half),
    .tx_nat(cmd.tx_nat),
    .tx_perm(cmd.tx_perm),
    .tx_addr(cmd.tx_addr),
    .tx_start(cmd.tx_start),
    .tx_init(cmd.tx_init),
    .tx_border(cmd.tx_border),
    .tx_save(cmd.tx_save),
    .tx_save_idx(cmd.tx_save_idx),
    .tx_tail(cmd.tx_tail),
    .tx_final(cmd.tx_final),
    .tb_rd_en(cmd.tb_rd_en),
    .tb_rd_kind(cmd.tb_rd_kind),
    .tb_rd_addr(cmd.tb_rd_addr),
    .tb_data(tb_data),
    .tile_busy(tile_busy)
  );

  // Clock
  always #(period_ns / 2.0) clk = ~clk;

  // Messages
  int cycle = 0;
  int errors = 0;

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= mismatch_limit)
      $display("[%0d] MISMATCH %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %0d mismatches in %s", cycle, errors, test_name);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void abort_run(string text);
    errors++;
    $display("[%0d] MISMATCH %s: %s", cycle, test_name, text);
    $display("BENCH FAIL");
    $error("%s failed", test_name);
    $finish;
  endfunction

  // Random numbers: data_state for traffic, flow_state for stalls
  bit [63:0] data_state = 64'h243f6a8885a308d3;
  bit [63:0] flow_state = 64'h13198a2e03707344;

  // Plan of run cycles since the tile's reset, and the values expected after
  // each number of completed run cycles
  cmd_t plan[$];
  int issued = 0;
  int done = 0;
  bit run_last = 1'b0;
  bit run_before = 1'b0;
  bit [LINK_W-1:0] link_drive[3][int];
  bit [LINK_W-1:0] link_drive_mask[3][int];
  bit [LINK_W-1:0] link_held[3][2];
  bit [LINK_W-1:0] link_expect[3][int];
  bit [LINK_W-1:0] link_mask[3][int];
  bit turbo_links = 1'b0;
  bit [63:0] data_expect[int];
  bit [63:0] data_mask[int];
  string data_what[int];
  string link_what[int];
  int stall_at[int];
  int stall_permille = 0;
  int stall_longest = 1;
  int stall_left = 0;
  bit checking = 1'b0;
  int checks = 0;

  // Survivor banks as written so far
  bit [63:0] bank_image[4][256];

  function automatic cmd_t idle_cmd();
    cmd_t c;
    c = '0;
    return c;
  endfunction

  // Extend the plan with idle run cycles up to length n
  function automatic void plan_to(int n);
    while (plan.size() < n)
      plan.push_back(idle_cmd());
  endfunction

  // First plan index at or after n whose run cycle has parity r
  function automatic int slot_of(int n, int r);
    return (n % 2 == r) ? n : n + 1;
  endfunction

  // Driver and monitor, on the falling edge
  typedef struct {
    int c;
    int latency;
    int runs;
    int last;
    bit dropped;
  } busy_t;

  busy_t busy_list[$];
  bit run_now = 1'b0;
  bit rst_last = 1'b0;
  bit rst_before = 1'b0;
  int released = 0;
  bit garbage = 1'b0;
  bit quiet_steps = 1'b0;
  bit drop_in_stalls = 1'b0;
  bit doomed_command = 1'b0;
  int busy_skip = 0;
  int ta_hold = 0;
  logic ta_hold_blk = 1'b0;
  logic ta_hold_half = 1'b0;
  int busy_high = 0;
  bit trace = 1'b0;

  function automatic bit [LINK_W-1:0] link_out(int l);
    case (l)
      1: return link_h_out;
      2: return link_v_out;
      default: return link_d_out;
    endcase
  endfunction

  // Latency of each command of a cycle, from the table of the busy output
  function automatic void note_busy(cmd_t c, bit run);
    int latency[$];
    busy_t b;
    if (c.vit_valid)
      latency.push_back(6);
    if (c.tb_rd_en)
      latency.push_back(5);
    if (c.ld_valid)
      latency.push_back((c.ld_slot && !c.ld_tail && c.ld_tile == 2'(tile)) ? 3 : 2);
    if (c.ta_valid)
      latency.push_back(9);
    if (c.tx_valid)
      latency.push_back(c.tx_tail ? 8 : 13);
    foreach (latency[i]) begin
      b.c = cycle;
      b.runs = 0;
      b.dropped = !run;
      b.latency = latency[i];
      b.last = run ? -1 : cycle + 2;
      busy_list.push_back(b);
    end
  endfunction

  // Fill the fields that no command of the cycle takes with random bits
  function automatic cmd_t scramble(cmd_t c);
    cmd_t r;
    r = cmd_t'({random_next(flow_state), random_next(flow_state), random_next(flow_state), random_next(flow_state),
                random_next(flow_state), random_next(flow_state)});
    if (!c.vit_valid) begin
      c.vit_stream = r.vit_stream;
      c.vit_kind = r.vit_kind;
      c.vit_last = r.vit_last;
      c.vit_col = r.vit_col;
    end
    if (!c.vit_valid && !c.ld_valid)
      c.sym_data = r.sym_data;
    if (!c.ld_valid) begin
      c.ld_tile = r.ld_tile;
      c.ld_slot = r.ld_slot;
      c.ld_blk = r.ld_blk;
      c.ld_tail = r.ld_tail;
      c.ld_off = r.ld_off;
    end
    if (!c.ta_valid) begin
      c.ta_odd = r.ta_odd;
      c.ta_first = r.ta_first;
      c.ta_apriori = r.ta_apriori;
      c.ta_nat = r.ta_nat;
      c.ta_own = r.ta_own;
      c.ta_perm = r.ta_perm;
      c.ta_addr = r.ta_addr;
      c.ta_blk = (ta_hold > 0) ? ta_hold_blk : r.ta_blk;
      c.ta_half = (ta_hold > 0) ? ta_hold_half : r.ta_half;
    end
    if (!c.tx_valid) begin
      c.tx_odd = r.tx_odd;
      c.tx_blk = r.tx_blk;
      c.tx_half = r.tx_half;
      c.tx_nat = r.tx_nat;
      c.tx_perm = r.tx_perm;
      c.tx_addr = r.tx_addr;
      c.tx_start = r.tx_start;
      c.tx_init = r.tx_init;
      c.tx_border = r.tx_border;
      c.tx_save = r.tx_save;
      c.tx_save_idx = r.tx_save_idx;
      c.tx_tail = r.tx_tail;
      c.tx_final = r.tx_final;

      // Keep tx_start and tx_save low around lone backward commands
      if (quiet_steps) begin
        c.tx_start = 1'b0;
        c.tx_save = 1'b0;
      end
    end
    if (!c.tb_rd_en) begin
      c.tb_rd_kind = r.tb_rd_kind;
      c.tb_rd_addr = r.tb_rd_addr;
    end
    return c;
  endfunction

  // Busy stays high one cycle past the event L - 1 cycles after the command, the
  // cycle in which its last stage holds its valid bit. Without stalls that is c + L.
  function automatic bit busy_expected();
    foreach (busy_list[i])
      if (cycle >= busy_list[i].c + 2 && (busy_list[i].last < 0 || cycle <= busy_list[i].last))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    cmd_t next;
    bit expected;
    cycle++;
    if (cycle > max_cycles)
      abort_run("watchdog: the run did not end");

    // Count completed run cycles, and those of each busy command up to the cycle before
    if (run_before)
      done++;
    foreach (busy_list[i])
      if (cycle - 1 >= busy_list[i].c && run_last && busy_list[i].last < 0) begin
        busy_list[i].runs++;
        if (busy_list[i].runs == busy_list[i].latency - 1)
          busy_list[i].last = cycle + 1;
      end
    run_before = run_last;

    // Compare outputs with what is expected after 'done' run cycles
    if (checking && rst_n && released > 1) begin
      for (int l = 1; l <= 3; l++)
        if (link_mask[l - 1].exists(done)) begin
          checks++;
          if (((link_out(l) ^ link_expect[l - 1][done]) & link_mask[l - 1][done]) != '0)
            mismatch($sformatf("link %0d out after %0d run cycles (%s): expected %h, got %h (mask %h)", l, done,
                               link_what.exists(done) ? link_what[done] : "", link_expect[l - 1][done],
                               link_out(l), link_mask[l - 1][done]));
        end
      if (data_mask.exists(done)) begin
        checks++;
        if (((tb_data ^ data_expect[done]) & data_mask[done]) != '0)
          mismatch($sformatf("tb_data after %0d run cycles (%s): expected %h, got %h (mask %h)", done,
                             data_what[done], data_expect[done], tb_data, data_mask[done]));
      end
    end

    // Busy, cycle by cycle, from the second cycle in reset on
    expected = busy_expected();
    while (busy_list.size() > 0 && busy_list[0].last >= 0 && cycle >= busy_list[0].last)
      void'(busy_list.pop_front());
    if (!rst_last && !rst_before)
      expected = 1'b0;
    if (checking && busy_skip == 0 && (rst_last || !rst_before)) begin
      checks++;
      if (tile_busy !== expected)
        mismatch($sformatf("tile_busy is %b, expected %b", tile_busy, expected));
    end
    if (trace)
      $display("[%0d] run %b ld %b slot %b tile %0d ta %b tx %b rd %b busy %b expected %b", cycle, ctl_run, cmd.ld_valid,
               cmd.ld_slot, cmd.ld_tile, cmd.ta_valid, cmd.tx_valid, cmd.tb_rd_en, tile_busy, expected);
    if (busy_skip > 0)
      busy_skip--;
    if (tile_busy === 1'b1)
      busy_high++;

    // Drive the links as the other three tiles would. Viterbi metrics that no
    // update defines hold their last value; turbo fields outside their cycles are
    // random and the edge bits zero.
    for (int l = 0; l < 3; l++) begin
      if (turbo_links)
        link_held[l][done % 2] = LINK_W'({random_next(flow_state), random_next(flow_state)}) & EDGE_FREE;
      if (link_drive[l].exists(done))
        link_held[l][done % 2] = (link_held[l][done % 2] & ~link_drive_mask[l][done]) |
                                 (link_drive[l][done] & link_drive_mask[l][done]);
    end
    link_h_in <= link_held[0][done % 2];
    link_v_in <= link_held[1][done % 2];
    link_d_in <= link_held[2][done % 2];

    // Issue the next run cycle, or a stall. The first cycle with rst_n high
    // still belongs to the reset, so it carries no command of the plan.
    rst_before = rst_last;
    rst_last = rst_n;
    if (!rst_n) begin
      released = 0;
      busy_list.delete();
      next = idle_cmd();
      run_now = 1'b0;
    end else if (released == 0) begin
      released++;
      next = idle_cmd();
      if (doomed_command) begin
        next.vit_valid = 1'b1;
        next.vit_stream = 1'b0;
        next.vit_kind = 2'd1;
        next.vit_col = 9'd0;
        next.tb_rd_en = 1'b1;
        next.tb_rd_addr = 10'd0;
        doomed_command = 1'b0;
        busy_skip = 4;
      end
      run_now = 1'b1;
    end else begin
      released++;
      if (stall_left == 0 && stall_at.exists(issued)) begin
        stall_left = stall_at[issued];
        stall_at.delete(issued);
      end else if (stall_left == 0 && stall_permille > 0 && random_below(flow_state, 1000) < stall_permille) begin
        stall_left = 1 + random_below(flow_state, stall_longest);
      end
      plan_to(issued + 1);
      if (stall_left > 0) begin
        stall_left--;
        next = (drop_in_stalls && random_below(flow_state, 2) == 0) ? plan[issued] : idle_cmd();
        run_now = 1'b0;
      end else begin
        next = plan[issued];
        issued++;
        run_now = 1'b1;
      end
    end

    if (next.ta_valid && next.ta_first) begin
      ta_hold = 8;
      ta_hold_blk = next.ta_blk;
      ta_hold_half = next.ta_half;
    end else if (ta_hold > 0 && run_now) begin
      ta_hold--;
    end
    if (garbage)
      next = scramble(next);
    if (rst_n && released > 1)
      note_busy(next, run_now);
    cmd <= next;
    ctl_run <= run_now;
    run_last = run_now && rst_n && released > 1;
  end

  // Reset the tile for the given number of cycles
  task automatic reset_tile(int low_cycles);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (low_cycles) @(negedge clk);
    forget_plan();
    rst_n <= 1'b1;
  endtask

  function automatic void forget_plan();
    plan.delete();
    issued = 0;
    done = 0;
    run_last = 1'b0;
    run_before = 1'b0;
    busy_list.delete();
    stall_at.delete();
    stall_left = 0;
    for (int l = 0; l < 3; l++) begin
      link_drive[l].delete();
      link_drive_mask[l].delete();
      link_expect[l].delete();
      link_mask[l].delete();
    end
    data_expect.delete();
    data_mask.delete();
    data_what.delete();
    link_what.delete();
  endfunction

  // Wait until the plan has been issued and its last results are due
  task automatic drain(int extra = 24);
    int target;
    target = plan.size() + extra;
    while (done < target)
      @(negedge clk);
  endtask

  // Link values by the number of completed run cycles
  function automatic void drive_link(int l, int x, bit [LINK_W-1:0] value, bit [LINK_W-1:0] mask);
    if (!link_drive[l - 1].exists(x)) begin
      link_drive[l - 1][x] = '0;
      link_drive_mask[l - 1][x] = '0;
    end
    link_drive[l - 1][x] = (link_drive[l - 1][x] & ~mask) | (value & mask);
    link_drive_mask[l - 1][x] |= mask;
  endfunction

  function automatic void expect_link(int l, int x, bit [LINK_W-1:0] value, bit [LINK_W-1:0] mask);
    if (!link_mask[l - 1].exists(x)) begin
      link_expect[l - 1][x] = '0;
      link_mask[l - 1][x] = '0;
    end
    link_expect[l - 1][x] = (link_expect[l - 1][x] & ~mask) | (value & mask);
    link_mask[l - 1][x] |= mask;
  endfunction

  function automatic void ignore_link(int l, int x, bit [LINK_W-1:0] mask);
    if (link_mask[l - 1].exists(x))
      link_mask[l - 1][x] &= ~mask;
  endfunction

  // Survivor and decision reads
  function automatic void plan_read(int n, bit kind, int addr, bit [63:0] expected, bit [63:0] mask, string what);
    int due;
    plan_to(n + 1);
    plan[n].tb_rd_en = 1'b1;
    plan[n].tb_rd_kind = kind;
    plan[n].tb_rd_addr = 10'(addr);
    due = n + READ_LAG - 1;
    data_expect[due] = expected;
    data_mask[due] = mask;
    data_what[due] = what;
  endfunction

  // Viterbi codeword of one stream from its first command at plan index n0, whose
  // run cycle has the stream's parity. The link inputs carry the other tiles'
  // metrics (links 0), those metrics moved by up to 'links' within the spread
  // that the model allows (links > 0), or random values (links < 0), which are
  // then judged by the tile's own compare. Returns the index after its last update.
  function automatic int plan_codeword(int stream, int n0, fec_cfg_t c, int n_steps, byte syms[], int col0,
                                       int links, string what);
    int q[];
    int now[64];
    int start[64];
    int sent[64];
    int next[64];
    int qa[3];
    int qb[3];
    bit [1:0] step_dec[64];
    bit [1:0] dec[];
    int updates;
    int first;
    int n;
    int col;
    int bank;

    vit_quantize(c, P, n_steps, syms, q);
    updates = n_steps / 2;
    first = n_steps % 2;
    dec = new[STATES * updates];
    for (int s = 0; s < STATES; s++)
      start[s] = (s == 0) ? 0 : wrap(-floor_offset(P), P);
    n = n0;
    plan_to(n0 + 2 * (updates + first) + 1);

    // Take step 0 of an odd codeword as its initialization
    if (first == 1) begin
      plan[n].vit_valid = 1'b1;
      plan[n].vit_stream = 1'(stream);
      plan[n].vit_kind = 2'd2;
      plan[n].vit_col = 9'(col0);
      for (int j = 0; j < 3; j++) begin
        plan[n].sym_data[8 * j +: 8] = syms[j];
        qa[j] = q[j];
      end
      link_metrics(n + 2, start, start, links, sent, $sformatf("%s start", what));
      vit_init_step(c, P, qa, sent, now);
      expect_metrics(n + 4, now, $sformatf("%s step 0", what));
      n += 2;
    end

    for (int e = 0; e < updates; e++) begin
      plan[n].vit_valid = 1'b1;
      plan[n].vit_stream = 1'(stream);
      plan[n].vit_kind = (e == 0 && first == 0) ? 2'd1 : 2'd0;
      plan[n].vit_last = (e == updates - 1);
      plan[n].vit_col = 9'((col0 + e / 2) % 512);
      for (int j = 0; j < 3; j++) begin
        plan[n].sym_data[8 * j +: 8] = syms[3 * (first + 2 * e) + j];
        plan[n].sym_data[24 + 8 * j +: 8] = syms[3 * (first + 2 * e + 1) + j];
        qa[j] = q[3 * (first + 2 * e) + j];
        qb[j] = q[3 * (first + 2 * e + 1) + j];
      end
      if (e == 0 && first == 0)
        link_metrics(n + 2, start, start, links, sent, $sformatf("%s start", what));
      else
        link_metrics(n + 2, now, now, links, sent, "");
      if (links < 0)
        tile_update(c, P, qa, qb, sent, next, step_dec);
      else
        vit_update(c, P, qa, qb, sent, next, step_dec);
      for (int s = 0; s < STATES; s++)
        dec[STATES * e + s] = step_dec[s];
      now = next;
      expect_metrics(n + 4, now, $sformatf("%s update %0d", what, e));
      n += 2;
    end

    // Keep the survivor words as the tile writes them
    for (int p = 0; p < (updates + 1) / 2; p++) begin
      col = (col0 + p) % 512;
      bank = 2 * stream + col % 2;
      bank_image[bank][col / 2] = vit_word(dec, tile, p);
    end
    return n;
  endfunction

  // Metrics on the links in cycle X: the tile's own states from 'own' and the
  // other tiles' from 'others', moved as plan_codeword describes. Returns the
  // 64 metrics that the tile sees.
  function automatic void link_metrics(int x, int own[64], int others[64], int links, output int sent[64],
                                       input string what);
    int moved[64];
    int tries;
    tries = 0;
    do begin
      for (int s = 0; s < STATES; s++) begin
        if (s % 4 == tile)
          moved[s] = own[s];
        else if (links < 0)
          moved[s] = random_below(data_state, 1 << P);
        else if (links > 0 && tries < 8)
          moved[s] = wrap(others[s] + random_below(data_state, 2 * links + 1) - links, P);
        else
          moved[s] = others[s];
      end
      tries++;
    end while (links > 0 && metric_spread(P, moved) > SPREAD_LIMIT);
    sent = moved;
    for (int l = 1; l <= 3; l++)
      drive_link(l, x, LINK_W'(vit_link_word(P, sent, 0, tile ^ l, l)), '1);
    if (what != "")
      expect_metrics(x, own, what);
  endfunction

  function automatic void expect_metrics(int x, int pm[64], string what);
    int flat[];
    flat = new[STATES];
    for (int s = 0; s < STATES; s++)
      flat[s] = pm[s];
    link_what[x] = what;
    for (int l = 1; l <= 3; l++)
      expect_link(l, x, LINK_W'(vit_link_word(P, flat, 0, tile, l)), '1);
  endfunction

  // Read back a stream's columns from bank images
  function automatic int plan_column_reads(int n0, int stream, int col0, int count, string what);
        int n;
    int col;
    int bank;
    n = slot_of(n0, stream);
    for (int i = 0; i < count; i++) begin
      col = (col0 + i) % 512;
      bank = 2 * stream + col % 2;
      plan_read(n, 1'b0, 256 * bank + col / 2, bank_image[bank][col / 2], '1,
                $sformatf("%s column %0d", what, col));
      n += 2;
    end
    return n;
  endfunction

  // Viterbi configurations
  function automatic fec_cfg_t vit_cfg(bit [6:0] g0, bit [6:0] g1, bit [6:0] g2, bit label);
    fec_cfg_t c;
    c = cfg_reset();
    c.mode = 1;
    c.poly0 = g0;
    c.poly1 = g1;
    c.poly2 = g2;
    c.period = 1;
    c.mask = 24'hffffff;
    c.force_label = label;
    return c;
  endfunction

  task automatic configure(fec_cfg_t c);
    cfg_mode <= 2'(c.mode);
    cfg_logmap <= c.logmap;
    cfg_poly <= poly_word(c);
    cfg_label <= c.force_label;
  endtask

  // Symbols of an encoded codeword with noise, zero for absent polynomials
  function automatic void vit_symbols(fec_cfg_t c, int n_steps, real amplitude, real sigma, output byte syms[]);
    bit data[];
    bit [2:0] code[];
    data = new[n_steps - 6];
    foreach (data[i])
      data[i] = random_next(data_state) >> 31;
    vit_encode(c, data, code);
    syms = new[3 * n_steps];
    for (int k = 0; k < n_steps; k++)
      for (int j = 0; j < 3; j++)
        syms[3 * k + j] = (poly(c, j) == 7'd0) ? 8'sd0 : noisy_symbol(code[k][j], amplitude, sigma, data_state);
  endfunction

  // Symbols drawn over the whole byte range
  function automatic void raw_symbols(fec_cfg_t c, int n_steps, output byte syms[]);
    syms = new[3 * n_steps];
    for (int k = 0; k < n_steps; k++)
      for (int j = 0; j < 3; j++)
        syms[3 * k + j] = (poly(c, j) == 7'd0) ? 8'sd0 : byte'(random_next(data_state) >> 24);
  endfunction

  // Codewords of both streams back to back from the end of the plan, each in its
  // stream's run cycles, then a readback of every column that they wrote
  int col_next[2] = '{0, 0};

  task automatic viterbi_batch(fec_cfg_t c, int lengths0[], int lengths1[], bit raw, int links, string what);
    byte syms[];
    int lengths[];
    int steps;
    int n[2];
    int first_col[2];
    int cols[2];
    int start;
    int last;
    start = plan.size();
    for (int r = 0; r < 2; r++) begin
      n[r] = slot_of(start, r);
      first_col[r] = col_next[r];
      cols[r] = 0;
      lengths = (r == 0) ? lengths0 : lengths1;
      foreach (lengths[i]) begin
        steps = lengths[i];
        if (raw)
          raw_symbols(c, steps, syms);
        else
          vit_symbols(c, steps, 24.0, 20.0, syms);
        n[r] = plan_codeword(r, n[r], c, steps, syms, col_next[r], links,
                             $sformatf("%s stream %0d codeword %0d", what, r, i));
        col_next[r] = (col_next[r] + (steps / 2 + 1) / 2) % 512;
        cols[r] += (steps / 2 + 1) / 2;
      end
    end
    note($sformatf("%s: codewords from run cycle %0d, %0d and %0d columns", what, start, cols[0], cols[1]));
    last = (n[0] > n[1]) ? n[0] : n[1];
    last += WORD_WRITE_LAG;
    void'(plan_column_reads(last, 0, first_col[0], cols[0], {what, " stream 0"}));
    void'(plan_column_reads(last, 1, first_col[1], cols[1], {what, " stream 1"}));
  endtask

  // Turbo block pair
  turbo_image blocks[2];
  bit init_three = 1'b0;
  bit perm_noise = 1'b0;
  bit gap_reads = 1'b0;
  int period_limit = 1000;
  bit pair_two = 1'b0;
  int pair_iterations = 1;
  int pair_last_backward = 0;

  // Interleaver table of one step: natural sub-block of every interleaved sub-block
  function automatic bit [23:0] perm_word(turbo_image img, int half, int own);
    bit [23:0] word;
    for (int s = 0; s < 8; s++)
      word[3 * s +: 3] = 3'(img.perm_entry(half, s, own));
    return word;
  endfunction

  function automatic bit [LINK_W-1:0] field(int value, int lsb, int width);
    bit [LINK_W-1:0] word;
    word = '0;
    for (int b = 0; b < width; b++)
      word[lsb + b] = value[b];
    return word;
  endfunction

  function automatic bit [LINK_W-1:0] field_mask(int lsb, int width);
    return ((LINK_W'(1) << width) - 1) << lsb;
  endfunction

  // Load every position of the pair in natural order, then the tail symbols
  function automatic int plan_load(int n0);
    int n;
    int sub;
    int slot;
    int off;
    turbo_image img;
    n = n0;
    for (int b = 0; b < (pair_two ? 2 : 1); b++) begin
      img = blocks[b];
      for (int pos = 0; pos < img.k; pos++) begin
        sub = pos / img.w;
        slot = sub % 2;
        off = pos % img.w;
        plan_to(n + 1);
        plan[n].ld_valid = 1'b1;
        plan[n].ld_tile = 2'(sub / 2);
        plan[n].ld_slot = 1'(slot);
        plan[n].ld_blk = 1'(b);
        plan[n].ld_off = 8'(off);
        plan[n].sym_data[7:0] = img.sys[pos];
        plan[n].sym_data[15:8] = img.p1[pos];
        plan[n].sym_data[23:16] = img.p2[pos];
        n += slot + 1;
      end
      for (int i = 0; i < 12; i++) begin
        plan_to(n + 1);
        plan[n].ld_valid = 1'b1;
        plan[n].ld_tail = 1'b1;
        plan[n].ld_tile = 2'd3;
        plan[n].ld_slot = 1'b1;
        plan[n].ld_blk = 1'(b);
        plan[n].ld_off = 8'(i);
        plan[n].sym_data[7:0] = img.tail[i];
        n++;
      end
    end
    return n;
  endfunction

  // Expected word of bank 0 or 1 after the load
  function automatic bit [63:0] load_word(turbo_image img, int off);
    bit [63:0] word;
    int pos;
    word = '0;
    for (int e = 0; e < 2; e++) begin
      pos = (2 * tile + e) * img.w + off;
      word[Q * (3 * e) +: Q] = Q'(quantize(img.sys[pos], Q));
      word[Q * (3 * e + 1) +: Q] = Q'(quantize(img.p1[pos], Q));
      word[Q * (3 * e + 2) +: Q] = Q'(quantize(img.p2[pos], Q));
    end
    return word;
  endfunction

  // Expected word of bank 2 or 3 after half-iteration h
  function automatic bit [63:0] extrinsic_word(turbo_image img, int h, int off);
    bit [63:0] word;
    int pos;
    word = '0;
    for (int e = 0; e < 2; e++) begin
      pos = (2 * tile + e) * img.w + off;
      word[E * e +: E] = E'(img.ext_nat[h * img.k + pos]);
      if (h == img.halves - 1)
        word[2 * E + e] = img.dec_nat[pos];
    end
    return word;
  endfunction

  // Read back the loaded words of both banks
  function automatic int plan_load_reads(int n0);
    int n;
    n = n0;
    for (int b = 0; b < (pair_two ? 2 : 1); b++)
      for (int off = 0; off < blocks[b].w; off++) begin
        plan_read(n, 1'b0, 256 * (off % 2) + 128 * b + off / 2, load_word(blocks[b], off),
                  64'(24'hffffff), $sformatf("loaded block %0d offset %0d", b, off));
        n++;
      end
    return n;
  endfunction

  // Read back the decisions and the extrinsic words of the last half-iteration
  function automatic int plan_result_reads(int n0);
    int n;
    bit [63:0] word;
    turbo_image img;
    n = n0;
    for (int b = 0; b < (pair_two ? 2 : 1); b++) begin
      img = blocks[b];
      for (int off = 0; off < img.w; off += 2) begin
        word = '0;
        for (int e = 0; e < 2; e++) begin
          word[e] = img.dec_nat[(2 * tile + e) * img.w + off];
          word[2 + e] = img.dec_nat[(2 * tile + e) * img.w + off + 1];
        end
        plan_read(n, 1'b1, 128 * b + off / 2, word, 64'hf, $sformatf("decisions of block %0d offset %0d", b, off));
        n++;
      end
      for (int off = 0; off < img.w; off++) begin
        plan_read(n, 1'b0, 256 * (2 + off % 2) + 128 * b + off / 2, extrinsic_word(img, img.halves - 1, off), '1,
                  $sformatf("extrinsic word of block %0d offset %0d", b, off));
        n++;
      end
    end
    return n;
  endfunction

  // Decode the resident pair from plan index n0 (an even run cycle), one period
  // for each half-iteration of each block. Returns the index after the last
  // backward command.
  function automatic int plan_decode(int n0);
    turbo_image img;
    int w;
    int l;
    int windows;
    int period;
    int windows_done;
    int prev_block;
    int prev_half;
    int last;
    int halves;
    img = blocks[0];
    w = img.w;
    l = img.l;
    windows = img.windows;
    period = w + 4 + ((w == 32) ? 6 : (w == 40) ? 2 : 0);
    halves = 2 * pair_iterations;
    windows_done = 0;
    prev_block = -1;
    prev_half = -1;
    last = n0;

    // Edge bits are zero outside transfers
    plan_to(n0 + 2 * halves * period + l + w + 32);
    for (int x = n0; x < n0 + 2 * halves * period + l + w + 24; x++)
      for (int link = 1; link <= 3; link++)
        expect_link(link, x, '0, EDGE_BITS);

    for (int p = 0; p < 2 * halves && p < period_limit; p++) begin
      if (p % 2 == 1 && !pair_two)
        continue;
      last = plan_period(n0 + p * period, p % 2, p / 2, windows_done, prev_block, prev_half);
      windows_done += windows;
      prev_block = p % 2;
      prev_half = p / 2;

      // Read block A's extrinsic words while block B's period is idle
      if (gap_reads && !pair_two && p / 2 < halves - 1)
        for (int t = n0 + p * period + w + l + 24; t <= n0 + (p + 2) * period - 3; t++) begin
          int off;
          off = random_below(data_state, w);
          if (t % 2 == 0)
            plan_read(t, 1'b0, 256 * (2 + off % 2) + off / 2, extrinsic_word(img, p / 2, off), '1,
                      $sformatf("extrinsic word of offset %0d after half-iteration %0d", off, p / 2));
          else
            plan_read(t, 1'b1, (off & ~1) / 2, '0, '1,
                      $sformatf("decisions of offset %0d before the last half-iteration", off & ~1));
        end
    end
    pair_last_backward = last - 1;
    return last;
  endfunction

  // One half-iteration h of block b from plan index p0
  function automatic int plan_period(int p0, int b, int h, int windows_done, int prev_block, int prev_half);
    turbo_image img;
    int w;
    int l;
    int windows;
    int c;
    int start;
    int len;
    int steps;
    int own;
    int x;
    int xa;
    int b0;
    int last;
    int src;
    int dst;
    bit final_half;
    bit [LINK_W-1:0] word;
    bit [LINK_W-1:0] mask;

    img = blocks[b];
    w = img.w;
    l = img.l;
    windows = img.windows;
    c = h % 2;
    final_half = (h == img.halves - 1);
    b0 = p0 + l + 8;
    last = b0 + (windows - 1) * l + 4 + (w - (windows - 1) * l);
    plan_to(last + 16);

    // Forward commands, window by window, with four idle cycles before the last
    for (int n = 0; n < windows; n++) begin
      start = p0 + n * l + ((n == windows - 1) ? 4 : 0);
      len = (n < windows - 1) ? l : w - (windows - 1) * l;
      for (int i = 0; i < len; i++) begin
        own = n * l + i;
        x = start + i;
        plan[x].ta_valid = 1'b1;
        plan[x].ta_odd = 1'(i % 2);
        plan[x].ta_first = (n == 0 && i == 0);
        plan[x].ta_blk = 1'(b);
        plan[x].ta_half = 1'(c);
        plan[x].ta_apriori = (h > 0);
        plan[x].ta_nat = 8'(img.nat_offset(c, own));
        plan[x].ta_own = 8'(own);
        plan[x].ta_perm = (c == 1) ? perm_word(img, c, own) : perm_noise ? 24'(random_next(data_state)) : 24'o76543210;
        plan[x].ta_addr = 6'(16 * ((windows_done + n) % 4) + i / 2);
        plan_ls(x, img, h, img.nat_offset(c, own));
      end
    end

    // Backward commands, each window in reverse, with the tail commands in the gap
    for (int n = 0; n < windows; n++) begin
      start = b0 + n * l + ((n == windows - 1) ? 4 : 0);
      len = (n < windows - 1) ? l : w - (windows - 1) * l;
      steps = len / 2;
      for (int r = steps - 1; r >= 0; r--) begin
        xa = start + 2 * (steps - 1 - r);
        for (int odd = 0; odd < 2; odd++) begin
          x = xa + odd;
          own = n * l + 2 * r + odd;
          plan[x].tx_valid = 1'b1;
          plan[x].tx_odd = 1'(odd);
          plan[x].tx_blk = 1'(b);
          plan[x].tx_half = 1'(c);
          plan[x].tx_nat = 8'(img.nat_offset(c, own));
          plan[x].tx_perm = (c == 1) ? perm_word(img, c, own) : perm_noise ? 24'(random_next(data_state)) : 24'o76543210;
          plan[x].tx_addr = 6'(16 * ((windows_done + n) % 4) + r);
          plan[x].tx_start = (odd == 0 && r == steps - 1);
          plan[x].tx_init = (n == windows - 1) ? 2'd2 : (h >= 2) ? 2'd0 : init_three ? 2'd3 : 2'd1;
          plan[x].tx_border = (n < windows - 1) ? 5'(14 * b + 7 * c + n) : 5'd0;
          plan[x].tx_save = (odd == 0 && r == 0);
          plan[x].tx_save_idx = (n >= 1) ? 5'(14 * b + 7 * c + n - 1) : 5'(28 + 2 * b + c);
          plan[x].tx_final = final_half;
          plan_le(x, img, h, own);
        end
      end
      if (n == windows - 2)
        for (int i = 0; i < 4; i++) begin
          x = b0 + (windows - 1) * l + i;
          plan[x].tx_valid = 1'b1;
          plan[x].tx_odd = 1'(i % 2);
          plan[x].tx_blk = 1'(b);
          plan[x].tx_half = 1'(c);
          plan[x].tx_tail = 1'b1;
          plan[x].tx_start = (i == 0);
          plan[x].tx_init = 2'd2;
          plan[x].tx_final = final_half;
        end
    end

    // Alpha edges of the half-iteration before, sent to the next tile
    if (prev_block >= 0)
      for (int k = 0; k < 3; k++) begin
        x = p0 + 7 + k;
        src = (tile + 3) % 4;
        dst = (tile + 1) % 4;
        word = '0;
        mask = '0;
        for (int i = 0; i < 3 && 3 * k + i + 1 < 8; i++) begin
          word |= field(blocks[prev_block].alpha_edge(prev_half, 2 * src + 1, 3 * k + i + 1), 4 * E + 2 + 6 * i, 6);
        end
        drive_link(tile ^ src, x, word, EDGE_BITS);
        word = '0;
        for (int i = 0; i < 3 && 3 * k + i + 1 < 8; i++)
          word |= field(blocks[prev_block].alpha_edge(prev_half, 2 * tile + 1, 3 * k + i + 1), 4 * E + 2 + 6 * i, 6);
        if (tile == 3)
          ignore_link(tile ^ dst, x, EDGE_BITS);
        else
          expect_link(tile ^ dst, x, word, EDGE_BITS);
      end

    // Beta edges of window 0, sent to the tile before
    xa = b0 + l - 2;
    for (int k = 0; k < 3; k++) begin
      x = xa + 6 + k;
      src = (tile + 1) % 4;
      dst = (tile + 3) % 4;
      word = '0;
      for (int i = 0; i < 3 && 3 * k + i + 1 < 8; i++)
        word |= field(img.beta_border(h, 2 * src, 0, 3 * k + i + 1), 4 * E + 2 + 6 * i, 6);
      drive_link(tile ^ src, x, word, EDGE_BITS);
      word = '0;
      for (int i = 0; i < 3 && 3 * k + i + 1 < 8; i++)
        word |= field(img.beta_border(h, 2 * tile, 0, 3 * k + i + 1), 4 * E + 2 + 6 * i, 6);
      if (tile == 0)
        ignore_link(tile ^ dst, x, EDGE_BITS);
      else
        expect_link(tile ^ dst, x, word, EDGE_BITS);
    end
    return last;
  endfunction

  // Ls of both slots of every tile, three cycles after a forward command
  function automatic void plan_ls(int x, turbo_image img, int h, int nat);
    bit [LINK_W-1:0] word;
    for (int y = 0; y < 4; y++) begin
      word = field(img.ls_sent(h, y, 0, nat), 0, E) | field(img.ls_sent(h, y, 1, nat), E, E);
      if (y == tile) begin
        for (int link = 1; link <= 3; link++)
          expect_link(link, x + 2, word, field_mask(0, 2 * E));
      end else begin
        drive_link(tile ^ y, x + 2, word, field_mask(0, 2 * E));
      end
    end
  endfunction

  // Le and decisions of both slots of every tile, ten cycles after a backward command
  function automatic void plan_le(int x, turbo_image img, int h, int own);
    bit [LINK_W-1:0] word;
    bit [LINK_W-1:0] mask;
    int i;
    bit final_half;
    final_half = (h == img.halves - 1);
    for (int y = 0; y < 4; y++) begin
      word = '0;
      mask = field_mask(2 * E, 2 * E);
      for (int e = 0; e < 2; e++) begin
        i = (2 * y + e) * img.w + own;
        word |= field(img.le[h * img.k + i], 2 * E + E * e, E);
        if (final_half)
          word |= field(int'(img.app[h * img.k + i] < 0), 4 * E + e, 1);
      end
      if (final_half)
        mask |= field_mask(4 * E, 2);
      if (y == tile) begin
        for (int link = 1; link <= 3; link++)
          expect_link(link, x + 9, word, mask);
      end else begin
        drive_link(tile ^ y, x + 9, word, field_mask(2 * E, 2 * E + 2));
      end
    end
  endfunction

  // Make a pair of blocks with the model's decoding
  function automatic void make_pair(int k, int f1, int f2, bit two, int iterations, bit logmap, real amplitude,
                                    real sigma);
    fec_cfg_t c;
    bit data[];
    c = cfg_reset();
    c.mode = 2;
    c.logmap = logmap;
    c.iterations = iterations;
    pair_two = two;
    pair_iterations = iterations;
    for (int b = 0; b < (two ? 2 : 1); b++) begin
      blocks[b] = new(k, f1, f2);
      data = new[k];
      foreach (data[i])
        data[i] = random_next(data_state) >> 31;
      turbo_symbols(blocks[b], data, amplitude, sigma, data_state);
      blocks[b].decode(c, P, iterations);
    end
  endfunction

  // Load, decode and read out a pair
  task automatic turbo_pair(int k, int f1, int f2, bit two, int iterations, bit logmap, real amplitude, real sigma,
                            string what);
    make_pair(k, f1, f2, two, iterations, logmap, amplitude, sigma);
    turbo_mode(logmap);
    turbo_load(what);
    turbo_decode(what);
    drain();
  endtask

  task automatic turbo_mode(bit logmap);
    drain();
    cfg_mode <= 2'd2;
    cfg_logmap <= logmap;
    turbo_links = 1'b1;
    @(negedge clk);
  endtask

  task automatic turbo_load(string what);
    int n;
    n = plan.size();
    note($sformatf("%s: K %0d, %0d iterations, load from run cycle %0d", what, blocks[0].k, pair_iterations, n));
    n = plan_load(n);
    void'(plan_load_reads(n + 4));
  endtask

  task automatic turbo_decode(string what);
    int n;
    n = plan.size() + 4;
    n = plan_decode(n + n % 2);
    note($sformatf("%s: decoding up to run cycle %0d", what, n));
    if (period_limit >= 4 * pair_iterations)
      void'(plan_result_reads(n + 16));
  endtask

  // Move to another mode once the tile has drained
  task automatic reconfigure(fec_cfg_t c);
    drain();
    configure(c);
    turbo_links = (c.mode == 2);
    @(negedge clk);
  endtask

  // Reset in the given run cycle of the plan
  task automatic reset_at(int n, int low_cycles);
    while (issued < n)
      @(negedge clk);
    note($sformatf("reset after run cycle %0d of the plan", issued));
    reset_tile(low_cycles);
  endtask

  // Tests
  task automatic test_workload();
    fec_cfg_t c;
    int start;
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b0);
    reconfigure(c);
    start = cycle;
    note("Viterbi phase: two pairs of 1000 steps at rate 1/2 with their readback");
    viterbi_batch(c, '{1000, 999}, '{999, 1000}, 1'b0, 0, "workload");
    drain();
    note($sformatf("Viterbi phase took %0d cycles", cycle - start));
    start = cycle;
    turbo_pair(1024, 31, 64, 1'b1, 4, 1'b1, 24.0, 24.0, "workload turbo pair");
    note($sformatf("turbo phase took %0d cycles", cycle - start));
  endtask

  task automatic test_viterbi();
    fec_cfg_t c;
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{64, 7, 101}, '{63, 8, 30}, 1'b0, 0, "rate 1/2");
    c = vit_cfg(7'o171, 7'o133, 7'o165, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{41, 200}, '{120, 33}, 1'b1, 0, "rate 1/3 raw symbols");
    col_next = '{500, 505};
    c = vit_cfg(7'o117, 7'o0, 7'o155, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{47, 22}, '{9, 60}, 1'b1, 0, "polynomials 117, 0, 155 across column 511");
    for (int i = 0; i < 3; i++) begin
      c = vit_cfg(7'(1 + random_below(data_state, 127)), 7'(random_below(data_state, 128)),
                  7'(random_below(data_state, 128)), 1'b0);
      reconfigure(c);
      viterbi_batch(c, '{27 + i, 16}, '{15, 30 - i}, 1'b1, 0,
                    $sformatf("polynomials %o, %o, %o", c.poly0, c.poly1, c.poly2));
    end
  endtask

  task automatic test_links();
    fec_cfg_t c;
    c = vit_cfg(7'o171, 7'o133, 7'o165, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{141, 80}, '{120, 33}, 1'b0, 100, "metrics moved by up to 100");
    viterbi_batch(c, '{61, 40}, '{59, 42}, 1'b1, 180, "raw symbols, metrics moved by up to 180");
    viterbi_batch(c, '{41, 80}, '{120, 33}, 1'b0, -1, "random metrics");
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{9, 11, 13}, '{7, 15, 17}, 1'b1, -1, "odd codewords with random metrics");
  endtask

  task automatic test_label();
    fec_cfg_t c;
    c = vit_cfg(7'o171, 7'o133, 7'o165, 1'b1);
    reconfigure(c);
    viterbi_batch(c, '{64, 33}, '{31, 70}, 1'b1, 0, "forced label, raw symbols");
    viterbi_batch(c, '{45, 20}, '{50, 19}, 1'b1, -1, "forced label, random metrics");
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b1);
    reconfigure(c);
    viterbi_batch(c, '{40, 21}, '{23, 38}, 1'b0, 0, "forced label at rate 1/2");
  endtask

  task automatic test_stalls();
    fec_cfg_t c;
    stall_permille = 120;
    stall_longest = 4;
    drop_in_stalls = 1'b1;
    garbage = 1'b1;
    c = vit_cfg(7'o171, 7'o133, 7'o165, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{101, 60}, '{99, 64}, 1'b1, 0, "Viterbi with stalls");
    turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 24.0, 20.0, "K 256 pair with stalls");
    stall_permille = 400;
    stall_longest = 2;
    turbo_pair(320, 21, 120, 1'b0, 1, 1'b1, 24.0, 20.0, "K 320 block with frequent stalls");
    reconfigure(c);
    viterbi_batch(c, '{31, 30}, '{29, 32}, 1'b1, 0, "Viterbi with frequent stalls");
  endtask

  task automatic test_turbo();
    garbage = 1'b1;
    turbo_pair(256, 15, 32, 1'b1, 2, 1'b0, 24.0, 20.0, "K 256 pair, max-log-MAP");
    turbo_pair(512, 31, 64, 1'b1, 1, 1'b0, 24.0, 18.0, "K 512 pair, max-log-MAP");
  endtask

  task automatic test_logmap();
    garbage = 1'b1;
    turbo_pair(320, 21, 120, 1'b0, 3, 1'b1, 32.0, 24.0, "K 320 block A, log-MAP");
    turbo_pair(256, 15, 32, 1'b1, 2, 1'b1, 96.0, 40.0, "K 256 pair of strong symbols, log-MAP");
  endtask

  task automatic test_fields();
    garbage = 1'b1;
    init_three = 1'b1;
    perm_noise = 1'b1;
    gap_reads = 1'b1;
    turbo_pair(256, 15, 32, 1'b0, 2, 1'b0, 24.0, 20.0, "K 256 block A, unusual fields");
    turbo_pair(320, 21, 120, 1'b0, 2, 1'b1, 24.0, 20.0, "K 320 block A, unusual fields");
  endtask

  task automatic test_reset();
    fec_cfg_t c;
    int n;
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{40, 31}, '{33, 42}, 1'b0, 0, "codewords before the reset");
    drain();

    // Cut a pair in the middle and check a command in the first cycle allowed
    viterbi_batch(c, '{80, 81}, '{79, 82}, 1'b0, 0, "codewords cut by the reset");
    doomed_command = 1'b1;
    reset_at(issued + 57, 5);
    viterbi_batch(c, '{20, 21}, '{19, 22}, 1'b0, 0, "codewords after the reset");
    drain();

    // Cut a turbo pair in its second iteration, then decode it again
    make_pair(256, 15, 32, 1'b1, 2, 1'b0, 24.0, 20.0);
    turbo_mode(1'b0);
    turbo_load("K 256 pair before the reset");
    turbo_decode("K 256 pair before the reset");
    reset_at(issued + 1200, 4);
    turbo_links = 1'b1;
    void'(plan_load_reads(0));
    turbo_decode("K 256 pair decoded again after the reset");
    drain();
  endtask

  task automatic test_idle();
    fec_cfg_t c;
    c = vit_cfg(7'o171, 7'o133, 7'o0, 1'b0);
    reconfigure(c);
    viterbi_batch(c, '{30, 31}, '{33, 28}, 1'b0, 0, "codewords before idling");
    drain();
    idle_for(40, "Viterbi mode");
    viterbi_batch(c, '{20, 21}, '{19, 22}, 1'b0, 0, "codewords after idling");
    drain();
    c.mode = 0;
    reconfigure(c);
    note("idle mode: survivor reads only");
    void'(plan_column_reads(plan.size(), 0, 0, 12, "idle mode stream 0"));
    void'(plan_column_reads(plan.size(), 1, 0, 12, "idle mode stream 1"));
    drain();
    c.mode = 3;
    reconfigure(c);
    idle_for(25, "idle mode 3");
    void'(plan_column_reads(plan.size(), 1, 0, 8, "idle mode 3 stream 1"));
    drain();
    make_pair(256, 15, 32, 1'b0, 1, 1'b1, 24.0, 20.0);
    turbo_mode(1'b1);
    turbo_load("K 256 block A around idling");
    drain();
    idle_for(30, "turbo mode after the load");
    turbo_decode("K 256 block A around idling");
    drain();
    ctl_idle <= 1'b1;
    repeat (6) @(negedge clk);
    note("reset while the clock is stopped");
    reset_tile(4);
    ctl_idle <= 1'b0;
    @(negedge clk);
    c.mode = 1;
    reconfigure(c);
    viterbi_batch(c, '{17, 18}, '{16, 19}, 1'b0, 0, "codewords after the reset");
  endtask

  // Edge entry 28 of the tile as the model keeps it, in the stored form
  int entry[2][8];
  int saturated = 0;
  int boundary = 0;

  function automatic void step_beta(turbo_image img, int r, int start[2][8], output int beta[2][8]);
    int from[8];
    int to[8];
    int base;
    for (int e = 0; e < 2; e++) begin
      base = (2 * tile + e) * img.w;
      from = start[e];
      trb_backward4(P, 1'b0, from, img.ls_sent(0, tile, e, 2 * r), img.lp[base + 2 * r],
                    img.ls_sent(0, tile, e, 2 * r + 1), img.lp[base + 2 * r + 1], to);
      beta[e] = to;
    end
  endfunction

  function automatic void pack_vector(int beta[8], output int stored[8]);
    stored[0] = 0;
    for (int s = 1; s < 8; s++)
      stored[s] = border_pack(P, beta[s], beta[0]);
  endfunction

  function automatic void restore_entry(output int start[2][8]);
    int stored[8];
    int value[8];
    for (int e = 0; e < 2; e++) begin
      stored = entry[e];
      border_restore(P, stored, value);
      start[e] = value;
    end
  endfunction

  function automatic bit [LINK_W-1:0] edge_word(int stored[8], int k);
    bit [LINK_W-1:0] word;
    word = '0;
    for (int i = 0; i < 3 && 3 * k + i + 1 < 8; i++)
      word |= field(stored[3 * k + i + 1], 4 * E + 2 + 6 * i, 6);
    return word;
  endfunction

  // One backward radix-4 step at plan index x with a save to edge entry 28,
  // which sends slot 0 to the tile before and takes 'received' from the tile after
  function automatic void plan_edge_step(int x, int r, bit start, int init, int received[8]);
    int sent[8];
    int beta[2][8];
    int from[2][8];
    plan_to(x + 16);
    for (int odd = 0; odd < 2; odd++) begin
      plan[x + odd].tx_valid = 1'b1;
      plan[x + odd].tx_odd = 1'(odd);
      plan[x + odd].tx_nat = 8'(2 * r + odd);
      plan[x + odd].tx_perm = 24'o76543210;
      plan[x + odd].tx_addr = 6'(r);
      plan[x + odd].tx_start = start && odd == 0;
      plan[x + odd].tx_init = 2'(init);
      plan[x + odd].tx_border = 5'd28;
      plan[x + odd].tx_save = (odd == 0);
      plan[x + odd].tx_save_idx = 5'd28;
    end
    if (init == 0)
      restore_entry(from);
    else
      for (int e = 0; e < 2; e++)
        for (int st = 0; st < 8; st++)
          from[e][st] = 0;
    step_beta(blocks[0], r, from, beta);
    pack_vector(beta[0], sent);
    for (int s = 1; s < 8; s++)
      if (sent[s] == 31 || sent[s] == -31)
        saturated++;
    for (int k = 0; k < 3; k++) begin
      expect_link(tile ^ ((tile + 3) % 4), x + 6 + k, edge_word(sent, k), EDGE_BITS);
      drive_link(tile ^ ((tile + 1) % 4), x + 6 + k, edge_word(received, k), EDGE_BITS);
    end
    pack_vector(beta[1], entry[0]);
    entry[1] = received;
    for (int s = 1; s < 8; s++)
      if (signed_of(beta[1][s] - beta[1][0], P) >>> 2 == -32)
        boundary++;
  endfunction

  // Pick a step and edge values from the next tile that make slot 1 save a quarter
  // of exactly -32, the first value that the store must saturate. Only edge values
  // received from a link reach it.
  function automatic bit boundary_edge(output int r, output int received[8]);
    int start[2][8];
    int beta[2][8];
    int value[8];
    for (int attempt = 0; attempt < 4000; attempt++) begin
      r = random_below(data_state, 8);
      received[0] = 0;
      for (int s = 1; s < 8; s++)
        received[s] = (s % 2 == 1) ? random_below(data_state, 8) - 32 : random_below(data_state, 64) - 32;
      border_restore(P, received, value);
      start[0] = value;
      start[1] = value;
      step_beta(blocks[0], r, start, beta);
      for (int s = 1; s < 8; s++)
        if (signed_of(beta[1][s] - beta[1][0], P) >>> 2 == -32)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Edge values of any spread from the next tile restart slot 1 through entry 28,
  // whose saves feed slot 0, which is sent to the tile before
  task automatic test_borders();
    int x;
    int r2;
    int r3;
    int first[8];
    int second[8];
    int third[8];
    garbage = 1'b1;
    saturated = 0;
    make_pair(256, 15, 32, 1'b0, 1, 1'b0, 110.0, 30.0);
    turbo_mode(1'b0);
    turbo_load("K 256 block A for the border test");

    // Run window 0 of the forward pass, which writes alpha words 0 to 7
    x = plan.size() + 4;
    x += x % 2;
    for (int i = 0; i < 16; i++) begin
      plan_to(x + i + 1);
      plan[x + i].ta_valid = 1'b1;
      plan[x + i].ta_odd = 1'(i % 2);
      plan[x + i].ta_first = (i == 0);
      plan[x + i].ta_nat = 8'(i);
      plan[x + i].ta_own = 8'(i);
      plan[x + i].ta_perm = 24'o76543210;
      plan[x + i].ta_addr = 6'(i / 2);
      plan_ls(x + i, blocks[0], 0, i);
    end
    plan_to(x + 400);
    for (int t = x; t < x + 400; t++)
      for (int link = 1; link <= 3; link++)
        expect_link(link, t, '0, EDGE_BITS);
    x += 32;

    // Chain random edge values through saves and restores of entry 28
    for (int i = 0; i < 12; i++) begin
      for (int s = 0; s < 8; s++) begin
        first[s] = (s == 0) ? 0 : (random_below(data_state, 3) > 0) ? -32 : random_below(data_state, 64) - 32;
        second[s] = (s == 0) ? 0 : random_below(data_state, 64) - 32;
        third[s] = (s == 0) ? 0 : random_below(data_state, 64) - 32;
      end
      r2 = random_below(data_state, 8);
      r3 = random_below(data_state, 8);
      plan_edge_step(x, 7, 1'b1, 1, first);
      plan_edge_step(x + 10, r2, 1'b1, 0, second);
      plan_edge_step(x + 20, r3, 1'b1, 0, third);
      x += 30;
    end

    // Save slot 1 at the saturation boundary, then restore it into slot 0 and send
    if (!boundary_edge(r2, first))
      mismatch("borders: no edge values found that reach a quarter of -32");
    r3 = random_below(data_state, 8);
    plan_edge_step(x, 7, 1'b1, 1, first);
    plan_edge_step(x + 10, r2, 1'b1, 0, first);
    plan_edge_step(x + 20, r3, 1'b1, 0, second);
    x += 30;
    note($sformatf("%0d stored values sent at the saturation limit", saturated));
    note($sformatf("%0d slot 1 values saved from a quarter of exactly -32", boundary));
    drain();
  endtask

  // Banks 2 and 3 as the backward commands of the lone test leave them
  bit [63:0] ext_image[2][256];
  bit [63:0] ext_known[2][256];
  int ext_addrs[$];
  bit ext_listed[256];
  int lone_pairs = 6;

  function automatic bit [23:0] random_perm();
    int order[8];
    int j;
    int swap;
    bit [23:0] word;
    for (int s = 0; s < 8; s++)
      order[s] = s;
    for (int s = 7; s > 0; s--) begin
      j = random_below(data_state, s + 1);
      swap = order[s];
      order[s] = order[j];
      order[j] = swap;
    end
    for (int s = 0; s < 8; s++)
      word[3 * s +: 3] = 3'(order[s]);
    return word;
  endfunction

  // One backward command at plan index x. A window command writes bank 2 + odd
  // at 128 blk + pair from the Le and decisions that the other tiles send.
  function automatic void plan_backward(int x, bit odd, bit tail, bit start, int blk, bit half, int pair);
    int choice;
    int source;
    int addr;
    bit final_step;
    bit [23:0] perm;
    bit [LINK_W-1:0] sent[4];
    bit [63:0] value;
    bit [63:0] known;

    // Route: mostly a permutation, sometimes raw entries
    choice = random_below(data_state, 4);
    perm = (choice == 0) ? 24'(random_next(data_state)) : random_perm();
    final_step = random_below(data_state, 2);
    plan_to(x + 1);
    plan[x].tx_valid = 1'b1;
    plan[x].tx_odd = odd;
    plan[x].tx_blk = 1'(blk);
    plan[x].tx_half = half;
    plan[x].tx_nat = 8'(2 * pair + odd);
    plan[x].tx_perm = perm;
    plan[x].tx_addr = 6'(random_below(data_state, 64));
    plan[x].tx_start = start;
    plan[x].tx_init = tail ? 2'd2 : 2'(random_below(data_state, 4));
    plan[x].tx_border = 5'(random_below(data_state, 28));
    plan[x].tx_save = 1'b0;
    plan[x].tx_save_idx = 5'(random_below(data_state, 32));
    plan[x].tx_tail = tail;
    plan[x].tx_final = final_step;
    if (tail)
      return;

    // Le and decisions of the other tiles, ten cycles on
    for (int y = 0; y < 4; y++) begin
      sent[y] = LINK_W'({random_next(data_state), random_next(data_state)});
      if (y != tile)
        drive_link(tile ^ y, x + 9, sent[y], field_mask(2 * E, 2 * E + 2));
    end

    // Expected word, leaving out the slots that the tile routes from itself
    value = '0;
    known = ~((64'(1) << (2 * E)) - 1);
    if (final_step)
      known[2 * E +: 2] = 2'b00;
    for (int e = 0; e < 2; e++) begin
      source = le_source(half, perm, 2 * tile + e);
      if (source / 2 != tile) begin
        value[E * e +: E] = sent[source / 2][2 * E + E * (source % 2) +: E];
        known[E * e +: E] = '1;
        if (final_step) begin
          value[2 * E + e] = sent[source / 2][4 * E + source % 2];
          known[2 * E + e] = 1'b1;
        end
      end
    end
    addr = 128 * blk + pair;
    ext_image[odd][addr] = value;
    ext_known[odd][addr] = known;
    if (!ext_listed[addr])
      ext_addrs.push_back(addr);
    ext_listed[addr] = 1'b1;
  endfunction

  // Read back every word that the lone test wrote, by kind 0 and kind 1
  function automatic int plan_extrinsic_reads(int n0, string what);
    int n;
    bit [63:0] word;
    bit [63:0] mask;
    n = n0;
    foreach (ext_addrs[i]) begin
      for (int b = 0; b < 2; b++)
        if (ext_known[b][ext_addrs[i]] != '0) begin
          plan_read(n, 1'b0, 256 * (2 + b) + ext_addrs[i], ext_image[b][ext_addrs[i]], ext_known[b][ext_addrs[i]],
                    $sformatf("%s, bank %0d address %0d", what, 2 + b, ext_addrs[i]));
          n++;
        end
      word = '0;
      mask = ~64'(4'hf);
      for (int b = 0; b < 2; b++)
        for (int e = 0; e < 2; e++) begin
          word[2 * b + e] = ext_image[b][ext_addrs[i]][2 * E + e];
          mask[2 * b + e] = ext_known[b][ext_addrs[i]][2 * E + e];
        end
      plan_read(n, 1'b1, ext_addrs[i], word, mask, $sformatf("%s, decisions at address %0d", what, ext_addrs[i]));
      n++;
    end
    return n;
  endfunction

  // Backward commands alone or in short windows, each busy window apart from
  // the next, then a readback. Returns the plan index after the reads.
  function automatic int plan_lone(int x0, int count, string what);
    int x;
    int kind;
    int steps;
    int last;
    int blk;
    int pair;
    bit odd;
    bit half;
    int tally[5];
    x = x0;
    tally = '{default: 0};
    for (int i = 0; i < count; i++) begin
      kind = random_below(data_state, 5);
      tally[kind]++;
      blk = random_below(data_state, 2);
      pair = random_below(data_state, lone_pairs);
      half = random_below(data_state, 8) > 0;
      case (kind)
        // Lone window command, cycle A in an even or cycle B in an odd run cycle
        0, 1: begin
          odd = (kind == 1);
          x += (x % 2 != int'(odd)) ? 1 : 0;
          plan_backward(x, odd, 1'b0, 1'b0, blk, half, pair);
          last = x + 13;
        end

        // Lone tail command
        2: begin
          odd = random_below(data_state, 2);
          x += (x % 2 != int'(odd)) ? 1 : 0;
          plan_backward(x, odd, 1'b1, 1'b0, blk, half, pair);
          last = x + 8;
        end

        // Tail pair with no window
        3: begin
          x += x % 2;
          plan_backward(x, 1'b0, 1'b1, 1'b1, blk, half, pair);
          plan_backward(x + 1, 1'b1, 1'b1, 1'b0, blk, half, pair);
          last = x + 9;
        end

        // Window of one to three pairs
        default: begin
          x += x % 2;
          steps = 1 + random_below(data_state, 3);
          for (int k = 0; k < steps; k++) begin
            plan_backward(x + 2 * k, 1'b0, 1'b0, k == 0, blk, half, (pair + k) % lone_pairs);
            plan_backward(x + 2 * k + 1, 1'b1, 1'b0, 1'b0, blk, half, (pair + k) % lone_pairs);
          end
          last = x + 2 * steps - 1 + 13;
        end
      endcase

      // Leave tile_busy low for at least one cycle before the next command rises
      x = last + random_below(data_state, 4);
    end
    note($sformatf("%s: %0d lone A, %0d lone B, %0d lone tail, %0d tail pairs and %0d windows from run cycle %0d",
                   what, tally[0], tally[1], tally[2], tally[3], tally[4], x0));

    // Edge bits stay zero without saves or forward commands
    plan_to(x + 24);
    for (int t = x0; t < x + 24; t++)
      for (int link = 1; link <= 3; link++)
        expect_link(link, t, '0, EDGE_BITS);
    return plan_extrinsic_reads(x + 2, what);
  endfunction

  task automatic test_lone();
    int x;
    garbage = 1'b1;
    quiet_steps = 1'b1;
    turbo_mode(1'b0);

    // Isolated commands at full rate
    x = plan.size() + 4;
    void'(plan_lone(x + x % 2, 40, "lone commands"));
    drain();

    // The same with stalls, some of which drive a dropped command
    stall_permille = 150;
    stall_longest = 3;
    drop_in_stalls = 1'b1;
    x = plan.size() + 4;
    void'(plan_lone(x + x % 2, 40, "lone commands with stalls"));
  endtask

  // Stop the clock for a while; every output must hold
  task automatic idle_for(int cycles, string what);
    bit [LINK_W-1:0] links[3];
    bit [63:0] data;
    drain();
    note($sformatf("%s: ctl_idle high for %0d cycles", what, cycles));
    ctl_idle <= 1'b1;
    repeat (3) @(negedge clk);
    links = '{link_h_out, link_v_out, link_d_out};
    data = tb_data;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (tile_busy !== 1'b0 || tb_data !== data || link_h_out !== links[0] || link_v_out !== links[1] ||
          link_d_out !== links[2])
        mismatch($sformatf("%s: an output moved while the clock was stopped", what));
    end
    ctl_idle <= 1'b0;
    @(negedge clk);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "viterbi": test_viterbi();
      "links": test_links();
      "label": test_label();
      "stalls": test_stalls();
      "turbo": test_turbo();
      "logmap": test_logmap();
      "fields": test_fields();
      "reset": test_reset();
      "idle": test_idle();
      "borders": test_borders();
      "lone": test_lone();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    drain();
  endtask

  initial begin
    int value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("tile=%d", value))
      tile = value;
    tile_index = 2'(tile);
    if ($test$plusargs("garbage"))
      garbage = 1'b1;
    if ($test$plusargs("stall")) begin
      stall_permille = 80;
      stall_longest = 3;
    end
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($test$plusargs("drop"))
      drop_in_stalls = 1'b1;
    data_state = data_state ^ (64'(seed) * 64'h9e3779b97f4a7c15);
    flow_state = flow_state ^ (64'(seed) * 64'hc2b2ae3d27d4eb4f);
    for (int i = 0; i < test_name.len(); i++)
      data_state = data_state * 64'd31 + 64'(test_name[i]);
    note($sformatf("run %s, clock %0.3f ns, tile %0d, seed %0d", test_name, period_ns, tile, seed));

    // Apply the power-on reset
    reset_tile(8);
    checking = 1'b1;
    run_test();
    note($sformatf("%0d checks, tile_busy high in %0d cycles", checks, busy_high));
    finish_run();
  end

endmodule
