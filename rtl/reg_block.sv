// ============================================================================
// reg_block.sv : AXI4-Lite register block
// ============================================================================

module reg_block
  import oeiras_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             axi_clk,
  input  logic             axi_rst_n,
  input  logic             scan_en,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             err_irq,

  output logic [1:0]       mode,
  output logic [PA_W-1:0]  ctx_base,
  output logic             cmd_valid,
  output inval_t           cmd,
  input  logic             cmd_busy,
  output logic [7:0]       inject_mask,
  output logic [INJ_W-1:0] inject_arm,
  input  logic [INJ_W-1:0] inject_taken,

  input  logic             error_valid [3],
  input  error_t           error       [3],
  input  logic             corrected   [3],
  input  logic             stat_hit    [BANKS],
  input  logic             stat_miss   [BANKS],
  input  logic             stat_walk
);

  // ==========================================================================
  // Crossing between axi_clk and core_clk
  // ==========================================================================
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        err_valid;

  reg_axi_front u_axi_front (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .err_irq         (err_irq),
    .err_valid       (err_valid),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error)
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================
  reg_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_error       (ack_error),
    .err_valid       (err_valid),
    .mode            (mode),
    .ctx_base        (ctx_base),
    .cmd_valid       (cmd_valid),
    .cmd             (cmd),
    .cmd_busy        (cmd_busy),
    .inject_mask     (inject_mask),
    .inject_arm      (inject_arm),
    .inject_taken    (inject_taken),
    .error_valid     (error_valid),
    .error           (error),
    .corrected       (corrected),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss),
    .stat_walk       (stat_walk)
  );

endmodule
