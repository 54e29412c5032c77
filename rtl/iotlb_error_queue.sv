// ============================================================================
// iotlb_error_queue.sv : bank uncorrectable error records and serializer
// ============================================================================

module iotlb_error_queue
  import oeiras_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [RID_W-1:0] push_rid,
  input  logic [VPN_W-1:0] push_vpn,
  input  logic [WAYS-1:0]  push_tag_errors,
  input  logic             push_data_error,
  input  logic [WAY_W-1:0] push_data_way,
  output logic             empty,
  output logic             empty_next,

  output logic             error_valid,
  output error_t           error
);

  // ==========================================================================
  // Records
  // ==========================================================================
  // One record holds every error that one operation found. The bank starts
  // operations only while the queue is empty, and at most four are in
  // flight, so four records never overflow.
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [RID_W-1:0] rid;
    logic [VPN_W-1:0] vpn;
    logic [WAYS-1:0]  tag_errors;
    logic             data_error;
    logic [WAY_W-1:0] data_way;
  } record_t;

  record_t    records [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       pop;

  for (genvar index = 0; index < DEPTH; index++) begin : g_record
    logic record_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_index == 2'(index))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    record_t record;

    always_ff @(posedge record_clk) begin
      record.rid        <= push_rid;
      record.vpn        <= push_vpn;
      record.tag_errors <= push_tag_errors;
      record.data_error <= push_data_error;
      record.data_way   <= push_data_way;
    end

    assign records[index] = record;
  end


  // ==========================================================================
  // Serializer
  // ==========================================================================
  // Emits one event per cycle from the head record, tag ways first.
  record_t            head;
  logic [WAYS:0]      pending;
  logic [WAYS:0]      sent;
  logic [WAYS:0]      pick;
  logic [WAY_W-1:0]   pick_way;

  assign head    = records[read_index];
  assign pending = {head.data_error, head.tag_errors} & ~sent & {(WAYS+1){!empty}};

  always_comb begin
    pick     = '0;
    pick_way = head.data_way;
    for (int index = WAYS; index >= 0; index--) begin
      if (pending[index]) begin
        pick = '0;
        pick[index] = 1'b1;
        if (index < WAYS) begin
          pick_way = WAY_W'(index);
        end else begin
          pick_way = head.data_way;
        end
      end
    end
  end

  assign pop        = !empty && ((pending & ~pick) == '0);
  assign empty_next = !push && (count == 3'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
      empty       <= 1'b1;
      sent        <= '0;
      error_valid <= 1'b0;
      error       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
        sent       <= '0;
      end else begin
        sent <= sent | pick;
      end
      count       <= count + 3'(push) - 3'(pop);
      empty       <= empty_next;
      error_valid <= |pending;
      if (!empty) begin
        error.kind   <= pick[WAYS] ? ERR_TLB_DATA : ERR_TLB_TAG;
        error.source <= (BANK == 0) ? SRC_BANK0 : SRC_BANK1;
        error.rid    <= head.rid;
        error.vpn    <= head.vpn;
        error.set    <= head.vpn[SET_W:1];
        error.way    <= pick_way;
      end
    end
  end

endmodule
