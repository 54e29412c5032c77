// ============================================================================
// secded_64_56_decode.sv : (64,56) SEC-DED correction from a syndrome
// ============================================================================

module secded_64_56_decode (
  input  logic [55:0] received,
  input  logic [7:0]  syndrome,
  output logic [55:0] data,
  output logic        fixed,
  output logic        error
);

  // --------------------------------------------------------------------------
  // Code matrix
  // --------------------------------------------------------------------------
  // Must list the columns in the same order as secded_64_56_encode.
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

  // Syndromes of weight four or more match no single-bit error
  function automatic logic [127:0] heavy_syndromes();
    logic [127:0] heavy;
    int           weight;
    heavy = '0;
    for (int value = 0; value < 128; value++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        weight = weight + ((value >> bit_index) & 1);
      end
      heavy[value] = (weight >= 4);
    end
    return heavy;
  endfunction

  localparam logic [7*56-1:0] COLUMNS = code_columns();
  localparam logic [127:0]    HEAVY   = heavy_syndromes();

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // The syndrome is the recomputed check bits XOR the stored ones, so its
  // own parity is the parity of the whole received word.
  logic        parity_error;
  logic [6:0]  hamming;
  logic [55:0] flip;
  logic        heavy;

  assign parity_error = ^syndrome;
  assign hamming      = syndrome[6:0];
  assign heavy        = HEAVY[hamming];

  for (genvar column = 0; column < 56; column++) begin : g_flip
    assign flip[column] = parity_error && (hamming == COLUMNS[7*column +: 7]);
  end

  assign data  = received ^ flip;
  assign fixed = parity_error && !heavy;
  assign error = (!parity_error && (hamming != 7'd0)) || (parity_error && heavy);

endmodule
