// ============================================================================
// reset_sync.sv : two-stage reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // The pin has no asynchronous path because ASAP7 scan flops have no
  // reset pin. Assertion therefore needs two running clock edges.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : second_stage;

endmodule
