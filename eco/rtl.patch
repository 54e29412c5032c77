diff -ruN a/rtl/block_entries.sv b/rtl/block_entries.sv
--- a/rtl/block_entries.sv
+++ b/rtl/block_entries.sv
@@ -0,0 +1,57 @@
+// ============================================================================
+// block_entries.sv : blocked-requester entries with their update
+// ============================================================================
+
+module block_entries
+  import oeiras_pkg::*;
+(
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     scan_en,
+
+  input  block_update_t            update,
+
+  output logic [BLOCK_ENTRIES-1:0] valid,
+  output logic [RID_W-1:0]         rid [BLOCK_ENTRIES]
+);
+
+  // Each entry has its own clock gate, so the table takes clock power only
+  // in the cycles that change it. A clear and a place of one entry in one
+  // cycle leave it placed. A clear alone loads a don't-care ID, which the
+  // valid bit hides.
+  for (genvar entry = 0; entry < BLOCK_ENTRIES; entry++) begin : g_entry
+    logic             place_first;
+    logic             place_second;
+    logic             load;
+    logic             entry_clk;
+    logic             entry_valid;
+    logic [RID_W-1:0] entry_rid;
+
+    assign place_first  = update.place[0] & (update.index[0] == BLOCK_W'(entry));
+    assign place_second = update.place[1] & (update.index[1] == BLOCK_W'(entry));
+    assign load         = update.clear[entry] | place_first | place_second | !rst_n;
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (!rst_n) begin
+        entry_valid <= 1'b0;
+      end else begin
+        entry_valid <= place_first | place_second;
+      end
+    end
+
+    always_ff @(posedge entry_clk) begin
+      entry_rid <= place_first ? update.rid[0] : update.rid[1];
+    end
+
+    assign valid[entry] = entry_valid;
+    assign rid[entry]   = entry_rid;
+  end
+
+endmodule
diff -ruN a/rtl/block_table.sv b/rtl/block_table.sv
--- a/rtl/block_table.sv
+++ b/rtl/block_table.sv
@@ -0,0 +1,187 @@
+// ============================================================================
+// block_table.sv : blocked-requester table in the register block
+// ============================================================================
+
+module block_table
+  import oeiras_pkg::*;
+(
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     scan_en,
+
+  input  logic                     poison_valid [BANKS],
+  input  logic [RID_W-1:0]         poison_rid   [BANKS],
+  input  logic [BLOCK_ENTRIES-1:0] clear_entries,
+  input  logic                     clear_overflow,
+
+  output logic [BLOCK_ENTRIES-1:0] valid,
+  output logic [RID_W-1:0]         rid [BLOCK_ENTRIES],
+  output logic                     overflow,
+  output logic                     waiting,
+  output logic [RID_W-1:0]         waiting_rid,
+  output logic                     lost,
+  output block_update_t            copy_update
+);
+
+  // Lowest set bit of a mask
+  function automatic logic [BLOCK_W-1:0] lowest(input logic [BLOCK_ENTRIES-1:0] mask);
+    lowest = '0;
+    for (int entry = BLOCK_ENTRIES - 1; entry >= 0; entry--) begin
+      if (mask[entry]) begin
+        lowest = BLOCK_W'(entry);
+      end
+    end
+  endfunction
+
+  // ==========================================================================
+  // Poisoned responses
+  // ==========================================================================
+  // Registered first, since bank 1 stands at the far end of the block
+  logic             event_valid [BANKS];
+  logic [RID_W-1:0] event_rid   [BANKS];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        event_valid[bank] <= 1'b0;
+      end
+    end else begin
+      for (int bank = 0; bank < BANKS; bank++) begin
+        event_valid[bank] <= poison_valid[bank];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int bank = 0; bank < BANKS; bank++) begin
+      event_rid[bank] <= poison_rid[bank];
+    end
+  end
+
+  // ==========================================================================
+  // Placement
+  // ==========================================================================
+  // Clears act first, so an ID poisoned in the cycle of its own clear enters
+  // again. Bank 0's ID is placed before bank 1's, and one ID is placed once.
+  // In a cycle without a bank 0 event the waiting ID takes bank 0's place.
+  logic                     first_valid;
+  logic [RID_W-1:0]         first_rid;
+  logic [RID_W-1:0]         candidate_rid [BANKS];
+  logic [BLOCK_ENTRIES-1:0] kept;
+  logic                     held       [BANKS];
+  logic                     new_id     [BANKS];
+  logic [BLOCK_ENTRIES-1:0] free_first;
+  logic [BLOCK_ENTRIES-1:0] free_second;
+  logic [BLOCK_W-1:0]       index_first;
+  logic [BLOCK_W-1:0]       index_second;
+  logic                     place_first;
+  logic                     place_second;
+  block_update_t            update;
+
+  assign first_valid      = event_valid[0] | waiting;
+  assign first_rid        = event_valid[0] ? event_rid[0] : waiting_rid;
+  assign candidate_rid[0] = first_rid;
+  assign candidate_rid[1] = event_rid[1];
+
+  assign kept = valid & ~clear_entries;
+
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_held
+    logic [BLOCK_ENTRIES-1:0] match;
+
+    for (genvar entry = 0; entry < BLOCK_ENTRIES; entry++) begin : g_match
+      assign match[entry] = kept[entry] & (rid[entry] == candidate_rid[bank]);
+    end
+
+    assign held[bank] = |match;
+  end
+
+  assign new_id[0] = first_valid & !held[0];
+  assign new_id[1] = event_valid[1] & !held[1] & !(first_valid & (first_rid == event_rid[1]));
+
+  assign free_first   = ~kept;
+  assign index_first  = lowest(free_first);
+  assign place_first  = new_id[0] & (free_first != '0);
+  assign free_second  = free_first & ~(place_first ? (BLOCK_ENTRIES'(1) << index_first) : '0);
+  assign index_second = lowest(free_second);
+  assign place_second = new_id[1] & (free_second != '0);
+
+  assign update.clear    = clear_entries;
+  assign update.place[0] = place_first;
+  assign update.place[1] = place_second;
+  assign update.index[0] = index_first;
+  assign update.index[1] = index_second;
+  assign update.rid[0]   = first_rid;
+  assign update.rid[1]   = event_rid[1];
+
+  // ==========================================================================
+  // Entries
+  // ==========================================================================
+  block_entries u_entries (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .update  (update),
+    .valid   (valid),
+    .rid     (rid)
+  );
+
+  // ==========================================================================
+  // Waiting ID, lost bit and overflow
+  // ==========================================================================
+  // A new ID that finds no free entry waits for the next one, and a second
+  // such ID is lost. Neither goes to the intakes, because the overflow bit
+  // poisons every request there while either is set. A clear of the bit acts
+  // only once nothing waits or is lost, so it never unblocks a poisoned ID.
+  logic stuck_first;
+  logic stuck_second;
+  logic first_waiting;
+  logic second_waiting;
+  logic waiting_placed;
+  logic waiting_free;
+  logic take_first;
+  logic take_second;
+  logic waiting_next;
+  logic lost_next;
+
+  assign stuck_first    = new_id[0] & !place_first;
+  assign stuck_second   = new_id[1] & !place_second;
+  assign first_waiting  = waiting & (first_rid == waiting_rid);
+  assign second_waiting = waiting & (event_rid[1] == waiting_rid);
+  assign waiting_placed = (first_waiting & place_first) | (second_waiting & place_second);
+  assign waiting_free   = !waiting | waiting_placed;
+  assign take_first     = stuck_first & !first_waiting;
+  assign take_second    = stuck_second & !second_waiting;
+  assign waiting_next   = !waiting_free | take_first | take_second;
+  assign lost_next      = lost | (take_first & !waiting_free) | (take_second & (take_first | !waiting_free));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      waiting  <= 1'b0;
+      lost     <= 1'b0;
+      overflow <= 1'b0;
+    end else begin
+      waiting  <= waiting_next;
+      lost     <= lost_next;
+      overflow <= (overflow & !clear_overflow) | waiting_next | lost_next;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (waiting_free & (take_first | take_second)) begin
+      waiting_rid <= take_first ? first_rid : event_rid[1];
+    end
+  end
+
+  // ==========================================================================
+  // Update to the intake copies
+  // ==========================================================================
+  // The copies apply each update one cycle after this table does.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      copy_update <= '0;
+    end else begin
+      copy_update <= update;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/iotlb_bank.sv b/rtl/iotlb_bank.sv
--- a/rtl/iotlb_bank.sv
+++ b/rtl/iotlb_bank.sv
@@ -21,6 +21,10 @@
   output logic               response_valid  [PORTS],
   output response_t          response,
 
+  // Poisoned responses, to the blocked-requester table
+  output logic               poison_valid,
+  output logic [RID_W-1:0]   poison_rid,
+
   // Walker
   output logic               miss_valid,
   output miss_t              miss,
@@ -1017,6 +1021,7 @@
         response_valid[port] <= 1'b0;
       end
       response        <= '0;
+      poison_valid    <= 1'b0;
       miss_valid      <= 1'b0;
       miss            <= '0;
       fill_done_valid <= 1'b0;
@@ -1032,7 +1037,9 @@
         response.ppn    <= respond_ppn;
         response.tag    <= respond_tag;
         response.status <= respond_status;
+        poison_rid      <= request.rid;
       end
+      poison_valid <= respond && (respond_status == STATUS_POISONED);
       miss_valid <= lookup_miss;
       if (lookup_miss) begin
         miss.port    <= s3_operation.port;
diff -ruN a/rtl/oeiras_iommu.sv b/rtl/oeiras_iommu.sv
--- a/rtl/oeiras_iommu.sv
+++ b/rtl/oeiras_iommu.sv
@@ -197,6 +197,10 @@
   logic               stat_hit    [BANKS];
   logic               stat_miss   [BANKS];
   logic               stat_walk;
+  logic               poison_valid [BANKS];
+  logic [RID_W-1:0]   poison_rid   [BANKS];
+  block_update_t      block_update;
+  logic               block_overflow;
 
   // ==========================================================================
   // Intake, bank and response wiring
@@ -241,6 +245,8 @@
       .req_tag        (req_tag[port]),
       .req_write      (req_write[port]),
       .mode           (mode),
+      .block_update   (block_update),
+      .block_overflow (block_overflow),
       .lookup_valid   (lookup_valid[port]),
       .lookup_request (lookup_request[port]),
       .credit_return  (intake_credit[port]),
@@ -296,6 +302,8 @@
       .credit_return     (credit_return[bank]),
       .response_valid    (bank_rsp_valid[bank]),
       .response          (bank_response[bank]),
+      .poison_valid      (poison_valid[bank]),
+      .poison_rid        (poison_rid[bank]),
       .miss_valid        (miss_valid[bank]),
       .miss              (miss[bank]),
       .fill_valid        (fill_valid[bank]),
@@ -396,43 +404,47 @@
   // Register block
   // ==========================================================================
   reg_block u_regs (
-    .core_clk     (core_clk),
-    .core_rst_n   (core_reset_n),
-    .axi_clk      (axi_clk),
-    .axi_rst_n    (axi_reset_n),
-    .scan_en      (scan_en),
-    .axi_awvalid  (axi_awvalid),
-    .axi_awready  (axi_awready),
-    .axi_awaddr   (axi_awaddr),
-    .axi_wvalid   (axi_wvalid),
-    .axi_wready   (axi_wready),
-    .axi_wdata    (axi_wdata),
-    .axi_wstrb    (axi_wstrb),
-    .axi_bvalid   (axi_bvalid),
-    .axi_bready   (axi_bready),
-    .axi_bresp    (axi_bresp),
-    .axi_arvalid  (axi_arvalid),
-    .axi_arready  (axi_arready),
-    .axi_araddr   (axi_araddr),
-    .axi_rvalid   (axi_rvalid),
-    .axi_rready   (axi_rready),
-    .axi_rdata    (axi_rdata),
-    .axi_rresp    (axi_rresp),
-    .err_irq      (err_irq),
-    .mode         (mode),
-    .ctx_base     (ctx_base),
-    .cmd_valid    (cmd_valid),
-    .cmd          (cmd),
-    .cmd_busy     (cmd_busy),
-    .inject_mask  (inject_mask),
-    .inject_arm   (inject_arm),
-    .inject_taken (inject_taken),
-    .error_valid  (error_valid),
-    .error        (error),
-    .corrected    (corrected),
-    .stat_hit     (stat_hit),
-    .stat_miss    (stat_miss),
-    .stat_walk    (stat_walk)
+    .core_clk       (core_clk),
+    .core_rst_n     (core_reset_n),
+    .axi_clk        (axi_clk),
+    .axi_rst_n      (axi_reset_n),
+    .scan_en        (scan_en),
+    .axi_awvalid    (axi_awvalid),
+    .axi_awready    (axi_awready),
+    .axi_awaddr     (axi_awaddr),
+    .axi_wvalid     (axi_wvalid),
+    .axi_wready     (axi_wready),
+    .axi_wdata      (axi_wdata),
+    .axi_wstrb      (axi_wstrb),
+    .axi_bvalid     (axi_bvalid),
+    .axi_bready     (axi_bready),
+    .axi_bresp      (axi_bresp),
+    .axi_arvalid    (axi_arvalid),
+    .axi_arready    (axi_arready),
+    .axi_araddr     (axi_araddr),
+    .axi_rvalid     (axi_rvalid),
+    .axi_rready     (axi_rready),
+    .axi_rdata      (axi_rdata),
+    .axi_rresp      (axi_rresp),
+    .err_irq        (err_irq),
+    .mode           (mode),
+    .ctx_base       (ctx_base),
+    .cmd_valid      (cmd_valid),
+    .cmd            (cmd),
+    .cmd_busy       (cmd_busy),
+    .inject_mask    (inject_mask),
+    .inject_arm     (inject_arm),
+    .inject_taken   (inject_taken),
+    .error_valid    (error_valid),
+    .error          (error),
+    .corrected      (corrected),
+    .stat_hit       (stat_hit),
+    .stat_miss      (stat_miss),
+    .stat_walk      (stat_walk),
+    .poison_valid   (poison_valid),
+    .poison_rid     (poison_rid),
+    .block_update   (block_update),
+    .block_overflow (block_overflow)
   );
 
 endmodule
diff -ruN a/rtl/oeiras_pkg.sv b/rtl/oeiras_pkg.sv
--- a/rtl/oeiras_pkg.sv
+++ b/rtl/oeiras_pkg.sv
@@ -16,6 +16,7 @@
   localparam int MISS_DEPTH    = PORTS * RSP_DEPTH;
   localparam int SLOT_ID_W     = 4;
   localparam int FAB_DRAIN     = 256;
+  localparam int BLOCK_ENTRIES = 16;
 
   localparam int IOVA_W   = 48;
   localparam int VPN_W    = 36;
@@ -27,6 +28,7 @@
   localparam int SET_W    = 8;
   localparam int WAY_W    = 2;
   localparam int PORT_W   = 2;
+  localparam int BLOCK_W  = 4;
 
   // --------------------------------------------------------------------------
   // Response status on rpN_rsp_status
@@ -105,6 +107,12 @@
   localparam logic [11:0] REG_RSVD_LO     = 12'h300;
   localparam logic [11:0] REG_RSVD_HI     = 12'h3FF;
 
+  // Blocked-requester table, inside the range reserved at freeze
+  localparam logic [11:0] REG_BLOCK_STATUS  = 12'h300;
+  localparam logic [11:0] REG_BLOCK_CLEAR   = 12'h304;
+  localparam logic [11:0] REG_BLOCK_WAITING = 12'h308;
+  localparam logic [11:0] REG_BLOCK_ENTRY   = 12'h340;
+
   localparam logic [31:0] ID_VALUE = 32'h0E1A_0100;
 
   localparam logic [1:0] AXI_OKAY   = 2'b00;
@@ -188,6 +196,15 @@
     logic [VPN_W-1:0] vpn;
   } inval_t;
 
+  // Blocked-requester table update, register block to every intake copy.
+  // Clears apply before places, and place 0 before place 1.
+  typedef struct packed {
+    logic [BLOCK_ENTRIES-1:0]      clear;
+    logic [BANKS-1:0]              place;
+    logic [BANKS-1:0][BLOCK_W-1:0] index;
+    logic [BANKS-1:0][RID_W-1:0]   rid;
+  } block_update_t;
+
   // Uncorrectable error event, to the error log
   typedef struct packed {
     logic [2:0]       kind;
diff -ruN a/rtl/port_intake.sv b/rtl/port_intake.sv
--- a/rtl/port_intake.sv
+++ b/rtl/port_intake.sv
@@ -24,6 +24,9 @@
 
   input  logic [1:0]  mode,
 
+  input  block_update_t block_update,
+  input  logic          block_overflow,
+
   output logic        lookup_valid   [BANKS],
   output request_t    lookup_request,
   input  logic        credit_return  [BANKS],
@@ -40,6 +43,7 @@
   typedef struct packed {
     request_t request;
     logic     bypass;
+    logic     blocked;
   } entry_t;
 
   localparam int COUNT_W = $clog2(RSP_DEPTH + 1);
@@ -51,6 +55,7 @@
   logic         accept;
   logic         pop;
   logic         accept_bypass;
+  logic         request_blocked;
 
   assign accept = req_valid & req_ready;
 
@@ -59,6 +64,7 @@
   assign incoming.request.tag   = req_tag;
   assign incoming.request.write = req_write;
   assign incoming.bypass        = accept_bypass;
+  assign incoming.blocked       = request_blocked;
 
   // Entry loads
   logic head_load;
@@ -103,6 +109,41 @@
   end
 
   // ==========================================================================
+  // Blocked requesters
+  // ==========================================================================
+  // The copy follows the register block's table one cycle late. The ID is
+  // compared as the request enters the queue, so the check adds nothing to
+  // the I1 dispatch across the block, and a blocked entry leaves at I1 by
+  // the local answer path.
+  logic [BLOCK_ENTRIES-1:0] block_valid;
+  logic [RID_W-1:0]         block_rid [BLOCK_ENTRIES];
+  logic [BLOCK_ENTRIES-1:0] block_match;
+  logic                     block_all;
+
+  block_entries u_block_copy (
+    .clk     (clk),
+    .rst_n   (rst_n),
+    .scan_en (scan_en),
+    .update  (block_update),
+    .valid   (block_valid),
+    .rid     (block_rid)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      block_all <= 1'b0;
+    end else begin
+      block_all <= block_overflow;
+    end
+  end
+
+  for (genvar entry = 0; entry < BLOCK_ENTRIES; entry++) begin : g_block_match
+    assign block_match[entry] = block_valid[entry] & (block_rid[entry] == req_rid);
+  end
+
+  assign request_blocked = block_all | (|block_match);
+
+  // ==========================================================================
   // Bank credits
   // ==========================================================================
   logic [1:0] credit [BANKS];
@@ -114,7 +155,7 @@
   assign head_bank  = head.request.vpn[0];
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_credit
-    assign dispatch[bank]     = head_valid & !head.bypass & (head_bank == bank[0]) & (credit[bank] != 2'd0);
+    assign dispatch[bank]     = head_valid & !head.bypass & !head.blocked & (head_bank == bank[0]) & (credit[bank] != 2'd0);
     assign lookup_valid[bank] = dispatch[bank];
 
     always_ff @(posedge clk) begin
@@ -139,12 +180,12 @@
   end
 
   // ==========================================================================
-  // Bypass answer
+  // Bypass and blocked answers
   // ==========================================================================
-  assign local_valid           = head_valid & head.bypass;
-  assign local_response.ppn    = {4'b0, head.request.vpn};
+  assign local_valid           = head_valid & (head.bypass | head.blocked);
+  assign local_response.ppn    = head.blocked ? '0 : {4'b0, head.request.vpn};
   assign local_response.tag    = head.request.tag;
-  assign local_response.status = STATUS_OK;
+  assign local_response.status = head.blocked ? STATUS_POISONED : STATUS_OK;
 
   assign pop = dispatch[0] | dispatch[1] | local_valid;
 
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -44,7 +44,12 @@
   input  logic             corrected   [3],
   input  logic             stat_hit    [BANKS],
   input  logic             stat_miss   [BANKS],
-  input  logic             stat_walk
+  input  logic             stat_walk,
+
+  input  logic             poison_valid [BANKS],
+  input  logic [RID_W-1:0] poison_rid   [BANKS],
+  output block_update_t    block_update,
+  output logic             block_overflow
 );
 
   // ==========================================================================
@@ -123,7 +128,11 @@
     .corrected       (corrected),
     .stat_hit        (stat_hit),
     .stat_miss       (stat_miss),
-    .stat_walk       (stat_walk)
+    .stat_walk       (stat_walk),
+    .poison_valid    (poison_valid),
+    .poison_rid      (poison_rid),
+    .block_update    (block_update),
+    .block_overflow  (block_overflow)
   );
 
 endmodule
diff -ruN a/rtl/reg_core.sv b/rtl/reg_core.sv
--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -33,7 +33,12 @@
   input  logic             corrected   [3],
   input  logic             stat_hit    [BANKS],
   input  logic             stat_miss   [BANKS],
-  input  logic             stat_walk
+  input  logic             stat_walk,
+
+  input  logic             poison_valid [BANKS],
+  input  logic [RID_W-1:0] poison_rid   [BANKS],
+  output block_update_t    block_update,
+  output logic             block_overflow
 );
 
   // ==========================================================================
@@ -61,7 +66,11 @@
   localparam int SEL_WALK_COUNT    = 16;
   localparam int SEL_ERR_CLEAR     = 17;
   localparam int SEL_RESERVED      = 18;
-  localparam int SELECTS           = 19;
+  localparam int SEL_BLOCK_STATUS  = 19;
+  localparam int SEL_BLOCK_CLEAR   = 20;
+  localparam int SEL_BLOCK_ENTRY   = 21;
+  localparam int SEL_BLOCK_WAITING = 22;
+  localparam int SELECTS           = 23;
 
   logic               start;
   logic               accessing;
@@ -72,8 +81,10 @@
   logic [SELECTS-1:0] select;
   logic [31:0]        wdata;
   logic [3:0]         wstrb;
+  logic [BLOCK_W-1:0] block_index;
+  logic               clear_holding;
 
-  assign start   = request & !ack & !accessing;
+  assign start   = request & !ack & !accessing & !clear_holding;
   assign address = {request_address, 2'b00};
   assign wdata   = request_wdata;
   assign wstrb   = request_wstrb;
@@ -96,17 +107,25 @@
   assign decode[SEL_MISS_COUNT]  = address == REG_MISS_COUNT;
   assign decode[SEL_WALK_COUNT]  = address == REG_WALK_COUNT;
   assign decode[SEL_ERR_CLEAR]   = address == REG_ERR_CLEAR;
-  assign decode[SEL_RESERVED]    = address[11:8] == REG_RSVD_LO[11:8];
+  assign decode[SEL_BLOCK_STATUS] = address == REG_BLOCK_STATUS;
+  assign decode[SEL_BLOCK_CLEAR]  = address == REG_BLOCK_CLEAR;
+  assign decode[SEL_BLOCK_ENTRY]  = address[11:6] == REG_BLOCK_ENTRY[11:6];
+  assign decode[SEL_BLOCK_WAITING] = address == REG_BLOCK_WAITING;
+  assign decode[SEL_RESERVED]     = (address[11:8] == REG_RSVD_LO[11:8]) & !decode[SEL_BLOCK_STATUS]
+                                  & !decode[SEL_BLOCK_CLEAR] & !decode[SEL_BLOCK_ENTRY]
+                                  & !decode[SEL_BLOCK_WAITING];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       accessing    <= 1'b0;
       access_write <= 1'b0;
       select       <= '0;
+      block_index  <= '0;
     end else begin
       accessing    <= start;
       access_write <= request_write;
       select       <= decode;
+      block_index  <= address[2+:BLOCK_W];
     end
   end
 
@@ -269,6 +288,66 @@
   );
 
   // ==========================================================================
+  // Blocked requesters
+  // ==========================================================================
+  logic [BLOCK_ENTRIES-1:0] block_valid;
+  logic [RID_W-1:0]         block_rid [BLOCK_ENTRIES];
+  logic [BLOCK_ENTRIES-1:0] block_clear;
+  logic                     block_clear_overflow;
+  logic                     block_waiting;
+  logic [RID_W-1:0]         block_waiting_rid;
+  logic                     block_lost;
+
+  assign block_clear[7:0]     = {8{write & select[SEL_BLOCK_CLEAR] & wstrb[0]}} & wdata[7:0];
+  assign block_clear[15:8]    = {8{write & select[SEL_BLOCK_CLEAR] & wstrb[1]}} & wdata[15:8];
+  assign block_clear_overflow = write & select[SEL_BLOCK_CLEAR] & wstrb[2] & wdata[16];
+
+  block_table u_block_table (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .poison_valid   (poison_valid),
+    .poison_rid     (poison_rid),
+    .clear_entries  (block_clear),
+    .clear_overflow (block_clear_overflow),
+    .valid          (block_valid),
+    .rid            (block_rid),
+    .overflow       (block_overflow),
+    .waiting        (block_waiting),
+    .waiting_rid    (block_waiting_rid),
+    .lost           (block_lost),
+    .copy_update    (block_update)
+  );
+
+  // A poisoned response can leave its port up to RSP_DEPTH - 2 cycles after
+  // its entry is made, having waited in the port's queue. The acknowledge of
+  // a BLOCK_CLEAR write is held that long, so every response whose entry the
+  // clear removed has left before the write response, and a later one
+  // entered after the clear.
+  localparam int CLEAR_HOLD   = RSP_DEPTH - 2;
+  localparam int CLEAR_WAIT_W = $clog2(CLEAR_HOLD);
+
+  logic                    clear_write;
+  logic [CLEAR_WAIT_W-1:0] clear_wait;
+  logic                    clear_release;
+
+  assign clear_write   = write & select[SEL_BLOCK_CLEAR];
+  assign clear_release = clear_holding & (clear_wait == '0) & request;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_holding <= 1'b0;
+      clear_wait    <= '0;
+    end else if (clear_write) begin
+      clear_holding <= 1'b1;
+      clear_wait    <= CLEAR_WAIT_W'(CLEAR_HOLD - 1);
+    end else if (clear_holding) begin
+      clear_holding <= request & (clear_wait != '0);
+      clear_wait    <= clear_wait - 1'b1;
+    end
+  end
+
+  // ==========================================================================
   // Event counters
   // ==========================================================================
   logic [2:0]  corrected_event;
@@ -344,6 +423,10 @@
   assign read_value[SEL_WALK_COUNT]  = walk_count;
   assign read_value[SEL_ERR_CLEAR]   = '0;
   assign read_value[SEL_RESERVED]    = '0;
+  assign read_value[SEL_BLOCK_STATUS] = {13'b0, block_lost, block_waiting, block_overflow, block_valid};
+  assign read_value[SEL_BLOCK_CLEAR]  = '0;
+  assign read_value[SEL_BLOCK_ENTRY]  = block_valid[block_index] ? {1'b1, 15'b0, block_rid[block_index]} : '0;
+  assign read_value[SEL_BLOCK_WAITING] = block_waiting ? {1'b1, 15'b0, block_waiting_rid} : '0;
 
   always_comb begin
     read_data = '0;
@@ -373,13 +456,13 @@
     end
   end
 
-  // The acknowledge rises after the access and falls one cycle after the
-  // request is dropped.
+  // The acknowledge rises after the access, or after the hold of a
+  // BLOCK_CLEAR write, and falls one cycle after the request is dropped.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ack <= 1'b0;
     end else begin
-      ack <= accessing | (ack & request);
+      ack <= (accessing & !clear_write) | clear_release | (ack & request);
     end
   end
 
