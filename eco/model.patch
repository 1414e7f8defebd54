diff -ruN a/model/rxe_model.sv b/model/rxe_model.sv
--- a/model/rxe_model.sv
+++ b/model/rxe_model.sv
@@ -11,6 +11,7 @@
   localparam int COMPLETION_PAYLOAD = 32;
   localparam bit [31:0] ENGINE_ID = 32'h5258_4501;
   localparam bit [31:0] ENGINE_CONFIG = {24'd0, 4'(SLICES - 1), 4'(QUEUES_PER_SLICE)};
+  localparam bit [6:0] ATTRIBUTES_RESET = 7'h02;  // AWPROT 3'b000, AWCACHE 4'b0010
 
   // COMPLETION STATUS
   localparam byte unsigned STATUS_OK = 0;
@@ -22,7 +23,7 @@
   // REGISTER MAP
   typedef enum {
     REG_NONE,
-    REG_ID, REG_CONFIG, REG_ENABLE_LO, REG_ENABLE_HI, REG_ENABLE_EXT,
+    REG_ID, REG_CONFIG, REG_WRITE_ATTRIBUTES, REG_ENABLE_LO, REG_ENABLE_HI, REG_ENABLE_EXT,
     REG_DROPPED_MESSAGES, REG_STRAY_BEATS, REG_FRAMING_CLOSES,
     REG_SPLIT, REG_RING_SIZE, REG_RING_BASE_LO, REG_RING_BASE_HI,
     REG_INLINE_BASE_LO, REG_INLINE_BASE_HI, REG_CONSUMER, REG_PRODUCER,
@@ -178,6 +179,13 @@
     bit [31:0] stray_beats;
     bit [31:0] framing_closes;
     bit [15:0] stray_responses[SLICES];
+    bit [6:0] write_attributes;
+
+    // AW attributes as the rule allows them now, moved on reg_req and reg_ack
+    bit [6:0] attributes_committed;   // from the last acknowledged write
+    bit [6:0] attributes_requested;   // of the write in flight
+    bit attributes_changing;          // between its reg_req and reg_ack
+    int attributes_writes;            // acknowledged since reset
 
     rxe_line lines[longint unsigned];
     rxe_message messages[$];          // accepted messages not yet completed
@@ -208,6 +216,10 @@
       stray_beats = 0;
       framing_closes = 0;
       foreach (stray_responses[s]) stray_responses[s] = 0;
+      write_attributes = ATTRIBUTES_RESET;
+      attributes_committed = ATTRIBUTES_RESET;
+      attributes_changing = 0;
+      attributes_writes = 0;
       lines.delete();
       messages.delete();
       open = null;
@@ -231,6 +243,7 @@
         case (address)
           16'h0000: return REG_ID;
           16'h0004: return REG_CONFIG;
+          16'h0008: return REG_WRITE_ATTRIBUTES;
           16'h0010: return REG_ENABLE_LO;
           16'h0014: return REG_ENABLE_HI;
           16'h0018: return (QUEUES_PER_SLICE > 8) ? REG_ENABLE_EXT : REG_NONE;
@@ -271,6 +284,7 @@
       case (name)
         REG_ID: return ENGINE_ID;
         REG_CONFIG: return ENGINE_CONFIG;
+        REG_WRITE_ATTRIBUTES: return 32'(write_attributes);
         REG_ENABLE_LO: return enable[31:0];
         REG_ENABLE_HI: return enable[63:32];
         REG_ENABLE_EXT: return enable[95:64];
@@ -332,6 +346,7 @@
       if (expected_error) return "";
       if (queue >= 0) state = queues[queue];
       case (name)
+        REG_WRITE_ATTRIBUTES: write_attributes = data[6:0];
         REG_ENABLE_LO: enable[31:0] = data;
         REG_ENABLE_HI: enable[63:32] = data;
         REG_ENABLE_EXT: enable[95:64] = data;
@@ -366,6 +381,21 @@
       alternative[address] = previous;
     endfunction
 
+    // AW ATTRIBUTE RULE
+    function void attributes_request(bit [31:0] data);
+      attributes_requested = data[6:0];
+      attributes_changing = 1;
+    endfunction
+
+    // A write cut by a core reset ends with reg_error and changes nothing.
+    function void attributes_acknowledge(bit error);
+      if (!attributes_changing) return;
+      attributes_changing = 0;
+      if (error) return;
+      attributes_committed = attributes_requested;
+      attributes_writes++;
+    endfunction
+
     // SCATTER FILL
     // Returns 1 when the entry is dropped. The fetcher calls it FILL_DELAY
     // cycles after the entry was taken, with the reports of those cycles held
