// ============================================================================
// reg_core.sv : core_clk registers, commands and counters
// ============================================================================

module reg_core
  import oeiras_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             request,
  input  logic             request_write,
  input  logic [11:2]      request_address,
  input  logic [31:0]      request_wdata,
  input  logic [3:0]       request_wstrb,
  output logic             ack,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             err_valid,

  output logic [1:0]       mode,
  output logic [PA_W-1:0]  ctx_base,
  output logic             cmd_valid,
  output inval_t           cmd,
  input  logic             cmd_busy,
  output logic [7:0]       inject_mask,
  output logic [INJ_W-1:0] inject_arm,
  input  logic [INJ_W-1:0] inject_taken,

  input  logic             error_valid [3],
  input  error_t           error       [3],
  input  logic             corrected   [3],
  input  logic             stat_hit    [BANKS],
  input  logic             stat_miss   [BANKS],
  input  logic             stat_walk
);

  // ==========================================================================
  // Access
  // ==========================================================================
  // The request and its address and data come from axi_clk flops, which hold
  // them until the acknowledge is seen. The address is decoded into flops in
  // the first core cycle and the access is made in the second.
  localparam int SEL_ID            = 0;
  localparam int SEL_CTRL          = 1;
  localparam int SEL_STATUS        = 2;
  localparam int SEL_CTX_BASE_LO   = 3;
  localparam int SEL_CTX_BASE_HI   = 4;
  localparam int SEL_CMD           = 5;
  localparam int SEL_CMD_IOVA_LO   = 6;
  localparam int SEL_CMD_IOVA_HI   = 7;
  localparam int SEL_INJECT        = 8;
  localparam int SEL_ERR_STATUS    = 9;
  localparam int SEL_ERR_IOVA_LO   = 10;
  localparam int SEL_ERR_IOVA_HI   = 11;
  localparam int SEL_ERR_COUNT     = 12;
  localparam int SEL_CE_COUNT      = 13;
  localparam int SEL_HIT_COUNT     = 14;
  localparam int SEL_MISS_COUNT    = 15;
  localparam int SEL_WALK_COUNT    = 16;
  localparam int SEL_ERR_CLEAR     = 17;
  localparam int SEL_RESERVED      = 18;
  localparam int SELECTS           = 19;

  logic               start;
  logic               accessing;
  logic               access_write;
  logic               write;
  logic [11:0]        address;
  logic [SELECTS-1:0] decode;
  logic [SELECTS-1:0] select;
  logic [31:0]        wdata;
  logic [3:0]         wstrb;

  assign start   = request & !ack & !accessing;
  assign address = {request_address, 2'b00};
  assign wdata   = request_wdata;
  assign wstrb   = request_wstrb;

  assign decode[SEL_ID]          = address == REG_ID;
  assign decode[SEL_CTRL]        = address == REG_CTRL;
  assign decode[SEL_STATUS]      = address == REG_STATUS;
  assign decode[SEL_CTX_BASE_LO] = address == REG_CTX_BASE_LO;
  assign decode[SEL_CTX_BASE_HI] = address == REG_CTX_BASE_HI;
  assign decode[SEL_CMD]         = address == REG_CMD;
  assign decode[SEL_CMD_IOVA_LO] = address == REG_CMD_IOVA_LO;
  assign decode[SEL_CMD_IOVA_HI] = address == REG_CMD_IOVA_HI;
  assign decode[SEL_INJECT]      = address == REG_INJECT;
  assign decode[SEL_ERR_STATUS]  = address == REG_ERR_STATUS;
  assign decode[SEL_ERR_IOVA_LO] = address == REG_ERR_IOVA_LO;
  assign decode[SEL_ERR_IOVA_HI] = address == REG_ERR_IOVA_HI;
  assign decode[SEL_ERR_COUNT]   = address == REG_ERR_COUNT;
  assign decode[SEL_CE_COUNT]    = address == REG_CE_COUNT;
  assign decode[SEL_HIT_COUNT]   = address == REG_HIT_COUNT;
  assign decode[SEL_MISS_COUNT]  = address == REG_MISS_COUNT;
  assign decode[SEL_WALK_COUNT]  = address == REG_WALK_COUNT;
  assign decode[SEL_ERR_CLEAR]   = address == REG_ERR_CLEAR;
  assign decode[SEL_RESERVED]    = address[11:8] == REG_RSVD_LO[11:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessing    <= 1'b0;
      access_write <= 1'b0;
      select       <= '0;
    end else begin
      accessing    <= start;
      access_write <= request_write;
      select       <= decode;
    end
  end

  assign write = accessing & access_write;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        old_value[8*lane +: 8] = new_value[8*lane +: 8];
      end
    end
    return old_value;
  endfunction

  // Write strobes
  logic at_ctrl;
  logic at_ctx_low;
  logic at_ctx_high;
  logic at_cmd;
  logic at_cmd_iova_low;
  logic at_cmd_iova_high;
  logic at_inject;
  logic at_err_clear;

  assign at_ctrl          = select[SEL_CTRL];
  assign at_ctx_low       = select[SEL_CTX_BASE_LO];
  assign at_ctx_high      = select[SEL_CTX_BASE_HI];
  assign at_cmd           = select[SEL_CMD];
  assign at_cmd_iova_low  = select[SEL_CMD_IOVA_LO];
  assign at_cmd_iova_high = select[SEL_CMD_IOVA_HI];
  assign at_inject        = select[SEL_INJECT];
  assign at_err_clear     = select[SEL_ERR_CLEAR];

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic [31:3]  ctx_low;
  logic [19:0]  ctx_high;
  logic [31:12] cmd_iova_low;
  logic [15:0]  cmd_iova_high;
  logic [31:0]  ctx_low_word;
  logic [31:0]  ctx_high_word;
  logic [31:0]  cmd_iova_low_word;
  logic [31:0]  cmd_iova_high_word;
  logic [31:0]  inject_word;
  logic [INJ_W-1:0] inject_armed;
  logic [INJ_W-1:0] inject_rearm;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  ctx_low_merged;
  logic [31:0]  ctx_high_merged;
  logic [31:0]  cmd_iova_low_merged;
  logic [31:0]  cmd_iova_high_merged;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ctx_low_word         = {ctx_low, 3'b0};
  assign ctx_high_word        = {12'b0, ctx_high};
  assign cmd_iova_low_word    = {cmd_iova_low, 12'b0};
  assign cmd_iova_high_word   = {16'b0, cmd_iova_high};
  assign inject_word          = {16'b0, inject_armed, inject_mask};
  assign ctx_low_merged       = merge(ctx_low_word, wdata, wstrb);
  assign ctx_high_merged      = merge(ctx_high_word, wdata, wstrb);
  assign cmd_iova_low_merged  = merge(cmd_iova_low_word, wdata, wstrb);
  assign cmd_iova_high_merged = merge(cmd_iova_high_word, wdata, wstrb);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode          <= MODE_OFF;
      ctx_low       <= '0;
      ctx_high      <= '0;
      cmd_iova_low  <= '0;
      cmd_iova_high <= '0;
    end else begin
      if (write & at_ctrl & wstrb[0]) begin
        mode <= wdata[1:0];
      end
      if (write & at_ctx_low) begin
        ctx_low <= ctx_low_merged[31:3];
      end
      if (write & at_ctx_high) begin
        ctx_high <= ctx_high_merged[19:0];
      end
      if (write & at_cmd_iova_low) begin
        cmd_iova_low <= cmd_iova_low_merged[31:12];
      end
      if (write & at_cmd_iova_high) begin
        cmd_iova_high <= cmd_iova_high_merged[15:0];
      end
    end
  end

  assign ctx_base = {ctx_high, ctx_low, 3'b0};

  // ==========================================================================
  // Injection
  // ==========================================================================
  // A write wins over an arm bit taken in the same cycle. An arm bit that
  // such a write sets again is dropped at the outputs for one cycle, since
  // the units ignore a taken arm until they see it low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_mask  <= '0;
      inject_armed <= '0;
      inject_rearm <= '0;
    end else begin
      if (write & at_inject & wstrb[0]) begin
        inject_mask <= wdata[7:0];
      end
      if (write & at_inject & wstrb[1]) begin
        inject_armed <= wdata[15:8];
        inject_rearm <= wdata[15:8] & inject_taken;
      end else begin
        inject_armed <= inject_armed & ~inject_taken;
        inject_rearm <= '0;
      end
    end
  end

  assign inject_arm = inject_armed & ~inject_rearm;

  // ==========================================================================
  // Commands
  // ==========================================================================
  // Busy also covers the cycles between the issue and the flush controller's
  // own busy, so a second command cannot start in that gap.
  logic busy;
  logic issue_pending;
  logic cmd_refused;
  logic cmd_issue;

  assign busy        = issue_pending | cmd_busy;
  assign cmd_refused = write & at_cmd & busy;
  assign cmd_issue   = write & at_cmd & !busy & wstrb[0] & (wdata[1:0] != INVAL_NONE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid     <= 1'b0;
      issue_pending <= 1'b0;
      cmd           <= '0;
    end else begin
      cmd_valid     <= cmd_issue;
      issue_pending <= cmd_issue | (issue_pending & !cmd_busy);
      if (cmd_issue) begin
        cmd.kind <= wdata[1:0];
        cmd.rid  <= wdata[31:16];
        cmd.vpn  <= {cmd_iova_high, cmd_iova_low};
      end
    end
  end

  // ==========================================================================
  // Error log
  // ==========================================================================
  logic        log_clear;
  error_t      log_entry;
  logic [15:0] log_count;

  assign log_clear = write & at_err_clear & wstrb[0] & wdata[0];

  error_log u_error_log (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .error_valid (error_valid),
    .error       (error),
    .clear       (log_clear),
    .log_valid   (err_valid),
    .log_entry   (log_entry),
    .log_count   (log_count)
  );

  // ==========================================================================
  // Event counters
  // ==========================================================================
  logic [2:0]  corrected_event;
  logic [1:0]  hit_event;
  logic [1:0]  miss_event;
  logic        walk_event;
  logic [15:0] ce_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] walk_count;
  logic [1:0]  corrected_add;
  logic [1:0]  hit_add;
  logic [1:0]  miss_add;
  logic [16:0] ce_sum;

  // Events are registered first, since they come from across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= '0;
      hit_event       <= '0;
      miss_event      <= '0;
      walk_event      <= 1'b0;
    end else begin
      corrected_event <= {corrected[2], corrected[1], corrected[0]};
      hit_event       <= {stat_hit[1], stat_hit[0]};
      miss_event      <= {stat_miss[1], stat_miss[0]};
      walk_event      <= stat_walk;
    end
  end

  assign corrected_add = {1'b0, corrected_event[0]} + {1'b0, corrected_event[1]} + {1'b0, corrected_event[2]};
  assign hit_add       = {1'b0, hit_event[0]} + {1'b0, hit_event[1]};
  assign miss_add      = {1'b0, miss_event[0]} + {1'b0, miss_event[1]};
  assign ce_sum        = {1'b0, ce_count} + {15'b0, corrected_add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_count   <= '0;
      hit_count  <= '0;
      miss_count <= '0;
      walk_count <= '0;
    end else begin
      ce_count   <= ce_sum[16] ? 16'hFFFF : ce_sum[15:0];
      hit_count  <= hit_count + {30'b0, hit_add};
      miss_count <= miss_count + {30'b0, miss_add};
      walk_count <= walk_count + {31'b0, walk_event};
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================
  logic [31:0] read_value [SELECTS];
  logic [31:0] read_data;
  logic        mapped;

  assign read_value[SEL_ID]          = ID_VALUE;
  assign read_value[SEL_CTRL]        = {30'b0, mode};
  assign read_value[SEL_STATUS]      = {30'b0, err_valid, busy};
  assign read_value[SEL_CTX_BASE_LO] = ctx_low_word;
  assign read_value[SEL_CTX_BASE_HI] = ctx_high_word;
  assign read_value[SEL_CMD]         = {cmd.rid, 14'b0, cmd.kind};
  assign read_value[SEL_CMD_IOVA_LO] = cmd_iova_low_word;
  assign read_value[SEL_CMD_IOVA_HI] = cmd_iova_high_word;
  assign read_value[SEL_INJECT]      = inject_word;
  assign read_value[SEL_ERR_STATUS]  = {8'b0, log_entry.set, 6'b0, log_entry.way, 1'b0, log_entry.source, log_entry.kind, err_valid};
  assign read_value[SEL_ERR_IOVA_LO] = {log_entry.vpn[19:0], 12'b0};
  assign read_value[SEL_ERR_IOVA_HI] = {log_entry.rid, log_entry.vpn[35:20]};
  assign read_value[SEL_ERR_COUNT]   = {16'b0, log_count};
  assign read_value[SEL_CE_COUNT]    = {16'b0, ce_count};
  assign read_value[SEL_HIT_COUNT]   = hit_count;
  assign read_value[SEL_MISS_COUNT]  = miss_count;
  assign read_value[SEL_WALK_COUNT]  = walk_count;
  assign read_value[SEL_ERR_CLEAR]   = '0;
  assign read_value[SEL_RESERVED]    = '0;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < SELECTS; index++) begin
      read_data = read_data | (select[index] ? read_value[index] : '0);
    end
  end

  assign mapped = select != '0;

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (accessing | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      ack_rdata <= '0;
      ack_error <= 1'b0;
    end else begin
      ack_rdata <= access_write ? 32'b0 : read_data;
      ack_error <= !mapped | cmd_refused;
    end
  end

  // The acknowledge rises after the access and falls one cycle after the
  // request is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= accessing | (ack & request);
    end
  end

endmodule
