--- a/rtl/era_pkg.sv
+++ b/rtl/era_pkg.sv
@@ -102,9 +102,10 @@
   localparam logic [3:0] REG_MALFORMED_CELLS = 4'd5;
   localparam logic [3:0] REG_DISCARDED_PACKETS = 4'd6;
   localparam logic [3:0] REG_LEVELS = 4'd7;
+  localparam logic [3:0] REG_DESCRIPTOR_WATERMARK = 4'd8;
 
   // Top registers
-  localparam logic [31:0] TOP_ID = 32'h4552_4101;
+  localparam logic [31:0] TOP_ID = 32'h4552_4102;
   localparam logic [7:0] TOP_REG_ID = 8'd0;
   localparam logic [7:0] TOP_REG_TICK_CYCLES = 8'd1;
   localparam logic [7:0] TOP_REG_SWEEP_INTERVAL = 8'd2;
--- a/rtl/era_slice.sv
+++ b/rtl/era_slice.sv
@@ -130,6 +130,7 @@
   logic [8:0]     context_watermark;
   logic [11:0]    age_limit;
   logic [7:0]     class_priority;
+  logic [5:0]     descriptor_watermark;
 
   descriptor_t    high_head;
   descriptor_t    low_head;
@@ -177,6 +178,7 @@
     .desc_free_low  (desc_free_low),
     .walk_free      (walk_free),
     .cell_commit    (cell_commit),
+    .descriptor_watermark(descriptor_watermark),
     .sweep_permit   (sweep_permit),
     .desc_trim_high (desc_trim_high),
     .desc_trim_low  (desc_trim_low),
@@ -391,7 +393,9 @@
     end
   end
 
-  slice_config u_config (
+  slice_config #(
+    .DESC_DEPTH(DESC_DEPTH)
+  ) u_config (
     .clk              (clk),
     .reset            (reset),
     .scan_en          (scan_en),
@@ -405,6 +409,7 @@
     .context_watermark(context_watermark),
     .age_limit        (age_limit),
     .class_priority   (class_priority),
+    .descriptor_watermark(descriptor_watermark),
     .orphan_event     (orphan_event),
     .malformed_events (malformed_events),
     .discard_event    (discard_event),
--- a/rtl/slice_config.sv
+++ b/rtl/slice_config.sv
@@ -2,7 +2,9 @@
 
 module slice_config
   import era_pkg::*;
-(
+#(
+  parameter int DESC_DEPTH = 32
+) (
   input  logic        clk,
   input  logic        reset,
   input  logic        scan_en,
@@ -22,6 +24,7 @@
   output logic [8:0]  context_watermark,
   output logic [11:0] age_limit,
   output logic [7:0]  class_priority,
+  output logic [5:0]  descriptor_watermark,
 
   // status
   input  logic        orphan_event,
@@ -35,8 +38,8 @@
   logic        write;
   logic [3:0]  addr;
   logic [11:0] wdata;
-  logic [3:0]  write_enable;
-  logic [3:0]  register_clk;
+  logic [4:0]  write_enable;
+  logic [4:0]  register_clk;
   logic        orphan;
   logic [1:0]  malformed;
   logic        discard;
@@ -65,8 +68,9 @@
   assign write_enable[1] = reset | (access & write & (addr == REG_CONTEXT_WATERMARK));
   assign write_enable[2] = reset | (access & write & (addr == REG_AGE_LIMIT));
   assign write_enable[3] = reset | (access & write & (addr == REG_CLASS_PRIORITY));
+  assign write_enable[4] = reset | (access & write & (addr == REG_DESCRIPTOR_WATERMARK));
 
-  for (genvar i = 0; i < 4; i++) begin : gen_gate
+  for (genvar i = 0; i < 5; i++) begin : gen_gate
     era_clock_gate u_gate (
       .clk        (clk),
       .enable     (write_enable[i]),
@@ -107,6 +111,14 @@
     end
   end
 
+  always_ff @(posedge register_clk[4]) begin
+    if (reset) begin
+      descriptor_watermark <= 6'((DESC_DEPTH - CREDIT_MAX) / 2);
+    end else begin
+      descriptor_watermark <= wdata[5:0];
+    end
+  end
+
   // Count events a cycle late, wrapping
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -137,6 +149,7 @@
       REG_MALFORMED_CELLS: read_value = malformed_cells;
       REG_DISCARDED_PACKETS: read_value = discarded_packets;
       REG_LEVELS: read_value = {7'd0, free_contexts, 7'd0, free_cells};
+      REG_DESCRIPTOR_WATERMARK: read_value = 32'(descriptor_watermark);
       default: read_value = 32'd0;
     endcase
   end
--- a/rtl/slice_ingress.sv
+++ b/rtl/slice_ingress.sv
@@ -3,7 +3,9 @@
 module slice_ingress
   import era_pkg::*;
 #(
+  /* verilator lint_off UNUSEDPARAM */
   parameter int DESC_DEPTH = 32
+  /* verilator lint_on UNUSEDPARAM */
 ) (
   input  logic         clk,
   input  logic         reset,
@@ -40,6 +42,7 @@
   input  logic [5:0]   desc_free_low,
   input  logic [3:0]   walk_free,
   input  logic         cell_commit,
+  input  logic [5:0]   descriptor_watermark,
   output logic         sweep_permit,
   output logic         desc_trim_high,
   output logic         desc_trim_low,
@@ -73,12 +76,8 @@
   logic         credit_grant;
   logic         store_word;
   logic         buffer_clk;
-
-  // Trim while fewer than half the entries beyond a full credit loop are
-  // free, which leaves the other half for the descriptors that still arrive
-  // before trimmed packets speed up egress. The level is 0 at a depth of 8,
-  // where the credit rule stops the lane first.
-  localparam int TRIM_LEVEL = (DESC_DEPTH - CREDIT_MAX) / 2;
+  logic [6:0]   trim_bound;
+  logic         trim_enabled;
 
   // Register the lane
   always_ff @(posedge clk) begin
@@ -198,14 +197,18 @@
                       & (reserved < 5'(walk_free));
 
   // Compare each queue's free entries beyond the reservation with the trim
-  // level
+  // level. The sum takes seven bits, so that a level of up to 63 on top of a
+  // full reservation does not wrap. A level of 0 turns the compare off.
+  assign trim_bound = 7'(reserved) + 7'(descriptor_watermark);
+  assign trim_enabled = (descriptor_watermark != 6'd0);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       desc_trim_high <= 1'b0;
       desc_trim_low <= 1'b0;
     end else begin
-      desc_trim_high <= (6'(reserved) + 6'(TRIM_LEVEL) > desc_free_high);
-      desc_trim_low <= (6'(reserved) + 6'(TRIM_LEVEL) > desc_free_low);
+      desc_trim_high <= trim_enabled & (trim_bound > 7'(desc_free_high));
+      desc_trim_low <= trim_enabled & (trim_bound > 7'(desc_free_low));
     end
   end
 
--- a/rtl/top_counters.sv
+++ b/rtl/top_counters.sv
@@ -34,7 +34,9 @@
   logic        event_push;
 
   // Pending trims, one bit per source and slice
-  logic [3:0]  pending [SOURCES];
+  // The pending bits are packed, so that an RTL reader takes them as
+  // registers and not as a memory with a write port for every bit.
+  logic [SOURCES-1:0][3:0] pending;
   logic        held_trim;
   logic        held_pending;
   logic        park;
