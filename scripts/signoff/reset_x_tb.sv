// ============================================================================
// reset_x_tb.sv : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  `include "dut_ports.svh"

  localparam real CORE_PERIOD   = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  ACTED_CYCLES  = 10;
  localparam int  AFTER_RELEASE = 400;

  int first_unknown [CONTROL_OUTPUTS];
  int last_unknown  [CONTROL_OUTPUTS];

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // axi_clk is core_clk divided by two, rising edges together.
  initial begin
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset and watch
  // --------------------------------------------------------------------------
  // Every flop and SRAM word starts unknown and every other input is held
  // at zero. Both resets last the specification's minimum of 16 core
  // cycles. The core needs 8 cycles and the AXI side 5 of its own, 10 core
  // cycles, for the reset to act, so the outputs are watched from there to
  // well past the walker's fabric drain.
  initial begin
    int failures;
    int total;

    clear_inputs();
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      first_unknown[index] = -1;
      last_unknown[index]  = -1;
    end

    total = RESET_CYCLES + AFTER_RELEASE;
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;
      end
      if (cycle < ACTED_CYCLES) continue;
      for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
        if ($isunknown(control_outputs[index])) begin
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
          last_unknown[index] = cycle;
        end
      end
    end

    // Cycles are counted from the start of reset, which is released at 16
    failures = 0;
    for (int index = 0; index < CONTROL_OUTPUTS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("PASS  %s  known in every cycle from %0d to %0d", control_name(index), ACTED_CYCLES, total - 1);
      end else begin
        $display("FAIL  %s  unknown from cycle %0d to %0d (reset released at %0d)",
                 control_name(index), first_unknown[index], last_unknown[index], RESET_CYCLES);
        failures++;
      end
    end

    $display("%0d control outputs watched for %0d core cycles", CONTROL_OUTPUTS, total - ACTED_CYCLES);
    if (failures) $display("RESET_X FAIL");
    else $display("RESET_X PASS");
    $finish;
  end

endmodule
