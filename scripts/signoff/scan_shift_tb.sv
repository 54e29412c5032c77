// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "dut_ports.svh"
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  TAIL         = 64;
  localparam int  MAX_CYCLES   = 200000;

  int cycles;
  int failures;
  int shifted;
  bit pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------
  // Both clocks run at the shift period with rising edges together, as the
  // die's test clock drives them.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk  = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      axi_clk  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Expected arrival
  // --------------------------------------------------------------------------
  // Every flop starts unknown, so scan_out stays unknown until the first
  // pattern bit has passed the whole chain, and then repeats scan_in from
  // exactly chain_length cycles before.
  function automatic logic expected(input int chain, input int cycle);
    int length;
    length = chain_length(chain);
    if (cycle < length) return 1'bx;
    return pattern[chain][cycle - length] ^ (chain_inversions(chain) % 2 == 1);
  endfunction

  // Delay and polarity at which the observed stream repeats the pattern
  function automatic string arrival(input int chain);
    bit matched;
    for (int delay = 0; delay + TAIL <= cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        matched = 1'b1;
        for (int cycle = delay; cycle < cycles && matched; cycle++) begin
          if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[0])) matched = 1'b0;
        end
        if (matched) return $sformatf("arrives after %0d cycles%s", delay, invert ? ", inverted" : "");
      end
    end
    return "never arrives";
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    int longest;
    int first_miss;
    int length;
    string polarity;

    clear_inputs();
    scan_en    = 1'b1;
    test_mode  = 1'b1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL  chains  longest chain of %0d flops exceeds the testbench's %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
    end

    // Sample and drive between the rising edges. The first bit is in place
    // before the first edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == 0) #1;
      else @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failures = 0;
    shifted  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      shifted += length;
      polarity = chain_inversions(chain) % 2 ? "inverted" : "straight";
      first_miss = -1;
      for (int cycle = 0; cycle < cycles && first_miss < 0; cycle++) begin
        if (observed[chain][cycle] !== expected(chain, cycle)) first_miss = cycle;
      end
      if (chain_break(chain) != "") begin
        $display("FAIL  chain_%0d  %0d flops traced, then %s; %s", chain, length, chain_break(chain), arrival(chain));
        failures++;
      end else if (first_miss >= 0) begin
        $display("FAIL  chain_%0d  %0d flops, %s expected; cycle %0d shows %b for %b, %s",
                 chain, length, polarity, first_miss, observed[chain][first_miss], expected(chain, first_miss), arrival(chain));
        failures++;
      end else begin
        $display("PASS  chain_%0d  %0d flops, pattern of %0d bits arrives after exactly %0d cycles, %s",
                 chain, length, cycles - length, length, polarity);
      end
    end

    if (shifted == SCAN_FLOPS) begin
      $display("PASS  coverage  %0d of %0d scan flops lie on the chains", shifted, SCAN_FLOPS);
    end else begin
      $display("FAIL  coverage  %0d of %0d scan flops lie on the chains", shifted, SCAN_FLOPS);
      failures++;
    end

    $display("%0d shift cycles at %.0f ns", cycles, SHIFT_PERIOD);
    if (failures) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
