// ============================================================================
// reg_axi_front.sv : AXI4-Lite slave handshake on axi_clk
// ============================================================================

module reg_axi_front
  import oeiras_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        err_irq,
  input  logic        err_valid,

  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // ==========================================================================
  // Channel handshakes
  // ==========================================================================
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take  = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;
  assign b_take  = axi_bvalid & axi_bready;
  assign r_take  = axi_rvalid & axi_rready;

  // ==========================================================================
  // Held address and data
  // ==========================================================================
  // These carry no reset. They stay stable while a request is with the core,
  // also through an AXI reset, so a write caught by that reset is taken by
  // the core whole or not at all.
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_address <= axi_awaddr[11:2];
    end
    if (ar_take) begin
      ar_address <= axi_araddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic write_caught;
  logic read_caught;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_held_next = (aw_held | aw_take) & !b_take;
  assign w_held_next  = (w_held | w_take) & !b_take;
  assign ar_held_next = (ar_held | ar_take) & !r_take;

  // A transfer that overlaps a core reset is answered SLVERR without
  // reaching the core.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      write_caught <= 1'b0;
      read_caught  <= 1'b0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      ar_held      <= ar_held_next;
      write_caught <= (write_caught | (!core_rst_n & (aw_held_next | w_held_next))) & !b_take;
      read_caught  <= (read_caught | (!core_rst_n & ar_held_next)) & !r_take;
    end
  end

  // ==========================================================================
  // Request to the core
  // ==========================================================================
  // The request is held until its acknowledge is seen. The acknowledge
  // falls one core_clk cycle after the request, so it is low again before a
  // new request can rise one axi_clk cycle later.
  logic write_wanted;
  logic read_wanted;
  logic issue;
  logic issue_write;
  logic complete;
  logic write_first;

  assign write_wanted = aw_held & w_held & !write_caught & !axi_bvalid;
  assign read_wanted  = ar_held & !read_caught & !axi_rvalid;
  assign issue        = core_rst_n & !request & (write_wanted | read_wanted);
  assign issue_write  = write_wanted & (write_first | !read_wanted);
  assign complete     = core_rst_n & request & ack;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      write_first   <= 1'b0;
    end else begin
      if (issue) begin
        request       <= 1'b1;
        request_write <= issue_write;
        write_first   <= !issue_write;
      end else if (complete | !core_rst_n) begin
        request <= 1'b0;
      end
    end
  end

  assign request_address = request_write ? aw_address : ar_address;
  assign request_wdata   = w_data;
  assign request_wstrb   = w_strb;

  // ==========================================================================
  // Responses
  // ==========================================================================
  logic write_done;
  logic read_done;
  logic write_failed;
  logic read_failed;

  assign write_done   = complete & request_write;
  assign read_done    = complete & !request_write;
  assign write_failed = aw_held & w_held & write_caught & !axi_bvalid & !(request & request_write);
  assign read_failed  = ar_held & read_caught & !axi_rvalid & !(request & !request_write);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= AXI_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp  <= AXI_OKAY;
    end else begin
      if (write_done | write_failed) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= (write_failed | ack_error) ? AXI_SLVERR : AXI_OKAY;
      end else if (b_take) begin
        axi_bvalid <= 1'b0;
      end
      if (read_done | read_failed) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= (read_failed | ack_error) ? AXI_SLVERR : AXI_OKAY;
      end else if (r_take) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  logic read_load;
  logic rdata_clk;

  assign read_load = read_done | read_failed;

  clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_load | !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axi_rst_n | read_failed) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= ack_rdata;
    end
  end

  // ==========================================================================
  // Readies and interrupt
  // ==========================================================================
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      err_irq     <= 1'b0;
    end else begin
      axi_awready <= core_rst_n & !aw_held_next;
      axi_wready  <= core_rst_n & !w_held_next;
      axi_arready <= core_rst_n & !ar_held_next;
      err_irq     <= err_valid;
    end
  end

endmodule
