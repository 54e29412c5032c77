diff -ruN a/tb/oeiras_iommu_tb.sv b/tb/oeiras_iommu_tb.sv
--- a/tb/oeiras_iommu_tb.sv
+++ b/tb/oeiras_iommu_tb.sv
@@ -311,6 +311,8 @@
     bit [1:0]  status;
     int        floor;
     int        quarantine;
+    int        block;
+    bit        may_poison;
     bit        accepted;
     bit        answered;
     bit        dropped;
@@ -331,6 +333,8 @@
   int       answered_count    [PORTS];
   int       next_request;
   int       translated_count;
+  int       unsure_count;
+  int       blocked_count;
   int       status_count      [4];
   int       accept_check;
 
@@ -345,6 +349,8 @@
   initial begin
     next_request     = 0;
     translated_count = 0;
+    unsure_count     = 0;
+    blocked_count    = 0;
     status_count     = '{0, 0, 0, 0};
     accept_check     = -1;
     window_start     = -1;
@@ -381,6 +387,8 @@
     request.status         = status;
     request.floor          = 0;
     request.quarantine     = 0;
+    request.block          = 0;
+    request.may_poison     = 1'b0;
     request.accepted       = 1'b0;
     request.answered       = 1'b0;
     request.dropped        = 1'b0;
@@ -411,12 +419,57 @@
     return tag;
   endfunction
 
+  // A request of a blocked requester is answered POISONED at intake, and
+  // one accepted while its requester may be entering or leaving the table
+  // may be answered so
+  function automatic int accept_block_state(int id);
+    int state;
+    state = model.block_state(requests[id].rid, cycle);
+    if (state == 0) begin
+      foreach (outstanding[key]) begin
+        if (requests[outstanding[key]].may_poison &&
+            (requests[outstanding[key]].rid == requests[id].rid || model.block_full())) begin
+          state = 1;
+        end
+      end
+    end
+    return state;
+  endfunction
+
+  // A bank may answer the request POISONED, and so enter its requester
+  function automatic bit may_poison(int id);
+    outcome_t outcomes [$];
+    request_t request;
+    request = requests[id];
+    case (request.check)
+      CHECK_ANY:    return 1'b1;
+      CHECK_BYPASS: return 1'b0;
+      CHECK_STATUS: return request.status == POISONED;
+      default: begin
+        model.allowed(request.rid, request.iova, request.write, request.floor, request.quarantine,
+                      outcomes);
+        return model.allows(outcomes, POISONED, '0) || request.status == POISONED;
+      end
+    endcase
+  endfunction
+
   function automatic void check_response(int id, bit [1:0] status, bit [39:0] ppn);
     outcome_t outcomes [$];
     int       floor;
     int       quarantine;
     request_t request;
     request = requests[id];
+    if (request.block == 2 && request.check != CHECK_ANY) begin
+      blocked_count++;
+      if (status != POISONED) begin
+        fail($sformatf("%s of a blocked requester answered %s, expected POISONED at intake",
+                       request_text(id), outcome_text(outcome(status, ppn))));
+      end
+      return;
+    end
+    if (request.block == 1 && status == POISONED) begin
+      return;
+    end
     case (request.check)
       CHECK_MODEL: begin
         floor      = model.floor_of(request.rid, request.iova[47:12]);
@@ -502,6 +555,14 @@
     requests[id].seen_ppn       = ppn;
     status_count[status]++;
     check_response(id, status, ppn);
+    if (requests[id].block == 1 && requests[id].check == CHECK_MODEL && status != POISONED) begin
+      translated_count++;
+      unsure_count--;
+    end
+    if (status == POISONED && requests[id].block != 2 && requests[id].check != CHECK_ANY &&
+        core_rst_n && core_low == 0) begin
+      model.block_enter(requests[id].rid, cycle);
+    end
     latency = int'(cycle - requests[id].accept_cycle);
     if (latency_on && latency > latency_max) begin
       latency_max = latency;
@@ -518,6 +579,7 @@
     if (core_low == 0) begin
       model.core_reset();
       translated_count = 0;
+      unsure_count = 0;
       foreach (outstanding[key]) begin
         requests[outstanding[key]].check = CHECK_ANY;
       end
@@ -564,9 +626,14 @@
           if (accept_check >= 0 && requests[id].check == CHECK_MODEL) begin
             requests[id].check = accept_check;
           end
-          if (requests[id].check == CHECK_MODEL) begin
+          requests[id].block      = accept_block_state(id);
+          requests[id].may_poison = requests[id].block != 2 && may_poison(id);
+          if (requests[id].check == CHECK_MODEL && requests[id].block == 0) begin
             translated_count++;
           end
+          if (requests[id].check == CHECK_MODEL && requests[id].block == 1) begin
+            unsure_count++;
+          end
           outstanding[port * 256 + int'(requests[id].tag)] = id;
           outstanding_count[port]++;
           accepted_count[port]++;
@@ -665,10 +732,17 @@
     end
   endtask
 
-  // Send one request, wait for its answer, return the id
+  // Send one request, wait for its answer, return the id. With the ports
+  // quiet, software first clears the blocked-requester table, as it would
+  // after handling a poisoned response, so a directed request reaches the
+  // banks.
   task automatic translate(input int port, input bit [15:0] rid, input bit [47:0] iova,
                            input bit write, output int id, input int check = CHECK_MODEL,
                            input bit [1:0] status = OK);
+    if (model.block_held() && ports_quiet()) begin
+      reg_write(BLOCK_CLEAR, 32'h0001_FFFF);
+      model.block_clear();
+    end
     id = send(port, rid, iova, write, check, status);
     wait_answered(id);
   endtask
@@ -1665,6 +1739,8 @@
     $display("test %s: %0d requests (%0d OK, %0d FAULT, %0d POISONED), %0d fabric reads, %0d cycles",
              test_name, next_request, status_count[0], status_count[1], status_count[2],
              fabric_request_total, cycle);
+    $display("test %s: %0d requests of blocked requesters answered at intake", test_name,
+             blocked_count);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/oeiras_iommu_tests.svh b/tb/oeiras_iommu_tests.svh
--- a/tb/oeiras_iommu_tests.svh
+++ b/tb/oeiras_iommu_tests.svh
@@ -251,9 +251,9 @@
     begin_case("counters");
     read_counters(hits, misses, walks);
     $display("counters: %0d hits, %0d misses, %0d walks", hits, misses, walks);
-    if (hits + misses != translated_count) begin
-      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d lookups", hits, misses,
-                     translated_count));
+    if (hits + misses < translated_count || hits + misses > translated_count + unsure_count) begin
+      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, expected %0d lookups and up to %0d more",
+                     hits, misses, translated_count, unsure_count));
     end
     if (walks != misses) begin
       fail($sformatf("WALK_COUNT %0d, MISS_COUNT %0d, expected equal with no command", walks,
@@ -701,7 +701,7 @@
                   HIT_COUNT, MISS_COUNT, WALK_COUNT};
     unmapped  = '{12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h034, 12'h03C, 12'h058, 12'h05C,
                   12'h06C, 12'h070, 12'h100, 12'h200, 12'h2FC, 12'h400, 12'h800, 12'hFFC};
-    reserved  = '{12'h300, 12'h304, 12'h3A8, 12'h3FC};
+    reserved  = '{12'h30C, 12'h380, 12'h3A8, 12'h3FC};
 
     begin_case("reset_values");
     check_reset_values("value after reset");
@@ -988,6 +988,7 @@
     bit [15:0] rid;
     bit [47:0] page;
     bit [47:0] poisoned;
+    bit [15:0] poisoned_rid;
     bit [31:0] data;
     bit [31:0] value;
     bit [31:0] old_value;
@@ -1042,11 +1043,14 @@
     end
     start_traffic(0);
     wait_cycles(600);
-    poisoned = fresh_page(rid, 1'b0, 8'h11);
-    model.set_level_poison(rid, poisoned, 4, 1'b1);
-    id = send(0, rid, with_offset(poisoned), 1'b0);
+    // The poisoned page belongs to a second requester, so the blocking that
+    // it causes leaves the traffic requester running
+    poisoned_rid = 16'h0E21;
+    poisoned     = fresh_page(poisoned_rid, 1'b0, 8'h11);
+    model.set_level_poison(poisoned_rid, poisoned, 4, 1'b1);
+    id = send(0, poisoned_rid, with_offset(poisoned), 1'b0);
     wait_answered(id);
-    model.quarantine(rid, poisoned[47:12]);
+    model.quarantine(poisoned_rid, poisoned[47:12]);
     iova_low = random_word() & 32'hFFFF_F000;
     reg_write(CMD_IOVA_LO, iova_low);
     reg_write(CMD_IOVA_HI, 32'h0000_ABCD);
@@ -1070,7 +1074,7 @@
     reg_expect(CMD_IOVA_LO, iova_low, "CMD_IOVA_LO after an AXI reset");
     reg_expect(CMD_IOVA_HI, 32'h0000_ABCD, "CMD_IOVA_HI after an AXI reset");
     reg_expect(INJECT, 32'h0000_0055, "INJECT after a residue arm taken in an AXI reset");
-    expect_error_log(KIND_POISON, SOURCE_WALKER, rid, poisoned, 1'b0, 8'h00, 1,
+    expect_error_log(KIND_POISON, SOURCE_WALKER, poisoned_rid, poisoned, 1'b0, 8'h00, 1,
                      "log after an error taken in an AXI reset");
     reg_read(HIT_COUNT, data);
     if (data <= hits) begin
@@ -1079,7 +1083,7 @@
     quiet_ports();
     clear_error_log();
     pause_fabric();
-    model.set_level_poison(rid, poisoned, 4, 1'b0);
+    model.set_level_poison(poisoned_rid, poisoned, 4, 1'b0);
     resume_fabric();
     run_command(CMD_ALL, 16'h0, 48'h0);
     share_traffic(pool_rid, pool_page);
