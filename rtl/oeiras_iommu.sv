// ============================================================================
// oeiras_iommu.sv : checked I/O translation unit, top level
// ============================================================================

module oeiras_iommu
  import oeiras_pkg::*;
#(
  parameter int WALKERS = 6
) (
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Root port 0
  input  logic        rp0_req_valid,
  output logic        rp0_req_ready,
  input  logic [47:0] rp0_req_iova,
  input  logic [15:0] rp0_req_rid,
  input  logic [7:0]  rp0_req_tag,
  input  logic        rp0_req_write,
  output logic        rp0_rsp_valid,
  output logic [39:0] rp0_rsp_ppn,
  output logic [7:0]  rp0_rsp_tag,
  output logic [1:0]  rp0_rsp_status,

  // Root port 1
  input  logic        rp1_req_valid,
  output logic        rp1_req_ready,
  input  logic [47:0] rp1_req_iova,
  input  logic [15:0] rp1_req_rid,
  input  logic [7:0]  rp1_req_tag,
  input  logic        rp1_req_write,
  output logic        rp1_rsp_valid,
  output logic [39:0] rp1_rsp_ppn,
  output logic [7:0]  rp1_rsp_tag,
  output logic [1:0]  rp1_rsp_status,

  // Root port 2
  input  logic        rp2_req_valid,
  output logic        rp2_req_ready,
  input  logic [47:0] rp2_req_iova,
  input  logic [15:0] rp2_req_rid,
  input  logic [7:0]  rp2_req_tag,
  input  logic        rp2_req_write,
  output logic        rp2_rsp_valid,
  output logic [39:0] rp2_rsp_ppn,
  output logic [7:0]  rp2_rsp_tag,
  output logic [1:0]  rp2_rsp_status,

  // Root port 3
  input  logic        rp3_req_valid,
  output logic        rp3_req_ready,
  input  logic [47:0] rp3_req_iova,
  input  logic [15:0] rp3_req_rid,
  input  logic [7:0]  rp3_req_tag,
  input  logic        rp3_req_write,
  output logic        rp3_rsp_valid,
  output logic [39:0] rp3_rsp_ppn,
  output logic [7:0]  rp3_rsp_tag,
  output logic [1:0]  rp3_rsp_status,

  // Fabric walk reads
  output logic        fab_req_valid,
  input  logic        fab_req_ready,
  output logic [51:0] fab_req_addr,
  output logic [3:0]  fab_req_id,
  input  logic        fab_rsp_valid,
  output logic        fab_rsp_ready,
  input  logic [63:0] fab_rsp_data,
  input  logic        fab_rsp_poison,
  input  logic [3:0]  fab_rsp_id,

  // AXI4-Lite register port
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Interrupt
  output logic        err_irq,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // Scan outputs stay low until the chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Port bundles
  // ==========================================================================
  logic                    req_valid  [PORTS];
  logic                    req_ready  [PORTS];
  logic [IOVA_W-1:0]       req_iova   [PORTS];
  logic [RID_W-1:0]        req_rid    [PORTS];
  logic [TAG_W-1:0]        req_tag    [PORTS];
  logic                    req_write  [PORTS];
  logic                    rsp_valid  [PORTS];
  logic [PPN_W-1:0]        rsp_ppn    [PORTS];
  logic [TAG_W-1:0]        rsp_tag    [PORTS];
  logic [1:0]              rsp_status [PORTS];

  assign req_valid[0] = rp0_req_valid;
  assign req_valid[1] = rp1_req_valid;
  assign req_valid[2] = rp2_req_valid;
  assign req_valid[3] = rp3_req_valid;
  assign req_iova[0]  = rp0_req_iova;
  assign req_iova[1]  = rp1_req_iova;
  assign req_iova[2]  = rp2_req_iova;
  assign req_iova[3]  = rp3_req_iova;
  assign req_rid[0]   = rp0_req_rid;
  assign req_rid[1]   = rp1_req_rid;
  assign req_rid[2]   = rp2_req_rid;
  assign req_rid[3]   = rp3_req_rid;
  assign req_tag[0]   = rp0_req_tag;
  assign req_tag[1]   = rp1_req_tag;
  assign req_tag[2]   = rp2_req_tag;
  assign req_tag[3]   = rp3_req_tag;
  assign req_write[0] = rp0_req_write;
  assign req_write[1] = rp1_req_write;
  assign req_write[2] = rp2_req_write;
  assign req_write[3] = rp3_req_write;

  assign rp0_req_ready  = req_ready[0];
  assign rp1_req_ready  = req_ready[1];
  assign rp2_req_ready  = req_ready[2];
  assign rp3_req_ready  = req_ready[3];
  assign rp0_rsp_valid  = rsp_valid[0];
  assign rp1_rsp_valid  = rsp_valid[1];
  assign rp2_rsp_valid  = rsp_valid[2];
  assign rp3_rsp_valid  = rsp_valid[3];
  assign rp0_rsp_ppn    = rsp_ppn[0];
  assign rp1_rsp_ppn    = rsp_ppn[1];
  assign rp2_rsp_ppn    = rsp_ppn[2];
  assign rp3_rsp_ppn    = rsp_ppn[3];
  assign rp0_rsp_tag    = rsp_tag[0];
  assign rp1_rsp_tag    = rsp_tag[1];
  assign rp2_rsp_tag    = rsp_tag[2];
  assign rp3_rsp_tag    = rsp_tag[3];
  assign rp0_rsp_status = rsp_status[0];
  assign rp1_rsp_status = rsp_status[1];
  assign rp2_rsp_status = rsp_status[2];
  assign rp3_rsp_status = rsp_status[3];

  // ==========================================================================
  // Control and status
  // ==========================================================================
  logic [1:0]         mode;
  logic [PA_W-1:0]    ctx_base;
  logic               cmd_valid;
  inval_t             cmd;
  logic               cmd_busy;
  logic [7:0]         inject_mask;
  logic [INJ_W-1:0]   inject_arm;
  logic [INJ_W-1:0]   inject_taken;
  logic               error_valid [3];
  error_t             error       [3];
  logic               corrected   [3];
  logic               stat_hit    [BANKS];
  logic               stat_miss   [BANKS];
  logic               stat_walk;

  // ==========================================================================
  // Intake, bank and response wiring
  // ==========================================================================
  logic                 lookup_valid    [PORTS][BANKS];
  request_t             lookup_request  [PORTS];
  logic                 credit_return   [BANKS][PORTS];
  logic                 arrival_valid   [BANKS][PORTS];
  logic                 intake_credit   [PORTS][BANKS];
  logic                 local_valid     [PORTS];
  response_t            local_response  [PORTS];
  logic                 rsp_sent        [PORTS];
  logic                 response_idle   [PORTS];
  logic                 bank_rsp_valid  [BANKS][PORTS];
  response_t            bank_response   [BANKS];
  logic                 port_bank_valid [PORTS][BANKS];
  response_t            port_bank_rsp   [PORTS][BANKS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port_wiring
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign arrival_valid[bank][port]   = lookup_valid[port][bank];
      assign intake_credit[port][bank]   = credit_return[bank][port];
      assign port_bank_valid[port][bank] = bank_rsp_valid[bank][port];
      assign port_bank_rsp[port][bank]   = bank_response[bank];
    end
  end

  // ==========================================================================
  // Port intake and response
  // ==========================================================================
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    port_intake #(
      .PORT (port)
    ) u_intake (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .req_valid      (req_valid[port]),
      .req_ready      (req_ready[port]),
      .req_iova       (req_iova[port]),
      .req_rid        (req_rid[port]),
      .req_tag        (req_tag[port]),
      .req_write      (req_write[port]),
      .mode           (mode),
      .lookup_valid   (lookup_valid[port]),
      .lookup_request (lookup_request[port]),
      .credit_return  (intake_credit[port]),
      .local_valid    (local_valid[port]),
      .local_response (local_response[port]),
      .rsp_sent       (rsp_sent[port])
    );

    port_response u_response (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .bank_valid     (port_bank_valid[port]),
      .bank_response  (port_bank_rsp[port]),
      .local_valid    (local_valid[port]),
      .local_response (local_response[port]),
      .rsp_valid      (rsp_valid[port]),
      .rsp_ppn        (rsp_ppn[port]),
      .rsp_tag        (rsp_tag[port]),
      .rsp_status     (rsp_status[port]),
      .rsp_sent       (rsp_sent[port]),
      .idle           (response_idle[port])
    );
  end

  // ==========================================================================
  // IOTLB banks
  // ==========================================================================
  logic                 miss_valid      [BANKS];
  miss_t                miss            [BANKS];
  logic                 fill_valid      [BANKS];
  logic                 fill_ready      [BANKS];
  fill_t                fill            [BANKS];
  logic                 fill_done_valid [BANKS];
  fill_done_t           fill_done       [BANKS];
  logic [WALKERS-1:0]   slot_stale;
  logic                 bank_stall;
  logic                 bank_clear_start;
  inval_t               clear_scope;
  logic                 bank_clear_done [BANKS];
  logic                 bank_idle       [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    iotlb_bank #(
      .BANK    (bank),
      .WALKERS (WALKERS)
    ) u_bank (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .arrival_valid     (arrival_valid[bank]),
      .arrival_request   (lookup_request),
      .credit_return     (credit_return[bank]),
      .response_valid    (bank_rsp_valid[bank]),
      .response          (bank_response[bank]),
      .miss_valid        (miss_valid[bank]),
      .miss              (miss[bank]),
      .fill_valid        (fill_valid[bank]),
      .fill_ready        (fill_ready[bank]),
      .fill              (fill[bank]),
      .fill_done_valid   (fill_done_valid[bank]),
      .fill_done         (fill_done[bank]),
      .slot_stale        (slot_stale),
      .stall             (bank_stall),
      .clear_start       (bank_clear_start),
      .clear_scope       (clear_scope),
      .clear_done        (bank_clear_done[bank]),
      .idle              (bank_idle[bank]),
      .inject_mask       (inject_mask),
      .inject_tag_arm    (inject_arm[2*bank]),
      .inject_data_arm   (inject_arm[2*bank+1]),
      .inject_tag_taken  (inject_taken[2*bank]),
      .inject_data_taken (inject_taken[2*bank+1]),
      .error_valid       (error_valid[bank]),
      .error             (error[bank]),
      .corrected         (corrected[bank]),
      .stat_hit          (stat_hit[bank]),
      .stat_miss         (stat_miss[bank])
    );
  end

  // ==========================================================================
  // Walker with context and walk caches
  // ==========================================================================
  logic walker_mark_stale;
  logic walker_hold;
  logic walker_clear_start;
  logic walker_clear_done;
  logic walker_restart_pending;

  walker #(
    .WALKERS (WALKERS)
  ) u_walker (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .ctx_base        (ctx_base),
    .miss_valid      (miss_valid),
    .miss            (miss),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill            (fill),
    .fill_done_valid (fill_done_valid),
    .fill_done       (fill_done),
    .slot_stale      (slot_stale),
    .mark_stale      (walker_mark_stale),
    .hold            (walker_hold),
    .clear_start     (walker_clear_start),
    .clear_scope     (clear_scope),
    .clear_done      (walker_clear_done),
    .restart_pending (walker_restart_pending),
    .fab_req_valid   (fab_req_valid),
    .fab_req_ready   (fab_req_ready),
    .fab_req_addr    (fab_req_addr),
    .fab_req_id      (fab_req_id),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    (fab_rsp_data),
    .fab_rsp_poison  (fab_rsp_poison),
    .fab_rsp_id      (fab_rsp_id),
    .inject_mask     (inject_mask),
    .inject_arm      (inject_arm[INJ_RESIDUE:INJ_CONTEXT]),
    .inject_taken    (inject_taken[INJ_RESIDUE:INJ_CONTEXT]),
    .error_valid     (error_valid[2]),
    .error           (error[2]),
    .corrected       (corrected[2]),
    .stat_walk       (stat_walk)
  );

  // ==========================================================================
  // Invalidation and flush controller
  // ==========================================================================
  flush_controller u_flush (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .cmd_valid              (cmd_valid),
    .cmd                    (cmd),
    .cmd_busy               (cmd_busy),
    .bank_stall             (bank_stall),
    .bank_clear_start       (bank_clear_start),
    .clear_scope            (clear_scope),
    .bank_idle              (bank_idle),
    .bank_clear_done        (bank_clear_done),
    .response_idle          (response_idle),
    .walker_mark_stale      (walker_mark_stale),
    .walker_hold            (walker_hold),
    .walker_clear_start     (walker_clear_start),
    .walker_clear_done      (walker_clear_done),
    .walker_restart_pending (walker_restart_pending)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================
  reg_block u_regs (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_reset_n),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .err_irq      (err_irq),
    .mode         (mode),
    .ctx_base     (ctx_base),
    .cmd_valid    (cmd_valid),
    .cmd          (cmd),
    .cmd_busy     (cmd_busy),
    .inject_mask  (inject_mask),
    .inject_arm   (inject_arm),
    .inject_taken (inject_taken),
    .error_valid  (error_valid),
    .error        (error),
    .corrected    (corrected),
    .stat_hit     (stat_hit),
    .stat_miss    (stat_miss),
    .stat_walk    (stat_walk)
  );

endmodule
