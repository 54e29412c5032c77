// ============================================================================
// port_intake.sv : root-port request queue and bank dispatch
// ============================================================================

module port_intake
  import oeiras_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  output logic        req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] req_iova,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] req_rid,
  input  logic [7:0]  req_tag,
  input  logic        req_write,

  input  logic [1:0]  mode,

  output logic        lookup_valid   [BANKS],
  output request_t    lookup_request,
  input  logic        credit_return  [BANKS],

  output logic        local_valid,
  output response_t   local_response,

  input  logic        rsp_sent
);

  // ==========================================================================
  // Request queue
  // ==========================================================================
  typedef struct packed {
    request_t request;
    logic     bypass;
  } entry_t;

  localparam int COUNT_W = $clog2(RSP_DEPTH + 1);

  entry_t       head;
  entry_t       tail;
  entry_t       incoming;
  logic [1:0]   occupancy;
  logic         accept;
  logic         pop;
  logic         accept_bypass;

  assign accept = req_valid & req_ready;

  assign incoming.request.vpn   = req_iova[IOVA_W-1:12];
  assign incoming.request.rid   = req_rid;
  assign incoming.request.tag   = req_tag;
  assign incoming.request.write = req_write;
  assign incoming.bypass        = accept_bypass;

  // Entry loads
  logic head_load;
  logic tail_load;
  logic head_from_tail;

  assign head_from_tail = occupancy[1];
  assign head_load      = (accept & ((occupancy == 2'd0) | (occupancy == 2'd1 & pop))) | (pop & occupancy[1]);
  assign tail_load      = accept & (occupancy == 2'd1) & !pop;

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_tail ? tail : incoming;
  end

  always_ff @(posedge tail_clk) begin
    tail <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
    end else begin
      occupancy <= occupancy + {1'b0, accept} - {1'b0, pop};
    end
  end

  // ==========================================================================
  // Bank credits
  // ==========================================================================
  logic [1:0] credit [BANKS];
  logic       head_valid;
  logic       head_bank;
  logic       dispatch [BANKS];

  assign head_valid = occupancy != 2'd0;
  assign head_bank  = head.request.vpn[0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
    assign dispatch[bank]     = head_valid & !head.bypass & (head_bank == bank[0]) & (credit[bank] != 2'd0);
    assign lookup_valid[bank] = dispatch[bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[bank] <= 2'(ARRIVAL_DEPTH);
      end else begin
        credit[bank] <= credit[bank] - {1'b0, dispatch[bank]} + {1'b0, credit_return[bank]};
      end
    end
  end

  assign lookup_request = head.request;

  // Credit bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(credit[bank] == 2'(ARRIVAL_DEPTH) & credit_return[bank] & !dispatch[bank]))
          else $error("credit returned beyond the arrival queue depth");
      end
    end
  end

  // ==========================================================================
  // Bypass answer
  // ==========================================================================
  assign local_valid           = head_valid & head.bypass;
  assign local_response.ppn    = {4'b0, head.request.vpn};
  assign local_response.tag    = head.request.tag;
  assign local_response.status = STATUS_OK;

  assign pop = dispatch[0] | dispatch[1] | local_valid;

  // ==========================================================================
  // Outstanding requests and ready
  // ==========================================================================
  // Ready is computed as if the current cycle accepts, so it never waits on
  // req_valid. Each accepted request holds one response slot until rsp_sent.
  logic [COUNT_W-1:0] outstanding;
  logic [COUNT_W-1:0] outstanding_worst;
  logic [1:0]         occupancy_worst;
  logic               mode_on;

  assign outstanding_worst = outstanding + COUNT_W'(req_ready) - COUNT_W'(rsp_sent);
  assign occupancy_worst   = occupancy + {1'b0, req_ready} - {1'b0, pop};
  assign mode_on           = (mode == MODE_TRANSLATE) | (mode == MODE_BYPASS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding   <= '0;
      req_ready     <= 1'b0;
      accept_bypass <= 1'b0;
    end else begin
      outstanding   <= outstanding + COUNT_W'(accept) - COUNT_W'(rsp_sent);
      req_ready     <= mode_on & (occupancy_worst < 2'd2) & (outstanding_worst < COUNT_W'(RSP_DEPTH));
      accept_bypass <= mode == MODE_BYPASS;
    end
  end

endmodule
