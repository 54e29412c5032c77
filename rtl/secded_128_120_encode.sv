// ============================================================================
// secded_128_120_encode.sv : (128,120) SEC-DED check bit generator
// ============================================================================

module secded_128_120_encode (
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // --------------------------------------------------------------------------
  // Code matrix
  // --------------------------------------------------------------------------
  // Data bit i takes the i-th Hamming position from 3 to 127 that is not a
  // power of two. Check bit 7 is the parity of the whole word.
  function automatic logic [119:0] row_mask(int row);
    logic [119:0] mask;
    int           found;
    mask  = '0;
    found = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[found] = ((position >> row) & 1) == 1;
        found = found + 1;
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------
  logic [6:0] hamming;

  for (genvar row = 0; row < 7; row++) begin : g_row
    localparam logic [119:0] MASK = row_mask(row);
    assign hamming[row] = ^(data & MASK);
  end

  assign check = {^{hamming, data}, hamming};

endmodule
