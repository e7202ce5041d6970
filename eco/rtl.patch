--- a/rtl/era_pkg.sv
+++ b/rtl/era_pkg.sv
@@ -103,9 +103,10 @@
   localparam logic [3:0] REG_DISCARDED_PACKETS = 4'd6;
   localparam logic [3:0] REG_LEVELS = 4'd7;
   localparam logic [3:0] REG_DESCRIPTOR_WATERMARK = 4'd8;
+  localparam logic [3:0] REG_DESCRIPTOR_LEVELS = 4'd9;
 
   // Top registers
-  localparam logic [31:0] TOP_ID = 32'h4552_4102;
+  localparam logic [31:0] TOP_ID = 32'h4552_4103;
   localparam logic [7:0] TOP_REG_ID = 8'd0;
   localparam logic [7:0] TOP_REG_TICK_CYCLES = 8'd1;
   localparam logic [7:0] TOP_REG_SWEEP_INTERVAL = 8'd2;
--- a/rtl/era_slice.sv
+++ b/rtl/era_slice.sv
@@ -414,7 +414,9 @@
     .malformed_events (malformed_events),
     .discard_event    (discard_event),
     .free_cells       (free_cells),
-    .free_contexts    (free_contexts)
+    .free_contexts    (free_contexts),
+    .desc_free_high   (desc_free_high),
+    .desc_free_low    (desc_free_low)
   );
 
   // Leave the chains to the flow, which stitches them after placement
--- a/rtl/slice_config.sv
+++ b/rtl/slice_config.sv
@@ -31,7 +31,9 @@
   input  logic [1:0]  malformed_events,
   input  logic        discard_event,
   input  logic [8:0]  free_cells,
-  input  logic [8:0]  free_contexts
+  input  logic [8:0]  free_contexts,
+  input  logic [5:0]  desc_free_high,
+  input  logic [5:0]  desc_free_low
 );
 
   logic        access;
@@ -150,6 +152,7 @@
       REG_DISCARDED_PACKETS: read_value = discarded_packets;
       REG_LEVELS: read_value = {7'd0, free_contexts, 7'd0, free_cells};
       REG_DESCRIPTOR_WATERMARK: read_value = 32'(descriptor_watermark);
+      REG_DESCRIPTOR_LEVELS: read_value = {10'd0, desc_free_low, 10'd0, desc_free_high};
       default: read_value = 32'd0;
     endcase
   end
