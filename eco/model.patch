diff -ruN a/model/reference/oeiras_reference.sv b/model/reference/oeiras_reference.sv
--- a/model/reference/oeiras_reference.sv
+++ b/model/reference/oeiras_reference.sv
@@ -12,6 +12,7 @@
   localparam int RSP_DEPTH       = 10;
   localparam int FAB_DRAIN       = 256;
   localparam int HIT_LATENCY     = 8;
+  localparam int BLOCK_ENTRIES   = 16;
 
   localparam bit [1:0] OK       = 2'd0;
   localparam bit [1:0] FAULT    = 2'd1;
@@ -70,6 +71,11 @@
   localparam bit [11:0] MISS_COUNT  = 12'h064;
   localparam bit [11:0] WALK_COUNT  = 12'h068;
 
+  localparam bit [11:0] BLOCK_STATUS  = 12'h300;
+  localparam bit [11:0] BLOCK_CLEAR   = 12'h304;
+  localparam bit [11:0] BLOCK_WAITING = 12'h308;
+  localparam bit [11:0] BLOCK_ENTRY   = 12'h340;
+
   localparam bit [31:0] ID_VALUE = 32'h0E1A_0100;
 
   localparam bit [1:0] AXI_OKAY   = 2'b00;
@@ -96,6 +102,15 @@
     info.kind     = REG_NONE;
     info.reset    = '0;
     info.writable = '0;
+    if (address == BLOCK_STATUS || address == BLOCK_WAITING
+        || (address >= BLOCK_ENTRY && address <= BLOCK_ENTRY + 12'h03C)) begin
+      info.kind = REG_RO;
+      return info;
+    end
+    if (address == BLOCK_CLEAR) begin
+      info.kind = REG_WO;
+      return info;
+    end
     if (address >= 12'h300 && address <= 12'h3FF) begin
       info.kind = REG_RESERVED;
       return info;
@@ -239,6 +254,17 @@
     // Pages whose IOTLB entry is known to be quarantined
     bit        quarantined [bit [51:0]];
 
+    // Blocked-requester table, each entry with the first acceptance cycle
+    // that it blocks for certain
+    bit        block_valid [BLOCK_ENTRIES];
+    bit [15:0] block_rid   [BLOCK_ENTRIES];
+    longint    block_from  [BLOCK_ENTRIES];
+    bit        block_overflow;
+    longint    block_overflow_from;
+    bit        block_waiting;
+    bit [15:0] block_waiting_rid;
+    bit        block_lost;
+
     function new();
       version     = 0;
       ctx_base    = 52'h0_0010_0000_0000;
@@ -246,6 +272,16 @@
       table_limit = 40'h00_02FF_FFFF;
       scatter     = 1'b0;
       floor_all   = 0;
+      block_overflow      = 1'b0;
+      block_overflow_from = 0;
+      block_waiting       = 1'b0;
+      block_waiting_rid   = '0;
+      block_lost          = 1'b0;
+      foreach (block_valid[entry]) begin
+        block_valid[entry] = 1'b0;
+        block_rid[entry]   = '0;
+        block_from[entry]  = 0;
+      end
     endfunction
 
     // ------------------------------------------------------------------------
@@ -584,6 +620,7 @@
       foreach (commands[index]) begin
         commands[index].pending = 1'b0;
       end
+      block_reset();
     endfunction
 
     // ------------------------------------------------------------------------
@@ -603,6 +640,143 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Blocked requesters
+    // ------------------------------------------------------------------------
+    function int block_find(bit [15:0] rid);
+      foreach (block_valid[entry]) begin
+        if (block_valid[entry] && block_rid[entry] == rid) begin
+          return entry;
+        end
+      end
+      return -1;
+    endfunction
+
+    // Lowest free entry, or -1 with the table full
+    function int block_free();
+      foreach (block_valid[entry]) begin
+        if (!block_valid[entry]) begin
+          return entry;
+        end
+      end
+      return -1;
+    endfunction
+
+    // A POISONED response that a bank gave in `cycle` enters its ID in the
+    // lowest free entry. Requests of the ID accepted two cycles later or
+    // after are answered at intake. With the table full the ID waits, or is
+    // lost when another ID already waits, and either sets the overflow bit.
+    // The entry numbers follow the order of the calls, which is the design's
+    // only for responses 10 or more cycles apart.
+    function void block_enter(bit [15:0] rid, longint cycle);
+      int entry;
+      if (block_find(rid) >= 0) begin
+        return;
+      end
+      entry = block_free();
+      if (entry >= 0) begin
+        block_valid[entry] = 1'b1;
+        block_rid[entry]   = rid;
+        block_from[entry]  = cycle + 2;
+        if (block_waiting && block_waiting_rid == rid) begin
+          block_waiting = 1'b0;
+        end
+        return;
+      end
+      if (!block_waiting) begin
+        block_waiting     = 1'b1;
+        block_waiting_rid = rid;
+      end else if (block_waiting_rid != rid) begin
+        block_lost = 1'b1;
+      end
+      if (!block_overflow) begin
+        block_overflow      = 1'b1;
+        block_overflow_from = cycle + 2;
+      end
+    endfunction
+
+    // 0: not blocked, 1: may be blocked, 2: answered POISONED at intake, for
+    // a request accepted in `cycle`
+    function int block_state(bit [15:0] rid, longint cycle);
+      int entry;
+      entry = block_find(rid);
+      if ((block_overflow && cycle >= block_overflow_from)
+          || (entry >= 0 && cycle >= block_from[entry])) begin
+        return 2;
+      end
+      return (block_overflow || entry >= 0) ? 1 : 0;
+    endfunction
+
+    function bit block_held();
+      foreach (block_valid[entry]) begin
+        if (block_valid[entry]) begin
+          return 1'b1;
+        end
+      end
+      return block_overflow;
+    endfunction
+
+    function bit block_full();
+      foreach (block_valid[entry]) begin
+        if (!block_valid[entry]) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // A BLOCK_CLEAR write, as of its response. The waiting ID takes the
+    // lowest freed entry, and the overflow bit is cleared only when no ID
+    // waits and none was lost.
+    function void block_clear(bit [15:0] entries = 16'hFFFF, bit overflow = 1'b1);
+      int entry;
+      foreach (block_valid[index]) begin
+        if (entries[index]) begin
+          block_valid[index] = 1'b0;
+        end
+      end
+      entry = block_free();
+      if (block_waiting && entry >= 0) begin
+        block_valid[entry] = 1'b1;
+        block_rid[entry]   = block_waiting_rid;
+        block_from[entry]  = 0;
+        block_waiting      = 1'b0;
+      end
+      if (overflow && !block_waiting && !block_lost) begin
+        block_overflow = 1'b0;
+      end
+    endfunction
+
+    // A core reset empties the table
+    function void block_reset();
+      foreach (block_valid[entry]) begin
+        block_valid[entry] = 1'b0;
+      end
+      block_overflow = 1'b0;
+      block_waiting  = 1'b0;
+      block_lost     = 1'b0;
+    endfunction
+
+    // Read value of BLOCK_STATUS, BLOCK_WAITING or a BLOCK_ENTRY register
+    function bit [31:0] block_register(bit [11:0] address);
+      int entry;
+      if (address == BLOCK_STATUS) begin
+        for (entry = 0; entry < BLOCK_ENTRIES; entry++) begin
+          block_register[entry] = block_valid[entry];
+        end
+        block_register[31:16] = {13'b0, block_lost, block_waiting, block_overflow};
+        return block_register;
+      end
+      if (address == BLOCK_WAITING) begin
+        return block_waiting ? {1'b1, 15'b0, block_waiting_rid} : 32'd0;
+      end
+      entry = (int'(address) - int'(BLOCK_ENTRY)) / 4;
+      if (address >= BLOCK_ENTRY && entry < BLOCK_ENTRIES && block_valid[entry]) begin
+        return {1'b1, 15'b0, block_rid[entry]};
+      end
+      return 32'd0;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Response check
     // ------------------------------------------------------------------------
     // Allowed outcomes of a translated request accepted with `floor` and
