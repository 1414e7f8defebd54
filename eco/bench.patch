diff -ruN a/tb/rxe_check.sv b/tb/rxe_check.sv
--- a/tb/rxe_check.sv
+++ b/tb/rxe_check.sv
@@ -43,6 +43,10 @@
     longint unsigned due;
     bit [1:0] response;
     bit stray;                        // a response with no write behind it
+    bit [3:0] cache;
+    bit [2:0] protection;
+    int attributes_epoch;             // attribute writes acknowledged before it was shown
+    bit attributes_either;            // shown while an attribute write was in flight
   endclass
 
   // WRITE CHECKER
@@ -55,12 +59,33 @@
     int latency_count;
     string latency_log[$];
 
+    // WRITE_ATTRIBUTES at the last core edge, at which the AW shown now was loaded
+    bit [6:0] attributes_old;
+    bit [6:0] attributes_new;
+    bit attributes_either;
+    int attributes_epoch;
+    int attributes_last_epoch;
+
+    // cases of the attribute rule met
+    int shown_after_write;            // first AW shown after a write's reg_ack
+    int shown_during_write;           // shown between a write's reg_req and reg_ack
+    int shown_during_new;             // of those, with the new value
+    int waited_across_write;          // shown before a write's reg_req, taken after its reg_ack
+
     function new();
       clear();
     endfunction
 
     function void clear();
       foreach (completions_acked[q]) completions_acked[q] = 0;
+      attributes_last_epoch = 0;
+    endfunction
+
+    function void attributes_edge();
+      attributes_old = model.attributes_committed;
+      attributes_new = model.attributes_requested;
+      attributes_either = model.attributes_changing;
+      attributes_epoch = model.attributes_writes;
     endfunction
 
     // A new AW was presented.
@@ -77,9 +102,24 @@
       last_activity = cycle;
       writes++;
 
-      if (size != 3'd6 || burst != 2'd1 || cache != 4'b0010 || protection != 3'b000)
-        fail($sformatf("AW 0x%0h: awsize %0d awburst %0d awcache 0x%0h awprot %0d", address, size, burst, cache,
-                       protection));
+      if (size != 3'd6 || burst != 2'd1)
+        fail($sformatf("AW 0x%0h: awsize %0d awburst %0d", address, size, burst));
+
+      item.cache = cache;
+      item.protection = protection;
+      item.attributes_epoch = attributes_epoch;
+      item.attributes_either = attributes_either;
+      if ({protection, cache} != attributes_old && !(attributes_either && {protection, cache} == attributes_new))
+        fail($sformatf("AW 0x%0h: awcache 0x%0h awprot %0d, expected WRITE_ATTRIBUTES 0x%02h%s", address, cache,
+                       protection, attributes_old,
+                       attributes_either ? $sformatf(" or 0x%02h of the write in flight", attributes_new) : ""));
+      if (attributes_either) begin
+        shown_during_write++;
+        if ({protection, cache} == attributes_new && attributes_new != attributes_old) shown_during_new++;
+      end else if (attributes_epoch != attributes_last_epoch) begin
+        shown_after_write++;
+      end
+      attributes_last_epoch = attributes_epoch;
       if (length > 7) fail($sformatf("AW 0x%0h: awlen %0d above 7", address, length));
       last_byte = {address[63:6], 6'd0} + 64 * item.beats - 1;
       if ((address >> 12) != (last_byte >> 12))
@@ -131,6 +171,11 @@
       return item;
     endfunction
 
+    // The host took an AW.
+    function void address_taken(rxe_burst item);
+      if (!item.attributes_either && item.attributes_epoch != model.attributes_writes) waited_across_write++;
+    endfunction
+
     // A W beat matched to its burst.
     function void beat(rxe_burst item, bit [511:0] data, bit [63:0] strobes, bit last);
       int index = item.beats_seen;
diff -ruN a/tb/rxe_host.sv b/tb/rxe_host.sv
--- a/tb/rxe_host.sv
+++ b/tb/rxe_host.sv
@@ -155,15 +155,19 @@
         if (!axi_awvalid)
           fail($sformatf("awvalid dropped before AW 0x%0h was taken", presented_aw.address));
         else if (axi_awaddr != presented_aw.address || axi_awlen != 8'(presented_aw.beats - 1)
-                 || axi_awid != presented_aw.id)
-          fail($sformatf("AW changed while waiting: 0x%0h awlen %0d id 0x%0h, was 0x%0h", axi_awaddr, axi_awlen,
-                         axi_awid, presented_aw.address));
+                 || axi_awid != presented_aw.id || axi_awcache != presented_aw.cache
+                 || axi_awprot != presented_aw.protection)
+          fail({$sformatf("AW changed while waiting: 0x%0h awlen %0d id 0x%0h awcache 0x%0h awprot %0d,", axi_awaddr,
+                          axi_awlen, axi_awid, axi_awcache, axi_awprot),
+                $sformatf(" was 0x%0h awcache 0x%0h awprot %0d", presented_aw.address, presented_aw.cache,
+                          presented_aw.protection)});
       end else if (axi_awvalid) begin
         presented_aw = board.address_shown(axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot,
                                      axi_awid, aw_count);
         aw_count++;
       end
       if (axi_awvalid && axi_awready) begin
+        board.address_taken(presented_aw);
         address_queue.push_back(presented_aw);
         presented_aw = null;
       end
@@ -194,6 +198,7 @@
       end
       match_beats();
     end
+    board.attributes_edge();
   end
 
   // READY POLICY
diff -ruN a/tb/rxe_register.sv b/tb/rxe_register.sv
--- a/tb/rxe_register.sv
+++ b/tb/rxe_register.sv
@@ -22,6 +22,7 @@
   bit acknowledged = 0;               // the request now raised was acknowledged
   bit [31:0] held_rdata = 0;
   bit held_error = 0;
+  bit attributes_access = 0;          // the request now raised writes WRITE_ATTRIBUTES
 
   initial begin
     reg_req = 0;
@@ -51,11 +52,14 @@
 
     // HANDSHAKE PHASES
     task raise(bit write, bit [15:0] address, bit [31:0] data);
+      int queue, slice;
       @(posedge cfg_clk);
       reg_req <= 1;
       reg_write <= write;
       reg_addr <= address;
       reg_wdata <= write ? data : 32'($urandom);
+      attributes_access = write && model.decode(address, queue, slice) == REG_WRITE_ATTRIBUTES;
+      if (attributes_access) model.attributes_request(data);
     endtask
 
     task wait_ack(output bit [31:0] rdata, output bit error);
@@ -117,6 +121,16 @@
 
   rxe_requester port = new();
 
+  // ATTRIBUTE WRITE ACKNOWLEDGE
+  // Taken at the edge of reg_ack itself, not at the next cfg_clk edge, because the
+  // AW attribute rule is stated against the time at which reg_ack rises.
+  always @(posedge reg_ack) begin
+    if (attributes_access) begin
+      attributes_access = 0;
+      model.attributes_acknowledge(reg_error);
+    end
+  end
+
   // HANDSHAKE MONITOR
   always @(posedge cfg_clk) begin
     if (!cfg_rst_n || !watching) begin
diff -ruN a/tb/rxe_tb.sv b/tb/rxe_tb.sv
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -184,6 +184,7 @@
   // REGISTER ADDRESSES
   localparam bit [15:0] ID = 16'h0000;
   localparam bit [15:0] CONFIG = 16'h0004;
+  localparam bit [15:0] WRITE_ATTRIBUTES = 16'h0008;
   localparam bit [15:0] ENABLE_LO = 16'h0010;
   localparam bit [15:0] ENABLE_HI = 16'h0014;
   localparam bit [15:0] DROPPED_MESSAGES = 16'h0020;
@@ -283,11 +284,11 @@
     end
     if (core_checks && core_low_edges >= 4 && (!core_rst_n || core_high_edges <= 3)) begin
       if (pkt_ready !== 1'b0 || fill_ready !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
-          || axi_bready !== 1'b0 || fill_free_valid !== 1'b0)
+          || axi_bready !== 1'b0 || fill_free_valid !== 1'b0 || {axi_awprot, axi_awcache} !== ATTRIBUTES_RESET)
         fail({$sformatf("in core reset (edge %0d of reset, %0d after): pkt_ready %b fill_ready %b",
                         core_low_edges, core_high_edges, pkt_ready, fill_ready),
-              $sformatf(" awvalid %b wvalid %b bready %b fill_free_valid %b", axi_awvalid, axi_wvalid, axi_bready,
-                        fill_free_valid)});
+              $sformatf(" awvalid %b wvalid %b bready %b fill_free_valid %b awcache %b awprot %b", axi_awvalid,
+                        axi_wvalid, axi_bready, fill_free_valid, axi_awcache, axi_awprot)});
     end
     if (core_checks && core_rst_n && core_low_edges == 0) begin
       if ($isunknown({pkt_ready, fill_ready, axi_awvalid, axi_wvalid, axi_bready, fill_free_valid}))
@@ -1185,9 +1186,19 @@
       feeding = 1;
       cycles(200);
       generating = 1;
-      cycles(15000);
+      fork
+        cycles(15000);
+        change_attributes();
+      join
       generating = 0;
       wait_idle();
+      $display({$sformatf("write attributes: %0d AWs shown after a write, %0d while one was in flight",
+                          board.shown_after_write, board.shown_during_write),
+                $sformatf(" (%0d with the new value), %0d waited across one", board.shown_during_new,
+                          board.waited_across_write)});
+      if (board.shown_after_write == 0 || board.shown_during_write == 0 || board.waited_across_write == 0)
+        fail("bench: the attribute writes did not meet all three cases of AW timing");
+      u_register.port.check(WRITE_ATTRIBUTES);
       u_host.awready_percent = 100;
       u_host.wready_percent = 100;
       u_host.stall_percent = 0;
@@ -1196,20 +1207,69 @@
       finish_run();
     endtask
 
+    // WRITE ATTRIBUTES UNDER TRAFFIC
+    // The writes take turns: one with an AW held across it, one with an AW held until it
+    // is in flight, and one under the run's own back-pressure. Consecutive values differ,
+    // and each attribute bit is written as 0 and as 1.
+    task change_attributes();
+      bit [31:0] values[$] = '{32'hFFFF_FFFF, 32'h0000_0080, 32'hA5A5_A5D5, 32'h0000_002A, 32'h1234_5673,
+                               32'h0000_000C};
+      cycles(2000);
+      note("WRITE_ATTRIBUTES written under traffic");
+      foreach (values[i]) begin
+        if (i % 3 == 2) u_register.port.write(WRITE_ATTRIBUTES, values[i]);
+        else write_attributes_held(values[i], i % 3 == 0);
+        cycles(1500 + $urandom_range(300));
+      end
+    endtask
+
+    // An AW waits from before reg_req of the write. With across set, it is let go only
+    // after reg_ack. Otherwise it is let go as reg_req rises, with W taken at full rate,
+    // so that the writes queued behind it show their AWs between reg_req and reg_ack.
+    task write_attributes_held(bit [31:0] value, bit across);
+      int waited = 0;
+      int stall_percent = u_host.stall_percent;
+      int wready_percent = u_host.wready_percent;
+      if (!across) begin
+        u_host.stall_percent = 0;
+        u_host.wready_percent = 100;
+      end
+      u_host.aw_held = 1;
+      cycles(200);
+      while (u_host.presented_aw == null) begin
+        @(posedge core_clk);
+        if (++waited > 5000) fail("bench: no AW waits for the attribute write");
+      end
+      fork
+        u_register.port.write(WRITE_ATTRIBUTES, value);
+        if (!across) begin
+          while (!model.attributes_changing) @(posedge core_clk);
+          u_host.aw_held = 0;
+        end
+      join
+      cycles(20);
+      u_host.aw_held = 0;
+      u_host.stall_percent = stall_percent;
+      u_host.wready_percent = wready_percent;
+    endtask
+
     // RUN: REGISTERS
     task run_registers();
       bit [15:0] queue_offsets[$] = '{SPLIT, RING_SIZE, RING_BASE_LO, RING_BASE_HI, INLINE_BASE_LO, INLINE_BASE_HI,
                                      CONSUMER, PRODUCER, STARTED, OVERRUNS, FILL_DROPS};
       bit [15:0] writable[$] = '{SPLIT, RING_SIZE, RING_BASE_LO, RING_BASE_HI, INLINE_BASE_LO, INLINE_BASE_HI, CONSUMER};
-      bit [15:0] unmapped[$] = '{16'h0008, 16'h000C, 16'h0018, 16'h001C, 16'h002C, 16'h0030, 16'h0100, 16'h4000,
-                                 16'h7FFC, 16'h802C, 16'h803C, 16'h8100, 16'h9140, 16'h8200, 16'h8228, 16'h8380,
-                                 16'h83C4, 16'h83FC, 16'h8400, 16'h8FC0, 16'hF3C8, 16'hFFFC};
-      bit [15:0] misaligned[$] = '{16'h0001, 16'h0002, 16'h0003, 16'h0012, 16'h8001, 16'h8006, 16'h904B, 16'h83C1};
+      bit [31:0] attribute_values[$] = '{32'hFFFF_FFFF, 32'hFFFF_FF80, 32'h0000_0055, 32'h8000_00AA, 32'h0000_0002};
+      bit [15:0] unmapped[$] = '{16'h000C, 16'h0018, 16'h001C, 16'h002C, 16'h0030, 16'h0048, 16'h0100, 16'h4000,
+                                 16'h4008, 16'h7FFC, 16'h802C, 16'h803C, 16'h8100, 16'h9140, 16'h8200, 16'h8228,
+                                 16'h8380, 16'h83C4, 16'h83FC, 16'h8400, 16'h8FC0, 16'hF3C8, 16'hFFFC};
+      bit [15:0] misaligned[$] = '{16'h0001, 16'h0002, 16'h0003, 16'h000A, 16'h0012, 16'h8001, 16'h8006, 16'h904B,
+                                   16'h83C1};
       entry_t entry;
 
       note("reset values");
       u_register.port.check(ID);
       u_register.port.check(CONFIG);
+      u_register.port.check(WRITE_ATTRIBUTES);
       u_register.port.check(ENABLE_LO);
       u_register.port.check(ENABLE_HI);
       u_register.port.check(DROPPED_MESSAGES);
@@ -1220,10 +1280,16 @@
       for (int slice = 0; slice < SLICES; slice++) u_register.port.check(slice_register(slice));
 
       note("every writable register, then read back");
+      foreach (attribute_values[i]) begin
+        u_register.port.write(WRITE_ATTRIBUTES, attribute_values[i]);
+        u_register.port.check(WRITE_ATTRIBUTES);
+      end
+      u_register.port.write(WRITE_ATTRIBUTES, $urandom);
       u_register.port.write(ENABLE_LO, $urandom);
       u_register.port.write(ENABLE_HI, $urandom);
       for (int queue = 0; queue < QUEUES; queue++)
         foreach (writable[i]) u_register.port.write(queue_register(queue, writable[i]), $urandom);
+      u_register.port.check(WRITE_ATTRIBUTES);
       u_register.port.check(ENABLE_LO);
       u_register.port.check(ENABLE_HI);
       for (int queue = 0; queue < QUEUES; queue++)
@@ -1254,6 +1320,7 @@
         u_register.port.check(misaligned[i]);
         u_register.port.write(misaligned[i], 32'hFFFF_FFFF);
       end
+      u_register.port.check(WRITE_ATTRIBUTES);
       u_register.port.check(ENABLE_LO);
       u_register.port.check(queue_register(0, SPLIT));
       u_register.port.check(queue_register(0, RING_SIZE));
@@ -1366,7 +1433,9 @@
       feeding = 1;
       cycles(300);
       generating = 1;
-      cycles(2500);
+      cycles(1000);
+      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_004B);
+      cycles(1500);
 
       note("slow responses, then a message on every queue");
       // Responses due after the reset are never returned, so every write issued from
@@ -1436,6 +1505,7 @@
       reset_tail(20);
       cfg_cycles(20);
       if (reg_ack !== 1'b0) fail("reg_ack high after the cut access");
+      u_register.port.check(WRITE_ATTRIBUTES);
 
       // Replays murphi_reset_stale_response: the engine must count nothing of the writes
       // that were outstanding, so a response now is stray and the next message waits for
@@ -1467,6 +1537,7 @@
       generating = 0;
       feeding = 0;
       for (int queue = 0; queue < QUEUES; queue++) send(queue, (queue % 4 == 0) ? 700 : $urandom_range(200));
+      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_001C);
       wait_idle();
       check_counters();
 
@@ -1491,15 +1562,18 @@
       fork
         core_rst_n = 1;
         begin
+          string problem;
           u_register.port.lock();
-          u_register.port.raise(0, ID, 0);
+          u_register.port.raise(0, WRITE_ATTRIBUTES, 0);
           u_register.port.wait_ack(rdata, error);
-          if (error || rdata != ENGINE_ID)
-            fail($sformatf("first access after core reset read 0x%08h error %0d", rdata, error));
+          problem = model.read_done(WRITE_ATTRIBUTES, rdata, error);
+          if (problem != "") fail({"first access after core reset: ", problem});
           u_register.port.release_request();
           u_register.port.unlock();
         end
       join
+      u_register.port.check(ID);
+      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_0031);
       wait_idle();
       if (model.stray_beats != 1 || model.dropped_messages != 1 || model.queues[9].posted.size() != 1)
         fail("bench: the beats and entry offered after reset were not all taken");
@@ -1536,7 +1610,9 @@
       feeding = 1;
       cycles(200);
       generating = 1;
-      cycles(1500);
+      cycles(500);
+      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_006E);
+      cycles(1000);
       configure_queue(24, 0, 3);
       reading[24] = 0;
 
@@ -1574,6 +1650,7 @@
       cfg_rst_n = 1;
       u_register.port.unlock();
       u_register.port.check(CONFIG);
+      u_register.port.check(WRITE_ATTRIBUTES);
       cycles(1000);
 
       note("mid-traffic with no access, then an access in the first cycle after");
@@ -1584,13 +1661,18 @@
       cfg_cycles(8);
       #(cfg_period * 0.1);
       cfg_rst_n = 1;
-      u_register.port.raise(0, ID, 0);
+      u_register.port.raise(0, WRITE_ATTRIBUTES, 0);
       u_register.port.wait_ack(rdata, error);
       u_register.port.release_request();
       u_register.port.unlock();
-      if (error || rdata != ENGINE_ID) fail($sformatf("first access after cfg reset read 0x%08h error %0d", rdata, error));
+      begin
+        string problem = model.read_done(WRITE_ATTRIBUTES, rdata, error);
+        if (problem != "") fail({"first access after cfg reset: ", problem});
+      end
+      u_register.port.check(ID);
       u_register.port.write(queue_register(24, RING_BASE_LO), 32'h0042_0000);
       u_register.port.check(queue_register(24, RING_BASE_LO));
+      u_register.port.write(WRITE_ATTRIBUTES, 32'h0000_0017);
       cycles(2000);
       finish_run();
     endtask
