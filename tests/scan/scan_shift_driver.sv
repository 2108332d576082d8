// Scan shift through every chain of one level, with the chain plan of scan_plan
`timescale 1ns / 1ps

module scan_shift_driver
  import scan_plan::*;
(
  output logic scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  // 25 MHz tester clock
  localparam real PERIOD_NS = 40.0;

  // Every chain sees at least MARGIN known bits after its own length.
  localparam int MARGIN = 128;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // The delay at which a chain's output repeats an input's pattern over the rest of the run, or -1.
  function automatic int delay_of(int chain, int source);
    for (int delay = 0; delay <= CYCLES - MARGIN; delay++) begin
      bit same = 1;
      for (int cycle = delay; cycle < CYCLES && same; cycle++) begin
        same = seen[chain][cycle] === (sent[source][cycle - delay] ^ INVERTED[chain]);
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    failures = 0;
    scan_clk = 1'b0;
    scan_in = '0;

    // shift
    // Each output is sampled with the clock low, just before the edge that takes the next bit, so a
    // chain of N flops returns the bit sent in cycle t in cycle t + N.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom_range(1, 0));
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 4);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
    end

    // measure each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int measured;
      string verdict;
      string note;
      unknown = 0;
      measured = delay_of(chain, chain);
      verdict = "PASS";
      note = "";

      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
      end

      if (measured != LENGTH[chain] || unknown != 0 || LENGTH[chain] > MAX_LENGTH) begin
        verdict = "FAIL";
        failures++;
      end
      if (LENGTH[chain] > MAX_LENGTH) note = $sformatf(" over %0d flops", MAX_LENGTH);

      // A chain that repeats no pattern of its own may carry another chain's.
      if (measured < 0) begin
        note = {note, " no delay repeats its own pattern"};
        for (int source = 0; source < CHAINS; source++) begin
          int other;
          if (source == chain) continue;
          other = delay_of(chain, source);
          if (other >= 0) note = {note, $sformatf(", repeats scan_in[%0d] at %0d", source, other)};
        end
      end
      $display("SCAN %s chain %0d expected %0d measured %0d unknown %0d %s%s",
               LEVEL, chain, LENGTH[chain], measured, unknown, verdict, note);
    end

    if (failures != 0) begin
      $error("SCAN %s FAIL %0d of %0d chains after %0d cycles", LEVEL, failures, CHAINS, CYCLES);
    end else begin
      $display("SCAN %s PASS %0d chains, longest %0d, %0d cycles", LEVEL, CHAINS, longest(), CYCLES);
    end
    $finish;
  end

endmodule
