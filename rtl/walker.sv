// ============================================================================
// walker.sv : page-table walker with context and walk caches
// ============================================================================

module walker
  import oeiras_pkg::*;
#(
  parameter int WALKERS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [PA_W-1:0]      ctx_base,

  // Misses from the banks
  input  logic                 miss_valid      [BANKS],
  input  miss_t                miss            [BANKS],

  // Fills to the banks
  output logic                 fill_valid      [BANKS],
  input  logic                 fill_ready      [BANKS],
  output fill_t                fill            [BANKS],
  input  logic                 fill_done_valid [BANKS],
  input  fill_done_t           fill_done       [BANKS],
  output logic [WALKERS-1:0]   slot_stale,

  // Invalidation
  input  logic                 mark_stale,
  input  logic                 hold,
  input  logic                 clear_start,
  input  inval_t               clear_scope,
  output logic                 clear_done,
  output logic                 restart_pending,

  // Fabric
  output logic                 fab_req_valid,
  input  logic                 fab_req_ready,
  output logic [PA_W-1:0]      fab_req_addr,
  output logic [SLOT_ID_W-1:0] fab_req_id,
  input  logic                 fab_rsp_valid,
  output logic                 fab_rsp_ready,
  input  logic [63:0]          fab_rsp_data,
  input  logic                 fab_rsp_poison,
  input  logic [SLOT_ID_W-1:0] fab_rsp_id,

  // Error injection: context, level 1, level 2, residue
  input  logic [7:0]           inject_mask,
  input  logic [3:0]           inject_arm,
  output logic [3:0]           inject_taken,

  // Errors and statistics
  output logic                 error_valid,
  output error_t               error,
  output logic                 corrected,
  output logic                 stat_walk
);

  localparam int CACHES       = 3;
  localparam int ERROR_BITS   = 8;
  localparam int DRAIN_W      = $clog2(FAB_DRAIN + 1);
  localparam int ARM_RESIDUE  = 3;

  // ==========================================================================
  // Arbitration helpers
  // ==========================================================================
  // Round robin: the lowest request above the last grant, else the lowest.
  function automatic logic [WALKERS-1:0] lowest(logic [WALKERS-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [WALKERS-1:0] pick(logic [WALKERS-1:0] request,
                                              logic [WALKERS-1:0] last);
    logic [WALKERS-1:0] above;
    above = ~((last - 1'b1) | last);
    if ((request & above) != '0) begin
      return lowest(request & above);
    end
    return lowest(request);
  endfunction

  function automatic logic [SLOT_ID_W-1:0] slot_index(logic [WALKERS-1:0] onehot);
    logic [SLOT_ID_W-1:0] index;
    index = '0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (onehot[slot]) begin
        index = index | SLOT_ID_W'(slot);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Fabric drain after reset
  // ==========================================================================
  // Reads issued before a core reset may still be answered. No read is
  // issued and every response is dropped for FAB_DRAIN cycles from the
  // first cycle in which fab_rsp_ready is high.
  logic [DRAIN_W-1:0] drain_count;
  logic               draining;

  assign draining = (drain_count != DRAIN_W'(FAB_DRAIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_ready <= 1'b0;
      drain_count   <= '0;
    end else begin
      fab_rsp_ready <= 1'b1;
      if (draining && fab_rsp_ready) begin
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Miss queue
  // ==========================================================================
  logic  queue_valid;
  miss_t queue_head;
  logic  queue_pop;

  miss_queue u_miss_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (miss_valid),
    .push       (miss),
    .head_valid (queue_valid),
    .head       (queue_head),
    .pop        (queue_pop)
  );

  // ==========================================================================
  // Walk slots
  // ==========================================================================
  logic [WALKERS-1:0]   slot_idle;
  logic [WALKERS-1:0]   slot_restart_ready;
  logic [WALKERS-1:0]   slot_restarted;
  logic [WALKERS-1:0]   want_lookup;
  logic [WALKERS-1:0]   want_cache_fill;
  logic [WALKERS-1:0]   want_address;
  logic [WALKERS-1:0]   want_fetch;
  logic [WALKERS-1:0]   want_offer;
  logic [WALKERS-1:0]   allocate_grant;
  logic [WALKERS-1:0]   restart_grant;
  logic [WALKERS-1:0]   lookup_grant;
  logic [WALKERS-1:0]   cache_fill_grant;
  logic [WALKERS-1:0]   address_grant;
  logic [WALKERS-1:0]   fetch_grant;
  logic [WALKERS-1:0]   offer_grant;
  logic [WALKERS-1:0]   error_grant;
  logic [ERROR_BITS-1:0] slot_errors  [WALKERS];
  logic [ERROR_BITS-1:0] errors_taken [WALKERS];
  miss_t                slot_request  [WALKERS];
  logic [2:0]           slot_level    [WALKERS];
  logic [PA_W-1:0]      slot_address  [WALKERS];
  logic                 slot_read     [WALKERS];
  logic                 slot_write    [WALKERS];
  logic [ATTR_W-1:0]    slot_attr     [WALKERS];
  logic [1:0]           slot_status   [WALKERS];
  logic                 slot_quarantine [WALKERS];
  logic                 slot_install  [WALKERS];

  // Results broadcast to every slot
  logic                 lookup_valid;
  logic [SLOT_ID_W-1:0] lookup_slot;
  logic [5:0]           lookup_bad;
  logic [2:0]           lookup_level;
  logic [PPN_W-1:0]     lookup_ppn;
  logic                 lookup_read;
  logic                 lookup_write;
  logic                 cache_fill_valid [CACHES];
  logic [SLOT_ID_W-1:0] cache_fill_slot  [CACHES];
  logic                 address_valid;
  logic [SLOT_ID_W-1:0] address_slot;
  logic [PA_W-1:0]      address_sum;
  logic                 address_mismatch;
  logic                 fetch_valid;
  logic [SLOT_ID_W-1:0] fetch_slot;
  logic [63:0]          fetch_data;
  logic                 fetch_poison;

  for (genvar slot = 0; slot < WALKERS; slot++) begin : g_slot
    walk_slot #(
      .SLOT (slot)
    ) u_slot (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .allocate         (allocate_grant[slot]),
      .miss             (queue_head),
      .restart          (restart_grant[slot]),
      .idle             (slot_idle[slot]),
      .restart_ready    (slot_restart_ready[slot]),
      .mark_stale       (mark_stale),
      .stale            (slot_stale[slot]),
      .restarted        (slot_restarted[slot]),
      .want_lookup      (want_lookup[slot]),
      .grant_lookup     (lookup_grant[slot]),
      .want_cache_fill  (want_cache_fill[slot]),
      .grant_cache_fill (cache_fill_grant[slot]),
      .want_address     (want_address[slot]),
      .grant_address    (address_grant[slot]),
      .want_fetch       (want_fetch[slot]),
      .grant_fetch      (fetch_grant[slot]),
      .want_offer       (want_offer[slot]),
      .grant_offer      (offer_grant[slot]),
      .lookup_valid     (lookup_valid),
      .lookup_slot      (lookup_slot),
      .lookup_bad       (lookup_bad),
      .lookup_level     (lookup_level),
      .lookup_ppn       (lookup_ppn),
      .lookup_read      (lookup_read),
      .lookup_write     (lookup_write),
      .cache_fill_valid (cache_fill_valid),
      .cache_fill_slot  (cache_fill_slot),
      .address_valid    (address_valid),
      .address_slot     (address_slot),
      .address_sum      (address_sum),
      .address_mismatch (address_mismatch),
      .fetch_valid      (fetch_valid),
      .fetch_slot       (fetch_slot),
      .fetch_data       (fetch_data),
      .fetch_poison     (fetch_poison),
      .done_valid       (fill_done_valid),
      .done             (fill_done),
      .errors           (slot_errors[slot]),
      .errors_taken     (errors_taken[slot]),
      .request          (slot_request[slot]),
      .level            (slot_level[slot]),
      .address          (slot_address[slot]),
      .read             (slot_read[slot]),
      .write            (slot_write[slot]),
      .attr             (slot_attr[slot]),
      .status           (slot_status[slot]),
      .quarantine       (slot_quarantine[slot]),
      .install          (slot_install[slot])
    );
  end

  assign restart_pending = |slot_restarted;

  // ==========================================================================
  // Walk start
  // ==========================================================================
  // One walk starts per cycle, restarts first, so WALK_COUNT sees each one.
  // Nothing starts while a command holds the walker.
  always_comb begin
    restart_grant  = '0;
    allocate_grant = '0;
    if (!hold) begin
      restart_grant = lowest(slot_restart_ready);
      if ((restart_grant == '0) && queue_valid) begin
        allocate_grant = lowest(slot_idle);
      end
    end
  end

  assign queue_pop = (allocate_grant != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_walk <= 1'b0;
    end else begin
      stat_walk <= (restart_grant != '0) || (allocate_grant != '0);
    end
  end

  // ==========================================================================
  // Walk-cache operations
  // ==========================================================================
  // One operation per cycle: a fill to one cache, or a lookup of all three
  // caches together so that their results return in one cycle. A slot with
  // an error for the log takes the same slot read port first, which costs
  // an operation cycle only when an error is reported. The grant is
  // registered, and the slot fields are read through it in the next cycle,
  // when they are still unchanged.
  logic [CACHES-1:0]     cache_busy;
  logic [3:0]            level_busy;
  logic [WALKERS-1:0]    fill_eligible;
  logic [WALKERS-1:0]    lookup_eligible;
  logic [WALKERS-1:0]    error_request;
  logic [WALKERS-1:0]    error_last;
  logic                  reporting;
  logic [WALKERS-1:0]    fill_last;
  logic [WALKERS-1:0]    lookup_last;
  logic [1:0]            fill_cache;
  logic [ERROR_BITS-1:0] error_bits;
  logic [ERROR_BITS-1:0] error_bit;

  // Issue register
  logic [WALKERS-1:0]    op_grant;
  logic                  op_lookup;
  logic                  op_fill;
  logic                  op_error;
  logic [1:0]            op_cache;
  logic [ERROR_BITS-1:0] op_error_bit;

  // Slot read port
  logic [CACHES-1:0]     op_valid;
  logic [SLOT_ID_W-1:0]  op_slot;
  logic [RID_W-1:0]      op_rid;
  logic [VPN_W-1:0]      op_vpn;
  logic [PPN_W-1:0]      op_ppn;
  logic                  op_read;
  logic                  op_write;

  // A fill waits for its own cache, counting a fill still in the issue
  // register. Level 3 names no cache.
  always_comb begin
    level_busy = {1'b1, cache_busy};
    if (op_fill) begin
      level_busy[op_cache] = 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < WALKERS; slot++) begin
      fill_eligible[slot] = want_cache_fill[slot] && !hold
                         && !level_busy[slot_level[slot][1:0]];
      error_request[slot] = (slot_errors[slot] != '0);
    end
    lookup_eligible = (hold || (level_busy[2:0] != '0) || (fill_eligible != '0)) ? '0 : want_lookup;
  end

  assign error_grant      = reporting ? pick(error_request, error_last) : '0;
  assign cache_fill_grant = reporting ? '0 : pick(fill_eligible, fill_last);
  assign lookup_grant     = reporting ? '0 : pick(lookup_eligible, lookup_last);

  always_comb begin
    fill_cache = '0;
    error_bits = '0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (cache_fill_grant[slot]) begin
        fill_cache = fill_cache | slot_level[slot][1:0];
      end
      if (error_grant[slot]) begin
        error_bits = error_bits | slot_errors[slot];
      end
    end
    error_bit = error_bits & (~error_bits + 1'b1);
    for (int slot = 0; slot < WALKERS; slot++) begin
      errors_taken[slot] = error_grant[slot] ? error_bit : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reporting   <= 1'b0;
      fill_last   <= '0;
      lookup_last <= '0;
      error_last  <= '0;
      op_grant    <= '0;
      op_lookup   <= 1'b0;
      op_fill     <= 1'b0;
      op_error    <= 1'b0;
    end else begin
      reporting <= (error_request != '0);
      op_grant  <= error_grant | cache_fill_grant | lookup_grant;
      op_lookup <= (lookup_grant != '0);
      op_fill   <= (cache_fill_grant != '0);
      op_error  <= (error_grant != '0);
      if (cache_fill_grant != '0) begin
        fill_last <= cache_fill_grant;
      end
      if (lookup_grant != '0) begin
        lookup_last <= lookup_grant;
      end
      if (error_grant != '0) begin
        error_last <= error_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_cache     <= fill_cache;
    op_error_bit <= error_bit;
  end

  always_comb begin
    op_rid   = '0;
    op_vpn   = '0;
    op_ppn   = '0;
    op_read  = 1'b0;
    op_write = 1'b0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (op_grant[slot]) begin
        op_rid   = op_rid   | slot_request[slot].request.rid;
        op_vpn   = op_vpn   | slot_request[slot].request.vpn;
        op_ppn   = op_ppn   | slot_address[slot][PA_W-1:12];
        op_read  = op_read  | slot_read[slot];
        op_write = op_write | slot_write[slot];
      end
    end
    for (int cache = 0; cache < CACHES; cache++) begin
      op_valid[cache] = op_lookup || (op_fill && (op_cache == 2'(cache)));
    end
  end

  assign op_slot = slot_index(op_grant);

  // ==========================================================================
  // Context cache and walk caches
  // ==========================================================================
  localparam int INDEX_BITS [CACHES] = '{0, 9, 18};

  logic                 result_valid [CACHES];
  logic                 result_fill  [CACHES];
  logic [SLOT_ID_W-1:0] result_slot  [CACHES];
  logic                 result_hit   [CACHES];
  logic [PPN_W-1:0]     result_ppn   [CACHES];
  logic                 result_read  [CACHES];
  logic                 result_write [CACHES];
  logic [1:0]           result_bad   [CACHES];
  logic [CACHES-1:0]    cache_corrected;
  logic [CACHES-1:0]    cache_clear_done;
  logic [5:0]           key_set      [CACHES];

  for (genvar cache = 0; cache < CACHES; cache++) begin : g_cache
    walk_cache #(
      .WALKERS (WALKERS),
      .INDEX_W (INDEX_BITS[cache])
    ) u_cache (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .op_valid     (op_valid[cache]),
      .op_fill      (op_fill),
      .op_slot      (op_slot),
      .op_rid       (op_rid),
      .op_vpn       (op_vpn),
      .op_ppn       (op_ppn),
      .op_read      (op_read),
      .op_write     (op_write),
      .busy         (cache_busy[cache]),
      .result_valid (result_valid[cache]),
      .result_fill  (result_fill[cache]),
      .result_slot  (result_slot[cache]),
      .result_hit   (result_hit[cache]),
      .result_ppn   (result_ppn[cache]),
      .result_read  (result_read[cache]),
      .result_write (result_write[cache]),
      .result_bad   (result_bad[cache]),
      .corrected    (cache_corrected[cache]),
      .key_rid_low  (op_rid[5:0]),
      .key_vpn      (op_vpn),
      .key_set      (key_set[cache]),
      .slot_stale   (slot_stale),
      .clear_start  (clear_start),
      .clear_scope  (clear_scope),
      .clear_done   (cache_clear_done[cache]),
      .inject_mask  (inject_mask),
      .inject_arm   (inject_arm[cache]),
      .inject_taken (inject_taken[cache])
    );

    assign cache_fill_valid[cache] = result_valid[cache] && result_fill[cache];
    assign cache_fill_slot[cache]  = result_slot[cache];
  end

  // Lookup summary: the deepest level that hits names the next table
  assign lookup_valid = result_valid[0] && !result_fill[0];
  assign lookup_slot  = result_slot[0];
  assign lookup_bad   = {result_bad[2], result_bad[1], result_bad[0]};

  always_comb begin
    lookup_level = 3'd0;
    lookup_ppn   = result_ppn[0];
    lookup_read  = 1'b1;
    lookup_write = 1'b1;
    if (result_hit[2]) begin
      lookup_level = 3'd3;
      lookup_ppn   = result_ppn[2];
      lookup_read  = result_read[2];
      lookup_write = result_write[2];
    end else if (result_hit[1]) begin
      lookup_level = 3'd2;
      lookup_ppn   = result_ppn[1];
      lookup_read  = result_read[1];
      lookup_write = result_write[1];
    end else if (result_hit[0]) begin
      lookup_level = 3'd1;
    end
  end

  // Clear completes when all three caches have finished
  logic [CACHES-1:0] clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if ((clear_seen | cache_clear_done) == '1) begin
        clear_seen <= '0;
        clear_done <= 1'b1;
      end else begin
        clear_seen <= clear_seen | cache_clear_done;
      end
    end
  end

  // ==========================================================================
  // Entry address adder
  // ==========================================================================
  // The context entry sits at CTX_BASE + rid * 8, a table entry at its table
  // base + index * 8. The operands are registered before the adder stages.
  logic [WALKERS-1:0]   address_last;
  logic                 adder_valid;
  logic [SLOT_ID_W-1:0] adder_slot;
  logic [PA_W-1:0]      adder_a;
  logic [PA_W-1:0]      adder_b;
  logic                 adder_force;
  logic [SLOT_ID_W-1:0] adder_slot_first;
  logic [SLOT_ID_W-1:0] adder_slot_second;
  logic                 residue_used;
  logic                 residue_arm;
  logic [PA_W-1:0]      next_a;
  logic [PA_W-1:0]      next_b;
  logic                 adder_clk;

  assign address_grant = pick(want_address, address_last);
  assign residue_arm   = inject_arm[ARM_RESIDUE] && !residue_used;

  assign inject_taken[ARM_RESIDUE] = (address_grant != '0) && residue_arm;

  always_comb begin
    next_a = '0;
    next_b = '0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (address_grant[slot]) begin
        case (slot_level[slot])
          3'd0: begin
            next_a = next_a | ctx_base;
            next_b = next_b | PA_W'({slot_request[slot].request.rid, 3'b000});
          end
          3'd1: begin
            next_a = next_a | slot_address[slot];
            next_b = next_b | PA_W'({slot_request[slot].request.vpn[35:27], 3'b000});
          end
          3'd2: begin
            next_a = next_a | slot_address[slot];
            next_b = next_b | PA_W'({slot_request[slot].request.vpn[26:18], 3'b000});
          end
          3'd3: begin
            next_a = next_a | slot_address[slot];
            next_b = next_b | PA_W'({slot_request[slot].request.vpn[17:9], 3'b000});
          end
          default: begin
            next_a = next_a | slot_address[slot];
            next_b = next_b | PA_W'({slot_request[slot].request.vpn[8:0], 3'b000});
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_last      <= '0;
      adder_valid       <= 1'b0;
      residue_used      <= 1'b0;
    end else begin
      adder_valid <= (address_grant != '0);
      if (address_grant != '0) begin
        address_last <= address_grant;
      end
      if (inject_taken[ARM_RESIDUE]) begin
        residue_used <= 1'b1;
      end else if (!inject_arm[ARM_RESIDUE]) begin
        residue_used <= 1'b0;
      end
    end
  end

  clock_gate u_adder_gate (
    .clk         (clk),
    .enable      ((address_grant != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (adder_clk)
  );

  always_ff @(posedge adder_clk) begin
    adder_slot  <= slot_index(address_grant);
    adder_a     <= next_a;
    adder_b     <= next_b;
    adder_force <= residue_arm;
  end

  always_ff @(posedge clk) begin
    adder_slot_first  <= adder_slot;
    adder_slot_second <= adder_slot_first;
  end

  residue_adder u_adder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (adder_valid),
    .a              (adder_a),
    .b              (adder_b),
    .force_mismatch (adder_force),
    .out_valid      (address_valid),
    .sum            (address_sum),
    .mismatch       (address_mismatch)
  );

  assign address_slot = adder_slot_second;

  // ==========================================================================
  // Fabric reads
  // ==========================================================================
  // Two registers in series feed the port, so a grant depends only on the
  // second one being empty and never waits on fab_req_ready, which arrives
  // late from the mesh stop. The first register drives the port directly.
  logic [WALKERS-1:0]   fetch_last;
  logic [PA_W-1:0]      fetch_address;
  logic [SLOT_ID_W-1:0] fetch_id;
  logic                 fetch_new;
  logic                 fetch_pop;
  logic                 spare_valid;
  logic [PA_W-1:0]      spare_addr;
  logic [SLOT_ID_W-1:0] spare_id;

  assign fetch_grant = (draining || spare_valid) ? '0 : pick(want_fetch, fetch_last);
  assign fetch_new   = (fetch_grant != '0);
  assign fetch_pop   = fab_req_valid && fab_req_ready;
  assign fetch_id    = slot_index(fetch_grant);

  always_comb begin
    fetch_address = '0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (fetch_grant[slot]) begin
        fetch_address = fetch_address | slot_address[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
      spare_valid   <= 1'b0;
      fetch_last    <= '0;
    end else begin
      if (fetch_new) begin
        fetch_last <= fetch_grant;
      end
      if (!fab_req_valid || fetch_pop) begin
        fab_req_valid <= spare_valid || fetch_new;
        spare_valid   <= spare_valid && fetch_new;
      end else if (fetch_new) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fab_req_valid || fetch_pop) begin
      if (spare_valid) begin
        fab_req_addr <= spare_addr;
        fab_req_id   <= spare_id;
      end else if (fetch_new) begin
        fab_req_addr <= fetch_address;
        fab_req_id   <= fetch_id;
      end
    end
  end

  // The second register is loaded with every grant. Its copy is used only
  // when the first register was busy.
  always_ff @(posedge clk) begin
    if (fetch_new) begin
      spare_addr <= fetch_address;
      spare_id   <= fetch_id;
    end
  end

  // Responses are registered at the port and then routed by id
  logic response_accept;
  logic response_clk;

  assign response_accept = fab_rsp_valid && fab_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= response_accept && !draining;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    fetch_slot   <= fab_rsp_id;
    fetch_data   <= fab_rsp_data;
    fetch_poison <= fab_rsp_poison;
  end

  // ==========================================================================
  // Fills to the banks
  // ==========================================================================
  // A result goes to the bank that owns its page, IOVA[12]. The grant is
  // registered and the result is read through it in the next cycle into the
  // bank's output register. A bank takes a new result only once its register
  // is empty, which keeps fill_ready out of the arbitration. Fills are one
  // per walk, so the idle cycle after each handshake costs nothing.
  logic [WALKERS-1:0] offer_eligible;
  logic [WALKERS-1:0] offer_last;
  logic [WALKERS-1:0] offer_selected;
  logic               offer_pending;
  logic               offer_bank;
  logic               offer_to_bank;
  logic               bank_open [BANKS];
  fill_t              offer_fill;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_open
    assign bank_open[bank] = !fill_valid[bank] && !(offer_pending && (offer_to_bank == 1'(bank)));
  end

  always_comb begin
    offer_bank = 1'b0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      offer_eligible[slot] = want_offer[slot]
                          && bank_open[slot_request[slot].request.vpn[0]];
    end
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (offer_grant[slot]) begin
        offer_bank = offer_bank | slot_request[slot].request.vpn[0];
      end
    end
  end

  assign offer_grant = pick(offer_eligible, offer_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_last     <= '0;
      offer_selected <= '0;
      offer_pending  <= 1'b0;
      offer_to_bank  <= 1'b0;
    end else begin
      offer_selected <= offer_grant;
      offer_pending  <= (offer_grant != '0);
      offer_to_bank  <= offer_bank;
      if (offer_grant != '0) begin
        offer_last <= offer_grant;
      end
    end
  end

  always_comb begin
    offer_fill = '0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (offer_selected[slot]) begin
        offer_fill.slot       = offer_fill.slot       | SLOT_ID_W'(slot);
        offer_fill.port       = offer_fill.port       | slot_request[slot].port;
        offer_fill.request    = offer_fill.request    | slot_request[slot].request;
        offer_fill.status     = offer_fill.status     | slot_status[slot];
        offer_fill.quarantine = offer_fill.quarantine | slot_quarantine[slot];
        offer_fill.install    = offer_fill.install    | slot_install[slot];
        offer_fill.ppn        = offer_fill.ppn        | slot_address[slot][PA_W-1:12];
        offer_fill.read       = offer_fill.read       | slot_read[slot];
        offer_fill.write      = offer_fill.write      | slot_write[slot];
        offer_fill.attr       = offer_fill.attr       | slot_attr[slot];
      end
    end
    // Only an OK result carries a translation
    if (offer_fill.status != STATUS_OK) begin
      offer_fill.ppn   = '0;
      offer_fill.read  = 1'b0;
      offer_fill.write = 1'b0;
      offer_fill.attr  = '0;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic load;

    assign load = offer_pending && (offer_to_bank == 1'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[bank] <= 1'b0;
      end else if (load) begin
        fill_valid[bank] <= 1'b1;
      end else if (fill_ready[bank]) begin
        fill_valid[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        fill[bank] <= offer_fill;
      end
    end
  end

  // ==========================================================================
  // Error log events
  // ==========================================================================
  // Each slot keeps its own error bits until the log takes them, one per
  // cycle, so several errors found at once are reported one after another.
  // The walk fields come from the slot read port.
  error_t     error_next;
  logic [1:0] error_cache;

  always_comb begin
    error_next      = '0;
    error_next.rid  = op_rid;
    error_next.vpn  = op_vpn;
    error_cache     = '0;
    if (op_error_bit[0]) begin
      error_next.kind   = ERR_RESIDUE;
      error_next.source = SRC_WALKER;
    end else if (op_error_bit[1]) begin
      error_next.kind   = ERR_FABRIC;
      error_next.source = SRC_WALKER;
    end else begin
      for (int cache = 0; cache < CACHES; cache++) begin
        if (op_error_bit[2+2*cache +: 2] != '0) begin
          error_cache = 2'(cache);
        end
      end
      error_next.kind   = ERR_WALK_CACHE;
      error_next.source = SRC_CONTEXT + 3'(error_cache);
      error_next.set    = SET_W'(key_set[error_cache]);
      error_next.way    = WAY_W'(op_error_bit[3] || op_error_bit[5] || op_error_bit[7]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      corrected   <= 1'b0;
    end else begin
      error_valid <= op_error;
      corrected   <= (cache_corrected != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (op_error) begin
      error <= error_next;
    end
  end

endmodule
