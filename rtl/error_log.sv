// ============================================================================
// error_log.sv : first uncorrectable error and later count
// ============================================================================

module error_log
  import oeiras_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        error_valid [3],
  input  error_t      error       [3],
  input  logic        clear,

  output logic        log_valid,
  output error_t      log_entry,
  output logic [15:0] log_count
);

  localparam int SOURCES = 3;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // The sources stand across the block, so every event is registered here
  // before it is selected.
  logic   event_valid [SOURCES];
  error_t event_entry [SOURCES];

  for (genvar source = 0; source < SOURCES; source++) begin : g_input
    logic   input_clk;
    error_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (error_valid[source]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      stored <= error[source];
    end

    assign event_entry[source] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_valid[source] <= 1'b0;
      end else begin
        event_valid[source] <= error_valid[source];
      end
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================
  // The lowest source wins, and every other event of the cycle is counted.
  logic       any_event;
  error_t     first_entry;
  logic [1:0] event_count;
  logic [1:0] extra_count;

  assign any_event   = event_valid[0] | event_valid[1] | event_valid[2];
  assign first_entry = event_valid[0] ? event_entry[0] : event_valid[1] ? event_entry[1] : event_entry[2];
  assign event_count = {1'b0, event_valid[0]} + {1'b0, event_valid[1]} + {1'b0, event_valid[2]};
  assign extra_count = event_count - {1'b0, any_event};

  // ==========================================================================
  // Log
  // ==========================================================================
  // An event in the cycle of a clear opens the new log.
  logic        open_log;
  logic [16:0] count_sum;
  logic [15:0] count_base;
  logic [1:0]  count_add;
  logic        log_clk;

  assign open_log   = any_event & (clear | !log_valid);
  assign count_base = clear ? 16'd0 : log_count;
  assign count_add  = open_log ? extra_count : event_count;
  assign count_sum  = {1'b0, count_base} + {15'b0, count_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_count <= '0;
    end else begin
      log_valid <= open_log | (log_valid & !clear);
      log_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

  clock_gate u_log_gate (
    .clk         (clk),
    .enable      (open_log | clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      log_entry <= '0;
    end else if (open_log) begin
      log_entry <= first_entry;
    end else begin
      log_entry <= '0;
    end
  end

endmodule
