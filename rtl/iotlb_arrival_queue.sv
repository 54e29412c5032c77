// ============================================================================
// iotlb_arrival_queue.sv : per-port request queue at a bank
// ============================================================================

module iotlb_arrival_queue
  import oeiras_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  request_t         push_request,
  input  logic             pop,
  output logic             not_empty,
  output logic             not_empty_next,
  output request_t         head,
  output logic [SET_W-1:0] head_set,
  output logic             credit_return
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The intake holds one credit per entry, so a push never finds the
  // queue full.
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [1:0]       count;
  request_t         entries    [ARRIVAL_DEPTH];
  logic [SET_W-1:0] entry_sets [ARRIVAL_DEPTH];

  for (genvar index = 0; index < ARRIVAL_DEPTH; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_index == 2'(index))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    request_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_request;
    end

    assign entries[index]    = entry;
    assign entry_sets[index] = entry.vpn[SET_W:1];
  end

  assign head = entries[read_index];

  // The head's set index drives the macro address, so it is also kept in
  // its own register and needs no select by the read pointer.
  logic [1:0]       next_index;
  logic [SET_W-1:0] head_set_next;

  assign next_index = (read_index == 2'(ARRIVAL_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;

  always_comb begin
    head_set_next = head_set;
    if (pop && (count >= 2'd2)) begin
      head_set_next = entry_sets[next_index];
    end else if ((pop && (count == 2'd1)) || (count == 2'd0)) begin
      head_set_next = push_request.vpn[SET_W:1];
    end
  end

  // ==========================================================================
  // Pointers and credit
  // ==========================================================================
  // not_empty_next lets the bank register its next arbitration a cycle early.
  assign not_empty_next = push || (count > 2'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index   <= 2'd0;
      read_index    <= 2'd0;
      count         <= 2'd0;
      not_empty     <= 1'b0;
      head_set      <= '0;
      credit_return <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(ARRIVAL_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= next_index;
      end
      count         <= count + 2'(push) - 2'(pop);
      not_empty     <= not_empty_next;
      head_set      <= head_set_next;
      credit_return <= pop;
    end
  end

endmodule
