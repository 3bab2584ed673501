// Scan shift bench for the gate-level netlist of apurimac_l2
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int EXTRA = 16;
  localparam int CAPACITY = 2 * LONGEST + EXTRA;
  localparam int REPORTED = 3;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_shift_top dut (
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int unsigned lfsr [CHAINS];
  bit sent [CHAINS][CAPACITY];
  logic received [CHAINS][CAPACITY];
  int cycles_run [2];
  int compared [2][CHAINS];
  int mismatches [2][CHAINS];
  int moved [2][CHAINS];
  int first_mismatch [2][CHAINS];
  int found_delay [2][CHAINS];
  int found_inverted [2][CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned state;
    state = lfsr[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    lfsr[chain] = state;
    return state[31];
  endfunction

  function automatic int longest(bit on_pclk);
    int length;
    length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] == on_pclk && chain_length(chain) > length) begin
        length = chain_length(chain);
      end
    end
    return length;
  endfunction

  // For a failing chain, the delay and polarity at which the output does follow the input, if any
  task automatic find_delay(int pass, int chain, int cycles);
    bit same;
    found_delay[pass][chain] = -1;
    for (int delay = 0; delay + EXTRA <= cycles && found_delay[pass][chain] < 0; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        same = 1;
        for (int cycle = delay; cycle < cycles && same; cycle++) begin
          same = received[chain][cycle] === (sent[chain][cycle - delay] ^ flip[0]);
        end
        if (same && found_delay[pass][chain] < 0) begin
          found_delay[pass][chain] = delay;
          found_inverted[pass][chain] = flip;
        end
      end
    end
  endtask

  // One shift on a clock: the chains on it take a new bit, and the others must hold still.
  // The output is sampled before the edge, so bit j comes out in cycle j + length.
  task automatic shift(bit on_pclk, int pass);
    logic [CHAINS-1:0] held;
    bit expected;
    int cycles;
    cycles = 2 * longest(on_pclk) + EXTRA;
    held = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] == on_pclk) begin
          scan_in[chain] = next_bit(chain);
          sent[chain][cycle] = scan_in[chain];
        end
      end
      #1;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_PCLK[chain] != on_pclk) begin
          if (scan_out[chain] !== held[chain]) begin
            moved[pass][chain]++;
          end
        end else begin
          received[chain][cycle] = scan_out[chain];
          if (cycle >= chain_length(chain)) begin
            expected = sent[chain][cycle - chain_length(chain)] ^ INVERTING[chain];
            compared[pass][chain]++;
            if (scan_out[chain] !== expected) begin
              if (mismatches[pass][chain] == 0) begin
                first_mismatch[pass][chain] = cycle;
              end
              if (mismatches[pass][chain] < REPORTED) begin
                $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
              end
              mismatches[pass][chain]++;
            end
          end
        end
      end

      #4;
      if (on_pclk) begin
        pclk = 1;
      end else begin
        clk = 1;
      end
      #5;
      pclk = 0;
      clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_PCLK[chain] == on_pclk && mismatches[pass][chain] != 0) begin
        find_delay(pass, chain, cycles);
      end
    end
  endtask

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Pass 0 holds both resets high and pass 1 holds them low. In shift every scan flop takes SI, so
  // neither the synchronizers' first stages nor the synchronous resets behind them may matter.
  initial begin
    bit failed;
    bit chain_failed;
    bit bad;
    string verdicts [2];
    string polarity;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 * (chain + 1);
    end
    scan_en = 1;
    #10;

    for (int pass = 0; pass < 2; pass++) begin
      rst_n = pass == 0;
      presetn = pass == 0;
      shift(0, pass);
      shift(1, pass);
    end

    $display("chain  clock  length  polarity   resets high  resets low  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_failed = 0;
      for (int pass = 0; pass < 2; pass++) begin
        bad = mismatches[pass][chain] != 0 || moved[pass][chain] != 0 || compared[pass][chain] == 0;
        chain_failed |= bad;
        if (bad) begin
          verdicts[pass] = $sformatf("%0d/%0d bad", mismatches[pass][chain], compared[pass][chain]);
        end else begin
          verdicts[pass] = "pass";
        end
        if (moved[pass][chain] != 0) begin
          $display("chain %0d: scan_out moved %0d times while its clock was stopped (pass %0d)", chain,
                   moved[pass][chain], pass);
        end
        if (mismatches[pass][chain] != 0 && found_delay[pass][chain] >= 0) begin
          polarity = "true";
          if (found_inverted[pass][chain]) begin
            polarity = "inverting";
          end
          $display("chain %0d: first mismatch in cycle %0d (pass %0d), output follows the input after %0d cycles, %s",
                   chain, first_mismatch[pass][chain], pass, found_delay[pass][chain], polarity);
        end else if (mismatches[pass][chain] != 0) begin
          $display("chain %0d: first mismatch in cycle %0d (pass %0d), output follows the input at no delay", chain,
                   first_mismatch[pass][chain], pass);
        end
      end
      $display("%s  %s  %s  %s  %s  %s  %s", pad($sformatf("%0d", chain), 5), pad(ON_PCLK[chain] ? "pclk" : "clk", 5),
               pad($sformatf("%0d", chain_length(chain)), 6), pad(INVERTING[chain] ? "inverting" : "true", 9),
               pad(verdicts[0], 11), pad(verdicts[1], 10), chain_failed ? "FAIL" : "pass");
      failed |= chain_failed;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
