// ============================================================================
// walk_slot.sv : state and registers of one page-table walk
// ============================================================================

module walk_slot
  import oeiras_pkg::*;
#(
  parameter int SLOT = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Start
  input  logic                 allocate,
  input  miss_t                miss,
  input  logic                 restart,
  output logic                 idle,
  output logic                 restart_ready,

  // Invalidation
  input  logic                 mark_stale,
  output logic                 stale,
  output logic                 restarted,

  // Requests and grants
  output logic                 want_lookup,
  input  logic                 grant_lookup,
  output logic                 want_cache_fill,
  input  logic                 grant_cache_fill,
  output logic                 want_address,
  input  logic                 grant_address,
  output logic                 want_fetch,
  input  logic                 grant_fetch,
  output logic                 want_offer,
  input  logic                 grant_offer,

  // Lookup result
  input  logic                 lookup_valid,
  input  logic [SLOT_ID_W-1:0] lookup_slot,
  input  logic [5:0]           lookup_bad,
  input  logic [2:0]           lookup_level,
  input  logic [PPN_W-1:0]     lookup_ppn,
  input  logic                 lookup_read,
  input  logic                 lookup_write,

  // Walk-cache fill results
  input  logic                 cache_fill_valid [3],
  input  logic [SLOT_ID_W-1:0] cache_fill_slot  [3],

  // Address result
  input  logic                 address_valid,
  input  logic [SLOT_ID_W-1:0] address_slot,
  input  logic [PA_W-1:0]      address_sum,
  input  logic                 address_mismatch,

  // Fabric response
  input  logic                 fetch_valid,
  input  logic [SLOT_ID_W-1:0] fetch_slot,
  input  logic [63:0]          fetch_data,
  input  logic                 fetch_poison,

  // Fill outcome
  input  logic                 done_valid [BANKS],
  input  fill_done_t           done       [BANKS],

  // Errors waiting for the log
  output logic [7:0]           errors,
  input  logic [7:0]           errors_taken,

  // Walk state
  output miss_t                request,
  output logic [2:0]           level,
  output logic [PA_W-1:0]      address,
  output logic                 read,
  output logic                 write,
  output logic [ATTR_W-1:0]    attr,
  output logic [1:0]           status,
  output logic                 quarantine,
  output logic                 install
);

  localparam logic [SLOT_ID_W-1:0] SLOT_ID = SLOT_ID_W'(SLOT);

  // Error bits: residue, fabric poison, then two ways of each cache
  localparam int ERROR_RESIDUE = 0;
  localparam int ERROR_FABRIC  = 1;
  localparam int ERROR_CACHE   = 2;

  typedef enum logic [3:0] {
    IDLE,
    PROBE,
    PROBE_WAIT,
    ADDRESS,
    ADDRESS_WAIT,
    FETCH,
    FETCH_WAIT,
    CACHE_FILL,
    DONE,
    BANK_WAIT,
    RESTART
  } state_t;

  state_t state;

  // ==========================================================================
  // Events for this slot
  // ==========================================================================
  logic       lookup_here;
  logic       address_here;
  logic       fetch_here;
  logic       done_here;
  logic       answered;
  logic [2:0] cache_fill_here;
  logic [7:0] errors_found;

  assign lookup_here  = lookup_valid && (lookup_slot == SLOT_ID);
  assign address_here = address_valid && (address_slot == SLOT_ID);
  assign fetch_here   = fetch_valid && (fetch_slot == SLOT_ID);

  always_comb begin
    done_here = 1'b0;
    answered  = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (done_valid[bank] && (done[bank].slot == SLOT_ID)) begin
        done_here = 1'b1;
        answered  = done[bank].answered;
      end
    end
  end

  always_comb begin
    for (int cache = 0; cache < 3; cache++) begin
      cache_fill_here[cache] = cache_fill_valid[cache] && (cache_fill_slot[cache] == SLOT_ID);
    end
  end

  always_comb begin
    errors_found = '0;
    if (lookup_here) begin
      errors_found[ERROR_CACHE +: 6] = lookup_bad;
    end
    errors_found[ERROR_RESIDUE] = address_here && (state == ADDRESS_WAIT) && address_mismatch;
    errors_found[ERROR_FABRIC]  = fetch_here && (state == FETCH_WAIT) && fetch_poison && !stale;
  end

  // ==========================================================================
  // Walk state machine
  // ==========================================================================
  state_t            state_next;
  logic              load;
  logic [2:0]        level_next;
  logic [PA_W-1:0]   address_next;
  logic              read_next;
  logic              write_next;
  logic [ATTR_W-1:0] attr_next;
  logic [1:0]        status_next;
  logic              quarantine_next;
  logic              install_next;
  logic [2:0]        fills_pending;
  logic              entry_present;
  logic              entry_read;
  logic              entry_write;

  assign entry_present = fetch_data[PTE_PRESENT];
  assign entry_read    = fetch_data[PTE_READ];
  assign entry_write   = fetch_data[PTE_WRITE];

  always_comb begin
    state_next      = state;
    load            = 1'b0;
    level_next      = level;
    address_next    = address;
    read_next       = read;
    write_next      = write;
    attr_next       = attr;
    status_next     = status;
    quarantine_next = quarantine;
    install_next    = install;

    case (state)
      IDLE: begin
        if (allocate) begin
          state_next = PROBE;
        end
      end

      PROBE: begin
        if (stale) begin
          state_next = RESTART;
        end else if (grant_lookup) begin
          state_next = PROBE_WAIT;
        end
      end

      PROBE_WAIT: begin
        if (lookup_here) begin
          load = 1'b1;
          if (stale) begin
            state_next = RESTART;
          end else if (lookup_bad != '0) begin
            state_next      = DONE;
            status_next     = STATUS_POISONED;
            install_next    = 1'b0;
          end else begin
            state_next   = ADDRESS;
            level_next   = lookup_level;
            address_next = {lookup_ppn, 12'b0};
            read_next    = lookup_read;
            write_next   = lookup_write;
          end
        end
      end

      CACHE_FILL: begin
        if (stale) begin
          state_next = RESTART;
        end else if (grant_cache_fill) begin
          load       = 1'b1;
          state_next = ADDRESS;
          level_next = level + 3'd1;
        end
      end

      ADDRESS: begin
        if (stale) begin
          state_next = RESTART;
        end else if (grant_address) begin
          state_next = ADDRESS_WAIT;
        end
      end

      ADDRESS_WAIT: begin
        if (address_here) begin
          load = 1'b1;
          if (stale) begin
            state_next = RESTART;
          end else if (address_mismatch) begin
            state_next      = DONE;
            status_next     = STATUS_POISONED;
            quarantine_next = 1'b1;
            install_next    = 1'b1;
          end else begin
            state_next   = FETCH;
            address_next = address_sum;
          end
        end
      end

      FETCH: begin
        if (stale) begin
          state_next = RESTART;
        end else if (grant_fetch) begin
          state_next = FETCH_WAIT;
        end
      end

      FETCH_WAIT: begin
        if (fetch_here) begin
          load = 1'b1;
          if (stale) begin
            state_next = RESTART;
          end else if (fetch_poison) begin
            state_next      = DONE;
            status_next     = STATUS_POISONED;
            quarantine_next = 1'b1;
            install_next    = 1'b1;
          end else if (!entry_present) begin
            state_next   = DONE;
            status_next  = STATUS_FAULT;
            install_next = 1'b0;
          end else begin
            address_next = {fetch_data[PTE_PPN_LO +: PPN_W], 12'b0};
            if (level != 3'd0) begin
              read_next  = read && entry_read;
              write_next = write && entry_write;
            end
            if (level == 3'd4) begin
              state_next   = DONE;
              attr_next    = fetch_data[PTE_ATTR_LO +: ATTR_W];
              install_next = 1'b1;
            end else if (level == 3'd3) begin
              state_next = ADDRESS;
              level_next = 3'd4;
            end else begin
              state_next = CACHE_FILL;
            end
          end
        end
      end

      DONE: begin
        if (stale) begin
          state_next = RESTART;
        end else if (grant_offer) begin
          state_next = BANK_WAIT;
        end
      end

      BANK_WAIT: begin
        if (done_here) begin
          state_next = answered ? IDLE : RESTART;
        end
      end

      default: begin
        if (restart) begin
          state_next = PROBE;
        end
      end
    endcase

    // Every walk starts from the context lookup with full permissions
    if (allocate || restart) begin
      load            = 1'b1;
      level_next      = 3'd0;
      read_next       = 1'b1;
      write_next      = 1'b1;
      attr_next       = '0;
      status_next     = STATUS_OK;
      quarantine_next = 1'b0;
      install_next    = 1'b0;
    end
  end

  // ==========================================================================
  // Control flops
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      stale         <= 1'b0;
      restarted     <= 1'b0;
      fills_pending <= '0;
      errors        <= '0;
    end else begin
      state <= state_next;

      if (mark_stale && (state != IDLE || allocate)) begin
        stale <= 1'b1;
      end else if (restart || state_next == IDLE) begin
        stale <= 1'b0;
      end

      if (state_next == IDLE) begin
        restarted <= 1'b0;
      end else if (restart) begin
        restarted <= 1'b1;
      end

      for (int cache = 0; cache < 3; cache++) begin
        if (grant_cache_fill && (level == 3'(cache))) begin
          fills_pending[cache] <= 1'b1;
        end else if (cache_fill_here[cache]) begin
          fills_pending[cache] <= 1'b0;
        end
      end

      errors <= (errors & ~errors_taken) | errors_found;
    end
  end

  // ==========================================================================
  // Walk registers
  // ==========================================================================
  logic request_clk;
  logic walk_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (allocate || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= miss;
  end

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    level      <= level_next;
    address    <= address_next;
    read       <= read_next;
    write      <= write_next;
    attr       <= attr_next;
    status     <= status_next;
    quarantine <= quarantine_next;
    install    <= install_next;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  // A slot with errors still waiting for the log starts nothing new, so its
  // error bits are never overwritten and its request fields stay valid for
  // the log until every bit has been taken.
  logic errors_clear;

  assign errors_clear    = (errors == '0);
  assign idle            = (state == IDLE);
  assign restart_ready   = (state == RESTART) && (fills_pending == '0);
  assign want_lookup     = (state == PROBE) && !stale && errors_clear;
  assign want_cache_fill = (state == CACHE_FILL) && !stale && errors_clear;
  assign want_address    = (state == ADDRESS) && !stale && errors_clear;
  assign want_fetch      = (state == FETCH) && !stale;
  assign want_offer      = (state == DONE) && !stale && errors_clear && (fills_pending == '0);

endmodule
