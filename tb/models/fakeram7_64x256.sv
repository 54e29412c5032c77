// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64 x 256 macro
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Unknown enables or addresses corrupt what they could have written, so
  // four-state runs show a macro driven before its controls are reset.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (^addr_in === 1'bx) begin
      if (we_in !== 1'b0) begin
        for (int index = 0; index < 64; index++) begin
          memory[index] <= 'x;
        end
      end
      rd_out <= 'x;
    end else begin
      if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        memory[addr_in] <= 'x;
      end
      if (ce_in === 1'b1) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule
