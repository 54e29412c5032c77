// ============================================================================
// flush_controller.sv : invalidation command sequencer
// ============================================================================

module flush_controller
  import oeiras_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,

  // Register block
  input  logic   cmd_valid,
  input  inval_t cmd,
  output logic   cmd_busy,

  // IOTLB banks and port responses
  output logic   bank_stall,
  output logic   bank_clear_start,
  output inval_t clear_scope,
  input  logic   bank_idle       [BANKS],
  input  logic   bank_clear_done [BANKS],
  input  logic   response_idle   [PORTS],

  // Walker
  output logic   walker_mark_stale,
  output logic   walker_hold,
  output logic   walker_clear_start,
  input  logic   walker_clear_done,
  input  logic   walker_restart_pending
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PACE,
    STATE_SETTLE,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_RELEASE
  } state_t;

  // The stall is registered once more inside each bank, and a lookup that
  // passed B0 in that cycle still needs its idle flag seen, so the drain
  // check waits this many cycles after the stall is raised.
  localparam int SETTLE_CYCLES = 3;

  state_t     state;
  logic [1:0] settle_count;
  logic       bank_done_seen   [BANKS];
  logic       walker_done_seen;
  logic       all_idle;
  logic       all_done;

  // --------------------------------------------------------------------------
  // Drain and clear conditions
  // --------------------------------------------------------------------------
  always_comb begin
    all_idle = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      all_idle = all_idle & bank_idle[bank];
    end
    for (int port = 0; port < PORTS; port++) begin
      all_idle = all_idle & response_idle[port];
    end
  end

  always_comb begin
    all_done = walker_done_seen | walker_clear_done;
    for (int bank = 0; bank < BANKS; bank++) begin
      all_done = all_done & (bank_done_seen[bank] | bank_clear_done[bank]);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= STATE_IDLE;
      settle_count       <= '0;
      clear_scope        <= '0;
      bank_stall         <= 1'b0;
      walker_hold        <= 1'b0;
      walker_mark_stale  <= 1'b0;
      bank_clear_start   <= 1'b0;
      walker_clear_start <= 1'b0;
      walker_done_seen   <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_done_seen[bank] <= 1'b0;
      end
    end else begin
      walker_mark_stale  <= 1'b0;
      bank_clear_start   <= 1'b0;
      walker_clear_start <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (cmd_valid && cmd.kind != INVAL_NONE) begin
            clear_scope <= cmd;
            state       <= STATE_PACE;
          end
        end

        // Walks restarted by the previous command answer first, so a stream
        // of commands cannot restart one walk forever.
        STATE_PACE: begin
          if (!walker_restart_pending) begin
            bank_stall        <= 1'b1;
            walker_hold       <= 1'b1;
            walker_mark_stale <= 1'b1;
            settle_count      <= 2'(SETTLE_CYCLES - 1);
            state             <= STATE_SETTLE;
          end
        end

        STATE_SETTLE: begin
          if (settle_count == '0) begin
            state <= STATE_DRAIN;
          end else begin
            settle_count <= settle_count - 2'd1;
          end
        end

        STATE_DRAIN: begin
          if (all_idle) begin
            bank_clear_start   <= 1'b1;
            walker_clear_start <= 1'b1;
            walker_done_seen   <= 1'b0;
            for (int bank = 0; bank < BANKS; bank++) begin
              bank_done_seen[bank] <= 1'b0;
            end
            state <= STATE_CLEAR;
          end
        end

        STATE_CLEAR: begin
          if (walker_clear_done) begin
            walker_done_seen <= 1'b1;
          end
          for (int bank = 0; bank < BANKS; bank++) begin
            if (bank_clear_done[bank]) begin
              bank_done_seen[bank] <= 1'b1;
            end
          end
          if (all_done && !bank_clear_start) begin
            bank_stall  <= 1'b0;
            walker_hold <= 1'b0;
            state       <= STATE_RELEASE;
          end
        end

        // One cycle for the released stall to reach the banks before the
        // command reads as complete.
        STATE_RELEASE: begin
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign cmd_busy = (state != STATE_IDLE) | cmd_valid;

endmodule
