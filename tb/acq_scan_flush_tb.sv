// Shift bench for one level's netlist, selected with -DDUT=name and -P CHAINS.
`timescale 1ns/1ps

module acq_scan_flush_tb;

  parameter int CHAINS = 4;
  localparam real PERIOD = 10.0;
  localparam int REPORTED_ERRORS = 8;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
`ifdef AXI_RESET
    .axi_rst_n (rst_n),
`endif
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  int                length [CHAINS];
  logic              invert [CHAINS];
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] word;
  logic [15:0]       lfsr [CHAINS];
  int                errors [CHAINS];
  int                emerged [CHAINS];
  int                longest;
  int                random_cycles;
  int                one_cycle;
  int                cycles;
  int                failed;
  int                setting;
  logic              expected;

  initial begin
    // CHAIN DESCRIPTION
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), setting) || setting < 1) begin
        $display("SCAN_FLUSH FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = setting;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), setting)) begin
        $display("SCAN_FLUSH FAIL no parity for chain %0d", chain);
        $finish;
      end
      invert[chain] = setting[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // STIMULUS
    // Pseudo-random bits fill the longest chain, then zeros flush it and a
    // single one follows. Each chain has its own seed.
    random_cycles = longest + 32;
    one_cycle = random_cycles + longest + 16;
    cycles = one_cycle + longest + 16;
    stimulus = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1357 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < random_cycles) begin
          word[chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
        end else begin
          word[chain] = (cycle == one_cycle);
        end
      end
      stimulus[cycle] = word;
    end

    // SHIFT
    // The clock gates' latches settle while clk is low, before the first edge.
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      emerged[chain] = -1;
    end
    @(negedge clk);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= one_cycle && emerged[chain] < 0 && (scan_out[chain] ^ invert[chain]) === 1'b1) begin
          emerged[chain] = cycle - one_cycle + 1;
        end
        if (cycle < length[chain] - 1) continue;
        word = stimulus[cycle - length[chain] + 1];
        expected = word[chain] ^ invert[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < REPORTED_ERRORS) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (emerged[chain] < 0) begin
        $display("chain %0d: length %0d, walking one never seen, %0d mismatches",
                 chain, length[chain], errors[chain]);
      end else begin
        $display("chain %0d: length %0d, walking one out after %0d cycles, %0d mismatches",
                 chain, length[chain], emerged[chain], errors[chain]);
      end
      if (errors[chain] != 0) failed++;
    end
    if (failed == 0) begin
      $display("SCAN_FLUSH PASS");
    end else begin
      $display("SCAN_FLUSH FAIL %0d", failed);
    end
    $finish;
  end

endmodule
