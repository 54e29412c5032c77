// ============================================================================
// flush_controller.sv : invalidation command sequencer
// ============================================================================

module flush_controller
  import oeiras_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Command from the register block
  input  logic   cmd_valid,
  input  inval_t cmd,
  output logic   cmd_busy,

  // Banks and ports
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
    IDLE,
    PACE,
    STALL,
    DRAIN,
    CLEAR
  } state_t;

  state_t state;

  // ==========================================================================
  // Drain and clear conditions
  // ==========================================================================
  logic       drained;
  logic [2:0] done_seen;
  logic [2:0] done_now;
  logic       cleared;

  always_comb begin
    drained = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      drained = drained && bank_idle[bank];
    end
    for (int port = 0; port < PORTS; port++) begin
      drained = drained && response_idle[port];
    end
  end

  assign done_now = {walker_clear_done, bank_clear_done[1], bank_clear_done[0]};
  assign cleared  = ((done_seen | done_now) == '1);

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The scope stays in its register from the command to the next one, so
  // every unit may read it at any time during its clear. A command waits for
  // the walks restarted by the previous one to answer, so a stream of
  // commands cannot restart one walk twice. The stall cycle itself is
  // counted before the drain is sampled, because each bank registers the
  // stall once and can still start an operation in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      cmd_busy           <= 1'b0;
      clear_scope        <= '0;
      bank_stall         <= 1'b0;
      walker_hold        <= 1'b0;
      walker_mark_stale  <= 1'b0;
      bank_clear_start   <= 1'b0;
      walker_clear_start <= 1'b0;
      done_seen          <= '0;
    end else begin
      walker_mark_stale  <= 1'b0;
      bank_clear_start   <= 1'b0;
      walker_clear_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state       <= PACE;
            cmd_busy    <= 1'b1;
            clear_scope <= cmd;
          end
        end

        PACE: begin
          if (!walker_restart_pending) begin
            state             <= STALL;
            bank_stall        <= 1'b1;
            walker_hold       <= 1'b1;
            walker_mark_stale <= 1'b1;
          end
        end

        STALL: begin
          state <= DRAIN;
        end

        DRAIN: begin
          if (drained) begin
            state              <= CLEAR;
            bank_clear_start   <= 1'b1;
            walker_clear_start <= 1'b1;
            done_seen          <= '0;
          end
        end

        default: begin
          done_seen <= done_seen | done_now;
          if (cleared) begin
            state       <= IDLE;
            cmd_busy    <= 1'b0;
            bank_stall  <= 1'b0;
            walker_hold <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
