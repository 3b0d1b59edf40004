// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA_SHIFTS = 128;
  localparam realtime HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Leave the functional inputs open. Only the scan path is exercised, and
  // test_mode holds every clock gate open.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          first_known [CHAINS];
  int          matched [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          first_wrong [CHAINS];
  logic [63:0] sent [];
  logic [63:0] state;
  int          shifts;
  int          failures;

  initial begin
    string lengths_file;
    int    file;
    int    bit_index;
    int    chain_length;
    int    parity;
    int    longest;

    // Read the traced lengths and polarities
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths= file given");
      $fatal(1);
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", lengths_file);
      $fatal(1);
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", bit_index, chain_length, parity) != 3 || bit_index != c || chain_length < 1) begin
        $display("SCAN FAIL: line %0d of %s does not describe chain %0d", c + 1, lengths_file, c);
        $fatal(1);
      end
      length[c] = chain_length;
      inverting[c] = parity[0];
      first_known[c] = -1;
      first_wrong[c] = -1;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    shifts = longest + EXTRA_SHIFTS;
    sent = new[shifts];
    $display("shifting %0d chains, the longest %0d flops, for %0d cycles at %0.1f ns", CHAINS, longest, shifts,
             2 * HALF_PERIOD);

    // Shift a pseudo-random pattern and compare every output after each edge
    state = 64'h9e37_79b9_7f4a_7c15;
    for (int s = 1; s <= shifts; s++) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      sent[s - 1] = state;
      scan_in = state[CHAINS-1:0];
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (!$isunknown(scan_out[c]) && first_known[c] < 0)
          first_known[c] = s;
        if (s >= length[c]) begin
          if ($isunknown(scan_out[c]))
            unknown[c]++;
          else if (scan_out[c] == (sent[s - length[c]][c] ^ inverting[c]))
            matched[c]++;
          else begin
            wrong[c]++;
            if (first_wrong[c] < 0)
              first_wrong[c] = s;
          end
        end
      end
      if (s % 250 == 0)
        $display("shifted %0d of %0d cycles", s, shifts);
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit ok;
      ok = first_known[c] == length[c] && wrong[c] == 0 && unknown[c] == 0 &&
           matched[c] == shifts - length[c] + 1;
      if (!ok)
        failures++;
      $display("chain %0d: %0d flops, %s, first known after %0d shifts, %0d matched, %0d wrong (first after %0d), %0d unknown: %s",
               c, length[c], inverting[c] ? "inverting" : "non-inverting", first_known[c], matched[c], wrong[c],
               first_wrong[c], unknown[c], ok ? "ok" : "FAIL");
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
