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
@@ -70,6 +71,10 @@
   localparam bit [11:0] MISS_COUNT  = 12'h064;
   localparam bit [11:0] WALK_COUNT  = 12'h068;
 
+  localparam bit [11:0] BLOCK_STATUS = 12'h300;
+  localparam bit [11:0] BLOCK_CLEAR  = 12'h304;
+  localparam bit [11:0] BLOCK_ENTRY  = 12'h340;
+
   localparam bit [31:0] ID_VALUE = 32'h0E1A_0100;
 
   localparam bit [1:0] AXI_OKAY   = 2'b00;
@@ -96,6 +101,14 @@
     info.kind     = REG_NONE;
     info.reset    = '0;
     info.writable = '0;
+    if (address == BLOCK_STATUS || (address >= BLOCK_ENTRY && address <= BLOCK_ENTRY + 12'h03C)) begin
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
@@ -239,6 +252,12 @@
     // Pages whose IOTLB entry is known to be quarantined
     bit        quarantined [bit [51:0]];
 
+    // Blocked requesters, with the first acceptance cycle that is blocked
+    // for certain. Set from the cycle of the poisoned response.
+    longint    block_from [bit [15:0]];
+    bit        block_overflow;
+    longint    block_overflow_from;
+
     function new();
       version     = 0;
       ctx_base    = 52'h0_0010_0000_0000;
@@ -246,6 +265,8 @@
       table_limit = 40'h00_02FF_FFFF;
       scatter     = 1'b0;
       floor_all   = 0;
+      block_overflow      = 1'b0;
+      block_overflow_from = 0;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -584,6 +605,7 @@
       foreach (commands[index]) begin
         commands[index].pending = 1'b0;
       end
+      block_clear();
     endfunction
 
     // ------------------------------------------------------------------------
@@ -603,6 +625,49 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Blocked requesters
+    // ------------------------------------------------------------------------
+    // A POISONED response that a bank gave in `cycle` enters its ID. Requests
+    // of the ID accepted two cycles later or after are answered at intake.
+    function void block_enter(bit [15:0] rid, longint cycle);
+      if (block_from.exists(rid)) begin
+        return;
+      end
+      if (block_from.size() >= BLOCK_ENTRIES) begin
+        if (!block_overflow) begin
+          block_overflow      = 1'b1;
+          block_overflow_from = cycle + 2;
+        end
+        return;
+      end
+      block_from[rid] = cycle + 2;
+    endfunction
+
+    // 0: not blocked, 1: may be blocked, 2: answered POISONED at intake, for
+    // a request accepted in `cycle`
+    function int block_state(bit [15:0] rid, longint cycle);
+      if ((block_overflow && cycle >= block_overflow_from)
+          || (block_from.exists(rid) && cycle >= block_from[rid])) begin
+        return 2;
+      end
+      return (block_overflow || block_from.exists(rid)) ? 1 : 0;
+    endfunction
+
+    function bit block_held();
+      return block_overflow || block_from.size() > 0;
+    endfunction
+
+    function bit block_full();
+      return block_from.size() >= BLOCK_ENTRIES;
+    endfunction
+
+    // Every entry and the overflow bit cleared, as of the write's response
+    function void block_clear();
+      block_from.delete();
+      block_overflow = 1'b0;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Response check
     // ------------------------------------------------------------------------
     // Allowed outcomes of a translated request accepted with `floor` and
