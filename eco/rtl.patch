diff -ru a/rtl/top/rxe_axi_write.sv b/rtl/top/rxe_axi_write.sv
--- a/rtl/top/rxe_axi_write.sv
+++ b/rtl/top/rxe_axi_write.sv
@@ -19,6 +19,10 @@
   input  logic         chain_last,
   output logic         drained,
 
+  // WRITE ATTRIBUTES
+  input  logic [3:0]   write_cache,
+  input  logic [2:0]   write_prot,
+
   // AXI WRITE ADDRESS
   output logic         axi_awvalid,
   input  logic         axi_awready,
@@ -236,6 +240,8 @@
   end
 
   // AW OUTPUT REGISTER
+  // The attributes load with the address, so that they hold still while
+  // AWVALID is high.
   logic aw_clk;
 
   rxe_clock_gate u_aw_gate (
@@ -250,9 +256,13 @@
     if (!rst_n) begin
       axi_awid       <= 7'd0;
       axi_awlen[2:0] <= 3'd0;
+      axi_awcache    <= AXI_CACHE;
+      axi_awprot     <= AXI_PROT;
     end else begin
       axi_awid       <= source.id;
       axi_awlen[2:0] <= source.len;
+      axi_awcache    <= write_cache;
+      axi_awprot     <= write_prot;
     end
   end
 
@@ -268,7 +278,5 @@
   assign axi_awlen[7:3] = 5'd0;
   assign axi_awsize     = AXI_SIZE_64B;
   assign axi_awburst    = AXI_BURST_INCR;
-  assign axi_awcache    = AXI_CACHE;
-  assign axi_awprot     = AXI_PROT;
 
 endmodule
diff -ru a/rtl/top/rxe_top.sv b/rtl/top/rxe_top.sv
--- a/rtl/top/rxe_top.sv
+++ b/rtl/top/rxe_top.sv
@@ -151,6 +151,8 @@
 
   // PACKET DISPATCH
   logic [63:0] queue_enable;
+  logic [3:0]  write_cache;
+  logic [2:0]  write_prot;
   logic        dropped_event;
   logic        stray_event;
   logic        framing_event;
@@ -275,6 +277,8 @@
     .chain_byte_none  (chain_byte_none),
     .chain_last       (chain_last),
     .drained          (drained),
+    .write_cache      (write_cache),
+    .write_prot       (write_prot),
     .axi_awvalid      (axi_awvalid),
     .axi_awready      (axi_awready),
     .axi_awid         (axi_awid),
@@ -350,6 +354,8 @@
     .bus_rdata     (top_rdata),
     .bus_error     (top_error),
     .queue_enable  (queue_enable),
+    .write_cache   (write_cache),
+    .write_prot    (write_prot),
     .dropped_event (dropped_event),
     .stray_event   (stray_event),
     .framing_event (framing_event)
diff -ru a/rtl/top/rxe_top_regs.sv b/rtl/top/rxe_top_regs.sv
--- a/rtl/top/rxe_top_regs.sv
+++ b/rtl/top/rxe_top_regs.sv
@@ -1,4 +1,4 @@
-// Top registers for identification, queue enables and dispatcher counters.
+// Top registers for identification, queue enables, AXI write attributes and dispatcher counters.
 module rxe_top_regs
   import rxe_pkg::*;
 (
@@ -16,6 +16,8 @@
 
   // DISPATCHER
   output logic [63:0] queue_enable,
+  output logic [3:0]  write_cache,
+  output logic [2:0]  write_prot,
   input  logic        dropped_event,
   input  logic        stray_event,
   input  logic        framing_event
@@ -24,6 +26,7 @@
   // ADDRESSES
   localparam logic [5:0] ADDR_ID        = 6'h00;
   localparam logic [5:0] ADDR_CONFIG    = 6'h04;
+  localparam logic [5:0] ADDR_ATTRIBUTES = 6'h08;
   localparam logic [5:0] ADDR_ENABLE_LO = 6'h10;
   localparam logic [5:0] ADDR_ENABLE_HI = 6'h14;
   localparam logic [5:0] ADDR_DROPPED   = 6'h20;
@@ -37,15 +40,18 @@
   logic known;
   logic write_enable_lo;
   logic write_enable_hi;
+  logic write_attributes;
   logic clear_dropped;
   logic clear_stray;
   logic clear_framing;
 
   assign read_only       = (bus_addr == ADDR_ID) | (bus_addr == ADDR_CONFIG);
-  assign known           = read_only | (bus_addr == ADDR_ENABLE_LO) | (bus_addr == ADDR_ENABLE_HI)
+  assign known           = read_only | (bus_addr == ADDR_ATTRIBUTES)
+                         | (bus_addr == ADDR_ENABLE_LO) | (bus_addr == ADDR_ENABLE_HI)
                          | (bus_addr == ADDR_DROPPED) | (bus_addr == ADDR_STRAY) | (bus_addr == ADDR_FRAMING);
   assign write_enable_lo = bus_valid & bus_write & (bus_addr == ADDR_ENABLE_LO);
   assign write_enable_hi = bus_valid & bus_write & (bus_addr == ADDR_ENABLE_HI);
+  assign write_attributes = bus_valid & bus_write & (bus_addr == ADDR_ATTRIBUTES);
   assign clear_dropped   = bus_valid & bus_write & (bus_addr == ADDR_DROPPED);
   assign clear_stray     = bus_valid & bus_write & (bus_addr == ADDR_STRAY);
   assign clear_framing   = bus_valid & bus_write & (bus_addr == ADDR_FRAMING);
@@ -64,6 +70,19 @@
     end
   end
 
+  // AXI WRITE ATTRIBUTES
+  // These reset to the attributes of the first release, Normal
+  // Non-cacheable Non-bufferable and Secure unprivileged data.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_cache <= AXI_CACHE;
+      write_prot  <= AXI_PROT;
+    end else if (write_attributes) begin
+      write_cache <= bus_wdata[3:0];
+      write_prot  <= bus_wdata[6:4];
+    end
+  end
+
   // COUNTERS
   // A write clears a counter, and an event in the same cycle is lost.
   logic [31:0] dropped_q;
@@ -103,6 +122,7 @@
     case (bus_addr)
       ADDR_ID:        read_value = ENGINE_ID;
       ADDR_CONFIG:    read_value = CONFIG_VALUE;
+      ADDR_ATTRIBUTES: read_value = {25'd0, write_prot, write_cache};
       ADDR_ENABLE_LO: read_value = queue_enable[31:0];
       ADDR_ENABLE_HI: read_value = queue_enable[63:32];
       ADDR_DROPPED:   read_value = dropped_q;
