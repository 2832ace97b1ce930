// Scan shift of the stitched agnomen_acu netlist
`timescale 1ns/1ps

module acu_scan_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 40;

  reg        clk = 1'b0;
  reg        hclk = 1'b0;
  reg        rst_n = 1'b1;
  reg        hresetn = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  agnomen_acu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths from the chain report
  integer length [0:CHAINS-1];
  integer longest;
  integer chain;
  integer value;
  reg [8*16-1:0] name;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // Stimulus
  // scan_out[c] in cycle t must equal the bit sent into chain c in cycle
  // t - length[c]. Chain c starts its pattern c cycles late, behind zeros, so
  // that two swapped chains of equal length cannot pass. The 0011 pattern
  // runs until every chain has shown at least 4 of its bits. The walking one
  // is sent between zeros, and the cycle it leaves gives the chain's latency.
  localparam MAX_CYCLES = 8192;
  localparam ONE_CYCLE = 4;
  reg     walking;
  integer total;

  function pattern_bit;
    input integer chain;
    input integer cycle;
    integer phase;
    begin
      phase = cycle - chain;
      if (phase < 0)
        pattern_bit = 1'b0;
      else if (walking)
        pattern_bit = (phase == ONE_CYCLE);
      else
        pattern_bit = phase[1];
    end
  endfunction

  // Results per chain
  integer errors [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer arrival [0:CHAINS-1];
  integer failures;
  integer cycle;
  reg     expected;
  reg     seen;
  reg [8*8-1:0] pattern_name;

  initial begin
    #1;
    if (!$value$plusargs("pattern=%s", pattern_name))
      pattern_name = "0011";
    walking = (pattern_name == "walking");
    if (!walking && pattern_name != "0011") begin
      $display("SCAN FAIL: no pattern %0s", pattern_name);
      $finish;
    end
    total = walking ? longest + ONE_CYCLE + CHAINS + 8 : longest + CHAINS + 4;
    if (total > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the test module allows", longest);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      compared[chain] = 0;
      arrival[chain] = -1;
    end
    failures = 0;

    // Both clocks rise 20 ns into each 40 ns cycle. scan_in changes at the
    // start of the cycle and scan_out is sampled 10 ns later, before the edge.
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen = scan_out[chain];
        if (walking && seen === 1'b1 && arrival[chain] < 0)
          arrival[chain] = cycle - ONE_CYCLE - chain;
        if (cycle >= length[chain]) begin
          expected = pattern_bit(chain, cycle - length[chain]);
          compared[chain] = compared[chain] + 1;
          if (seen !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 4)
              $display("SCAN FAIL: chain %0d cycle %0d: scan_out[%0d] is %b, %0s bit %0d is %b",
                chain, cycle, chain, seen, pattern_name, cycle - length[chain] - chain, expected);
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
    end

    // Summary
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (walking && arrival[chain] != length[chain]) begin
        errors[chain] = errors[chain] + 1;
        if (arrival[chain] < 0)
          $display("SCAN FAIL: chain %0d: the walking one never reached scan_out[%0d], length %0d",
            chain, chain, length[chain]);
        else
          $display("SCAN FAIL: chain %0d: the walking one took %0d cycles through a chain of %0d flops",
            chain, arrival[chain], length[chain]);
      end
      if (walking)
        $display("SCAN %0s chain %0d: length %0d, latency %0d, %0d bits compared, %0d errors",
          pattern_name, chain, length[chain], arrival[chain], compared[chain], errors[chain]);
      else
        $display("SCAN %0s chain %0d: length %0d, %0d bits compared, %0d errors",
          pattern_name, chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] > 0)
        failures = failures + 1;
    end
    if (failures == 0)
      $display("SCAN PASS: %0s pattern through %0d chains in %0d cycles", pattern_name, CHAINS, total);
    else
      $display("SCAN FAIL: %0s pattern, %0d of %0d chains", pattern_name, failures, CHAINS);
    $finish;
  end

endmodule
