// ============================================================================
// residue_adder.sv : 52-bit address adder checked by residue mod 3
// ============================================================================

module residue_adder
  import oeiras_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic [PA_W-1:0] a,
  input  logic [PA_W-1:0] b,
  input  logic            force_mismatch,

  output logic            out_valid,
  output logic [PA_W-1:0] sum,
  output logic            mismatch
);

  // ==========================================================================
  // Residue arithmetic
  // ==========================================================================
  // Four is one modulo 3, so the residue of a number is the residue of the
  // sum of its 2-bit digits. The digits are folded in a balanced tree.
  localparam int DIGITS = (PA_W + 2) / 2;

  function automatic logic [1:0] add_mod3(logic [1:0] x, logic [1:0] y);
    logic [2:0] total;
    total = {1'b0, x} + {1'b0, y};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  function automatic logic [1:0] residue(logic [2*DIGITS-1:0] value);
    logic [1:0] digit [DIGITS];
    int         width;
    for (int index = 0; index < DIGITS; index++) begin
      digit[index] = (value[2*index +: 2] == 2'd3) ? 2'd0 : value[2*index +: 2];
    end
    width = DIGITS;
    while (width > 1) begin
      for (int index = 0; index < width / 2; index++) begin
        digit[index] = add_mod3(digit[2*index], digit[2*index+1]);
      end
      if ((width % 2) == 1) begin
        digit[width/2] = digit[width-1];
      end
      width = (width + 1) / 2;
    end
    return digit[0];
  endfunction

  // ==========================================================================
  // Stage 1: add, and residues of the operands
  // ==========================================================================
  logic            first_valid;
  logic [PA_W:0]   first_sum;
  logic [1:0]      first_expected;
  logic            first_force;
  logic            first_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge first_clk) begin
    first_sum      <= {1'b0, a} + {1'b0, b};
    first_expected <= add_mod3(residue({{(2*DIGITS-PA_W){1'b0}}, a}),
                               residue({{(2*DIGITS-PA_W){1'b0}}, b}));
    first_force    <= force_mismatch;
  end

  // ==========================================================================
  // Stage 2: residue of the sum and compare
  // ==========================================================================
  // The carry out has weight 2^52, which is one modulo 3, so it stays in the
  // checked value although the address wraps at 52 bits.
  logic second_clk;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge second_clk) begin
    sum      <= first_sum[PA_W-1:0];
    mismatch <= first_force
             || (residue({{(2*DIGITS-PA_W-1){1'b0}}, first_sum}) != first_expected);
  end

endmodule
