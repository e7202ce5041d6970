--- a/tb/era_ref_model.sv
+++ b/tb/era_ref_model.sv
@@ -40,7 +40,9 @@
   // Slice registers that the model follows, and the block identifier of this release
   localparam int SLICE_REGISTERS = 16;
   localparam int DESCRIPTOR_WATERMARK = 8;
-  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h4552_4102;
+  localparam int DESCRIPTOR_LEVELS = 9;
+  localparam logic [31:0] IDLE_DESCRIPTOR_LEVELS = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};
+  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h4552_4103;
 
   // A split cell drops the partial cell and the cell that cut it
   localparam int MALFORMED_PER_SPLIT = 2;
@@ -976,6 +978,14 @@
             low = {7'd0, 9'(CONTEXT_SLOTS - contexts_high), 7'd0, 9'(max_of(0, BUFFER_CELLS - cells_high))};
             high = {7'd0, 9'(CONTEXT_SLOTS - contexts_low), 7'd0, 9'(BUFFER_CELLS - cells_low)};
           end
+
+          // Free entries of both queues: at most DESC_DEPTH, and at least DESC_DEPTH less every
+          // descriptor of the lane and priority that may still wait in the slice
+          DESCRIPTOR_LEVELS: begin
+            low = {10'd0, 6'(max_of(0, DESC_DEPTH - queued_bound(lane, 0))), 10'd0,
+                   6'(max_of(0, DESC_DEPTH - queued_bound(lane, 1)))};
+            high = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};
+          end
           default: begin
             low = 0;
             high = 0;
--- a/tb/era_scoreboard.sv
+++ b/tb/era_scoreboard.sv
@@ -200,6 +200,16 @@
                                    p.name(), value[8:0], value[24:16], low_word[8:0], high_word[8:0],
                                    low_word[24:16], high_word[24:16]));
         end
+      end else if (p.command[7:4] inside {[1:4]} && p.command[15:8] == 8'(DESCRIPTOR_LEVELS)) begin
+        logic [31:0] low_word = 32'(low);
+        logic [31:0] high_word = 32'(high);
+        if (value[5:0] < low_word[5:0] || value[5:0] > high_word[5:0]
+            || value[21:16] < low_word[21:16] || value[21:16] > high_word[21:16]
+            || value[15:6] != 0 || value[31:22] != 0) begin
+          era_log::error($sformatf("%s: descriptor levels %h, %0d high %0d low free, expected %0d..%0d high %0d..%0d low",
+                                   p.name(), value, value[5:0], value[21:16], low_word[5:0], high_word[5:0],
+                                   low_word[21:16], high_word[21:16]));
+        end
       end else if (longint'(value) < low || longint'(value) > high) begin
         if (low == high) begin
           era_log::error($sformatf("%s: read %h, expected %h (command %h)", p.name(), value, low, p.command));
--- a/tb/era_tb.sv
+++ b/tb/era_tb.sv
@@ -1758,7 +1758,8 @@
     end
     for (int slice = 0; slice < LANES; slice++) begin
       expect_register(1 + slice, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, (slice + 1) % LANES);
-      for (int address = DESCRIPTOR_WATERMARK + 1; address < 16; address++) begin
+      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + DESCRIPTOR_LEVELS) % LANES);
+      for (int address = DESCRIPTOR_LEVELS + 1; address < 16; address++) begin
         expect_register(1 + slice, address, 0, (slice + address) % LANES);
       end
     end
@@ -3013,6 +3014,128 @@
   endtask
 
 
+  // descriptor_levels (slice register 9): the identifier, the reset value and registers 10 to 15
+  // in every slice, writes that are ignored, reads under multi-cell traffic with egress held and
+  // released, and reads sent on the first credit after a reset in mid-traffic. The ports show
+  // neither a slice's queues nor the cycle of its access, so each read is held to the model's
+  // bounds, and to DESC_DEPTH in each field wherever the slice can hold no descriptor.
+  task automatic read_levels(int slice, int lane, output logic [31:0] value, input int class_id = 0);
+    config_access(lane, CFG_OP_READ, 1 + slice, DESCRIPTOR_LEVELS, 0, 0, CHECK_EXACT, value, class_id);
+  endtask
+
+  task automatic test_descriptor_levels();
+    logic [31:0] written [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h003F_003F, 32'h0001_0002};
+    logic [31:0] value;
+    int lowest [2] = '{DESC_DEPTH, DESC_DEPTH};
+    int reads = 0;
+    bit traffic_done = 0;
+    era_packet first_reads [LANES];
+    logic [63:0] command;
+
+    // Identifier, reset value and the unused addresses
+    $display("[%0d] descriptor_levels: identifier, reset values, registers 10 to 15", cycle);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_register(CFG_TARGET_TOP, TOP_REG_ID, BLOCK_IDENTIFIER, lane);
+    end
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + 1) % LANES);
+      for (int address = DESCRIPTOR_LEVELS + 1; address < 16; address++) begin
+        expect_register(1 + slice, address, 0, (slice + address) % LANES);
+      end
+    end
+
+    // Writes to register 9 are answered like any write and change nothing
+    $display("[%0d] descriptor_levels: writes to register 9", cycle);
+    for (int slice = 0; slice < LANES; slice++) begin
+      foreach (written[k]) begin
+        write_register(1 + slice, DESCRIPTOR_LEVELS, written[k], (slice + k) % LANES);
+        expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + k + 1) % LANES);
+      end
+      for (int address = 0; address < 16; address++) begin
+        read_register(1 + slice, address, (slice + address) % LANES);
+      end
+    end
+
+    // Low-priority traffic on every lane, egress held until the lanes stop and then released, with
+    // high-priority reads that are served first once egress moves
+    $display("[%0d] descriptor_levels: reads under traffic, egress held and released", cycle);
+    for (int lane = 0; lane < LANES; lane++) begin
+      source[lane].class_mask = 8'h0F;
+    end
+    start_traffic(8, 25, 5);
+    fork
+      begin
+        while (!traffic_done) begin
+          for (int slice = 0; slice < LANES; slice++) begin
+            read_levels(slice, (slice + reads) % LANES, value, 7);
+            reads++;
+            lowest[0] = min_of(lowest[0], int'(value[21:16]));
+            lowest[1] = min_of(lowest[1], int'(value[5:0]));
+          end
+        end
+      end
+      begin
+        for (int round = 0; round < 4; round++) begin
+          ready_mode = READY_LOW;
+          cycles(500);
+          ready_mode = READY_HIGH;
+          cycles(120 + 40 * round);
+        end
+        traffic_done = 1;
+      end
+    join
+    stop_traffic();
+    wait_drain();
+    for (int lane = 0; lane < LANES; lane++) begin
+      source[lane].class_mask = 8'hFF;
+    end
+    $display("[%0d] descriptor_levels: %0d reads, fewest free entries read %0d high, %0d low", cycle, reads,
+             lowest[1], lowest[0]);
+    if (lowest[0] > DESC_DEPTH / 2) begin
+      era_log::error($sformatf("bench: no read found the low queue below %0d free entries", DESC_DEPTH / 2));
+    end
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, slice);
+    end
+
+    // Reset with the queues filled, and a read of each slice's register 9 from its own lane as the
+    // lane's first cell. The top serves the read after taking its descriptor from that slice, which
+    // then holds none.
+    $display("[%0d] descriptor_levels: reset in mid-traffic", cycle);
+    ready_mode = READY_LOW;
+    start_traffic(8, 25, 5);
+    cycles(400);
+    apply_reset(RESET_CYCLES, 1'b0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      command = '0;
+      command[1:0] = CFG_OP_READ;
+      command[7:4] = 4'(1 + lane);
+      command[15:8] = 8'(DESCRIPTOR_LEVELS);
+      first_reads[lane] = model.new_config(lane, 7, command, CHECK_EXACT);
+      source[lane].push_packet(first_reads[lane]);
+    end
+    ready_mode = READY_HIGH;
+    wait_first_credit();
+    cycles(4);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (first_send_cycle[lane] != first_credit_cycle[lane] + 1) begin
+        era_log::error($sformatf("lane %0d sent its read at cycle %0d, first credit at %0d", lane,
+                                 first_send_cycle[lane], first_credit_cycle[lane]));
+      end
+      wait_answer(first_reads[lane]);
+      if (first_reads[lane].answered && first_reads[lane].response[63:32] !== IDLE_DESCRIPTOR_LEVELS) begin
+        era_log::error($sformatf("slice %0d register 9 read %h after reset, expected %h", lane,
+                                 first_reads[lane].response[63:32], IDLE_DESCRIPTOR_LEVELS));
+      end
+    end
+    random_traffic(600, 8, 30, 5);
+    wait_drain();
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + 2) % LANES);
+    end
+    read_all_slices();
+  endtask
+
   // Run one test
   initial begin
     rst_n = 1'b0;
@@ -3108,8 +3231,10 @@
       "descriptor_level": begin
         test_descriptor_level();
         test_descriptor_hold();
+        test_descriptor_levels();
       end
       "descriptor_write": test_descriptor_write();
+      "descriptor_levels": test_descriptor_levels();
       default: era_log::error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/era_cases_tb.sv
+++ b/tb/era_cases_tb.sv
@@ -217,6 +217,9 @@
 `ifdef SLICE_PORTS
     // Follow the slices' configuration ports
     watch_config_ports();
+
+    // Follow the slices' descriptor queues
+    watch_levels();
 `endif
   end
 
@@ -323,6 +326,291 @@
     end
     return -1;
   endfunction
+
+  // Descriptor ports of the slices, and the free entries of each queue by
+  // cycle. With every trim level at 0, class_priority at its reset value
+  // (classes 4 to 7 high) and no packet reaching the age limit, the last
+  // cell of each packet pushes its descriptor at its commit (the first slot
+  // 0 in h + 4 to h + 7), and a descriptor leaves its queue two cycles before
+  // it is at desc_valid. The cases that turn this on read descriptor_levels
+  // (register 9) and hold every read to the free entries after the pushes
+  // and sends of its cycle c.
+  localparam int DESCRIPTOR_LEVELS = 9;
+  localparam logic [31:0] IDLE_DESCRIPTOR_LEVELS = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};
+
+  logic port_desc_valid [LANES];
+  logic port_desc_high [LANES];
+  logic [41:0] port_desc_data [LANES];
+
+  assign port_desc_valid[0] = dut.u_slice0.desc_valid;
+  assign port_desc_high[0] = dut.u_slice0.desc_high;
+  assign port_desc_data[0] = dut.u_slice0.desc_data;
+
+  assign port_desc_valid[1] = dut.u_slice1.desc_valid;
+  assign port_desc_high[1] = dut.u_slice1.desc_high;
+  assign port_desc_data[1] = dut.u_slice1.desc_data;
+
+  assign port_desc_valid[2] = dut.u_slice2.desc_valid;
+  assign port_desc_high[2] = dut.u_slice2.desc_high;
+  assign port_desc_data[2] = dut.u_slice2.desc_data;
+
+  assign port_desc_valid[3] = dut.u_slice3.desc_valid;
+  assign port_desc_high[3] = dut.u_slice3.desc_high;
+  assign port_desc_data[3] = dut.u_slice3.desc_data;
+
+  // A descriptor expected from a commit
+  typedef struct {
+    longint cycle;
+    logic [7:0] source;
+    logic [2:0] class_id;
+    logic [13:0] length;
+    logic [5:0] head_bytes;
+    bit single;
+  } expected_push_t;
+
+  // A read of register 9 waiting for the sends of c + 1 to be seen
+  typedef struct {
+    int slice;
+    longint cycle;
+  } levels_read_t;
+
+  bit follow_levels = 0;
+  expected_push_t queued_pushes [LANES][2][$];
+  longint push_cycles [LANES][2][$];
+  longint send_cycles [LANES][2][$];
+  levels_read_t levels_reads [$];
+  bit cell_taken [LANES];
+  logic [31:0] levels_answer [LANES];
+  int levels_checked;
+
+  // Reads of register 9 whose cycle c held each event, counted by queue
+  int read_push_now;
+  int read_push_next;
+  int read_send_now;
+  int read_send_next;
+  int read_push_send;
+
+  function automatic void restart_levels();
+    for (int slice = 0; slice < LANES; slice++) begin
+      for (int queue = 0; queue < 2; queue++) begin
+        queued_pushes[slice][queue].delete();
+        push_cycles[slice][queue].delete();
+        send_cycles[slice][queue].delete();
+      end
+      cell_taken[slice] = 0;
+    end
+    levels_reads.delete();
+  endfunction
+
+  // Fewest free entries of either queue of any slice in cycle t
+  function automatic int fewest_free(longint t);
+    int fewest = DESC_DEPTH;
+    for (int slice = 0; slice < LANES; slice++) begin
+      for (int queue = 0; queue < 2; queue++) begin
+        int free = free_entries(slice, queue, t);
+        fewest = (free < fewest) ? free : fewest;
+      end
+    end
+    return fewest;
+  endfunction
+
+  // Pushes into a queue up to cycle t, or in cycle t alone
+  function automatic int pushes(int slice, int queue, longint t, bit alone = 0);
+    int count = 0;
+    foreach (push_cycles[slice][queue][k]) begin
+      count += alone ? (push_cycles[slice][queue][k] == t) : (push_cycles[slice][queue][k] <= t);
+    end
+    return count;
+  endfunction
+
+  // Sends from a queue up to cycle t, or in cycle t alone
+  function automatic int sends(int slice, int queue, longint t, bit alone = 0);
+    int count = 0;
+    foreach (send_cycles[slice][queue][k]) begin
+      count += alone ? (send_cycles[slice][queue][k] == t) : (send_cycles[slice][queue][k] <= t);
+    end
+    return count;
+  endfunction
+
+  // Free entries of a queue after the pushes and sends of cycle t
+  function automatic int free_entries(int slice, int queue, longint t);
+    return DESC_DEPTH - pushes(slice, queue, t) + sends(slice, queue, t);
+  endfunction
+
+  // First cycle from t on that is slot 0 of a slice, with frame 0 in f + 4
+  function automatic longint next_slot0(int slice, longint t);
+    while ((((t - reset_high - BLOCK_RESET_LATENCY - slice) % 4) + 4) % 4 != 0) begin
+      t++;
+    end
+    return t;
+  endfunction
+
+  // A cell whose word 3 is at the lane port in this cycle, and which closes its packet
+  function automatic void note_commit(int lane, case_cell item);
+    expected_push_t push;
+    cell_header_t header = item.word[0][63:0];
+    longint h = cycle + 1;
+    if (item.packet_id >= 0 && !accepted_first.exists(item.packet_id)) begin
+      return;
+    end
+    if (item.packet_id >= 0 && !packets.exists(item.packet_id)) begin
+      return;
+    end
+    if (item.packet_id >= 0 && item.index != packets[item.packet_id].count - 1) begin
+      return;
+    end
+    push.cycle = next_slot0(lane, h + 4);
+    push.source = header.source;
+    push.class_id = header.class_id;
+    if (item.packet_id >= 0) begin
+      push.length = packets[item.packet_id].running_length();
+      push.single = (packets[item.packet_id].count == 1);
+      push.head_bytes = push.single ? packets[item.packet_id].last_bytes : 6'd0;
+    end else begin
+      push.length = 14'd16;
+      push.single = 1;
+      push.head_bytes = 6'd16;
+    end
+    queued_pushes[lane][push.class_id >= 4].push_back(push);
+    push_cycles[lane][push.class_id >= 4].push_back(push.cycle);
+  endfunction
+
+  // A descriptor at the port was sent from its queue two cycles before
+  function automatic void note_send(int slice);
+    bit queue = port_desc_high[slice];
+    logic [41:0] data = port_desc_data[slice];
+    expected_push_t push;
+    if (queued_pushes[slice][queue].size() == 0) begin
+      fail($sformatf("slice %0d: descriptor %h on desc_valid with no push expected", slice, data));
+      return;
+    end
+    push = queued_pushes[slice][queue].pop_front();
+    if (push.cycle > cycle - 3) begin
+      fail($sformatf("slice %0d: descriptor at the port in cycle %0d, pushed in cycle %0d", slice, cycle, push.cycle));
+    end
+    if (data[21:8] !== push.length || data[24:22] !== push.class_id || data[32:25] !== push.source
+        || data[38:33] !== push.head_bytes || data[41:39] !== {2'b00, push.single}) begin
+      fail($sformatf("slice %0d: descriptor %h, expected source %0d class %0d length %0d head bytes %0d single %0d",
+                     slice, data, push.source, push.class_id, push.length, push.head_bytes, push.single));
+    end
+    send_cycles[slice][queue].push_back(cycle - 2);
+  endfunction
+
+  // Hold a read to the free entries of cycle c, once the sends of c + 1 are seen
+  function automatic void check_levels_read(levels_read_t read, logic [31:0] value);
+    int slice = read.slice;
+    longint c = read.cycle;
+    int high = free_entries(slice, 1, c);
+    int low = free_entries(slice, 0, c);
+    logic [31:0] expected = {10'd0, 6'(low), 10'd0, 6'(high)};
+    levels_checked++;
+    if (value !== expected) begin
+      fail($sformatf("slice %0d: descriptor_levels read in cycle %0d gave %h (%0d high, %0d low free), expected %h",
+                     slice, c, value, value[5:0], value[21:16], expected));
+    end
+    for (int queue = 0; queue < 2; queue++) begin
+      int pushed = pushes(slice, queue, c, 1);
+      int sent = sends(slice, queue, c, 1);
+      read_push_now += (pushed > 0);
+      read_send_now += (sent > 0);
+      read_push_send += (pushed > 0 && sent > 0);
+      if (pushed > 0 && sent > 0) begin
+        string name = queue ? "high" : "low";
+        $display("[%0d] slice %0d: a read in cycle %0d met a push and a send of the %s queue", cycle, slice, c, name);
+      end
+      read_push_next += (pushes(slice, queue, c + 1, 1) > 0);
+      read_send_next += (sends(slice, queue, c + 1, 1) > 0);
+    end
+  endfunction
+
+  // Accesses driven at the slices' cfg_valid ports, planned by cycle: 1
+  // asserts it at every slice, 0 holds it low and 2 hands it back to the
+  // top. A case plans them only while the top has no configuration packet in
+  // hand, and after a read of register 9, so that the top's cfg_addr and
+  // cfg_write still name that read. Each force is made a quarter period
+  // after the rising edge that starts its cycle, so that the ports show it
+  // by the falling edge, and a release comes only after a cycle held low,
+  // because the simulator keeps a released value until its driver changes.
+  // Only the slices' ports are named, since the mutant check replaces the
+  // logic around them.
+  int forced_plan [longint];
+
+  always @(posedge clk) begin
+    #(period_ns / 4.0);
+    if (forced_plan.exists(cycle + 1)) begin
+      case (forced_plan[cycle + 1])
+        1: begin
+          force dut.u_slice0.cfg_valid = 1'b1;
+          force dut.u_slice1.cfg_valid = 1'b1;
+          force dut.u_slice2.cfg_valid = 1'b1;
+          force dut.u_slice3.cfg_valid = 1'b1;
+        end
+        0: begin
+          force dut.u_slice0.cfg_valid = 1'b0;
+          force dut.u_slice1.cfg_valid = 1'b0;
+          force dut.u_slice2.cfg_valid = 1'b0;
+          force dut.u_slice3.cfg_valid = 1'b0;
+        end
+        default: begin
+          release dut.u_slice0.cfg_valid;
+          release dut.u_slice1.cfg_valid;
+          release dut.u_slice2.cfg_valid;
+          release dut.u_slice3.cfg_valid;
+        end
+      endcase
+      forced_plan.delete(cycle + 1);
+    end
+  end
+
+  // Reads of register 9 at every slice every three cycles from cycle first
+  function automatic void plan_reads(longint first, int count);
+    for (longint t = first; t < first + 3 * count; t++) begin
+      forced_plan[t] = ((t - first) % 3 == 0) ? 1 : 0;
+    end
+    forced_plan[first + 3 * count] = 2;
+  endfunction
+
+  // Follow the descriptor ports and the lanes, and answer the reads of register 9
+  function automatic void watch_levels();
+    levels_read_t waiting [$];
+    if (!follow_levels) begin
+      return;
+    end
+    if (reset_high >= 0 && cycle == reset_high + BLOCK_RESET_LATENCY) begin
+      restart_levels();
+    end
+    if (!slices_working()) begin
+      levels_reads.delete();
+      return;
+    end
+    for (int slice = 0; slice < LANES; slice++) begin
+      case_cell item = lane_item[slice];
+      if (port_desc_valid[slice] === 1'b1) begin
+        note_send(slice);
+      end
+      if (lane_valid[slice] === 1'b1 && lane_first[slice] === 1'b1) begin
+        cell_taken[slice] = (lane_state[slice] == LANE_GOOD);
+      end
+      if (lane_valid[slice] === 1'b1 && item != null && item.sent[3] == cycle && cell_taken[slice]) begin
+        note_commit(slice, item);
+      end
+      if (port_cfg_valid[slice] === 1'b1 && port_cfg_write[slice] !== 1'b1
+          && port_cfg_addr[slice] == 4'(DESCRIPTOR_LEVELS)) begin
+        levels_reads.push_back('{slice, cycle});
+      end
+      if (port_cfg_rvalid[slice] === 1'b1) begin
+        levels_answer[slice] = port_cfg_rdata[slice];
+      end
+    end
+    foreach (levels_reads[k]) begin
+      if (cycle == levels_reads[k].cycle + 3) begin
+        check_levels_read(levels_reads[k], levels_answer[levels_reads[k].slice]);
+      end else begin
+        waiting.push_back(levels_reads[k]);
+      end
+    end
+    levels_reads = waiting;
+  endfunction
 `endif
 
   // Drop every credit and the partial cell while laneN_reset is high
@@ -2371,6 +2659,303 @@
     end
     wait_quiet();
   endtask
+
+  // Trim levels off and the level model on, from an idle block
+  task automatic levels_setup();
+    for (int slice = 0; slice < LANES; slice++) begin
+      write_slice(slice, REG_CELL_WATERMARK, 0);
+      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
+      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
+    end
+    wait_quiet();
+    restart_levels();
+    levels_checked = 0;
+    read_push_now = 0;
+    read_push_next = 0;
+    read_send_now = 0;
+    read_send_next = 0;
+    read_push_send = 0;
+    follow_levels = 1;
+  endtask
+
+  task automatic levels_restore();
+    wait_quiet(8000);
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_slice(slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, "descriptor_levels");
+    end
+    follow_levels = 0;
+    for (int slice = 0; slice < LANES; slice++) begin
+      write_slice(slice, REG_CELL_WATERMARK, CELL_WATERMARK);
+      write_slice(slice, REG_CONTEXT_WATERMARK, CONTEXT_WATERMARK);
+      write_slice(slice, REG_DESCRIPTOR_WATERMARK, TRIM_LEVEL);
+    end
+  endtask
+
+  // Packets of one to most cells and both priorities, all of which must
+  // leave whole with the trim levels at 0
+  function automatic void feed_whole(int lane, int most);
+    while (lane_queue[lane].size() < 6) begin
+      int serial = lane_serial[lane];
+      int count = 1 + (serial + lane) % most;
+      case_packet p = new_packet(60 * lane + serial % 40, (serial % 3 == 1) ? 4 : 0, count, 1 + (serial * 5) % 63);
+      send_packet(lane, p);
+      lane_serial[lane]++;
+    end
+  endfunction
+
+  task automatic feed_cycles(int count, int most = 4);
+    repeat (count) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        feed_whole(lane, most);
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // A read of register 9, whose answer on egress must be the slice's own
+  task automatic read_levels(int slice, int lane);
+    logic [31:0] result;
+    config_access(lane, CFG_OP_READ, 4'(1 + slice), DESCRIPTOR_LEVELS, 0, 0, result);
+    if (result !== levels_answer[slice]) begin
+      fail($sformatf("slice %0d: descriptor_levels answered %h on egress and %h at the slice", slice, result,
+                     levels_answer[slice]));
+    end
+  endtask
+
+  // Events in the cycles of the reads: without a read in the cycle of a
+  // push and of a send, and in the cycle before each, a register a cycle
+  // early or late could pass
+  task automatic expect_read_events(string label, bit both);
+    $display("[%0d] %s: %0d reads of register 9 held to the model", cycle, label, levels_checked);
+    $display("[%0d] %s: reads met a push in c %0d times, in c + 1 %0d, a send in c %0d, in c + 1 %0d, both in one queue in c %0d",
+             cycle, label, read_push_now, read_push_next, read_send_now, read_send_next, read_push_send);
+    if (read_push_now == 0 || read_push_next == 0 || read_send_now == 0 || read_send_next == 0) begin
+      fail($sformatf("%s: bench: a push or a send never fell in the cycle of a read or the cycle after", label));
+    end
+    if (both && read_push_send == 0) begin
+      fail($sformatf("%s: bench: no read met a push and a send of one queue", label));
+    end
+  endtask
+
+  // Reads may be driven at the slice ports while the top holds no command
+  // and its last access, whose address and direction it still drives, was a
+  // read of register 9
+  function automatic bit port_reads_allowed();
+    longint newest = -1;
+    bit named = 0;
+    for (int slice = 0; slice < LANES; slice++) begin
+      if (slice_accesses[slice].size() > 0 && slice_accesses[slice][$].cycle > newest) begin
+        newest = slice_accesses[slice][$].cycle;
+        named = !slice_accesses[slice][$].write && slice_accesses[slice][$].address == 4'(DESCRIPTOR_LEVELS);
+      end
+    end
+    if (config_pending || !named) begin
+      fail("bench: reads planned at the slice ports while the top's last access was not a read of register 9");
+    end
+    return !config_pending && named;
+  endfunction
+
+  // Reads of register 9 driven at the slice ports every three cycles, after
+  // a read of register 9 by a configuration packet
+  task automatic forced_reads(int count);
+    longint first = cycle + 2;
+    if (!port_reads_allowed()) begin
+      return;
+    end
+    plan_reads(first, count);
+    wait_until(first + 3 * count + 2);
+  endtask
+
+  // Reads of register 9 at the slice ports aimed at the cycles in which the
+  // model expects a push into a queue of one slice, at most one every three
+  // cycles, so that some of them meet a send of the same queue as well
+  task automatic aimed_reads(int slice, int run_cycles);
+    longint finish = cycle + run_cycles;
+    longint last = -1;
+    if (!port_reads_allowed()) begin
+      return;
+    end
+    forced_plan[cycle + 1] = 0;
+    forced_plan[cycle + 2] = 0;
+    while (cycle < finish) begin
+      longint t = cycle + 3;
+      bit aim = (t >= last + 3) && (pushes(slice, 0, t, 1) + pushes(slice, 1, t, 1) > 0);
+      forced_plan[t] = aim ? 1 : 0;
+      last = aim ? t : last;
+      @(posedge clk);
+    end
+    forced_plan[cycle + 3] = 0;
+    forced_plan[cycle + 4] = 2;
+    wait_until(cycle + 7);
+  endtask
+
+  // levels_traffic: traffic on every lane while egress is held until the
+  // lanes stop on credits and then released, five times over. Reads of
+  // register 9 at the slice ports run throughout, and while egress moves,
+  // configuration packets read register 9, write it or read registers 10 to
+  // 15 between them. Two more rounds of one-cell packets aim reads at the
+  // pushes while the queues drain.
+  task automatic case_levels_traffic();
+    bit traffic_done = 0;
+    int access = 0;
+    int fewest = DESC_DEPTH;
+    levels_setup();
+    $display("[%0d] levels_traffic: trim levels at 0, traffic on every lane", cycle);
+    read_levels(0, 0);
+    fork
+      begin
+        for (int round = 0; round < 5; round++) begin
+          ready_next = 1'b0;
+          feed_cycles(400);
+          fewest = (fewest_free(cycle) < fewest) ? fewest_free(cycle) : fewest;
+          ready_next = 1'b1;
+          feed_cycles(150 + 50 * round);
+        end
+        traffic_done = 1;
+      end
+      begin
+        while (!traffic_done) begin
+          forced_reads(20);
+          if (ready_next === 1'b1) begin
+            aimed_reads(access % LANES, 60);
+          end
+          if (ready_next === 1'b1 && !traffic_done) begin
+            int slice = access % LANES;
+            int lane = (access / LANES) % LANES;
+            if (access % 3 == 1) begin
+              write_slice(slice, DESCRIPTOR_LEVELS, 32'hFFFF_FFFF ^ 32'(access));
+              if (levels_answer[slice] !== 32'd0) begin
+                fail($sformatf("slice %0d: cfg_rdata %h for a write of register 9", slice, levels_answer[slice]));
+              end
+            end else if (access % 3 == 2) begin
+              int address = 10 + (access / 3) % 6;
+              expect_slice(slice, 4'(address), 0, $sformatf("register %0d", address));
+            end
+            read_levels(slice, lane);
+            access++;
+          end
+        end
+      end
+    join
+    $display("[%0d] levels_traffic: %0d configuration packets, fewest free entries in a queue at a hold's end %0d", cycle,
+             access, fewest);
+    if (fewest > 4) begin
+      fail("levels_traffic: bench: no queue came near full while egress was held");
+    end
+
+    // One-cell packets push a descriptor at every slot 0 of a slice, and once
+    // egress moves after a hold, the queues send as the top takes their
+    // backlog
+    $display("[%0d] levels_traffic: one-cell packets, reads aimed at pushes", cycle);
+    for (int round = 0; round < 2; round++) begin
+      ready_next = 1'b0;
+      fork
+        feed_cycles(300, 1);
+        forced_reads(95);
+      join
+      ready_next = 1'b1;
+      fork
+        feed_cycles(400, 1);
+        for (int slice = 0; slice < LANES; slice++) begin
+          aimed_reads(slice, 90);
+        end
+      join
+    end
+    wait_quiet(8000);
+    expect_read_events("levels_traffic", 1);
+    levels_restore();
+  endtask
+
+  // Access register 9 of every slice in the last cycle of its reset (r =
+  // f + 3), which it must ignore, and in the first cycle after it (r + 1)
+  task automatic access_after_reset();
+    longint earlier_reset = reset_low;
+    longint f;
+    while (reset_low == earlier_reset || reset_high < reset_low) begin
+      @(posedge clk);
+    end
+    f = reset_high;
+    forced_plan[f + BLOCK_RESET_LATENCY - 1] = 1;
+    forced_plan[f + BLOCK_RESET_LATENCY] = 1;
+    forced_plan[f + BLOCK_RESET_LATENCY + 1] = 0;
+    forced_plan[f + BLOCK_RESET_LATENCY + 2] = 2;
+    wait_until(f + BLOCK_RESET_LATENCY + 3);
+    for (int slice = 0; slice < LANES; slice++) begin
+      if (slice_accesses[slice].size() != 1 || slice_accesses[slice][0].cycle != f + BLOCK_RESET_LATENCY
+          || slice_accesses[slice][0].write || slice_accesses[slice][0].address != 4'(DESCRIPTOR_LEVELS)) begin
+        fail($sformatf("levels_reset: bench: slice %0d did not see one read of register 9 in r + 1", slice));
+      end else begin
+        $display("[%0d] levels_reset: slice %0d answered %h to a read in cycle %0d (r + 1)", cycle, slice,
+                 levels_answer[slice], f + BLOCK_RESET_LATENCY);
+      end
+    end
+  endtask
+
+  // levels_reset: a block reset while egress is held and the queues hold
+  // descriptors, an access of register 9 at every slice's port in the last
+  // cycle of the reset and in the first cycle after it, a read of register 9
+  // as the first cell on lane 0, reads of the other slices, and traffic
+  // again
+  task automatic case_levels_reset();
+    int fewest;
+    levels_setup();
+    $display("[%0d] levels_reset: traffic with egress held", cycle);
+    read_levels(0, 0);
+    ready_next = 1'b0;
+    fork
+      feed_cycles(1200);
+      forced_reads(390);
+    join
+    fewest = fewest_free(cycle);
+    $display("[%0d] levels_reset: fewest free entries in a queue %0d, reset in mid-traffic", cycle, fewest);
+    if (fewest > 4) begin
+      fail("levels_reset: bench: no queue came near full before the reset");
+    end
+
+    // Lane 0's queue is empty after the reset, so the read is its first cell
+    ready_next = 1'b1;
+    fork
+      reset_block();
+      access_after_reset();
+      begin
+        longint earlier_reset = reset_low;
+        while (reset_low == earlier_reset || reset_high < reset_low) begin
+          @(posedge clk);
+        end
+        read_levels(0, 0);
+      end
+    join
+
+    // Reads of the other slices, then the trim levels at 0 again after their reset
+    for (int slice = 1; slice < LANES; slice++) begin
+      read_levels(slice, slice);
+    end
+    for (int slice = 0; slice < LANES; slice++) begin
+      write_slice(slice, REG_CELL_WATERMARK, 0);
+      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
+      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
+    end
+    read_levels(0, 1);
+
+    // Traffic again, egress held and released once, with reads throughout
+    ready_next = 1'b0;
+    fork
+      begin
+        feed_cycles(400);
+        ready_next = 1'b1;
+        feed_cycles(300);
+      end
+      begin
+        forced_reads(133);
+        for (int slice = 0; slice < LANES; slice++) begin
+          aimed_reads(slice, 70);
+        end
+      end
+    join
+    wait_quiet(8000);
+    expect_read_events("levels_reset", 0);
+    levels_restore();
+  endtask
 `endif
 
   initial begin
@@ -2471,6 +3056,14 @@
         max_cycles = 60000;
         case_write_cycle();
       end
+      "levels_traffic": begin
+        max_cycles = 40000;
+        case_levels_traffic();
+      end
+      "levels_reset": begin
+        max_cycles = 30000;
+        case_levels_reset();
+      end
 `endif
       default: fail($sformatf("unknown case %s", case_name));
     endcase
