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
--- a/rtl/slice_context.sv
+++ b/rtl/slice_context.sv
@@ -399,11 +399,15 @@
   assign lock_b_context = s4_context;
 
   // Check the pipeline once a reset has acted
-  // The checks start at the first reset, because a start from random state
-  // reaches them before the block's reset pipeline does.
-  logic checking = 1'b0;
+  // The checks start once reset has been held for four cycles in a row. A
+  // start from random state reaches them before the block's reset pipeline
+  // does, and the four random stages of that pipeline can give up to three
+  // cycles of reset before the pin's reset arrives.
+  logic       checking = 1'b0;
+  logic [2:0] reset_history = 3'd0;
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_history <= {reset_history[1:0], reset};
+    if (reset && &reset_history) begin
       checking <= 1'b1;
     end
     if (!reset && checking) begin
--- a/rtl/slice_desc_queue.sv
+++ b/rtl/slice_desc_queue.sv
@@ -116,11 +116,15 @@
   assign ready = filled & credited;
 
   // Check the queue once a reset has acted
-  // The checks start at the first reset, because a start from random state
-  // reaches them before the block's reset pipeline does.
-  logic checking = 1'b0;
+  // The checks start once reset has been held for four cycles in a row. A
+  // start from random state reaches them before the block's reset pipeline
+  // does, and the four random stages of that pipeline can give up to three
+  // cycles of reset before the pin's reset arrives.
+  logic       checking = 1'b0;
+  logic [2:0] reset_history = 3'd0;
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_history <= {reset_history[1:0], reset};
+    if (reset && &reset_history) begin
       checking <= 1'b1;
     end
     if (!reset && checking) begin
--- a/rtl/slice_free_list.sv
+++ b/rtl/slice_free_list.sv
@@ -154,11 +154,15 @@
   assign context_allocated = {1'b0, ~context_free_map};
 
   // Check that nothing is freed twice or taken while in use
-  // The checks start at the first reset, because a start from random state
-  // reaches them before the block's reset pipeline does.
-  logic checking = 1'b0;
+  // The checks start once reset has been held for four cycles in a row. A
+  // start from random state reaches them before the block's reset pipeline
+  // does, and the four random stages of that pipeline can give up to three
+  // cycles of reset before the pin's reset arrives.
+  logic       checking = 1'b0;
+  logic [2:0] reset_history = 3'd0;
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_history <= {reset_history[1:0], reset};
+    if (reset && &reset_history) begin
       checking <= 1'b1;
     end
     if (!reset && checking) begin
--- a/rtl/slice_ingress.sv
+++ b/rtl/slice_ingress.sv
@@ -230,11 +230,15 @@
   end
 
   // Check the reservations once a reset has acted
-  // The checks start only after the first reset, because a start from
-  // random state reaches them before the block's reset pipeline does.
-  logic checking = 1'b0;
+  // The checks start once reset has been held for four cycles in a row. A
+  // start from random state reaches them before the block's reset pipeline
+  // does, and the four random stages of that pipeline can give up to three
+  // cycles of reset before the pin's reset arrives.
+  logic       checking = 1'b0;
+  logic [2:0] reset_history = 3'd0;
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_history <= {reset_history[1:0], reset};
+    if (reset && &reset_history) begin
       checking <= 1'b1;
     end
     if (!reset && checking) begin
--- a/rtl/slice_reader.sv
+++ b/rtl/slice_reader.sv
@@ -186,11 +186,15 @@
   end
 
   // Check the reads once a reset has acted
-  // The checks start at the first reset, because a start from random state
-  // reaches them before the block's reset pipeline does.
-  logic checking = 1'b0;
+  // The checks start once reset has been held for four cycles in a row. A
+  // start from random state reaches them before the block's reset pipeline
+  // does, and the four random stages of that pipeline can give up to three
+  // cycles of reset before the pin's reset arrives.
+  logic       checking = 1'b0;
+  logic [2:0] reset_history = 3'd0;
   always_ff @(posedge clk) begin
-    if (reset) begin
+    reset_history <= {reset_history[1:0], reset};
+    if (reset && &reset_history) begin
       checking <= 1'b1;
     end
     if (!reset && checking) begin
