// ============================================================================
// miss_queue.sv : walker miss queue, two pushes and one pop per cycle
// ============================================================================

module miss_queue
  import oeiras_pkg::*;
#(
  parameter int DEPTH = MISS_DEPTH
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  scan_en,

  input  logic  push_valid [BANKS],
  input  miss_t push       [BANKS],

  output logic  head_valid,
  output miss_t head,
  input  logic  pop
);

  // ==========================================================================
  // Organisation
  // ==========================================================================
  // Entries alternate between two lanes of DEPTH/2 rows, so the two misses
  // of one cycle always land in different lanes and each lane needs only one
  // write mux. Bank 0's miss goes first when both banks push in one cycle.
  localparam int ROWS    = DEPTH / 2;
  localparam int ROW_W   = $clog2(ROWS);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  function automatic logic [ROW_W:0] advance(logic [ROW_W:0] pointer);
    if (pointer[0] && (pointer[ROW_W:1] == ROW_W'(ROWS - 1))) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Pointers
  // ==========================================================================
  // Every queued miss holds one of the RSP_DEPTH response slots of its port,
  // so the queue cannot overflow and has no full flag.
  logic [ROW_W:0]     write_pointer;
  logic [ROW_W:0]     second_pointer;
  logic [ROW_W:0]     read_pointer;
  logic [COUNT_W-1:0] count;
  logic [1:0]         pushes;

  logic               head_load;

  assign second_pointer = advance(write_pointer);
  assign pushes         = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign head_load      = (count != '0) && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (pushes == 2'd2) begin
        write_pointer <= advance(second_pointer);
      end else if (pushes == 2'd1) begin
        write_pointer <= second_pointer;
      end
      if (head_load) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_W'(pushes) - COUNT_W'(head_load);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  miss_t first;
  miss_t lane_data  [2];
  logic  lane_write [2];
  miss_t lane_head  [2];

  assign first = push_valid[0] ? push[0] : push[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic       takes_first;
    logic [ROW_W-1:0] row;
    miss_t      entries [ROWS];

    assign takes_first      = (write_pointer[0] == 1'(lane));
    assign lane_data[lane]  = takes_first ? first : push[1];
    assign lane_write[lane] = takes_first ? (pushes != 2'd0) : (pushes == 2'd2);
    assign row              = takes_first ? write_pointer[ROW_W:1] : second_pointer[ROW_W:1];

    for (genvar index = 0; index < ROWS; index++) begin : g_row
      logic  entry_clk;
      miss_t entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((lane_write[lane] && (row == ROW_W'(index))) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= lane_data[lane];
      end

      assign entries[index] = entry;
    end

    assign lane_head[lane] = entries[read_pointer[ROW_W:1]];
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The oldest miss waits in a register, so the slots load it from flops
  // rather than through the 40-way read mux. A miss reaches it one cycle
  // after its push at the earliest.
  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= lane_head[read_pointer[0]];
  end

endmodule
