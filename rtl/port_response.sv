// ============================================================================
// port_response.sv : root-port response register and queue
// ============================================================================

module port_response
  import oeiras_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bank_valid    [BANKS],
  input  response_t   bank_response [BANKS],
  input  logic        local_valid,
  input  response_t   local_response,

  output logic        rsp_valid,
  output logic [39:0] rsp_ppn,
  output logic [7:0]  rsp_tag,
  output logic [1:0]  rsp_status,
  output logic        rsp_sent,
  output logic        idle
);

  // At most RSP_DEPTH - 1 responses are held here, one of them in the output
  // register. A full intake count in a cycle after an accept includes that
  // request, which cannot be answered yet, and in any other cycle the count
  // has just dropped by the response that left.
  localparam int DEPTH   = RSP_DEPTH - 2;
  localparam int SOURCES = 3;

  // Every data select below is one-hot, so it is built as AND-OR
  function automatic response_t mask(input logic select, input response_t value);
    return select ? value : '0;
  endfunction

  // ==========================================================================
  // Sources
  // ==========================================================================
  logic      source_valid    [SOURCES];
  response_t source_response [SOURCES];

  assign source_valid[0]    = bank_valid[0];
  assign source_valid[1]    = bank_valid[1];
  assign source_valid[2]    = local_valid;
  assign source_response[0] = bank_response[0];
  assign source_response[1] = bank_response[1];
  assign source_response[2] = local_response;

  // ==========================================================================
  // Queue state
  // ==========================================================================
  logic [DEPTH-1:0]   occupied;
  logic [DEPTH-1:0]   head;
  logic [DEPTH-1:0]   tail;
  logic               empty;
  logic               pop;
  response_t          selected [DEPTH];
  response_t          head_response;

  assign empty = occupied == '0;
  assign pop   = !empty;

  always_comb begin
    head_response = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_response = head_response | selected[index];
    end
  end

  // ==========================================================================
  // Output selection
  // ==========================================================================
  // A waiting response goes out first. With the queue empty the first valid
  // source loads the output register and the others are queued.
  logic      bypass_first [SOURCES];
  logic      push         [SOURCES];
  logic      any_source;
  response_t first_response;

  assign bypass_first[0] = empty & source_valid[0];
  assign bypass_first[1] = empty & source_valid[1] & !source_valid[0];
  assign bypass_first[2] = empty & source_valid[2] & !source_valid[0] & !source_valid[1];

  for (genvar source = 0; source < SOURCES; source++) begin : g_push
    assign push[source] = source_valid[source] & !bypass_first[source];
  end

  assign any_source     = source_valid[0] | source_valid[1] | source_valid[2];
  assign first_response = mask(bypass_first[0], source_response[0]) | mask(bypass_first[1], source_response[1]) | mask(bypass_first[2], source_response[2]);

  // ==========================================================================
  // Queue writes
  // ==========================================================================
  // Each pushed source takes the tail slot offset by the pushes ahead of it.
  logic [1:0]       offset [SOURCES];
  logic [DEPTH-1:0] slot   [SOURCES];
  logic [DEPTH-1:0] write_enable;
  logic [1:0]       push_count;

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, push[0]};
  assign offset[2] = {1'b0, push[0]} + {1'b0, push[1]};

  for (genvar source = 0; source < SOURCES; source++) begin : g_slot
    for (genvar index = 0; index < DEPTH; index++) begin : g_index
      assign slot[source][index] = push[source] & (offset[source] == 2'd0 ? tail[index] : offset[source] == 2'd1 ? tail[(index + DEPTH - 1) % DEPTH] : tail[(index + DEPTH - 2) % DEPTH]);
    end
  end

  assign push_count = offset[2] + {1'b0, push[2]};

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic      entry_clk;
    response_t stored;

    assign write_enable[index] = slot[0][index] | slot[1][index] | slot[2][index];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= mask(slot[0][index], source_response[0]) | mask(slot[1][index], source_response[1]) | mask(slot[2][index], source_response[2]);
    end

    assign selected[index] = mask(head[index] & pop, stored);
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      head  <= DEPTH'(1);
      tail  <= DEPTH'(1);
    end else begin
      occupied <= write_enable | (occupied & ~(head & {DEPTH{pop}}));
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      case (push_count)
        2'd1:    tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
        2'd2:    tail <= {tail[DEPTH-3:0], tail[DEPTH-1:DEPTH-2]};
        2'd3:    tail <= {tail[DEPTH-4:0], tail[DEPTH-1:DEPTH-3]};
        default: tail <= tail;
      endcase
    end
  end

  // ==========================================================================
  // Bank responses held
  // ==========================================================================
  // Only responses that came from a bank hold up a drain. The intake answers
  // bypassed and refused requests itself, even during a command's stall, so
  // counting those would keep a port that answers them every cycle busy.
  logic [DEPTH-1:0] from_bank;
  logic             output_from_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_bank        <= '0;
      output_from_bank <= 1'b0;
    end else begin
      from_bank        <= (write_enable & (slot[0] | slot[1])) | (from_bank & ~write_enable);
      output_from_bank <= pop ? ((head & occupied & from_bank) != '0) : (bypass_first[0] | bypass_first[1]);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // The response fields hold their last value while rsp_valid is low.
  logic      load;
  logic      output_clk;
  response_t output_response;

  assign load = pop | any_source;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_response <= '0;
    end else begin
      output_response <= head_response | first_response;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= load;
    end
  end

  assign rsp_ppn    = output_response.ppn;
  assign rsp_tag    = output_response.tag;
  assign rsp_status = output_response.status;
  assign rsp_sent   = rsp_valid;
  assign idle       = ((occupied & from_bank) == '0) & !output_from_bank;

  // Queue bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_enable & occupied & ~(head & {DEPTH{pop}})) == '0)
        else $error("response queue overflow");
    end
  end

endmodule
