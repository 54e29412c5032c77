// ============================================================================
// oeiras_iommu_tb.sv : self-checking testbench of oeiras_iommu
// ============================================================================

module oeiras_iommu_tb;

  import oeiras_reference::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string          test_name;
  int             seed;
  int             errors;
  longint         cycle;
  bit             checks_on;
  longint         watchdog_cycles;
  reference_model model;

  initial begin
    errors    = 0;
    cycle     = 0;
    checks_on = 1'b0;
    model     = new();
  end

  // ==========================================================================
  // Clocks and reset pins
  // ==========================================================================
  real  period_ns;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  // axi_clk toggles on every core_clk rising edge, so both rise together
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_clk = 1'b0;
    axi_clk  = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // Counts of consecutive edges with each pin low, as seen before the edge.
  // The synchronizer and the synchronous reset put a domain's outputs at
  // their reset values from the fourth low edge on.
  int     core_low;
  int     axi_low;
  longint core_release;
  longint core_reset_start;

  initial begin
    core_low         = 0;
    axi_low          = 0;
    core_release     = -100000;
    core_reset_start = -100000;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_low == 0) begin
        core_reset_start <= cycle;
      end
      core_low <= core_low + 1;
    end else begin
      if (core_low > 0) begin
        core_release <= cycle;
      end
      core_low <= 0;
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_low <= axi_low + 1;
    end else begin
      axi_low <= 0;
    end
  end

  function automatic bit core_held();
    return !core_rst_n && core_low >= 3;
  endfunction

  function automatic bit axi_held();
    return !axi_rst_n && axi_low >= 3;
  endfunction

  // The bench's AXI master sits behind a synchronizer like the port's, so
  // a transfer still completes in the first two edges of an AXI reset
  function automatic bit axi_reset_acted();
    return !axi_rst_n && axi_low >= 2;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rp_req_valid   [PORTS];
  logic        rp_req_ready   [PORTS];
  logic [47:0] rp_req_iova    [PORTS];
  logic [15:0] rp_req_rid     [PORTS];
  logic [7:0]  rp_req_tag     [PORTS];
  logic        rp_req_write   [PORTS];
  logic        rp_rsp_valid   [PORTS];
  logic [39:0] rp_rsp_ppn     [PORTS];
  logic [7:0]  rp_rsp_tag     [PORTS];
  logic [1:0]  rp_rsp_status  [PORTS];

  logic        fab_req_valid;
  logic        fab_req_ready;
  logic [51:0] fab_req_addr;
  logic [3:0]  fab_req_id;
  logic        fab_rsp_valid;
  logic        fab_rsp_ready;
  logic [63:0] fab_rsp_data;
  logic        fab_rsp_poison;
  logic [3:0]  fab_rsp_id;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        err_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 8'h00;
  end

  oeiras_iommu dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rp0_req_valid  (rp_req_valid[0]),
    .rp0_req_ready  (rp_req_ready[0]),
    .rp0_req_iova   (rp_req_iova[0]),
    .rp0_req_rid    (rp_req_rid[0]),
    .rp0_req_tag    (rp_req_tag[0]),
    .rp0_req_write  (rp_req_write[0]),
    .rp0_rsp_valid  (rp_rsp_valid[0]),
    .rp0_rsp_ppn    (rp_rsp_ppn[0]),
    .rp0_rsp_tag    (rp_rsp_tag[0]),
    .rp0_rsp_status (rp_rsp_status[0]),
    .rp1_req_valid  (rp_req_valid[1]),
    .rp1_req_ready  (rp_req_ready[1]),
    .rp1_req_iova   (rp_req_iova[1]),
    .rp1_req_rid    (rp_req_rid[1]),
    .rp1_req_tag    (rp_req_tag[1]),
    .rp1_req_write  (rp_req_write[1]),
    .rp1_rsp_valid  (rp_rsp_valid[1]),
    .rp1_rsp_ppn    (rp_rsp_ppn[1]),
    .rp1_rsp_tag    (rp_rsp_tag[1]),
    .rp1_rsp_status (rp_rsp_status[1]),
    .rp2_req_valid  (rp_req_valid[2]),
    .rp2_req_ready  (rp_req_ready[2]),
    .rp2_req_iova   (rp_req_iova[2]),
    .rp2_req_rid    (rp_req_rid[2]),
    .rp2_req_tag    (rp_req_tag[2]),
    .rp2_req_write  (rp_req_write[2]),
    .rp2_rsp_valid  (rp_rsp_valid[2]),
    .rp2_rsp_ppn    (rp_rsp_ppn[2]),
    .rp2_rsp_tag    (rp_rsp_tag[2]),
    .rp2_rsp_status (rp_rsp_status[2]),
    .rp3_req_valid  (rp_req_valid[3]),
    .rp3_req_ready  (rp_req_ready[3]),
    .rp3_req_iova   (rp_req_iova[3]),
    .rp3_req_rid    (rp_req_rid[3]),
    .rp3_req_tag    (rp_req_tag[3]),
    .rp3_req_write  (rp_req_write[3]),
    .rp3_rsp_valid  (rp_rsp_valid[3]),
    .rp3_rsp_ppn    (rp_rsp_ppn[3]),
    .rp3_rsp_tag    (rp_rsp_tag[3]),
    .rp3_rsp_status (rp_rsp_status[3]),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_addr   (fab_req_addr),
    .fab_req_id     (fab_req_id),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_poison (fab_rsp_poison),
    .fab_rsp_id     (fab_rsp_id),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .err_irq        (err_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generator, so that a run repeats exactly on every simulator
  bit [63:0] random_state;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int bound);
    return int'(random_word() % bound);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================
  string case_name;
  string last_failure;

  // A condition that holds for many cycles is printed once
  function automatic void fail(string text);
    errors++;
    if (errors <= 60 && text != last_failure) begin
      $display("BENCH ERROR cycle %0d %s/%s: %s", cycle, test_name, case_name, text);
    end
    last_failure = text;
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    $display("case %s at cycle %0d", name, cycle);
  endfunction

  // ==========================================================================
  // Root ports
  // ==========================================================================
  // How a response is judged
  localparam int CHECK_MODEL   = 0;
  localparam int CHECK_ANY     = 1;
  localparam int CHECK_STATUS  = 2;
  localparam int CHECK_BYPASS  = 3;
  localparam int CHECK_OR      = 4;
  localparam int CHECK_CURRENT = 5;
  localparam int CHECK_EITHER  = 6;

  typedef struct {
    int        port;
    bit [47:0] iova;
    bit [15:0] rid;
    bit        write;
    bit [7:0]  tag;
    int        check;
    bit [1:0]  status;
    int        floor;
    int        quarantine;
    bit        accepted;
    bit        answered;
    bit        dropped;
    longint    accept_cycle;
    longint    response_cycle;
    bit [1:0]  seen_status;
    bit [39:0] seen_ppn;
  } request_t;

  request_t requests          [int];
  int       waiting           [PORTS][$];
  int       presented         [PORTS];
  int       outstanding       [int];
  int       outstanding_count [PORTS];
  bit [7:0] next_tag          [PORTS];
  int       idle_percent      [PORTS];
  int       accepted_count    [PORTS];
  int       answered_count    [PORTS];
  int       next_request;
  int       translated_count;
  int       status_count      [4];
  int       accept_check;

  // Measurement window of the workload
  longint   window_start;
  longint   window_end;
  int       window_responses;
  bit       latency_on;
  int       latency_max;
  int       ready_low_cycles;

  initial begin
    next_request     = 0;
    translated_count = 0;
    status_count     = '{0, 0, 0, 0};
    accept_check     = -1;
    window_start     = -1;
    window_end       = -1;
    window_responses = 0;
    latency_on       = 1'b0;
    latency_max      = 0;
    ready_low_cycles = 0;
    for (int port = 0; port < PORTS; port++) begin
      presented[port]         = -1;
      outstanding_count[port] = 0;
      next_tag[port]          = 8'h00;
      idle_percent[port]      = 0;
      accepted_count[port]    = 0;
      answered_count[port]    = 0;
      rp_req_valid[port]      = 1'b0;
      rp_req_iova[port]       = '0;
      rp_req_rid[port]        = '0;
      rp_req_tag[port]        = '0;
      rp_req_write[port]      = 1'b0;
    end
  end

  function automatic int send(int port, bit [15:0] rid, bit [47:0] iova, bit write,
                              int check = CHECK_MODEL, bit [1:0] status = OK);
    request_t request;
    int id;
    request.port           = port;
    request.iova           = iova;
    request.rid            = rid;
    request.write          = write;
    request.tag            = 8'h00;
    request.check          = check;
    request.status         = status;
    request.floor          = 0;
    request.quarantine     = 0;
    request.accepted       = 1'b0;
    request.answered       = 1'b0;
    request.dropped        = 1'b0;
    request.accept_cycle   = 0;
    request.response_cycle = 0;
    request.seen_status    = 2'd3;
    request.seen_ppn       = '0;
    id                     = next_request;
    next_request++;
    requests[id] = request;
    waiting[port].push_back(id);
    return id;
  endfunction

  function automatic string request_text(int id);
    return $sformatf("request %0d port %0d rid %h iova %h %s tag %h", id, requests[id].port,
                     requests[id].rid, requests[id].iova, requests[id].write ? "write" : "read",
                     requests[id].tag);
  endfunction

  function automatic bit [7:0] free_tag(int port);
    bit [7:0] tag;
    tag = next_tag[port];
    while (outstanding.exists(port * 256 + int'(tag))) begin
      tag++;
    end
    next_tag[port] = tag + 8'd1;
    return tag;
  endfunction

  function automatic void check_response(int id, bit [1:0] status, bit [39:0] ppn);
    outcome_t outcomes [$];
    int       floor;
    int       quarantine;
    request_t request;
    request = requests[id];
    case (request.check)
      CHECK_MODEL: begin
        floor      = model.floor_of(request.rid, request.iova[47:12]);
        quarantine = request.quarantine;
        if (quarantine == 2 && floor > request.floor) begin
          quarantine = 1;
        end
        model.allowed(request.rid, request.iova, request.write, floor, quarantine, outcomes);
        if (!model.allows(outcomes, status, ppn)) begin
          fail($sformatf("%s answered %s, expected %s", request_text(id),
                         outcome_text(outcome(status, ppn)), model.outcomes_text(outcomes)));
        end
      end
      CHECK_BYPASS: begin
        if (status != OK || ppn != bypass_ppn(request.iova)) begin
          fail($sformatf("%s in bypass answered %s, expected OK ppn %h", request_text(id),
                         outcome_text(outcome(status, ppn)), bypass_ppn(request.iova)));
        end
      end
      CHECK_STATUS: begin
        if (status != request.status) begin
          fail($sformatf("%s answered %s, expected %s", request_text(id),
                         outcome_text(outcome(status, ppn)), outcome_text(outcome(request.status, 40'd0))));
        end
      end
      CHECK_EITHER: begin
        model.allowed(request.rid, request.iova, request.write,
                      model.floor_of(request.rid, request.iova[47:12]), request.quarantine,
                      outcomes);
        model.add_outcome(outcomes, OK, bypass_ppn(request.iova));
        if (!model.allows(outcomes, status, ppn)) begin
          fail($sformatf("%s answered %s, expected %s or the bypass answer", request_text(id),
                         outcome_text(outcome(status, ppn)), model.outcomes_text(outcomes)));
        end
      end
      CHECK_CURRENT: begin
        model.walk(request.rid, request.iova, request.write, model.version, outcomes);
        if (!model.allows(outcomes, status, ppn)) begin
          fail($sformatf("%s answered %s, expected %s from the present tables", request_text(id),
                         outcome_text(outcome(status, ppn)), model.outcomes_text(outcomes)));
        end
      end
      CHECK_OR: begin
        model.walk(request.rid, request.iova, request.write,
                   model.floor_of(request.rid, request.iova[47:12]), outcomes);
        model.add_outcome(outcomes, request.status, '0);
        if (!model.allows(outcomes, status, ppn)) begin
          fail($sformatf("%s answered %s, expected %s", request_text(id),
                         outcome_text(outcome(status, ppn)), model.outcomes_text(outcomes)));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_response(int port);
    int        key;
    int        id;
    int        latency;
    bit [1:0]  status;
    bit [39:0] ppn;
    status = rp_rsp_status[port];
    ppn    = rp_rsp_ppn[port];
    key    = port * 256 + int'(rp_rsp_tag[port]);
    if (status == 2'd3) begin
      fail($sformatf("port %0d response with status 3, tag %h", port, rp_rsp_tag[port]));
    end
    if (status != OK && ppn != 40'd0) begin
      fail($sformatf("port %0d response status %0d with ppn %h, not zero", port, status, ppn));
    end
    if (!outstanding.exists(key)) begin
      fail($sformatf("port %0d response with tag %h, which has no request outstanding", port,
                     rp_rsp_tag[port]));
      return;
    end
    id = outstanding[key];
    outstanding.delete(key);
    outstanding_count[port]--;
    answered_count[port]++;
    requests[id].answered       = 1'b1;
    requests[id].response_cycle = cycle;
    requests[id].seen_status    = status;
    requests[id].seen_ppn       = ppn;
    status_count[status]++;
    check_response(id, status, ppn);
    latency = int'(cycle - requests[id].accept_cycle);
    if (latency_on && latency > latency_max) begin
      latency_max = latency;
    end
    if (cycle >= window_start && cycle < window_end) begin
      window_responses++;
    end
  endfunction

  // A core reset ends every request in flight. Responses may still leave in
  // the first edges of the reset, so the requests stay matched until the
  // reset has acted.
  function automatic void port_reset_edge();
    if (core_low == 0) begin
      model.core_reset();
      translated_count = 0;
      foreach (outstanding[key]) begin
        requests[outstanding[key]].check = CHECK_ANY;
      end
    end else if (core_low == 3) begin
      foreach (outstanding[key]) begin
        requests[outstanding[key]].dropped = 1'b1;
      end
      outstanding.delete();
      for (int port = 0; port < PORTS; port++) begin
        outstanding_count[port] = 0;
      end
    end
  endfunction

  always @(posedge core_clk) begin : root_ports
    int id;
    if (checks_on) begin
      if (!core_rst_n) begin
        port_reset_edge();
      end
      for (int port = 0; port < PORTS; port++) begin
        // Response
        if (rp_rsp_valid[port]) begin
          if (core_held()) begin
            fail($sformatf("port %0d rsp_valid high during core reset", port));
          end else begin
            take_response(port);
          end
        end

        // Acceptance
        if (rp_req_valid[port] && rp_req_ready[port]) begin
          id = presented[port];
          if (outstanding_count[port] >= RSP_DEPTH) begin
            fail($sformatf("port %0d accepted a request with %0d outstanding", port,
                           outstanding_count[port]));
          end
          requests[id].accepted     = 1'b1;
          requests[id].accept_cycle = cycle;
          requests[id].floor        = model.floor_of(requests[id].rid, requests[id].iova[47:12]);
          requests[id].quarantine   = model.quarantine_state(requests[id].rid,
                                                             requests[id].iova[47:12]);
          // Around a MODE write the check is set by the cycle of acceptance
          if (accept_check >= 0 && requests[id].check == CHECK_MODEL) begin
            requests[id].check = accept_check;
          end
          if (requests[id].check == CHECK_MODEL) begin
            translated_count++;
          end
          outstanding[port * 256 + int'(requests[id].tag)] = id;
          outstanding_count[port]++;
          accepted_count[port]++;
          presented[port] = -1;
        end
        if (cycle >= window_start && cycle < window_end && !rp_req_ready[port] &&
            presented[port] >= 0) begin
          ready_low_cycles++;
        end

        // Next request
        if (presented[port] < 0 && waiting[port].size() > 0 && !chance(idle_percent[port])) begin
          id = waiting[port].pop_front();
          requests[id].tag = free_tag(port);
          presented[port]  = id;
        end
        if (presented[port] >= 0) begin
          id = presented[port];
          rp_req_valid[port] <= 1'b1;
          rp_req_iova[port]  <= requests[id].iova;
          rp_req_rid[port]   <= requests[id].rid;
          rp_req_tag[port]   <= requests[id].tag;
          rp_req_write[port] <= requests[id].write;
        end else begin
          rp_req_valid[port] <= 1'b0;
        end
      end
    end
  end

  // Outputs of the core domain during its reset
  always @(posedge core_clk) begin : core_reset_monitor
    if (checks_on && core_held()) begin
      if (fab_req_valid) begin
        fail("fab_req_valid high during core reset");
      end
      if (fab_rsp_ready) begin
        fail("fab_rsp_ready high during core reset");
      end
      for (int port = 0; port < PORTS; port++) begin
        if (rp_req_ready[port]) begin
          fail($sformatf("port %0d req_ready high during core reset", port));
        end
      end
    end
  end

  function automatic bit ports_quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (waiting[port].size() > 0 || presented[port] >= 0 || outstanding_count[port] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (!ports_quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!ports_quiet()) begin
      fail($sformatf("requests still unanswered after %0d cycles", limit));
      foreach (outstanding[key]) begin
        if (errors < 50) begin
          $display("  outstanding: %s accepted at %0d", request_text(outstanding[key]),
                   requests[outstanding[key]].accept_cycle);
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (presented[port] >= 0) begin
          $display("  not accepted: %s", request_text(presented[port]));
        end
        waiting[port].delete();
        presented[port] = -1;
      end
      outstanding.delete();
      for (int port = 0; port < PORTS; port++) begin
        outstanding_count[port] = 0;
      end
    end
  endtask

  task automatic wait_answered(int id, int limit = 10000);
    int waited;
    waited = 0;
    while (!requests[id].answered && !requests[id].dropped && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!requests[id].answered && !requests[id].dropped) begin
      fail($sformatf("%s not answered within %0d cycles (accepted %0d)", request_text(id), limit,
                     requests[id].accepted));
    end
  endtask

  // Send one request, wait for its answer, return the id
  task automatic translate(input int port, input bit [15:0] rid, input bit [47:0] iova,
                           input bit write, output int id, input int check = CHECK_MODEL,
                           input bit [1:0] status = OK);
    id = send(port, rid, iova, write, check, status);
    wait_answered(id);
  endtask

  function automatic int latency_of(int id);
    return int'(requests[id].response_cycle - requests[id].accept_cycle);
  endfunction

  function automatic void expect_status(int id, bit [1:0] status, string what);
    if (!requests[id].answered) begin
      return;
    end
    if (requests[id].seen_status != status) begin
      fail($sformatf("%s: %s answered %s, expected %s", what, request_text(id),
                     outcome_text(outcome(requests[id].seen_status, requests[id].seen_ppn)),
                     outcome_text(outcome(status, 40'd0))));
    end
  endfunction

  function automatic void expect_hit(int id, string what);
    if (requests[id].answered && latency_of(id) > HIT_LATENCY) begin
      fail($sformatf("%s: %s took %0d cycles, a hit answers within %0d", what, request_text(id),
                     latency_of(id), HIT_LATENCY));
    end
  endfunction

  // ==========================================================================
  // Fabric memory
  // ==========================================================================
  typedef struct {
    bit [3:0]  id;
    bit [51:0] address;
    longint    accept_cycle;
    longint    due_cycle;
    bit        early;
    bit [63:0] data;
    bit        poison;
  } read_t;

  read_t     fabric_reads [$];
  bit        fabric_busy  [16];
  bit        fabric_offering;
  read_t     fabric_offer;
  int        fabric_latency_min;
  int        fabric_latency_max;
  int        fabric_ready_percent;
  bit        fabric_hold;
  bit        fabric_pause_offers;
  bit        fabric_drain_latency;
  bit        fabric_hold_word   [bit [48:0]];
  int        fabric_release     [bit [48:0]];
  longint    fabric_release_at  [bit [48:0]];
  bit        fabric_poison_once [bit [48:0]];
  bit        fabric_early_word  [bit [48:0]];
  int        fabric_poison_skip [bit [48:0]];
  int        fabric_requested   [bit [48:0]];
  longint    fabric_delivered   [bit [48:0]];
  int        fabric_request_total;
  bit        fabric_waiting;
  bit [51:0] fabric_waiting_address;
  bit [3:0]  fabric_waiting_id;

  initial begin
    fabric_offering      = 1'b0;
    fabric_latency_min   = 1;
    fabric_latency_max   = 8;
    fabric_ready_percent = 100;
    fabric_hold          = 1'b0;
    fabric_pause_offers  = 1'b0;
    fabric_drain_latency = 1'b0;
    fabric_request_total = 0;
    fabric_waiting       = 1'b0;
    fab_req_ready        = 1'b0;
    fab_rsp_valid        = 1'b0;
    fab_rsp_data         = '0;
    fab_rsp_poison       = 1'b0;
    fab_rsp_id           = '0;
    for (int id = 0; id < 16; id++) begin
      fabric_busy[id] = 1'b0;
    end
  end

  function automatic void fabric_setup(int latency_min, int latency_max, int ready_percent);
    fabric_latency_min   = latency_min;
    fabric_latency_max   = latency_max;
    fabric_ready_percent = ready_percent;
  endfunction

  // A held word is answered only as far as its release count allows
  function automatic bit word_held(bit [48:0] word);
    return fabric_hold_word.exists(word) &&
           !(fabric_release.exists(word) && fabric_release[word] > 0) &&
           !(fabric_release_at.exists(word) && cycle >= fabric_release_at[word]);
  endfunction

  // Index of the next read to answer, -1 if none is due
  function automatic int fabric_next();
    int     choice;
    longint due;
    choice = -1;
    due    = 0;
    if (fabric_hold || fabric_pause_offers) begin
      return -1;
    end
    foreach (fabric_reads[index]) begin
      if (fabric_reads[index].due_cycle <= cycle &&
          !word_held(fabric_reads[index].address[51:3]) &&
          (choice < 0 || fabric_reads[index].due_cycle < due)) begin
        choice = index;
        due    = fabric_reads[index].due_cycle;
      end
    end
    return choice;
  endfunction

  always @(posedge core_clk) begin : fabric
    read_t     read;
    int        choice;
    bit [48:0] word;
    bit        poison_now;
    if (checks_on) begin
      // Response taken
      if (fab_rsp_valid && fab_rsp_ready) begin
        fabric_busy[fabric_offer.id] = 1'b0;
        fabric_offering = 1'b0;
        fabric_delivered[fabric_offer.address[51:3]] = cycle;
      end

      // Drain after a core reset
      if (cycle > core_release + 3 && cycle < core_release + longint'(FAB_DRAIN) && core_rst_n &&
          core_release > core_reset_start + 10 && !fab_rsp_ready) begin
        fail("fab_rsp_ready low during the drain after a core reset");
      end

      // Read accepted
      if (fab_req_valid && fab_req_ready) begin
        if (core_held()) begin
          fail("fabric read accepted during core reset");
        end
        if (cycle < core_release + longint'(FAB_DRAIN)) begin
          fail($sformatf("fabric read %h accepted %0d cycles after a core reset, within FAB_DRAIN",
                         fab_req_addr, cycle - core_release));
        end
        if (int'(fab_req_id) >= WALKERS) begin
          fail($sformatf("fabric read with id %0d, beyond the %0d walk slots", fab_req_id,
                         WALKERS));
        end
        if (fab_req_addr[2:0] != 3'b000) begin
          fail($sformatf("fabric read address %h not aligned", fab_req_addr));
        end
        if (fabric_busy[fab_req_id] || (fabric_offering && fabric_offer.id == fab_req_id)) begin
          fail($sformatf("fabric read with id %0d while a read of that id is outstanding",
                         fab_req_id));
        end
        read.id           = fab_req_id;
        read.address      = fab_req_addr;
        read.accept_cycle = cycle;
        read.due_cycle    = cycle + longint'(random_range(fabric_latency_min, fabric_latency_max));
        word              = fab_req_addr[51:3];
        read.early        = fabric_early_word.exists(word);
        read.data         = model.read_data(fab_req_addr);
        read.poison       = model.read_poison(fab_req_addr);
        fabric_reads.push_back(read);
        fabric_busy[fab_req_id] = 1'b1;
        fabric_requested[word] = fabric_requested.exists(word) ? fabric_requested[word] + 1 : 1;
        fabric_request_total++;
      end

      // A read offered stays offered and unchanged until taken
      if (fabric_waiting && core_rst_n && core_low == 0 &&
          (!fab_req_valid || fab_req_addr != fabric_waiting_address ||
           fab_req_id != fabric_waiting_id)) begin
        fail("fabric read withdrawn or changed before it was accepted");
      end
      fabric_waiting         = fab_req_valid && !fab_req_ready && core_rst_n;
      fabric_waiting_address = fab_req_addr;
      fabric_waiting_id      = fab_req_id;

      // Next response
      if (!fabric_offering) begin
        choice = fabric_next();
        if (choice >= 0) begin
          fabric_offer = fabric_reads[choice];
          fabric_reads.delete(choice);
          fabric_offering = 1'b1;
          word = fabric_offer.address[51:3];
          if (fabric_hold_word.exists(word) && fabric_release.exists(word)) begin
            fabric_release[word]--;
          end
          fab_rsp_valid  <= 1'b1;
          fab_rsp_id     <= fabric_offer.id;
          poison_now = fabric_poison_once.exists(word);
          if (poison_now && fabric_poison_skip.exists(word) && fabric_poison_skip[word] > 0) begin
            fabric_poison_skip[word]--;
            poison_now = 1'b0;
          end else if (poison_now) begin
            fabric_poison_once.delete(word);
          end
          if (fabric_offer.early) begin
            fab_rsp_data   <= fabric_offer.data;
            fab_rsp_poison <= fabric_offer.poison | poison_now;
          end else begin
            fab_rsp_data   <= model.read_data(fabric_offer.address);
            fab_rsp_poison <= model.read_poison(fabric_offer.address) | poison_now;
          end
        end else begin
          fab_rsp_valid <= 1'b0;
        end
      end
      fab_req_ready <= chance(fabric_ready_percent);
    end
  end

  // Reads outstanding at a core reset are answered at the longest latency
  always @(posedge core_clk) begin : fabric_reset
    if (checks_on && !core_rst_n && core_low == 0 && fabric_drain_latency) begin
      foreach (fabric_reads[index]) begin
        fabric_reads[index].due_cycle = fabric_reads[index].accept_cycle + longint'(FAB_DRAIN) - 1;
      end
    end
  end

  function automatic int fabric_outstanding();
    return fabric_reads.size() + int'(fabric_offering);
  endfunction

  function automatic bit fabric_idle();
    return fabric_reads.size() == 0 && !fabric_offering;
  endfunction

  // Table writes must not meet a response already on the port, which would
  // carry the old word after the write
  task automatic pause_fabric();
    int waited;
    fabric_pause_offers = 1'b1;
    waited = 0;
    while (fabric_offering && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fabric_offering) begin
      fail("fabric response not taken within 2000 cycles");
    end
  endtask

  function automatic void resume_fabric();
    fabric_pause_offers = 1'b0;
  endfunction

  function automatic int requested(bit [51:0] address);
    return fabric_requested.exists(address[51:3]) ? fabric_requested[address[51:3]] : 0;
  endfunction

  task automatic wait_requested(input bit [51:0] address, input int limit = 5000);
    int waited;
    waited = 0;
    while (requested(address) == 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (requested(address) == 0) begin
      fail($sformatf("no fabric read of %h within %0d cycles", address, limit));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  localparam bit [1:0] AXI_NONE = 2'b11;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  bit     axi_write_active;
  bit     axi_read_active;
  bit     axi_slow_ready;
  int     axi_read_hold;
  longint axi_write_handshake;
  longint axi_write_response;
  longint axi_read_handshake;
  longint axi_read_response;
  int     axi_limit;

  initial begin
    axi_write_active = 1'b0;
    axi_read_active  = 1'b0;
    axi_slow_ready   = 1'b0;
    axi_read_hold    = 0;
    axi_limit        = 2000;
    axi_awvalid      = 1'b0;
    axi_awaddr       = '0;
    axi_wvalid       = 1'b0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_bready       = 1'b1;
    axi_arvalid      = 1'b0;
    axi_araddr       = '0;
    axi_rready       = 1'b1;
  end

  // One process drives each channel pair, and callers queue jobs for it.
  // Timed tasks are inlined at every call by the simulator, so a master
  // written as tasks would be copied into several hundred register accesses.
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;
  } axi_job_t;

  axi_job_t  write_jobs [$];
  axi_job_t  read_jobs  [$];
  int        writes_queued;
  int        writes_done;
  int        reads_queued;
  int        reads_done;
  bit [1:0]  write_result;
  bit [1:0]  read_result;
  bit [31:0] read_value;
  bit [1:0]  write_results [int];
  bit [1:0]  read_results  [int];
  bit [31:0] read_values   [int];

  initial begin
    writes_queued = 0;
    writes_done   = 0;
    reads_queued  = 0;
    reads_done    = 0;
  end

  // A transfer caught by an AXI reset gets no response, so the master drops
  // it and reports AXI_NONE. A job queued at an axi_clk edge is offered
  // from that edge on.
  initial begin : axi_write_master
    axi_job_t job;
    bit       address_done;
    bit       data_done;
    bit       address_fire;
    bit       data_fire;
    bit       response_fire;
    int       waited;
    forever begin
      wait (write_jobs.size() > 0);
      job              = write_jobs.pop_front();
      address_done     = 1'b0;
      data_done        = 1'b0;
      write_result     = AXI_NONE;
      axi_write_active = 1'b1;
      if (job.order != ORDER_W_FIRST) begin
        axi_awvalid <= 1'b1;
        axi_awaddr  <= job.address;
      end
      if (job.order != ORDER_AW_FIRST) begin
        axi_wvalid <= 1'b1;
        axi_wdata  <= job.data;
        axi_wstrb  <= job.strobe;
      end
      waited = 0;
      while (!(address_done && data_done) && write_result == AXI_NONE && waited >= 0) begin
        @(posedge axi_clk);
        waited++;
        if (axi_reset_acted() || waited > axi_limit) begin
          if (!axi_reset_acted()) begin
            fail($sformatf("AXI write of %h not accepted within %0d cycles", job.address,
                           axi_limit));
          end
          axi_awvalid <= 1'b0;
          axi_wvalid  <= 1'b0;
          waited = -1;
        end else begin
          address_fire = axi_awvalid && axi_awready;
          data_fire    = axi_wvalid && axi_wready;
          if (address_fire) begin
            address_done        = 1'b1;
            axi_write_handshake = cycle;
            axi_awvalid <= 1'b0;
            if (!data_done && job.order == ORDER_AW_FIRST) begin
              axi_wvalid <= 1'b1;
              axi_wdata  <= job.data;
              axi_wstrb  <= job.strobe;
            end
          end
          if (data_fire) begin
            data_done = 1'b1;
            axi_wvalid <= 1'b0;
            if (!address_done && job.order == ORDER_W_FIRST) begin
              axi_awvalid <= 1'b1;
              axi_awaddr  <= job.address;
            end
          end
        end
      end
      if (waited >= 0) begin
        waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
          response_fire = axi_bvalid && axi_bready;
          if (axi_reset_acted() || waited > axi_limit) begin
            if (!axi_reset_acted()) begin
              fail($sformatf("AXI write of %h got no response within %0d cycles", job.address,
                             axi_limit));
            end
            waited = -1;
          end else if (!response_fire && axi_slow_ready) begin
            axi_bready <= chance(50);
          end
        end while (waited >= 0 && !response_fire);
        if (waited >= 0) begin
          write_result       = axi_bresp;
          axi_write_response = cycle;
        end
      end
      axi_bready       <= 1'b1;
      axi_write_active = 1'b0;
      write_results[writes_done] = write_result;
      writes_done++;
    end
  end

  initial begin : axi_read_master
    axi_job_t job;
    int       waited;
    bit       fire;
    forever begin
      wait (read_jobs.size() > 0);
      job             = read_jobs.pop_front();
      read_result     = AXI_NONE;
      read_value      = '0;
      axi_read_active = 1'b1;
      axi_arvalid <= 1'b1;
      axi_araddr  <= job.address;
      waited = 0;
      do begin
        @(posedge axi_clk);
        waited++;
        fire = axi_arvalid && axi_arready;
        if (axi_reset_acted() || waited > axi_limit) begin
          if (!axi_reset_acted()) begin
            fail($sformatf("AXI read of %h not accepted within %0d cycles", job.address,
                           axi_limit));
          end
          waited = -1;
        end
      end while (waited >= 0 && !fire);
      axi_arvalid <= 1'b0;
      if (waited >= 0) begin
        axi_read_handshake = cycle;
        waited = 0;
        if (axi_read_hold > 0) begin
          axi_rready <= 1'b0;
        end
        do begin
          @(posedge axi_clk);
          waited++;
          fire = axi_rvalid && axi_rready;
          if (axi_reset_acted() || waited > axi_limit) begin
            if (!axi_reset_acted()) begin
              fail($sformatf("AXI read of %h got no data within %0d cycles", job.address,
                             axi_limit));
            end
            waited = -1;
          end else if (!fire && axi_read_hold > 0) begin
            axi_rready <= (waited >= axi_read_hold);
          end else if (!fire && axi_slow_ready) begin
            axi_rready <= chance(50);
          end
        end while (waited >= 0 && !fire);
        if (waited >= 0) begin
          read_result       = axi_rresp;
          read_value        = axi_rdata;
          axi_read_response = cycle;
          if (read_result == AXI_SLVERR && read_value != 32'd0) begin
            fail($sformatf("AXI read of %h gave SLVERR with data %h, not zero", job.address,
                           read_value));
          end
        end
      end
      axi_rready      <= 1'b1;
      axi_read_active = 1'b0;
      read_results[reads_done] = read_result;
      read_values[reads_done]  = read_value;
      reads_done++;
    end
  end

  // Called at an axi_clk edge with `now` set, the transfer is offered from
  // that edge; otherwise from the next one
  // A transfer queued at an axi_clk edge is offered from that edge
  function automatic int axi_write_begin(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                         int order);
    axi_job_t job;
    job.address = address;
    job.data    = data;
    job.strobe  = strobe;
    job.order   = order;
    writes_queued++;
    write_jobs.push_back(job);
    return writes_queued - 1;
  endfunction

  task automatic axi_write_end(input int ticket, output bit [1:0] response);
    wait (writes_done > ticket);
    response = write_results[ticket];
    write_results.delete(ticket);
  endtask

  function automatic int axi_read_begin(bit [11:0] address);
    axi_job_t job;
    job.address = address;
    job.data    = '0;
    job.strobe  = '0;
    job.order   = ORDER_TOGETHER;
    reads_queued++;
    read_jobs.push_back(job);
    return reads_queued - 1;
  endfunction

  task automatic axi_read_end(input int ticket, output bit [31:0] data, output bit [1:0] response);
    wait (reads_done > ticket);
    response = read_results[ticket];
    data     = read_values[ticket];
    read_results.delete(ticket);
    read_values.delete(ticket);
  endtask

  // With `now` set the caller is at an axi_clk edge; otherwise the transfer
  // starts at the next one
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe, input int order, output bit [1:0] response,
                           input bit now = 1'b0);
    if (!now) begin
      @(posedge axi_clk);
    end
    axi_write_end(axi_write_begin(address, data, strobe, order), response);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data,
                          output bit [1:0] response, input bit now = 1'b0);
    if (!now) begin
      @(posedge axi_clk);
    end
    axi_read_end(axi_read_begin(address), data, response);
  endtask

  // Port rules that hold in every cycle
  bit        axi_b_waiting;
  bit [1:0]  axi_b_held;
  bit        axi_r_waiting;
  bit [31:0] axi_r_data_held;
  bit [1:0]  axi_r_resp_held;

  initial begin
    axi_b_waiting = 1'b0;
    axi_r_waiting = 1'b0;
  end

  always @(posedge axi_clk) begin : axi_monitor
    if (checks_on) begin
      // A response offered stays offered and unchanged until its handshake
      if (axi_rst_n && axi_b_waiting && (!axi_bvalid || axi_bresp != axi_b_held)) begin
        fail("AXI write response withdrawn or changed before its handshake");
      end
      if (axi_rst_n && axi_r_waiting &&
          (!axi_rvalid || axi_rdata != axi_r_data_held || axi_rresp != axi_r_resp_held)) begin
        fail($sformatf("AXI read data withdrawn or changed from %h to %h before its handshake",
                       axi_r_data_held, axi_rdata));
      end
      axi_b_waiting   = axi_rst_n && axi_bvalid && !axi_bready;
      axi_b_held      = axi_bresp;
      axi_r_waiting   = axi_rst_n && axi_rvalid && !axi_rready;
      axi_r_data_held = axi_rdata;
      axi_r_resp_held = axi_rresp;

      if (axi_held() && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
        fail("AXI ready or response valid high during AXI reset");
      end
      if (axi_held() && err_irq) begin
        fail("err_irq high during AXI reset");
      end
      if (!core_rst_n && core_low >= 8 && (axi_awready || axi_wready || axi_arready)) begin
        fail("AXI ready high during core reset");
      end
      if (axi_bvalid && axi_bready && !axi_write_active && axi_write_response != cycle &&
          !axi_reset_acted()) begin
        fail("AXI write response without a write");
      end
      if (axi_rvalid && axi_rready && !axi_read_active && axi_read_response != cycle &&
          !axi_reset_acted()) begin
        fail("AXI read data without a read");
      end
    end
  end

  // Register access expecting OKAY
  task automatic reg_write(input bit [11:0] address, input bit [31:0] data,
                           input bit [3:0] strobe = 4'hF, input int order = ORDER_TOGETHER);
    bit [1:0] response;
    axi_write(address, data, strobe, order, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("write of %h to %h answered %0d, expected OKAY", data, address, response));
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("read of %h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected,
                            input string what, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data,
                     expected, mask));
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset pulses that run beside a test: each starts `delay` edges of its
  // own clock after the request and lasts `length` edges
  bit core_pulse_busy;
  int core_pulse_delay;
  int core_pulse_length;
  bit axi_pulse_busy;
  int axi_pulse_delay;
  int axi_pulse_length;

  initial begin
    core_pulse_busy = 1'b0;
    axi_pulse_busy  = 1'b0;
  end

  function automatic void start_core_reset(int delay, int length);
    core_pulse_delay  = delay;
    core_pulse_length = length;
    core_pulse_busy   = 1'b1;
  endfunction

  function automatic void start_axi_reset(int delay, int length);
    axi_pulse_delay  = delay;
    axi_pulse_length = length;
    axi_pulse_busy   = 1'b1;
  endfunction

  initial begin : core_reset_driver
    forever begin
      wait (core_pulse_busy);
      repeat (core_pulse_delay) @(posedge core_clk);
      core_rst_n <= 1'b0;
      repeat (core_pulse_length) @(posedge core_clk);
      core_rst_n <= 1'b1;
      core_pulse_busy = 1'b0;
    end
  end

  initial begin : axi_reset_driver
    forever begin
      wait (axi_pulse_busy);
      repeat (axi_pulse_delay) @(posedge axi_clk);
      axi_rst_n <= 1'b0;
      repeat (axi_pulse_length) @(posedge axi_clk);
      axi_rst_n <= 1'b1;
      axi_pulse_busy = 1'b0;
    end
  end

  task automatic wait_resets_done();
    wait (!core_pulse_busy && !axi_pulse_busy);
  endtask

  // Pins change just after an edge, as from a register of the same clock
  task automatic pulse_core_reset(int length);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (length) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic pulse_axi_reset(int length);
    @(posedge axi_clk);
    axi_rst_n <= 1'b0;
    repeat (length) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
  endtask

  task automatic program_translation(bit [1:0] mode = MODE_TRANSLATE);
    reg_write(CTX_BASE_LO, model.ctx_base[31:0]);
    reg_write(CTX_BASE_HI, {12'h000, model.ctx_base[51:32]});
    reg_write(CTRL, {30'd0, mode});
  endtask

  task automatic wait_command_done(input int limit, output bit done);
    bit [31:0] status;
    int        polls;
    longint    start;
    start = cycle;
    done  = 1'b0;
    polls = 0;
    while (cycle - start < longint'(limit)) begin
      reg_read(STATUS, status);
      polls++;
      if (!status[0]) begin
        done = 1'b1;
        return;
      end
    end
    fail($sformatf("CMD_BUSY still set %0d cycles after the command", limit));
  endtask

  // Software order: table writes, then CMD_IOVA, then CMD, then poll
  task automatic run_command(input bit [1:0] kind, input bit [15:0] rid, input bit [47:0] iova,
                             input int limit = 20000);
    int       handle;
    bit       done;
    bit [1:0] response;
    reg_write(CMD_IOVA_LO, {iova[31:12], 12'h000});
    reg_write(CMD_IOVA_HI, {16'h0000, iova[47:32]});
    handle = model.command_issue(kind, rid, iova[47:12]);
    axi_write(CMD, {rid, 14'd0, kind}, 4'hF, ORDER_TOGETHER, response);
    if (response != AXI_OKAY) begin
      fail($sformatf("CMD kind %0d rid %h answered %0d, expected OKAY", kind, rid, response));
      model.command_dropped(handle);
      return;
    end
    wait_command_done(limit, done);
    if (done) begin
      model.command_done(handle);
    end
  endtask

  // Error log expectation; `check_set` compares SET as well
  task automatic expect_error_log(input bit [2:0] kind, input bit [2:0] source,
                                  input bit [15:0] rid, input bit [47:0] iova,
                                  input bit check_set, input bit [7:0] set,
                                  input int count, input string what);
    bit [31:0] status;
    bit [31:0] iova_low;
    bit [31:0] iova_high;
    bit [31:0] error_count;
    wait_cycles(8);
    reg_read(ERR_STATUS, status);
    reg_read(ERR_IOVA_LO, iova_low);
    reg_read(ERR_IOVA_HI, iova_high);
    reg_read(ERR_COUNT, error_count);
    if (!status[0] || status[3:1] != kind || status[6:4] != source) begin
      fail($sformatf("%s: ERR_STATUS %h, expected VALID, KIND %0d, SOURCE %0d", what, status,
                     kind, source));
    end
    if (check_set && status[23:16] != set) begin
      fail($sformatf("%s: ERR_STATUS SET %0d, expected %0d", what, status[23:16], set));
    end
    if (iova_low[31:12] != iova[31:12] || iova_high[15:0] != iova[47:32] ||
        iova_high[31:16] != rid) begin
      fail($sformatf("%s: ERR_IOVA %h %h, expected rid %h iova %h", what, iova_high, iova_low,
                     rid, iova));
    end
    if (count >= 0 && error_count != count) begin
      fail($sformatf("%s: ERR_COUNT %0d, expected %0d", what, error_count, count));
    end
    wait_cycles(4);
    if (!err_irq) begin
      fail($sformatf("%s: err_irq low with ERR_STATUS.VALID set", what));
    end
  endtask

  task automatic clear_error_log();
    bit [31:0] status;
    reg_write(ERR_CLEAR, 32'h1);
    reg_read(ERR_STATUS, status);
    if (status != 32'd0) begin
      fail($sformatf("ERR_STATUS %h after ERR_CLEAR, expected 0", status));
    end
    reg_expect(ERR_COUNT, 32'd0, "ERR_COUNT after ERR_CLEAR");
    reg_expect(ERR_IOVA_LO, 32'd0, "ERR_IOVA_LO after ERR_CLEAR");
    reg_expect(ERR_IOVA_HI, 32'd0, "ERR_IOVA_HI after ERR_CLEAR");
    wait_cycles(4);
    if (err_irq) begin
      fail("err_irq high after ERR_CLEAR");
    end
  endtask

  task automatic expect_no_error(input string what);
    bit [31:0] status;
    reg_read(ERR_STATUS, status);
    if (status[0]) begin
      fail($sformatf("%s: ERR_STATUS %h, expected no error", what, status));
    end
  endtask

  // Page address: upper IOVA[47:21], IOTLB set IOVA[20:13], bank IOVA[12]
  function automatic bit [47:0] page_at(bit [26:0] upper, bit [7:0] set, bit bank);
    return {upper, set, bank, 12'h000};
  endfunction

  function automatic bit [47:0] with_offset(bit [47:0] page);
    return {page[47:12], 12'(random_word())};
  endfunction

  function automatic bit [39:0] random_ppn();
    return {8'h00, random_word()} ^ {random_word(), 8'h00};
  endfunction

  task automatic read_counters(output bit [31:0] hits, output bit [31:0] misses,
                               output bit [31:0] walks);
    reg_read(HIT_COUNT, hits);
    reg_read(MISS_COUNT, misses);
    reg_read(WALK_COUNT, walks);
  endtask

  // Traffic generator: keeps each enabled port's queue filled from a page
  // list, with the page's requester and a random access
  bit        traffic_on;
  bit        traffic_port   [PORTS];
  bit [15:0] traffic_rid    [PORTS][$];
  bit [47:0] traffic_page   [PORTS][$];
  int        traffic_write_percent;

  initial begin
    traffic_on            = 1'b0;
    traffic_write_percent = 30;
    for (int port = 0; port < PORTS; port++) begin
      traffic_port[port] = 1'b0;
    end
  end

  always @(posedge core_clk) begin : traffic
    int choice;
    int id;
    if (traffic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        while (traffic_port[port] && traffic_page[port].size() > 0 && waiting[port].size() < 6) begin
          choice = random_below(traffic_page[port].size());
          id = send(port, traffic_rid[port][choice], with_offset(traffic_page[port][choice]),
                    chance(traffic_write_percent));
        end
      end
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      traffic_port[port] = 1'b0;
    end
  endtask

  function automatic void clear_traffic();
    for (int port = 0; port < PORTS; port++) begin
      traffic_rid[port].delete();
      traffic_page[port].delete();
    end
  endfunction

  // Page invalidations back to back, each as soon as the last completes
  bit command_stream_on;
  bit command_stream_busy;
  int command_stream_count;

  initial begin
    command_stream_on    = 1'b0;
    command_stream_busy  = 1'b0;
    command_stream_count = 0;
  end

  initial begin : command_stream
    forever begin
      wait (command_stream_on);
      command_stream_busy = 1'b1;
      while (command_stream_on) begin
        run_command(CMD_PAGE, 16'h1B00 + 16'(random_below(4)), {random_word(), 16'h0000});
        command_stream_count++;
      end
      command_stream_busy = 1'b0;
    end
  end

  // Initial reset, both domains, then the checks start
  task automatic initial_reset();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    repeat (6) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (18) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axi_rst_n  <= 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

`include "oeiras_iommu_tests.svh"
`include "oeiras_iommu_sweeps.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each test runs in a process of its own, which keeps the simulator's
  // generated functions small enough to compile in reasonable time
  int test_started;
  bit test_finished;

  initial begin
    test_started  = 0;
    test_finished = 1'b0;
  end

  initial begin : workload_run
    wait (test_started == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin : mixed_run
    wait (test_started == 2);
    test_mixed();
    test_finished = 1'b1;
  end

  initial begin : invalidate_run
    wait (test_started == 3);
    test_invalidate();
    test_finished = 1'b1;
  end

  initial begin : containment_run
    wait (test_started == 4);
    test_containment();
    test_finished = 1'b1;
  end

  initial begin : registers_run
    wait (test_started == 5);
    test_registers();
    test_finished = 1'b1;
  end

  initial begin : resets_run
    wait (test_started == 6);
    test_resets();
    test_finished = 1'b1;
  end

  initial begin : review_run
    wait (test_started == 7);
    test_review();
    test_finished = 1'b1;
  end

  initial begin : counterexample_run
    wait (test_started == 8);
    test_counterexamples();
    test_finished = 1'b1;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    watchdog_cycles = 400000;
    case_name       = "start";
    $display("test %s seed %0d", test_name, seed);

    initial_reset();
    case (test_name)
      "workload":    test_started = 1;
      "mixed":       test_started = 2;
      "invalidate":  test_started = 3;
      "containment": test_started = 4;
      "registers":   test_started = 5;
      "resets":      test_started = 6;
      "review":      test_started = 7;
      "counterexamples": test_started = 8;
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_started > 0) begin
      wait (test_finished);
    end

    wait_cycles(20);
    $display("test %s: %0d requests (%0d OK, %0d FAULT, %0d POISONED), %0d fabric reads, %0d cycles",
             test_name, next_request, status_count[0], status_count[1], status_count[2],
             fabric_request_total, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    wait (cycle > 0);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: test still running after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
