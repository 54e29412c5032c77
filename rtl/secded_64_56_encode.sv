// ============================================================================
// secded_64_56_encode.sv : (64,56) SEC-DED check bit generator
// ============================================================================

module secded_64_56_encode (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // --------------------------------------------------------------------------
  // Code matrix
  // --------------------------------------------------------------------------
  // Data bit i takes the i-th 7-bit column of weight two or three in
  // ascending order, so the 56 columns use every such vector exactly once.
  // The overall parity bit then reduces to the parity of the 21 data bits
  // with weight-two columns, because each weight-three column already
  // appears an odd number of times in the Hamming bits.
  function automatic logic [7*56-1:0] code_columns();
    logic [7*56-1:0] table_bits;
    int              found;
    int              weight;
    table_bits = '0;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        weight = weight + ((value >> bit_index) & 1);
      end
      if ((weight == 2 || weight == 3) && found < 56) begin
        table_bits[7*found +: 7] = value[6:0];
        found = found + 1;
      end
    end
    return table_bits;
  endfunction

  localparam logic [7*56-1:0] COLUMNS = code_columns();

  function automatic logic [55:0] row_mask(int row);
    logic [55:0] mask;
    int          weight;
    mask = '0;
    for (int column = 0; column < 56; column++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        weight = weight + int'(COLUMNS[7*column + bit_index]);
      end
      if (row < 7) begin
        mask[column] = COLUMNS[7*column + row];
      end else begin
        mask[column] = (weight == 2);
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < 8; row++) begin : g_check
    localparam logic [55:0] MASK = row_mask(row);
    assign check[row] = ^(data & MASK);
  end

endmodule
