// ==========================================================================
// scan_shift_tb.sv : pattern flush through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 8192;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // Reset stays inactive, so that the bank clock gates pass the shift clock
  // only through their test enable.
  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  viq dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  real period_ns;
  int  cycles;
  int  length [CHAINS];
  bit  invert [CHAINS];

  bit  stimulus [CHAINS][MAX_CYCLES];
  bit  observed [CHAINS][MAX_CYCLES];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "SHIFT FAIL: +cycles missing or above %0d", MAX_CYCLES);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SHIFT FAIL: +length_%0d missing", chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $fatal(1, "SHIFT FAIL: +invert_%0d missing", chain);
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] >= cycles) begin
        $fatal(1, "SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A separate LFSR a chain, so that chains swapped or shorted at their
  // ends show as well as broken ones.
  function automatic bit [31:0] lfsr_step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  bit [31:0] lfsr [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        stimulus[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // After the edge of cycle t the last flop of a chain of L flops holds the
  // bit applied in cycle t - L + 1.
  function automatic int wrong_bits(int chain, int delay, bit inverted, int first);
    int wrong = 0;
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (stimulus[chain][cycle - delay + 1] ^ inverted)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  task automatic check_chains();
    int failed  = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = cycles - length[chain] + 1;
      int wrong   = wrong_bits(chain, length[chain], invert[chain], length[chain] - 1);
      if (wrong == 0) begin
        $display("CHAIN %0d length %0d invert %0d: %0d bits intact", chain, length[chain], invert[chain], checked);
      end else begin
        string seen = "no delay or polarity matches";
        failed++;
        for (int delay = 1; delay <= longest + 16 && delay < cycles; delay++) begin
          for (int inverted = 0; inverted < 2; inverted++) begin
            if (wrong_bits(chain, delay, inverted[0], longest + 15) == 0) begin
              seen = $sformatf("output matches a chain of %0d flops, invert %0d", delay, inverted);
            end
          end
        end
        $display("CHAIN %0d length %0d invert %0d: %0d of %0d bits wrong, %s",
                 chain, length[chain], invert[chain], wrong, checked, seen);
      end
    end

    if (failed > 0) begin
      $display("SHIFT FAIL (%0d chains)", failed);
    end else begin
      $display("SHIFT PASS");
    end
  endtask

endmodule
