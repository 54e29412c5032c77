// ============================================================================
// iotlb_bank.sv : IOTLB bank, four ways of 256 sets
// ============================================================================

module iotlb_bank
  import oeiras_pkg::*;
#(
  parameter int BANK    = 0,
  parameter int WALKERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Lookups from the port intakes
  input  logic               arrival_valid   [PORTS],
  input  request_t           arrival_request [PORTS],
  output logic               credit_return   [PORTS],

  // Responses to the port response units
  output logic               response_valid  [PORTS],
  output response_t          response,

  // Walker
  output logic               miss_valid,
  output miss_t              miss,
  input  logic               fill_valid,
  output logic               fill_ready,
  input  fill_t              fill,
  output logic               fill_done_valid,
  output fill_done_t         fill_done,
  input  logic [WALKERS-1:0] slot_stale,

  // Flush controller
  input  logic               stall,
  input  logic               clear_start,
  input  inval_t             clear_scope,
  output logic               clear_done,
  output logic               idle,

  // Error injection
  input  logic [7:0]         inject_mask,
  input  logic               inject_tag_arm,
  input  logic               inject_data_arm,
  output logic               inject_tag_taken,
  output logic               inject_data_taken,

  // Errors and statistics
  output logic               error_valid,
  output error_t             error,
  output logic               corrected,
  output logic               stat_hit,
  output logic               stat_miss
);

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_PROBE  = 2'd1;
  localparam logic [1:0] OP_SCAN   = 2'd2;

  typedef struct packed {
    logic [1:0]        kind;
    logic [PORT_W-1:0] port;
    request_t          request;
  } operation_t;

  // ==========================================================================
  // Control inputs
  // ==========================================================================
  // Clear and injection controls arrive from across the block and are
  // registered here once before they fan out. The stall goes straight into
  // the registered B0 selects.
  logic       clear_start_q;
  inval_t     clear_scope_q;
  inval_t     clear_scope_next;
  logic [7:0] inject_mask_q;
  logic       inject_tag_arm_q;
  logic       inject_data_arm_q;

  assign clear_scope_next = clear_start ? clear_scope : clear_scope_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start_q     <= 1'b0;
      clear_scope_q     <= '0;
      inject_mask_q     <= '0;
      inject_tag_arm_q  <= 1'b0;
      inject_data_arm_q <= 1'b0;
    end else begin
      clear_start_q     <= clear_start;
      clear_scope_q     <= clear_scope_next;
      inject_mask_q     <= inject_mask;
      inject_tag_arm_q  <= inject_tag_arm;
      inject_data_arm_q <= inject_data_arm;
    end
  end

  // ==========================================================================
  // Arrival queues
  // ==========================================================================
  logic [PORTS-1:0] waiting;
  logic [PORTS-1:0] waiting_next;
  logic [PORTS-1:0] grant;
  request_t         heads     [PORTS];
  logic [SET_W-1:0] head_sets [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_arrival

    iotlb_arrival_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push           (arrival_valid[port]),
      .push_request   (arrival_request[port]),
      .pop            (grant[port]),
      .not_empty      (waiting[port]),
      .not_empty_next (waiting_next[port]),
      .head           (heads[port]),
      .head_set       (head_sets[port]),
      .credit_return  (credit_return[port])
    );
  end

  // Round robin. The ports from the one after the last served upwards are
  // marked in a register, so the pick is the lowest waiting port among them,
  // or else the lowest waiting port of all.
  function automatic logic [PORTS-1:0] rotation_pick(
    input logic [PORTS-1:0] ready,
    input logic [PORTS-1:0] favoured
  );
    logic [PORTS-1:0] preferred;
    logic [PORTS-1:0] preferred_pick;
    logic [PORTS-1:0] any_pick;

    preferred      = ready & favoured;
    preferred_pick = '0;
    any_pick       = '0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (preferred[port]) begin
        preferred_pick       = '0;
        preferred_pick[port] = 1'b1;
      end
      if (ready[port]) begin
        any_pick       = '0;
        any_pick[port] = 1'b1;
      end
    end
    return (|preferred) ? preferred_pick : any_pick;
  endfunction

  logic [PORTS-1:0] priority_ports;
  logic [PORTS-1:0] priority_next;

  always_comb begin
    priority_next = priority_ports;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        priority_next = ~((PORTS'(2) << port) - PORTS'(1));
      end
    end
  end

  // ==========================================================================
  // Fill register
  // ==========================================================================
  fill_t fill_q;
  logic  fill_ready_q;
  logic  fill_busy;
  logic  fill_waiting;
  logic  fill_waiting_next;
  logic  fill_accept;
  logic  fill_finish;
  logic  fill_clk;
  logic  fill_slot_stale;

  assign fill_ready  = fill_ready_q;
  assign fill_accept = fill_valid && fill_ready_q;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_q <= fill;
  end

  always_comb begin
    fill_slot_stale = 1'b0;
    for (int slot = 0; slot < WALKERS; slot++) begin
      if (fill_q.slot == SLOT_ID_W'(slot)) begin
        fill_slot_stale = slot_stale[slot];
      end
    end
  end

  // ==========================================================================
  // Invalidation scan
  // ==========================================================================
  logic             scan_active;
  logic             scan_active_next;
  logic [SET_W-1:0] scan_set;
  logic             scan_rid;
  logic             scan_rid_next;
  logic             scan_last;
  logic [VPN_W-1:0] scan_vpn;
  logic             flash_clear;
  logic             clear_scans;

  assign scan_rid      = (clear_scope_q.kind == INVAL_RID);
  assign scan_rid_next = (clear_scope_next.kind == INVAL_RID);
  assign scan_last     = !scan_rid || (scan_set == '1);
  assign scan_vpn      = scan_rid ? {27'd0, scan_set, 1'(BANK)} : clear_scope_q.vpn;
  assign flash_clear   = clear_start_q && (clear_scope_q.kind == INVAL_ALL);
  assign clear_scans   = (clear_scope_q.kind == INVAL_RID)
                      || ((clear_scope_q.kind == INVAL_PAGE) && (clear_scope_q.vpn[0] == 1'(BANK)));

  // ==========================================================================
  // B0: arbitration and macro launch
  // ==========================================================================
  // A pending write always takes B0. Other work starts only while the error
  // queue is empty, in the order fill probe, scan, lookups.
  //
  // The choice is made one cycle early from the next state of every register
  // that it depends on, and held in address_select, lookup_select and the two
  // read enables. No arbitration logic then lies between a register and the
  // macros, only the select of a registered set index.
  typedef struct packed {
    logic [PORTS-1:0] port;
    logic             scan_page;
    logic             scan_set;
    logic             probe;
  } address_select_t;

  function automatic address_select_t choose_address(
    input logic             write_waiting,
    input logic             fill_ready_to_probe,
    input logic             scanning,
    input logic             scanning_by_rid,
    input logic [PORTS-1:0] pick
  );
    address_select_t select;

    select = '0;
    if (!write_waiting) begin
      if (fill_ready_to_probe) begin
        select.probe = 1'b1;
      end else if (scanning) begin
        select.scan_set  = scanning_by_rid;
        select.scan_page = !scanning_by_rid;
      end else begin
        select.port = pick;
      end
    end
    return select;
  endfunction

  function automatic logic [PORTS-1:0] choose_lookup(
    input logic             write_waiting,
    input logic             stalled,
    input logic             fill_held,
    input logic             scanning,
    input logic [PORTS-1:0] pick
  );
    return (!write_waiting && !stalled && !fill_held && !scanning) ? pick : '0;
  endfunction

  logic                   write_pending;
  logic                   write_fill;
  logic [WAYS-1:0]        write_way;
  logic [SET_W-1:0]       write_set;
  logic                   errors_empty;
  logic                   errors_empty_next;

  address_select_t        address_select;
  logic [PORTS-1:0]       lookup_select;
  logic                   probe_start;
  logic                   probe_drop;
  logic                   scan_start;
  logic                   lookup_start;
  logic                   operation_start;
  logic                   write_drop;
  logic                   write_go;
  operation_t             b0_operation;

  assign probe_start     = errors_empty && address_select.probe;
  assign scan_start      = errors_empty && (address_select.scan_set || address_select.scan_page);
  assign grant           = lookup_select & {PORTS{errors_empty}};
  assign lookup_start    = |grant;
  assign probe_drop      = probe_start && fill_slot_stale;
  assign operation_start = (probe_start && !probe_drop) || scan_start || lookup_start;
  assign write_drop      = write_pending && write_fill && fill_slot_stale;
  assign write_go        = write_pending && !write_drop;

  always_comb begin
    b0_operation = '0;
    if (probe_start) begin
      b0_operation.kind    = OP_PROBE;
      b0_operation.port    = fill_q.port;
      b0_operation.request = fill_q.request;
    end else if (scan_start) begin
      b0_operation.kind        = OP_SCAN;
      b0_operation.request.rid = clear_scope_q.rid;
      b0_operation.request.vpn = scan_vpn;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (grant[port]) begin
          b0_operation.kind    = OP_LOOKUP;
          b0_operation.port    = PORT_W'(port);
          b0_operation.request = heads[port];
        end
      end
    end
  end

  // Macro controls
  logic              read_tags;
  logic              read_data;
  logic [WAYS-1:0]   tag_ce;
  logic [WAYS-1:0]   tag_we;
  logic [WAYS-1:0]   data_ce;
  logic [WAYS-1:0]   data_we;
  logic [SET_W-1:0]  macro_addr;
  logic [63:0]       tag_wdata;
  logic [63:0]       data_wdata;

  // The address ignores the error queue and the slot stale bits. When
  // nothing starts, the enables are low and the address is unused.
  //
  // The write address joins last, through a kept net, because its register
  // sits by the B3 logic under the macros while the arrival queues can be
  // placed far along the band.
  (* keep *) logic [SET_W-1:0] start_addr;

  always_comb begin
    start_addr = (fill_q.request.vpn[SET_W:1] & {SET_W{address_select.probe}})
               | (scan_set                    & {SET_W{address_select.scan_set}})
               | (clear_scope_q.vpn[SET_W:1]  & {SET_W{address_select.scan_page}});
    for (int port = 0; port < PORTS; port++) begin
      start_addr = start_addr | (head_sets[port] & {SET_W{address_select.port[port]}});
    end
  end

  assign macro_addr = write_pending ? write_set : start_addr;

  for (genvar way = 0; way < WAYS; way++) begin : g_enable
    assign tag_ce[way]  = read_tags || (write_go && write_fill && write_way[way]);
    assign tag_we[way]  = write_pending && write_fill && write_way[way];
    assign data_ce[way] = read_data || (write_go && write_way[way]);
    assign data_we[way] = write_pending && write_way[way];
  end

  // Write words, encoded from the fill register, which holds still until
  // its write. A quarantine rewrite stores a constant word.
  tlb_tag_t    fill_tag_word;
  tlb_data_t   fill_data_word;
  tlb_data_t   quarantine_word;
  logic [7:0]  fill_tag_check;
  logic [7:0]  fill_data_check;
  logic [7:0]  quarantine_check;

  assign fill_tag_word.zero            = '0;
  assign fill_tag_word.rid             = fill_q.request.rid;
  assign fill_tag_word.vpn_high        = fill_q.request.vpn[VPN_W-1:9];
  assign fill_data_word.zero           = '0;
  assign fill_data_word.quarantine     = fill_q.quarantine;
  assign fill_data_word.attr           = fill_q.attr;
  assign fill_data_word.write          = fill_q.write;
  assign fill_data_word.read           = fill_q.read;
  assign fill_data_word.ppn            = fill_q.ppn;
  assign quarantine_word.zero          = '0;
  assign quarantine_word.quarantine    = 1'b1;
  assign quarantine_word.attr          = '0;
  assign quarantine_word.write         = 1'b0;
  assign quarantine_word.read          = 1'b0;
  assign quarantine_word.ppn           = '0;

  secded_64_56_encode u_fill_tag_code (
    .data     (fill_tag_word),
    .check    (fill_tag_check)
  );

  secded_64_56_encode u_fill_data_code (
    .data     (fill_data_word),
    .check    (fill_data_check)
  );

  secded_64_56_encode u_quarantine_code (
    .data     (quarantine_word),
    .check    (quarantine_check)
  );

  // Error injection on the next tag or data write
  logic inject_tag_used;
  logic inject_data_used;
  logic inject_tag_live;
  logic inject_data_live;
  logic tag_write_taken;
  logic data_write_taken;

  assign inject_tag_live  = inject_tag_arm_q && !inject_tag_used;
  assign inject_data_live = inject_data_arm_q && !inject_data_used;
  assign tag_write_taken  = write_go && write_fill && inject_tag_live;
  assign data_write_taken = write_go && inject_data_live;
  assign tag_wdata        = {fill_tag_check ^ (inject_mask_q & {8{inject_tag_live}}), fill_tag_word};
  assign data_wdata       = write_fill ? {fill_data_check ^ (inject_mask_q & {8{inject_data_live}}), fill_data_word}
                                       : {quarantine_check ^ (inject_mask_q & {8{inject_data_live}}), quarantine_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_tag_used   <= 1'b0;
      inject_data_used  <= 1'b0;
      inject_tag_taken  <= 1'b0;
      inject_data_taken <= 1'b0;
    end else begin
      if (!inject_tag_arm_q) begin
        inject_tag_used <= 1'b0;
      end else if (tag_write_taken) begin
        inject_tag_used <= 1'b1;
      end
      if (!inject_data_arm_q) begin
        inject_data_used <= 1'b0;
      end else if (data_write_taken) begin
        inject_data_used <= 1'b1;
      end
      inject_tag_taken  <= tag_write_taken;
      inject_data_taken <= data_write_taken;
    end
  end

  // ==========================================================================
  // Way slices
  // ==========================================================================
  tlb_tag_t        compare_key;
  logic            compare_rid_only;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_tag_error;
  logic [WAYS-1:0] way_tag_fixed;
  logic [WAYS-1:0] way_data_error;
  logic [WAYS-1:0] way_data_fixed;
  tlb_data_t       way_entry [WAYS];
  logic [WAYS-1:0] way_quarantine;
  logic [WAYS-1:0] way_read;
  logic [WAYS-1:0] way_write;
  logic [PPN_W-1:0] way_ppn [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_entry
    tlb_data_t entry;

    assign entry               = way_entry[way];
    assign way_quarantine[way] = entry.quarantine;
    assign way_read[way]       = entry.read;
    assign way_write[way]      = entry.write;
    assign way_ppn[way]        = entry.ppn;
  end

  iotlb_way_slice way0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tag_ce           (tag_ce[0]),
    .tag_we           (tag_we[0]),
    .data_ce          (data_ce[0]),
    .data_we          (data_we[0]),
    .addr             (macro_addr),
    .tag_wdata        (tag_wdata),
    .data_wdata       (data_wdata),
    .compare_key      (compare_key),
    .compare_rid_only (compare_rid_only),
    .match            (way_match[0]),
    .tag_error        (way_tag_error[0]),
    .tag_fixed        (way_tag_fixed[0]),
    .entry            (way_entry[0]),
    .data_error       (way_data_error[0]),
    .data_fixed       (way_data_fixed[0])
  );

  iotlb_way_slice way1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tag_ce           (tag_ce[1]),
    .tag_we           (tag_we[1]),
    .data_ce          (data_ce[1]),
    .data_we          (data_we[1]),
    .addr             (macro_addr),
    .tag_wdata        (tag_wdata),
    .data_wdata       (data_wdata),
    .compare_key      (compare_key),
    .compare_rid_only (compare_rid_only),
    .match            (way_match[1]),
    .tag_error        (way_tag_error[1]),
    .tag_fixed        (way_tag_fixed[1]),
    .entry            (way_entry[1]),
    .data_error       (way_data_error[1]),
    .data_fixed       (way_data_fixed[1])
  );

  iotlb_way_slice way2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tag_ce           (tag_ce[2]),
    .tag_we           (tag_we[2]),
    .data_ce          (data_ce[2]),
    .data_we          (data_we[2]),
    .addr             (macro_addr),
    .tag_wdata        (tag_wdata),
    .data_wdata       (data_wdata),
    .compare_key      (compare_key),
    .compare_rid_only (compare_rid_only),
    .match            (way_match[2]),
    .tag_error        (way_tag_error[2]),
    .tag_fixed        (way_tag_fixed[2]),
    .entry            (way_entry[2]),
    .data_error       (way_data_error[2]),
    .data_fixed       (way_data_fixed[2])
  );

  iotlb_way_slice way3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tag_ce           (tag_ce[3]),
    .tag_we           (tag_we[3]),
    .data_ce          (data_ce[3]),
    .data_we          (data_we[3]),
    .addr             (macro_addr),
    .tag_wdata        (tag_wdata),
    .data_wdata       (data_wdata),
    .compare_key      (compare_key),
    .compare_rid_only (compare_rid_only),
    .match            (way_match[3]),
    .tag_error        (way_tag_error[3]),
    .tag_fixed        (way_tag_fixed[3]),
    .entry            (way_entry[3]),
    .data_error       (way_data_error[3]),
    .data_fixed       (way_data_fixed[3])
  );

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================
  // The valid array's read select is decoded from the macro address at B0,
  // so B1 starts from one-hot flops. Valid bits are read in B1, one cycle
  // after the macros, and a fill's bit
  // is set one cycle after its write, so the bits read always agree with the
  // words read. Ways cleared at B3, also while the clear waits in the
  // array's update register, and words due for a quarantine rewrite are
  // forwarded into the operations already past the point where they would
  // have seen the change.
  logic              s1_valid;
  logic [15:0]       s1_read_group;
  logic [15:0]       s1_read_member;
  logic              s1_rid_only;
  logic              s1_last;
  operation_t        s1_operation;
  logic [SET_W-1:0]  s1_set;

  logic              s2_valid;
  logic              s2_rid_only;
  logic              s2_last;
  operation_t        s2_operation;
  logic [WAYS-1:0]   s2_quarantined;
  logic [WAYS-1:0]   s2_ways;
  logic [2:0]        s2_tree;
  logic [SET_W-1:0]  s2_set;

  logic              s3_valid;
  logic              s3_last;
  operation_t        s3_operation;
  logic [WAYS-1:0]   s3_quarantined;
  logic [WAYS-1:0]   s3_ways;
  logic [2:0]        s3_tree;
  logic [SET_W-1:0]  s3_set;

  logic              rewrite_now;
  logic [WAYS-1:0]   hit_select;
  logic              clear_now;
  logic [WAYS-1:0]   clear_ways;
  logic [WAYS-1:0]   array_valid;
  logic [2:0]        array_tree;

  assign s1_set = s1_operation.request.vpn[SET_W:1];
  assign s2_set = s2_operation.request.vpn[SET_W:1];
  assign s3_set = s3_operation.request.vpn[SET_W:1];

  // Forwarding from B3
  logic [WAYS-1:0] s1_forward_rewrite;
  logic [WAYS-1:0] s1_forward_quarantine;
  logic [WAYS-1:0] s2_forward_quarantine;
  logic [WAYS-1:0] s1_forward_clear;
  logic [WAYS-1:0] s1_forward_pending;
  logic [WAYS-1:0] s2_forward_clear;
  logic            pending_clear;
  logic [SET_W-1:0] pending_clear_set;
  logic [WAYS-1:0] pending_clear_ways;

  assign s1_forward_rewrite    = (write_pending && !write_fill && (write_set == s1_set)) ? write_way : '0;
  assign s1_forward_quarantine = (rewrite_now && (s1_set == s3_set)) ? hit_select : '0;
  assign s2_forward_quarantine = (rewrite_now && (s2_set == s3_set)) ? hit_select : '0;
  assign s1_forward_clear      = (clear_now && (s1_set == s3_set)) ? clear_ways : '0;
  assign s1_forward_pending    = (pending_clear && (s1_set == pending_clear_set)) ? pending_clear_ways : '0;
  assign s2_forward_clear      = (clear_now && (s2_set == s3_set)) ? clear_ways : '0;

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (operation_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_operation   <= '0;
      s1_read_group  <= '0;
      s1_read_member <= '0;
      s1_rid_only    <= 1'b0;
      s1_last        <= 1'b0;
    end else begin
      s1_operation   <= b0_operation;
      s1_read_group  <= 16'd1 << macro_addr[7:4];
      s1_read_member <= 16'd1 << macro_addr[3:0];
      s1_rid_only    <= scan_start && scan_rid;
      s1_last        <= scan_start && scan_last;
    end
  end

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_operation   <= '0;
      s2_rid_only    <= 1'b0;
      s2_last        <= 1'b0;
      s2_quarantined <= '0;
      s2_ways        <= '0;
      s2_tree        <= '0;
    end else begin
      s2_operation   <= s1_operation;
      s2_rid_only    <= s1_rid_only;
      s2_last        <= s1_last;
      s2_quarantined <= s1_forward_rewrite | s1_forward_quarantine;
      s2_ways        <= array_valid & ~s1_forward_clear & ~s1_forward_pending;
      s2_tree        <= array_tree;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_operation   <= '0;
      s3_last        <= 1'b0;
      s3_quarantined <= '0;
      s3_ways        <= '0;
      s3_tree        <= '0;
    end else begin
      s3_operation   <= s2_operation;
      s3_last        <= s2_last;
      s3_quarantined <= s2_quarantined | s2_forward_quarantine;
      s3_ways        <= s2_ways & ~s2_forward_clear;
      s3_tree        <= s2_tree;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= operation_start;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // B2 compare key
  assign compare_key.zero     = '0;
  assign compare_key.rid      = s2_operation.request.rid;
  assign compare_key.vpn_high = s2_operation.request.vpn[VPN_W-1:9];
  assign compare_rid_only     = s2_rid_only;

  // ==========================================================================
  // Valid bits and replacement state
  // ==========================================================================
  logic             touch_now;
  logic [WAY_W-1:0] touch_way;

  iotlb_valid_array u_valid (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .read_group         (s1_read_group),
    .read_member        (s1_read_member),
    .read_valid         (array_valid),
    .read_tree          (array_tree),
    .fill_write         (write_go && write_fill),
    .fill_set           (write_set),
    .fill_way           (write_way),
    .clear              (clear_now),
    .clear_set          (s3_set),
    .clear_ways         (clear_ways),
    .touch              (touch_now),
    .touch_set          (s3_set),
    .touch_way          (touch_way),
    .pending_clear      (pending_clear),
    .pending_clear_set  (pending_clear_set),
    .pending_clear_ways (pending_clear_ways),
    .flash_clear        (flash_clear)
  );

  // ==========================================================================
  // B3: way select, status and follow-up work
  // ==========================================================================
  logic              is_lookup;
  logic              is_probe;
  logic              is_scan;
  request_t          request;
  logic [WAYS-1:0]   hit_ways;
  logic [WAYS-1:0]   bad_tags;
  logic              any_hit;
  logic              any_bad_tag;
  logic [WAY_W-1:0]  hit_index;
  logic              hit_quarantine;
  logic              hit_read;
  logic              hit_write;
  logic [PPN_W-1:0]  hit_ppn;
  logic              hit_data_error;
  logic              hit_data_fixed;
  logic              hit_forced;
  logic              hit_poisoned;
  logic              data_event;

  assign is_lookup   = s3_valid && (s3_operation.kind == OP_LOOKUP);
  assign is_probe    = s3_valid && (s3_operation.kind == OP_PROBE);
  assign is_scan     = s3_valid && (s3_operation.kind == OP_SCAN);
  assign request     = s3_operation.request;
  assign hit_ways    = s3_ways & way_match;
  assign bad_tags    = s3_ways & way_tag_error;
  assign any_hit     = |hit_ways;
  assign any_bad_tag = |bad_tags;

  // Lowest hitting way
  always_comb begin
    hit_select     = '0;
    hit_index      = '0;
    hit_quarantine = 1'b0;
    hit_read       = 1'b0;
    hit_write      = 1'b0;
    hit_ppn        = '0;
    hit_data_error = 1'b0;
    hit_data_fixed = 1'b0;
    hit_forced     = 1'b0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (hit_ways[way]) begin
        hit_select      = '0;
        hit_select[way] = 1'b1;
        hit_index       = WAY_W'(way);
        hit_quarantine  = way_quarantine[way];
        hit_read        = way_read[way];
        hit_write       = way_write[way];
        hit_ppn         = way_ppn[way];
        hit_data_error  = way_data_error[way];
        hit_data_fixed  = way_data_fixed[way];
        hit_forced      = s3_quarantined[way];
      end
    end
  end

  assign hit_poisoned = hit_quarantine || hit_data_error || hit_forced;
  assign data_event   = (is_lookup || is_probe) && any_hit && hit_data_error && !hit_forced;
  assign rewrite_now  = data_event;

  // Lookup result
  logic       lookup_permitted;
  logic [1:0] lookup_status;
  logic       lookup_respond;
  logic       lookup_miss;

  assign lookup_permitted = request.write ? hit_write : hit_read;
  assign lookup_status    = (!any_hit || hit_poisoned) ? STATUS_POISONED
                          : lookup_permitted ? STATUS_OK : STATUS_FAULT;
  assign lookup_respond   = is_lookup && (any_hit || any_bad_tag);
  assign lookup_miss      = is_lookup && !any_hit && !any_bad_tag;

  // Fill result
  logic            probe_poisoned;
  logic            fill_permitted;
  logic [1:0]      fill_status;
  logic [1:0]      probe_status;
  logic [WAYS-1:0] free_ways;
  logic [WAYS-1:0] eligible_ways;
  logic [WAYS-1:0] free_select;
  logic [WAYS-1:0] tree_select;
  logic [WAYS-1:0] victim;
  logic [WAY_W-1:0] victim_index;
  logic            way_available;
  logic            probe_write;

  assign probe_poisoned = any_hit ? hit_poisoned : any_bad_tag;
  assign fill_permitted = request.write ? fill_q.write : fill_q.read;
  assign fill_status    = ((fill_q.status == STATUS_POISONED) || fill_q.quarantine) ? STATUS_POISONED
                        : (fill_q.status != STATUS_OK) ? STATUS_FAULT
                        : fill_permitted ? STATUS_OK : STATUS_FAULT;
  assign probe_status   = probe_poisoned ? STATUS_POISONED : fill_status;

  // Quarantined ways, and ways whose data can't be read, are never victims
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      free_ways[way]     = !s3_ways[way];
      eligible_ways[way] = s3_ways[way] && !way_quarantine[way] && !way_data_error[way] && !s3_quarantined[way];
    end
  end

  always_comb begin
    free_select = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_select      = '0;
        free_select[way] = 1'b1;
      end
    end
  end

  always_comb begin
    logic go_right;
    tree_select = '0;
    go_right = s3_tree[0] ? (eligible_ways[2] || eligible_ways[3]) : !(eligible_ways[0] || eligible_ways[1]);
    if (go_right) begin
      if (s3_tree[2] ? eligible_ways[3] : !eligible_ways[2]) begin
        tree_select[3] = 1'b1;
      end else begin
        tree_select[2] = 1'b1;
      end
    end else begin
      if (s3_tree[1] ? eligible_ways[1] : !eligible_ways[0]) begin
        tree_select[1] = 1'b1;
      end else begin
        tree_select[0] = 1'b1;
      end
    end
  end

  assign victim        = any_hit ? hit_select : (|free_ways) ? free_select : tree_select;
  always_comb begin
    victim_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (victim[way]) begin
        victim_index = WAY_W'(way);
      end
    end
  end

  assign way_available = any_hit || (|free_ways) || (|eligible_ways);
  assign probe_write   = fill_q.install && !probe_poisoned && way_available;

  // Valid bits cleared and replacement touched
  assign clear_ways = is_scan ? (s3_ways & (way_match | way_tag_error)) : bad_tags;
  assign clear_now  = s3_valid && (|clear_ways);
  assign touch_now  = (is_lookup && any_hit) || (is_probe && probe_write);
  assign touch_way  = is_lookup ? hit_index : victim_index;

  // ==========================================================================
  // Pending write
  // ==========================================================================
  // Created at B3 and launched in the next cycle's B0, so a fill write or a
  // quarantine rewrite never waits behind other work.
  logic write_create;

  assign write_create = rewrite_now || (is_probe && probe_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_fill    <= 1'b0;
      write_way     <= '0;
      write_set     <= '0;
    end else begin
      write_pending <= write_create;
      if (write_create) begin
        write_fill <= !rewrite_now;
        write_way  <= rewrite_now ? hit_select : victim;
        write_set  <= s3_set;
      end
    end
  end

  // ==========================================================================
  // Sequencing state
  // ==========================================================================
  logic probe_done;
  logic fill_busy_next;

  assign probe_done        = is_probe && !probe_write;
  assign fill_finish       = probe_drop || probe_done || (write_pending && write_fill);
  assign fill_busy_next    = (fill_busy && !fill_finish) || fill_accept;
  assign fill_waiting_next = fill_accept || (fill_waiting && !probe_start);
  assign scan_active_next  = clear_start_q ? clear_scans
                           : scan_start ? !scan_last
                           : scan_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy       <= 1'b0;
      fill_waiting    <= 1'b0;
      fill_ready_q    <= 1'b0;
      priority_ports  <= '1;
      scan_active     <= 1'b0;
      scan_set        <= '0;
      clear_done      <= 1'b0;
      idle            <= 1'b1;
    end else begin
      fill_busy      <= fill_busy_next;
      fill_ready_q   <= !fill_busy_next && !stall;
      fill_waiting   <= fill_waiting_next;
      priority_ports <= priority_next;
      scan_active    <= scan_active_next;

      if (clear_start_q) begin
        scan_set <= '0;
      end else if (scan_start) begin
        scan_set <= scan_set + 1'b1;
      end

      clear_done <= (clear_start_q && !clear_scans) || (is_scan && s3_last);
      idle       <= !(probe_start || operation_start || write_pending || s1_valid || s2_valid || s3_valid
                      || response_valid[0] || response_valid[1] || response_valid[2] || response_valid[3]);
    end
  end

  // ==========================================================================
  // Next B0 selection
  // ==========================================================================
  // Every argument is the value that its register loads at this edge
  // (write_create for write_pending), so the registered selects and read
  // enables always equal what the current registers give.
  logic [PORTS-1:0] pick_next;
  address_select_t  address_select_next;
  logic [PORTS-1:0] lookup_select_next;

  assign pick_next           = rotation_pick(waiting_next, priority_next);
  assign address_select_next = choose_address(write_create, fill_waiting_next && !stall,
                                              scan_active_next, scan_rid_next, pick_next);
  assign lookup_select_next  = choose_lookup(write_create, stall, fill_waiting_next,
                                             scan_active_next, pick_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_select <= '0;
      lookup_select  <= '0;
      read_tags      <= 1'b0;
      read_data      <= 1'b0;
    end else begin
      address_select <= address_select_next;
      lookup_select  <= lookup_select_next;
      read_tags      <= errors_empty_next && (address_select_next.probe || address_select_next.scan_set
                                              || address_select_next.scan_page || (|lookup_select_next));
      read_data      <= errors_empty_next && (address_select_next.probe || (|lookup_select_next));
    end
  end

  // Registered selection check. stall_q serves the check alone, so synthesis
  // removes it.
  logic stall_q;

  always_ff @(posedge clk) begin
    stall_q <= rst_n && stall;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (address_select == choose_address(write_pending, fill_waiting && !stall_q, scan_active,
                                               scan_rid, rotation_pick(waiting, priority_ports)))
        else $error("registered macro address select differs from the arbitration");
      assert (lookup_select == choose_lookup(write_pending, stall_q, fill_waiting, scan_active,
                                             rotation_pick(waiting, priority_ports)))
        else $error("registered lookup select differs from the arbitration");
      assert ((read_tags == (probe_start || scan_start || lookup_start))
              && (read_data == (probe_start || lookup_start)))
        else $error("registered macro read enable differs from the start conditions");
    end
  end

  // ==========================================================================
  // Outputs registered at the end of B3
  // ==========================================================================
  logic             respond;
  logic [1:0]       respond_status;
  logic [PPN_W-1:0] respond_ppn;
  logic [TAG_W-1:0] respond_tag;

  assign respond        = lookup_respond || is_probe;
  assign respond_status = is_probe ? probe_status : lookup_status;
  assign respond_ppn    = (respond_status != STATUS_OK) ? '0 : is_probe ? fill_q.ppn : hit_ppn;
  assign respond_tag    = request.tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        response_valid[port] <= 1'b0;
      end
      response        <= '0;
      miss_valid      <= 1'b0;
      miss            <= '0;
      fill_done_valid <= 1'b0;
      fill_done       <= '0;
      corrected       <= 1'b0;
      stat_hit        <= 1'b0;
      stat_miss       <= 1'b0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        response_valid[port] <= respond && (s3_operation.port == PORT_W'(port));
      end
      if (respond) begin
        response.ppn    <= respond_ppn;
        response.tag    <= respond_tag;
        response.status <= respond_status;
      end
      miss_valid <= lookup_miss;
      if (lookup_miss) begin
        miss.port    <= s3_operation.port;
        miss.request <= request;
      end
      fill_done_valid <= fill_finish;
      if (fill_finish) begin
        fill_done.slot     <= fill_q.slot;
        fill_done.answered <= !probe_drop;
      end
      corrected <= s3_valid && ((|(s3_ways & way_tag_fixed))
                                || (!is_scan && any_hit && hit_data_fixed && !hit_forced));
      stat_hit  <= is_lookup && any_hit;
      stat_miss <= lookup_miss;
    end
  end

  // ==========================================================================
  // Error records
  // ==========================================================================
  iotlb_error_queue #(
    .BANK (BANK)
  ) u_errors (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (s3_valid && (any_bad_tag || data_event)),
    .push_rid        (request.rid),
    .push_vpn        (request.vpn),
    .push_tag_errors (bad_tags),
    .push_data_error (data_event),
    .push_data_way   (hit_index),
    .empty           (errors_empty),
    .empty_next      (errors_empty_next),
    .error_valid     (error_valid),
    .error           (error)
  );

endmodule
