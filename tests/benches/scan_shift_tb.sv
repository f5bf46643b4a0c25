// Shift through every scan chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam int  PATTERN_CYCLES = 64;
  localparam real SHIFT_PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [35:0]       table_rows [CHAINS];

  int                length [CHAINS];
  bit                inverted [CHAINS];
  bit                in_test [CHAINS];
  bit                sent [CHAINS][$];
  int                compared [CHAINS];
  int                mismatches [CHAINS];

  scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // Give each chain its own pseudo-random bit stream
  function automatic bit pattern_bit(int chain, int cycle);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (cycle * 32'hc2b2ae35);
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 13;
    return state[7];
  endfunction

  initial begin
    int longest;
    int total_cycles;
    int failed;
    string table_file;

    // Read the chain table: chain, length and inversion of each traced chain
    if (!$value$plusargs("chain_table=%s", table_file))
      $fatal(1, "SCAN FAIL: no +chain_table");
    foreach (table_rows[chain])
      table_rows[chain] = 'x;
    $readmemh(table_file, table_rows);
    longest = 0;
    foreach (table_rows[row]) begin
      int chain;
      if ($isunknown(table_rows[row]))
        continue;
      chain = table_rows[row][35:20];
      length[chain] = table_rows[row][19:4];
      inverted[chain] = table_rows[row][0];
      in_test[chain] = 1'b1;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest == 0)
      $fatal(1, "SCAN FAIL: no chain in %s", table_file);
    total_cycles = longest + PATTERN_CYCLES;
    $display("scan: %0d chains in the table, longest %0d flops, shifting %0d cycles", CHAINS, longest, total_cycles);

    // Drive a new bit before each rising edge and compare what each chain gives back
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!in_test[chain])
          continue;
        if (cycle >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan: chain %0d cycle %0d gives %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!in_test[chain])
        continue;
      if (compared[chain] < PATTERN_CYCLES || mismatches[chain] != 0) begin
        $error("scan: chain %0d of %0d flops: %0d of %0d bits wrong", chain, length[chain], mismatches[chain],
               compared[chain]);
        failed++;
      end
    end
    if (failed != 0)
      $fatal(1, "SCAN FAIL: %0d chains", failed);
    $display("SCAN PASS");
    $finish;
  end

endmodule
