// ============================================================================
// iotlb_way_slice.sv : one IOTLB way, macros, ECC and compare
// ============================================================================

module iotlb_way_slice
  import oeiras_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Macro access at B0
  input  logic        tag_ce,
  input  logic        tag_we,
  input  logic        data_ce,
  input  logic        data_we,
  input  logic [7:0]  addr,
  input  logic [63:0] tag_wdata,
  input  logic [63:0] data_wdata,

  // Compare key at B2
  input  tlb_tag_t    compare_key,
  input  logic        compare_rid_only,

  // Way result, valid in B3
  output logic        match,
  output logic        tag_error,
  output logic        tag_fixed,
  output tlb_data_t   entry,
  output logic        data_error,
  output logic        data_fixed
);

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [63:0] tag_rdata;
  logic [63:0] data_rdata;

  sram_256x64 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  sram_256x64 u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .addr  (addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

  // Read tracking
  logic tag_read_b1;
  logic data_read_b1;
  logic tag_read_b2;
  logic data_read_b2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_read_b1  <= 1'b0;
      data_read_b1 <= 1'b0;
      tag_read_b2  <= 1'b0;
      data_read_b2 <= 1'b0;
    end else begin
      tag_read_b1  <= tag_ce && !tag_we;
      data_read_b1 <= data_ce && !data_we;
      tag_read_b2  <= tag_read_b1;
      data_read_b2 <= data_read_b1;
    end
  end

  // ==========================================================================
  // B1: syndrome and way register
  // ==========================================================================
  // rdata is unknown in any cycle after one without ce, so each register
  // takes it only in the cycle right after its own read.
  logic [7:0]  tag_expected;
  logic [7:0]  data_expected;
  logic [7:0]  tag_syndrome;
  logic [7:0]  data_syndrome;

  secded_64_56_encode u_tag_check (
    .data     (tag_rdata[55:0]),
    .check    (tag_expected)
  );

  secded_64_56_encode u_data_check (
    .data     (data_rdata[55:0]),
    .check    (data_expected)
  );

  assign tag_syndrome  = tag_expected ^ tag_rdata[63:56];
  assign data_syndrome = data_expected ^ data_rdata[63:56];

  logic        tag_b1_clk;
  logic        data_b1_clk;
  logic [55:0] tag_word_b2;
  logic [7:0]  tag_syndrome_b2;
  logic [55:0] data_word_b2;
  logic [7:0]  data_syndrome_b2;

  clock_gate u_tag_b1_gate (
    .clk         (clk),
    .enable      (tag_read_b1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tag_b1_clk)
  );

  clock_gate u_data_b1_gate (
    .clk         (clk),
    .enable      (data_read_b1 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_b1_clk)
  );

  always_ff @(posedge tag_b1_clk) begin
    tag_word_b2     <= tag_rdata[55:0];
    tag_syndrome_b2 <= tag_syndrome;
  end

  always_ff @(posedge data_b1_clk) begin
    data_word_b2     <= data_rdata[55:0];
    data_syndrome_b2 <= data_syndrome;
  end

  // ==========================================================================
  // B2: correction and compare
  // ==========================================================================
  tlb_tag_t    tag_word;
  logic        tag_word_fixed;
  logic        tag_word_error;
  logic        rid_equal;
  logic        page_equal;

  secded_64_56_decode u_tag_decode (
    .received (tag_word_b2),
    .syndrome (tag_syndrome_b2),
    .data     (tag_word),
    .fixed    (tag_word_fixed),
    .error    (tag_word_error)
  );

  assign rid_equal  = (tag_word.rid == compare_key.rid) && (tag_word.zero == compare_key.zero);
  assign page_equal = (tag_word.vpn_high == compare_key.vpn_high);

  tlb_data_t   data_word;
  logic        data_word_fixed;
  logic        data_word_error;

  secded_64_56_decode u_data_decode (
    .received (data_word_b2),
    .syndrome (data_syndrome_b2),
    .data     (data_word),
    .fixed    (data_word_fixed),
    .error    (data_word_error)
  );

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match     <= 1'b0;
      tag_error <= 1'b0;
      tag_fixed <= 1'b0;
    end else if (tag_read_b2) begin
      match     <= rid_equal && (page_equal || compare_rid_only) && !tag_word_error;
      tag_error <= tag_word_error;
      tag_fixed <= tag_word_fixed;
    end
  end

  logic data_b2_clk;

  clock_gate u_data_b2_gate (
    .clk         (clk),
    .enable      (data_read_b2 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_b2_clk)
  );

  always_ff @(posedge data_b2_clk) begin
    if (!rst_n) begin
      entry      <= '0;
      data_error <= 1'b0;
      data_fixed <= 1'b0;
    end else begin
      entry      <= data_word;
      data_error <= data_word_error;
      data_fixed <= data_word_fixed;
    end
  end

endmodule
