// ============================================================================
// walk_cache.sv : two-way SEC-DED walk cache on one 64x256 macro
// ============================================================================

module walk_cache
  import oeiras_pkg::*;
#(
  parameter int WALKERS = 8,
  parameter int INDEX_W = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Operation issue
  input  logic                 op_valid,
  input  logic                 op_fill,
  input  logic [SLOT_ID_W-1:0] op_slot,
  input  logic [RID_W-1:0]     op_rid,
  input  logic [VPN_W-1:0]     op_vpn,
  input  logic [PPN_W-1:0]     op_ppn,
  input  logic                 op_read,
  input  logic                 op_write,
  output logic                 busy,

  // Operation result
  output logic                 result_valid,
  output logic                 result_fill,
  output logic [SLOT_ID_W-1:0] result_slot,
  output logic                 result_hit,
  output logic [PPN_W-1:0]     result_ppn,
  output logic                 result_read,
  output logic                 result_write,
  output logic [1:0]           result_bad,
  output logic                 corrected,

  // Set of a key, for the error log
  input  logic [5:0]           key_rid_low,
  input  logic [VPN_W-1:0]     key_vpn,
  output logic [5:0]           key_set,

  input  logic [WALKERS-1:0]   slot_stale,

  // Invalidation
  input  logic                 clear_start,
  input  inval_t               clear_scope,
  output logic                 clear_done,

  // Error injection
  input  logic [7:0]           inject_mask,
  input  logic                 inject_arm,
  output logic                 inject_taken
);

  // ==========================================================================
  // Entry format and key
  // ==========================================================================
  // Each way is 120 data bits and 8 check bits, way 0 in the low half. Only
  // the low 76 data bits carry fields, the rest are written as zero.
  localparam int INDEX_MAX = 18;
  localparam int FIELDS_W  = 76;

  localparam logic [INDEX_MAX-1:0] INDEX_MASK = INDEX_MAX'((64'd1 << INDEX_W) - 1);

  typedef struct packed {
    logic                 write;
    logic                 read;
    logic [PPN_W-1:0]     ppn;
    logic [RID_W-1:0]     rid;
    logic [INDEX_MAX-1:0] index;
  } entry_t;

  typedef enum logic [1:0] {
    OP_LOOKUP,
    OP_FILL,
    OP_SCAN
  } op_kind_t;

  typedef struct packed {
    logic                 valid;
    op_kind_t             kind;
    logic [SLOT_ID_W-1:0] slot;
    logic [5:0]           set;
    logic [RID_W-1:0]     rid;
    logic [INDEX_MAX-1:0] index;
  } stage_t;

  // The key's index is the top INDEX_W bits of the VPN. Its low six bits
  // fold with the requester ID into the set.
  function automatic logic [INDEX_MAX-1:0] index_of(logic [VPN_W-1:0] vpn);
    return INDEX_MAX'({{INDEX_MAX{1'b0}}, vpn} >> (VPN_W - INDEX_W)) & INDEX_MASK;
  endfunction

  function automatic logic [5:0] set_of(logic [5:0] rid_low, logic [VPN_W-1:0] vpn);
    return rid_low ^ 6'(index_of(vpn));
  endfunction

  assign key_set = set_of(key_rid_low, key_vpn);

  // ==========================================================================
  // Clear sequencer
  // ==========================================================================
  // The flush controller holds clear_scope from the command's issue to its
  // completion, so it is used here without a copy.
  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_WAIT,
    CLEAR_SCAN,
    CLEAR_DRAIN
  } clear_state_t;

  clear_state_t clear_state;
  logic [5:0]   scan_set;
  logic         pipeline_empty;
  logic         scan_issue;
  logic         scan_needed;
  logic         scan_last;
  logic         flash_clear;

  assign scan_needed = (clear_scope.kind == INVAL_RID) || ((clear_scope.kind == INVAL_PAGE) && (INDEX_W > 0));
  assign scan_last   = (clear_scope.kind == INVAL_PAGE) || (scan_set == 6'd63);
  assign scan_issue  = (clear_state == CLEAR_SCAN);
  assign flash_clear = (clear_state == CLEAR_WAIT) && pipeline_empty && (clear_scope.kind == INVAL_ALL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      scan_set    <= '0;
      clear_done  <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_start) begin
            clear_state <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          scan_set <= '0;
          if (pipeline_empty) begin
            if (scan_needed) begin
              clear_state <= CLEAR_SCAN;
            end else begin
              clear_state <= CLEAR_IDLE;
              clear_done  <= 1'b1;
            end
          end
        end
        CLEAR_SCAN: begin
          scan_set <= scan_set + 6'd1;
          if (scan_last) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        default: begin
          if (pipeline_empty) begin
            clear_state <= CLEAR_IDLE;
            clear_done  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Issue (stage A)
  // ==========================================================================
  // The walker issues nothing while busy is high, and nothing once a clear
  // has started because the clear runs under its hold. A fill owns the
  // macro from its first read to its write. It reads the
  // set again in the cycle before the write and writes the other way back
  // straight from that read, so that way is never re-encoded.
  stage_t stage_a;
  stage_t stage_b;
  stage_t stage_c;
  logic   reread;
  logic   write_pending;
  logic   fill_in_flight;
  stage_t issue;

  assign fill_in_flight = (stage_a.valid && (stage_a.kind == OP_FILL))
                       || (stage_b.valid && (stage_b.kind == OP_FILL))
                       || (stage_c.valid && (stage_c.kind == OP_FILL))
                       || reread;

  assign busy           = fill_in_flight || (clear_state != CLEAR_IDLE) || clear_start;
  assign pipeline_empty = !stage_a.valid && !stage_b.valid && !stage_c.valid
                       && !reread && !write_pending;

  always_comb begin
    issue = '0;
    if (scan_issue) begin
      issue.valid = 1'b1;
      issue.kind  = OP_SCAN;
      issue.rid   = clear_scope.rid;
      issue.index = index_of(clear_scope.vpn);
      issue.set   = (clear_scope.kind == INVAL_PAGE) ? set_of(clear_scope.rid[5:0], clear_scope.vpn) : scan_set;
    end else if (op_valid) begin
      issue.valid = 1'b1;
      issue.kind  = op_fill ? OP_FILL : OP_LOOKUP;
      issue.slot  = op_slot;
      issue.rid   = op_rid;
      issue.index = index_of(op_vpn);
      issue.set   = set_of(op_rid[5:0], op_vpn);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_a <= '0;
      stage_b <= '0;
      stage_c <= '0;
    end else begin
      stage_a <= issue;
      stage_b <= stage_a;
      stage_c <= stage_b;
    end
  end

  // Fill payload, held from issue to write
  logic             fill_clk;
  logic [PPN_W-1:0] fill_ppn;
  logic             fill_read;
  logic             fill_write;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      ((issue.valid && (issue.kind == OP_FILL)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_ppn   <= op_ppn;
    fill_read  <= op_read;
    fill_write <= op_write;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic                 write_now;
  logic                 inject_now;
  logic                 e_way;
  logic [5:0]           e_set;
  logic [SLOT_ID_W-1:0] e_slot;
  logic [RID_W-1:0]     e_rid;
  logic [INDEX_MAX-1:0] e_index;
  logic [7:0]           e_check;
  logic [7:0]           e_mask;
  logic                 e_arm;
  logic                 macro_ce;
  logic                 macro_we;
  logic [5:0]           macro_addr;
  logic [255:0]         macro_wdata;
  logic [255:0]         macro_rdata;
  logic [127:0]         new_word;
  entry_t               new_entry;

  // The write is dropped if its walk was marked stale after it issued
  logic [15:0] stale_wide;

  assign stale_wide = 16'(slot_stale);
  assign write_now  = write_pending && !stale_wide[e_slot];
  assign inject_now = write_now && e_arm;

  assign new_entry = '{
    write: fill_write,
    read:  fill_read,
    ppn:   fill_ppn,
    rid:   e_rid,
    index: e_index
  };

  assign new_word    = {e_check ^ (inject_now ? e_mask : 8'h00), 44'b0, new_entry};
  assign macro_ce    = stage_a.valid || reread || write_now;
  assign macro_we    = write_now;
  assign macro_addr  = stage_a.valid ? stage_a.set : e_set;
  assign macro_wdata = e_way ? {new_word, macro_rdata[127:0]} : {macro_rdata[255:128], new_word};

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // ==========================================================================
  // Stage B: syndromes of the read word
  // ==========================================================================
  // The macro output is only good in the cycle after the read, so the
  // syndromes are formed from it directly and only the field bits are kept.
  logic [FIELDS_W-1:0] c_fields   [2];
  logic [7:0]          c_syndrome [2];
  logic [7:0]          b_expected [2];
  logic [7:0]          b_syndrome [2];
  logic                capture_clk;

  for (genvar way = 0; way < 2; way++) begin : g_syndrome
    secded_128_120_encode u_check (
      .data  (macro_rdata[128*way +: 120]),
      .check (b_expected[way])
    );

    assign b_syndrome[way][6:0] = macro_rdata[128*way+120 +: 7] ^ b_expected[way][6:0];
    assign b_syndrome[way][7]   = macro_rdata[128*way+127] ^ b_expected[way][7]
                               ^ (^b_syndrome[way][6:0]);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_b.valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    c_fields[0]   <= macro_rdata[FIELDS_W-1:0];
    c_fields[1]   <= macro_rdata[128 +: FIELDS_W];
    c_syndrome[0] <= b_syndrome[0];
    c_syndrome[1] <= b_syndrome[1];
  end

  // ==========================================================================
  // Stage C: correct, compare, choose a way
  // ==========================================================================
  entry_t     entry [2];
  logic [1:0] fixed;
  logic [1:0] error;
  logic [1:0] valid_now;
  logic [1:0] bad;
  logic [1:0] good;
  logic [1:0] match;
  logic [1:0] scan_match;
  logic [1:0] clear_ways;
  logic       hit;
  logic       hit_way;
  logic       fill_way;
  logic       lookup_done;
  logic       fill_done;
  logic [1:0] valid_bits [64];
  logic       victim     [64];

  assign valid_now = valid_bits[stage_c.set];

  for (genvar way = 0; way < 2; way++) begin : g_compare
    secded_128_120_decode #(
      .WIDTH (FIELDS_W)
    ) u_decode (
      .received (c_fields[way]),
      .syndrome (c_syndrome[way]),
      .data     (entry[way]),
      .fixed    (fixed[way]),
      .error    (error[way])
    );

    assign bad[way]        = valid_now[way] && error[way];
    assign good[way]       = valid_now[way] && !error[way];
    assign match[way]      = good[way]
                          && (entry[way].rid == stage_c.rid)
                          && ((entry[way].index & INDEX_MASK) == stage_c.index);
    assign scan_match[way] = good[way]
                          && (entry[way].rid == stage_c.rid)
                          && ((clear_scope.kind == INVAL_RID)
                              || ((entry[way].index & INDEX_MASK) == stage_c.index));
  end

  assign hit         = |match;
  assign hit_way     = match[1];
  assign lookup_done = stage_c.valid && (stage_c.kind == OP_LOOKUP);
  assign fill_done   = stage_c.valid && (stage_c.kind == OP_FILL);

  // A valid way holding the key is reused first, then a valid way with an
  // uncorrectable word, which may hold the key, then an empty way, then the
  // victim.
  always_comb begin
    if (match[0]) begin
      fill_way = 1'b0;
    end else if (match[1]) begin
      fill_way = 1'b1;
    end else if (bad[0]) begin
      fill_way = 1'b0;
    end else if (bad[1]) begin
      fill_way = 1'b1;
    end else if (!valid_now[0]) begin
      fill_way = 1'b0;
    end else if (!valid_now[1]) begin
      fill_way = 1'b1;
    end else begin
      fill_way = victim[stage_c.set];
    end
  end

  // A fill clears and reports no uncorrectable way. The way it takes is
  // rewritten, and one it leaves stays valid, so the next lookup logs it.
  always_comb begin
    case (stage_c.kind)
      OP_LOOKUP: clear_ways = bad;
      OP_SCAN:   clear_ways = bad | scan_match;
      default:   clear_ways = '0;
    endcase
  end

  // ==========================================================================
  // Valid bits and victims
  // ==========================================================================
  logic touch;
  logic touch_way;
  logic [5:0] touch_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        valid_bits[set] <= '0;
      end
    end else if (flash_clear) begin
      for (int set = 0; set < 64; set++) begin
        valid_bits[set] <= '0;
      end
    end else if (write_now) begin
      valid_bits[e_set][e_way] <= 1'b1;
    end else if (stage_c.valid) begin
      valid_bits[stage_c.set] <= valid_now & ~clear_ways;
    end
  end

  assign touch     = (lookup_done && hit) || write_now;
  assign touch_way = write_now ? e_way : hit_way;
  assign touch_set = write_now ? e_set : stage_c.set;

  always_ff @(posedge clk) begin
    if (touch) begin
      victim[touch_set] <= !touch_way;
    end
  end

  // ==========================================================================
  // Fill write
  // ==========================================================================
  logic [7:0] fill_check;
  logic       write_clk;
  logic       inject_used;
  entry_t     fill_entry;

  assign fill_entry = '{
    write: fill_write,
    read:  fill_read,
    ppn:   fill_ppn,
    rid:   stage_c.rid,
    index: stage_c.index
  };

  secded_128_120_encode u_encode (
    .data  ({44'b0, fill_entry}),
    .check (fill_check)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (fill_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    e_slot  <= stage_c.slot;
    e_set   <= stage_c.set;
    e_rid   <= stage_c.rid;
    e_index <= stage_c.index;
    e_way   <= fill_way;
    e_check <= fill_check;
    e_mask  <= inject_mask;
    e_arm   <= inject_arm && !inject_used;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread        <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      reread        <= fill_done;
      write_pending <= reread;
    end
  end

  // ==========================================================================
  // Error injection
  // ==========================================================================
  // The arm is ignored once taken until the register block drops it, so a
  // late clear of the arm cannot inject twice.
  assign inject_taken = inject_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
    end else if (inject_now) begin
      inject_used <= 1'b1;
    end else if (!inject_arm) begin
      inject_used <= 1'b0;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_fill  <= 1'b0;
      corrected    <= 1'b0;
    end else begin
      result_valid <= lookup_done || write_pending;
      result_fill  <= write_pending;
      corrected    <= lookup_done && ((valid_now & fixed) != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_done || write_pending) begin
      result_slot  <= write_pending ? e_slot : stage_c.slot;
      result_hit   <= lookup_done && hit;
      result_ppn   <= entry[hit_way].ppn;
      result_read  <= entry[hit_way].read;
      result_write <= entry[hit_way].write;
      result_bad   <= write_pending ? 2'b00 : bad;
    end
  end

endmodule
