// ============================================================================
// secded_128_120_decode.sv : (128,120) SEC-DED correction from a syndrome
// ============================================================================

module secded_128_120_decode #(
  parameter int WIDTH = 120
) (
  input  logic [WIDTH-1:0] received,
  input  logic [7:0]       syndrome,
  output logic [WIDTH-1:0] data,
  output logic             fixed,
  output logic             error
);

  // --------------------------------------------------------------------------
  // Code matrix
  // --------------------------------------------------------------------------
  // Must place the data bits as secded_128_120_encode does. Syndrome bits
  // 6:0 are the Hamming syndrome, bit 7 the parity error of the whole word.
  function automatic logic [6:0] bit_position(int index);
    int found;
    found = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          return 7'(position);
        end
        found = found + 1;
      end
    end
    return '0;
  endfunction

  // --------------------------------------------------------------------------
  // Correction
  // --------------------------------------------------------------------------
  // A single error flips the word parity and its syndrome names the
  // position. An even number of errors leaves the parity and a nonzero
  // syndrome. Only the low WIDTH data bits are corrected.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    localparam logic [6:0] POSITION = bit_position(index);
    assign data[index] = received[index] ^ (syndrome[7] && (syndrome[6:0] == POSITION));
  end

  assign fixed = syndrome[7];
  assign error = !syndrome[7] && (syndrome[6:0] != '0);

endmodule
