`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // 25 MHz tester clock
  localparam real HALF_PERIOD = 20.0;
  localparam int ALTERNATING = 64;
  // room for a chain up to an eighth longer than traced to show its marker
  localparam int CYCLES = 1 + ALTERNATING + LONGEST + LONGEST / 8 + 8;
  localparam int REPORTED = 5;

  logic                shift_clk = 0;
  logic                reset_n = 1;
  logic                scan_mode = 1;
  logic                scan_en = 1;
  logic [CHAINS - 1:0] scan_in = '0;
  logic [CHAINS - 1:0] scan_out;

  scan_shift_dut u_dut (
    .shift_clk(shift_clk), .reset_n(reset_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // marker, then alternating bits, then zeros
  function automatic logic stream(int cycle);
    if (cycle == 0) return 1'b1;
    if (cycle > 0 && cycle <= ALTERNATING) return cycle % 2 == 0;
    return 1'b0;
  endfunction

  int shifted [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  function automatic string count_text(int value);
    if (value < 0) return "none";
    return $sformatf("%0d", value);
  endfunction

  initial begin
    bit passed;
    int length;
    logic flip;
    logic expected;
    bit good;

    passed = 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // scan_out is sampled with the clock low, after `cycle` rising edges. The flops are never
    // reset, so scan_out is unknown until the marker arrives and the marker is its first one.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = traced_length(chain);
        flip = traced_inverted(chain);
        expected = stream(cycle - length) ^ flip;

        if (shifted[chain] < 0 && scan_out[chain] === (1'b1 ^ flip)) shifted[chain] = cycle;

        if (length > 0 && cycle >= length && scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if ($isunknown(scan_out[chain])) unknowns[chain]++;
          if (mismatches[chain] <= REPORTED)
            $display("chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream(cycle);
      #(HALF_PERIOD) shift_clk = 1;
      #(HALF_PERIOD) shift_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = traced_length(chain);
      good = length > 0 && shifted[chain] == length && mismatches[chain] == 0;
      passed &= good;
      $display("chain %0d: traced %s, shifted %s, %0d mismatches (%0d unknown), %s", chain,
               count_text(length > 0 ? length : -1), count_text(shifted[chain]),
               mismatches[chain], unknowns[chain], good ? "pass" : "FAIL");
    end
    $display("scan_shift_tb: %s after %0d shift cycles", passed ? "PASS" : "FAIL", CYCLES);
    $finish;
  end

endmodule
