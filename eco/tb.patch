--- a/tb/era_ref_model.sv
+++ b/tb/era_ref_model.sv
@@ -21,12 +21,19 @@
   localparam int CLOSE_RACE_CYCLES = 12;
   localparam int QUEUED_DELAY_CYCLES = 24;
 
-  // Descriptor trim level of the slice at its default queue depth. The ports do not show the queue,
-  // so the model counts every descriptor of the lane that may have been pushed and has not yet left
-  // egress, and allows a trim once that count and a full credit loop could leave fewer free entries.
+  // Descriptor trim level of the slice at its default queue depth, from descriptor_watermark. The
+  // ports do not show the queue, so the model counts every descriptor of the lane that may have been
+  // pushed and has not yet left egress, and allows a trim once that count and a full credit loop could
+  // leave fewer free entries than the level. A level above the depth can never be met, so it trims
+  // every cell of a packet of two cells or more.
   localparam int DESC_DEPTH = 32;
   localparam int DESC_TRIM_LEVEL = (DESC_DEPTH - CREDIT_MAX) / 2;
 
+  // Slice registers that the model follows, and the block identifier of this release
+  localparam int SLICE_REGISTERS = 16;
+  localparam int DESCRIPTOR_WATERMARK = 8;
+  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h4552_4102;
+
   // A split cell drops the partial cell and the cell that cut it
   localparam int MALFORMED_PER_SPLIT = 2;
 
@@ -102,9 +109,11 @@
     check_t check;
     bit answered;
     logic [63:0] response;
+    longint response_cycle;
 
-    // Progress on the lane
+    // Progress on the lane, with the cycle of word 3 of each cell at the lane port
     int sent;
+    longint last_word_cycle[int];
     int stored;
     bit complete;
     bit victim;
@@ -152,6 +161,13 @@
     endfunction
   endclass
 
+  // A change of the descriptor level, in force from a cycle between first_low and first_high
+  typedef struct {
+    longint first_low;
+    longint first_high;
+    int value;
+  } level_change_t;
+
   // Expected behaviour of the block, seen at its ports
   class era_reference;
     longint now;
@@ -167,9 +183,13 @@
     int matured_waiting;
 
     // Slice registers, with a write in flight held as pending
-    int slice_register[LANES][4];
-    int slice_pending[LANES][4];
-    bit slice_pending_valid[LANES][4];
+    int slice_register[LANES][SLICE_REGISTERS];
+    int slice_pending[LANES][SLICE_REGISTERS];
+    bit slice_pending_valid[LANES][SLICE_REGISTERS];
+    longint slice_pending_cycle[LANES][SLICE_REGISTERS];
+
+    // Descriptor level of each slice by cycle
+    level_change_t level_history[LANES][$];
     int tick_cycles;
     int sweep_interval;
     int tick_pending;
@@ -208,10 +228,17 @@
         slice_register[lane][1] = 8;
         slice_register[lane][2] = 2048;
         slice_register[lane][3] = 8'hF0;
-        for (int index = 0; index < 4; index++) begin
+        for (int index = 4; index < SLICE_REGISTERS; index++) begin
+          slice_register[lane][index] = 0;
+        end
+        slice_register[lane][DESCRIPTOR_WATERMARK] = DESC_TRIM_LEVEL;
+        for (int index = 0; index < SLICE_REGISTERS; index++) begin
           slice_pending_valid[lane][index] = 0;
           slice_pending[lane][index] = 0;
+          slice_pending_cycle[lane][index] = 0;
         end
+        level_history[lane].delete();
+        level_history[lane].push_back('{now, now, DESC_TRIM_LEVEL});
         for (int pair = 0; pair < PAIRS; pair++) begin
           open_packet[lane][pair] = -1;
           history[lane][pair].delete();
@@ -389,20 +416,83 @@
       return count;
     endfunction
 
-    // Whether the packet's descriptor queue may be below the trim level
+    // Whether the packet's descriptor queue may be below the trim level. Level 0 turns it off.
     function bit desc_trim_possible(era_packet p);
       int priority_low, priority_high;
+      int level_low, level_high;
       bit possible = 0;
       slice_value(p.lane, 3, priority_low, priority_high);
+      slice_value(p.lane, DESCRIPTOR_WATERMARK, level_low, level_high);
+      if (level_high == 0) begin
+        return 0;
+      end
       for (int value = 0; value < 2; value++) begin
         bit high = (value == 0) ? priority_low[p.class_id] : priority_high[p.class_id];
-        if (queued_bound(p.lane, high) + CREDIT_MAX + DESC_TRIM_LEVEL > DESC_DEPTH) begin
+        if (queued_bound(p.lane, high) + CREDIT_MAX + level_high > DESC_DEPTH) begin
           possible = 1;
         end
       end
       return possible;
     endfunction
 
+    // Whether every level that may stand is out of reach of any free count
+    function bit desc_trim_certain(era_packet p);
+      int level_low, level_high;
+      slice_value(p.lane, DESCRIPTOR_WATERMARK, level_low, level_high);
+      return level_low > DESC_DEPTH;
+    endfunction
+
+    // Descriptor level of a slice in a cycle: both values of a change are allowed in its window
+    function void level_at(int lane, longint when, output int low, output int high);
+      low = level_history[lane][0].value;
+      high = low;
+      for (int k = 1; k < level_history[lane].size(); k++) begin
+        level_change_t change = level_history[lane][k];
+        if (when >= change.first_high) begin
+          low = change.value;
+          high = change.value;
+        end else if (when >= change.first_low) begin
+          low = min_of(low, change.value);
+          high = max_of(high, change.value);
+        end
+      end
+    endfunction
+
+    // Narrow the window of the last level change of a slice once a test has timed it
+    function void time_level_change(int lane, longint first_low, longint first_high);
+      int last = level_history[lane].size() - 1;
+      level_history[lane][last].first_low = first_low;
+      level_history[lane][last].first_high = first_high;
+    endfunction
+
+    // Cycle in which a cell's levels are compared: h + 2, with h one cycle after word 3 at the port
+    function longint compare_cycle(era_packet p, int index);
+      return p.last_word_cycle[index] + 3;
+    endfunction
+
+    // Outcome of a packet whose every cell meets a level of 0 or one above the depth, with the cell
+    // and context watermarks out of reach. Cells that may meet either level make it unknown.
+    function outcome_t level_outcome(era_packet p, output int orphans, output bit known);
+      known = 1;
+      orphans = 0;
+      if (p.cells < 2) begin
+        return OUTCOME_INTACT;
+      end
+      for (int index = 0; index < p.cells; index++) begin
+        int low, high;
+        level_at(p.lane, compare_cycle(p, index), low, high);
+        if ((low == 0) != (high == 0) || (low != 0 && low <= DESC_DEPTH)) begin
+          known = 0;
+          return OUTCOME_NONE;
+        end
+        if (low != 0) begin
+          orphans = p.cells - 1 - index;
+          return OUTCOME_TRIMMED;
+        end
+      end
+      return OUTCOME_INTACT;
+    endfunction
+
     // Whether a watermark may be, or must be, crossed now
     function void watermark_state(int lane, output bit possible, output bit certain);
       int cells_low, cells_high, contexts_low, contexts_high;
@@ -510,6 +600,7 @@
         end
         watermark_state(lane, possible, certain);
         p.trim_possible = possible || desc_trim_possible(p);
+        certain |= desc_trim_certain(p);
         if (certain) begin
           p.trim_certain = 1;
           p.release_cycle = now;
@@ -536,6 +627,7 @@
         if (possible || desc_trim_possible(p)) begin
           p.trim_possible = 1;
         end
+        certain |= desc_trim_certain(p);
         if (certain) begin
           p.trim_certain = 1;
           p.release_cycle = now + WALK_CYCLES_PER_CELL * p.stored + WALK_SLACK_CYCLES;
@@ -747,7 +839,7 @@
       if (target == 0) begin
         case (address)
           TOP_REG_ID: begin
-            low = TOP_ID;
+            low = BLOCK_IDENTIFIER;
           end
           TOP_REG_TICK_CYCLES: begin
             low = tick_cycles;
@@ -763,7 +855,7 @@
       end else if (target <= 4) begin
         int lane = target - 1;
         case (address)
-          0, 1, 2, 3: begin
+          0, 1, 2, 3, DESCRIPTOR_WATERMARK: begin
             low = slice_register[lane][address];
             high = low;
           end
@@ -827,12 +919,16 @@
         end else if (address == TOP_REG_SWEEP_INTERVAL) begin
           sweep_interval = data[15:0];
         end
-      end else if (target <= 4 && address < 4) begin
+      end else if (target <= 4 && (address < 4 || address == DESCRIPTOR_WATERMARK)) begin
         int lane = target - 1;
         case (address)
           0, 1: slice_register[lane][address] = data[8:0];
           2: slice_register[lane][address] = data[11:0];
-          default: slice_register[lane][address] = data[7:0];
+          3: slice_register[lane][address] = data[7:0];
+          default: begin
+            slice_register[lane][address] = data[5:0];
+            level_history[lane].push_back('{slice_pending_cycle[lane][address], now, int'(data[5:0])});
+          end
         endcase
         slice_pending_valid[lane][address] = 0;
       end
@@ -849,10 +945,12 @@
       if (target == 0 && address == TOP_REG_TICK_CYCLES) begin
         tick_pending = data[15:0];
         tick_pending_valid = 1;
-      end else if (target >= 1 && target <= 4 && address < 4) begin
+      end else if (target >= 1 && target <= 4 && (address < 4 || address == DESCRIPTOR_WATERMARK)) begin
         slice_pending[target - 1][address] = (address == 2) ? int'(data[11:0]) :
-                                              (address == 3) ? int'(data[7:0]) : int'(data[8:0]);
+                                              (address == 3) ? int'(data[7:0]) :
+                                              (address == DESCRIPTOR_WATERMARK) ? int'(data[5:0]) : int'(data[8:0]);
         slice_pending_valid[target - 1][address] = 1;
+        slice_pending_cycle[target - 1][address] = now;
       end
     endfunction
 
--- a/tb/era_scoreboard.sv
+++ b/tb/era_scoreboard.sv
@@ -12,6 +12,9 @@
     int word_index;
     bit in_packet;
 
+    // Cycle of the word at the port, kept by the bench
+    longint cycle;
+
     // Egress rate while a packet is queued and ready is high
     longint measured_cycles;
     longint measured_words;
@@ -174,6 +177,7 @@
       end
       p.answered = 1;
       p.response = command;
+      p.response_cycle = cycle;
       model.apply_write(p.command);
       model.start_emit(p, OUTCOME_INTACT);
       p.emitted_words = 1;
--- a/tb/era_tb.sv
+++ b/tb/era_tb.sv
@@ -44,6 +44,7 @@
   logic lane_first [LANES];
   logic [127:0] lane_data [LANES];
   logic lane_credit [LANES];
+  logic lane_reset [LANES];
   logic egress_valid;
   logic egress_first;
   logic egress_last;
@@ -61,18 +62,22 @@
     .lane0_first  (lane_first[0]),
     .lane0_data   (lane_data[0]),
     .lane0_credit (lane_credit[0]),
+    .lane0_reset  (lane_reset[0]),
     .lane1_valid  (lane_valid[1]),
     .lane1_first  (lane_first[1]),
     .lane1_data   (lane_data[1]),
     .lane1_credit (lane_credit[1]),
+    .lane1_reset  (lane_reset[1]),
     .lane2_valid  (lane_valid[2]),
     .lane2_first  (lane_first[2]),
     .lane2_data   (lane_data[2]),
     .lane2_credit (lane_credit[2]),
+    .lane2_reset  (lane_reset[2]),
     .lane3_valid  (lane_valid[3]),
     .lane3_first  (lane_first[3]),
     .lane3_data   (lane_data[3]),
     .lane3_credit (lane_credit[3]),
+    .lane3_reset  (lane_reset[3]),
     .egress_valid (egress_valid),
     .egress_first (egress_first),
     .egress_last  (egress_last),
@@ -110,6 +115,7 @@
   phase_t phase;
   longint reset_cycle;
   longint release_cycle;
+  bit first_reset_done;
   longint first_credit_cycle [LANES];
   longint first_send_cycle [LANES];
   int credits [LANES];
@@ -157,6 +163,8 @@
       $finish;
     end
 
+    check_lane_reset();
+
     // Reset: nothing is judged until it has acted
     if (phase == PHASE_RESET && cycle >= reset_cycle + BLOCK_RESET_LATENCY + 1) begin
       bit all_seen;
@@ -183,6 +191,7 @@
       end
       if (all_seen) begin
         phase = PHASE_RUN;
+        first_reset_done = 1;
       end
     end else if (phase == PHASE_RUN) begin
       for (int lane = 0; lane < LANES; lane++) begin
@@ -205,6 +214,7 @@
         end
       end
       if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
+        egress_check.cycle = cycle;
         egress_check.word(egress_first, egress_last, egress_bytes, egress_data);
       end
       egress_check.sample(egress_ready, egress_valid === 1'b1 && egress_ready === 1'b1);
@@ -235,6 +245,23 @@
     end
   end
 
+  // laneN_reset is high from e + 3 to f + 4 of each reset, with e and f the cycles in which rst_n
+  // falls and rises, and low otherwise. The cycles before the first reset has acted are not judged.
+  function automatic void check_lane_reset();
+    bit high;
+    if (phase == PHASE_START || (phase == PHASE_RESET && !first_reset_done && cycle < reset_cycle + BLOCK_RESET_LATENCY - 1)) begin
+      return;
+    end
+    high = (phase == PHASE_RESET) && cycle >= reset_cycle + BLOCK_RESET_LATENCY - 1
+        && (release_cycle <= reset_cycle || cycle < release_cycle + BLOCK_FIRST_CREDIT);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lane_reset[lane] !== high) begin
+        era_log::error($sformatf("lane%0d_reset %b at cycle %0d, expected %b (rst_n fell in %0d, rose in %0d)", lane,
+                                 lane_reset[lane], cycle, high, reset_cycle, release_cycle));
+      end
+    end
+  endfunction
+
   // Drive inputs on the falling edge
   always @(negedge clk) begin
     drive_egress_ready();
@@ -297,6 +324,9 @@
       word_index[lane]++;
       if (word_index[lane] == item.words) begin
         current[lane] = null;
+        if (item.kind == CELL_NORMAL) begin
+          item.packet.last_word_cycle[item.index] = cycle;
+        end
       end
       return;
     end
@@ -1661,6 +1691,554 @@
     read_all_slices();
   endtask
 
+  // Configuration packet sent without waiting for its answer
+  function automatic era_packet send_config(int lane, logic [1:0] op, int target, int address, logic [31:0] data,
+                                            int class_id = 0);
+    logic [63:0] command = '0;
+    era_packet p;
+    command[1:0] = op;
+    command[7:4] = 4'(target);
+    command[15:8] = 8'(address);
+    command[63:32] = data;
+    p = model.new_config(lane, class_id, command, CHECK_EXACT);
+    source[lane].push_packet(p);
+    return p;
+  endfunction
+
+  task automatic wait_answer(era_packet p, longint timeout = 4000);
+    longint limit = cycle + timeout;
+    while (!p.answered && cycle < limit) begin
+      @(negedge clk);
+    end
+    if (!p.answered) begin
+      era_log::error($sformatf("no response to command %h on lane %0d", p.command, p.lane));
+    end
+  endtask
+
+  // Read a register and hold it to a stated value as well as to the model
+  task automatic expect_register(int target, int address, logic [31:0] expected, int lane = 3);
+    logic [31:0] result;
+    config_access(lane, CFG_OP_READ, target, address, 0, 0, CHECK_EXACT, result);
+    if (result !== expected) begin
+      era_log::error($sformatf("target %0d register %0d read %h, expected %h", target, address, result, expected));
+    end
+  endtask
+
+  task automatic read_orphans(int slice, output int count);
+    logic [31:0] result;
+    config_access((slice + 1) % LANES, CFG_OP_READ, 1 + slice, REG_ORPHAN_CELLS, 0, 0, CHECK_EXACT, result);
+    count = int'(result);
+  endtask
+
+  // Packets of traffic made since a point in the model's list
+  function automatic void traffic_since(int first, ref era_packet list[$]);
+    list.delete();
+    for (int k = first; k < model.packets.size(); k++) begin
+      if (!model.packets[k].is_config && model.packets[k].sent > 0) begin
+        list.push_back(model.packets[k]);
+      end
+    end
+  endfunction
+
+  // descriptor_watermark and the identifier: reset values, write masks, aliasing and reset
+  task automatic test_descriptor_level();
+    logic [31:0] written[7] = '{32'hFFFF_FFC5, 32'h0000_0000, 32'h0000_003F, 32'h0000_0040, 32'h8000_007F,
+                                32'h5555_552A, 32'h0000_000C};
+    era_packet request;
+    longint delay;
+
+    // Identifier on every lane, and the reset values of every slice
+    $display("[%0d] descriptor_level: identifier and reset values", cycle);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_register(CFG_TARGET_TOP, TOP_REG_ID, BLOCK_IDENTIFIER, lane);
+    end
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_register(1 + slice, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, (slice + 1) % LANES);
+      for (int address = DESCRIPTOR_WATERMARK + 1; address < 16; address++) begin
+        expect_register(1 + slice, address, 0, (slice + address) % LANES);
+      end
+    end
+
+    // Writes keep bits [5:0] alone
+    $display("[%0d] descriptor_level: write masks", cycle);
+    for (int slice = 0; slice < LANES; slice++) begin
+      foreach (written[k]) begin
+        write_register(1 + slice, DESCRIPTOR_WATERMARK, written[k], (slice + k) % LANES);
+        expect_register(1 + slice, DESCRIPTOR_WATERMARK, written[k] & 32'h3F, (slice + k + 1) % LANES);
+      end
+    end
+
+    // Writes to the other addresses leave the level alone, and the reverse
+    $display("[%0d] descriptor_level: neighbouring registers", cycle);
+    for (int slice = 0; slice < LANES; slice++) begin
+      write_register(1 + slice, DESCRIPTOR_WATERMARK, 33 + slice, slice);
+      for (int address = 0; address < 16; address++) begin
+        if (address != DESCRIPTOR_WATERMARK) begin
+          write_register(1 + slice, address, 32'hFFFF_FFFF, slice);
+        end
+      end
+      expect_register(1 + slice, DESCRIPTOR_WATERMARK, 33 + slice, (slice + 1) % LANES);
+      read_slice_state(slice, (slice + 2) % LANES);
+      for (int address = 0; address < 4; address++) begin
+        read_register(1 + slice, address, (slice + 3) % LANES);
+      end
+      write_register(1 + slice, REG_CELL_WATERMARK, 16, slice);
+      write_register(1 + slice, REG_CONTEXT_WATERMARK, 8, slice);
+      write_register(1 + slice, REG_AGE_LIMIT, 2048, slice);
+      write_register(1 + slice, REG_CLASS_PRIORITY, 8'hF0, slice);
+      write_register(1 + slice, DESCRIPTOR_WATERMARK, 0, slice);
+      for (int address = 0; address < 4; address++) begin
+        read_register(1 + slice, address, (slice + 1) % LANES);
+      end
+    end
+
+    // A reset loads 12 again
+    $display("[%0d] descriptor_level: reset after writes", cycle);
+    for (int slice = 0; slice < LANES; slice++) begin
+      write_register(1 + slice, DESCRIPTOR_WATERMARK, 40 + slice, slice);
+    end
+    apply_reset(RESET_CYCLES, 1'b0);
+    wait_first_credit();
+    for (int slice = 0; slice < LANES; slice++) begin
+      expect_register(1 + slice, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, (slice + 2) % LANES);
+    end
+
+    // A reset that meets a write in flight, at every cycle around the write's arrival at the slice
+    $display("[%0d] descriptor_level: reset meeting a write", cycle);
+    request = send_config(3, CFG_OP_WRITE, 1, DESCRIPTOR_WATERMARK, 50);
+    wait_answer(request);
+    delay = request.response_cycle - request.first_cycle;
+    $display("[%0d] descriptor_level: an idle write is answered %0d cycles after its header", cycle, delay);
+    for (longint offset = delay - BLOCK_RESET_LATENCY - 18; offset <= delay - BLOCK_RESET_LATENCY + 1; offset++) begin
+      request = send_config(3, CFG_OP_WRITE, 1, DESCRIPTOR_WATERMARK, 51);
+      while (request.sent == 0 || cycle < request.first_cycle + offset) begin
+        @(negedge clk);
+      end
+      apply_reset(RESET_CYCLES, 1'b0);
+      wait_first_credit();
+      expect_register(1, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, 2);
+    end
+    wait_drain();
+    read_all_slices();
+  endtask
+
+  // Hold egress under multi-cell traffic on every lane until each lane has run out of credits, then
+  // release it and drain. The cell and context watermarks are off, so the descriptor level alone
+  // trims.
+  task automatic hold_egress(int level, ref era_packet held[$]);
+    int first;
+    $display("[%0d] descriptor_level: egress held at level %0d", cycle, level);
+    set_all_slices(REG_CELL_WATERMARK, 0);
+    set_all_slices(REG_CONTEXT_WATERMARK, 0);
+    set_all_slices(DESCRIPTOR_WATERMARK, level);
+    wait_drain();
+    first = model.packets.size();
+    ready_mode = READY_LOW;
+    for (int lane = 0; lane < LANES; lane++) begin
+      source[lane].class_mask = 8'h0F;
+    end
+    start_traffic(8, 20, 5);
+    for (int lane = 0; lane < LANES; lane++) begin
+      wait_stall(lane, 300, 8000);
+    end
+    stop_traffic();
+    cycles(100);
+    ready_mode = READY_HIGH;
+    wait_drain();
+    for (int lane = 0; lane < LANES; lane++) begin
+      source[lane].class_mask = 8'hFF;
+    end
+    traffic_since(first, held);
+  endtask
+
+  // Hold egress and fill slice 0's low queue from lane 0 with one-cell packets, which are never
+  // trimmed, then send two-cell packets one at a time, each once the lane holds all its credits. R is
+  // then CREDIT_MAX at each first cell, and each packet adds one descriptor, so the packets leave
+  // whole until the free entries less R fall below the level. The whole ones and the level add up to
+  // the same sum at every level, whatever the top holds of the fill.
+  task automatic probe_level(int level, output int whole);
+    localparam int FILL_PACKETS = 82;
+    era_packet probes[$];
+    era_packet p;
+    int count = DESC_DEPTH - CREDIT_MAX - level + 3;
+    bit switched = 0;
+    longint limit;
+    write_register(1, DESCRIPTOR_WATERMARK, level);
+    wait_drain();
+    ready_mode = READY_LOW;
+    for (int k = 0; k < FILL_PACKETS; k++) begin
+      source[0].push_packet(make_packet(0, k, 1, 1, 20));
+    end
+    wait_lane(0);
+    for (int k = 0; k < count; k++) begin
+      limit = cycle + 300;
+      while (credits[0] != CREDIT_MAX && cycle < limit) begin
+        @(negedge clk);
+      end
+      if (credits[0] != CREDIT_MAX) begin
+        break;
+      end
+      p = make_packet(0, 100 + k, 2, 2, 30);
+      probes.push_back(p);
+      source[0].push_packet(p);
+      wait_lane(0);
+      cycles(12);
+    end
+    ready_mode = READY_HIGH;
+    wait_drain();
+
+    // Whole up to the level, then trimmed
+    whole = 0;
+    foreach (probes[k]) begin
+      if (probes[k].outcome == OUTCOME_TRIMMED) begin
+        switched = 1;
+      end else if (switched) begin
+        era_log::error($sformatf("level %0d: %s left whole after a trimmed one", level, probes[k].name()));
+      end else begin
+        whole++;
+      end
+    end
+    $display("[%0d] descriptor_level: level %0d, %0d of %0d packets behind the fill left whole", cycle, level, whole,
+             probes.size());
+    if (!switched || whole == 0) begin
+      era_log::error($sformatf("bench: level %0d never met, or met at once, behind the fill", level));
+    end
+  endtask
+
+  // At level 63 a first cell alone is trimmed at once, so each lane brings a trim every four cycles,
+  // twice the rate at which the counter array updates rows. Sources go from the highest down, so
+  // that pending rows wait while the rows below them are updated. Every trim counter is then read,
+  // four reads at a time.
+  task automatic counter_flood();
+    era_packet reads[$];
+    $display("[%0d] descriptor_level: a trim of every source on every slice", cycle);
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int source_id = 254; source_id >= 0; source_id--) begin
+        source[lane].push_cells(make_packet(lane, source_id, (source_id + lane) % 8, 2, 17), 0, 0);
+      end
+    end
+    wait_drain();
+    for (int row = 0; row < 256; row++) begin
+      for (int slice = 0; slice < LANES; slice++) begin
+        logic [63:0] command = '0;
+        command[1:0] = CFG_OP_READ;
+        command[7:4] = CFG_TARGET_COUNTERS;
+        command[15:8] = 8'(row);
+        command[18:16] = 3'(2 * slice);
+        reads.push_back(model.new_config(slice, 0, command, CHECK_EXACT));
+        source[slice].push_packet(reads[$]);
+      end
+      foreach (reads[k]) begin
+        wait_answer(reads[k]);
+      end
+      reads.delete();
+    end
+  endtask
+
+  // Egress held at the reset level, at 0 and at 63
+  task automatic test_descriptor_hold();
+    era_packet held[$];
+    int orphans_before [LANES];
+    int orphans_after [LANES];
+    int orphans_expected [LANES];
+    int trimmed;
+    int levels [4] = '{DESC_TRIM_LEVEL, 5, 18, 3};
+    int whole [4];
+
+    // Level 12: trims only where the model allows them, as with the fixed level before
+    hold_egress(DESC_TRIM_LEVEL, held);
+    trimmed = 0;
+    foreach (held[k]) begin
+      trimmed += (held[k].outcome == OUTCOME_TRIMMED);
+    end
+    $display("[%0d] descriptor_level: level %0d, %0d packets, %0d trimmed", cycle, DESC_TRIM_LEVEL, held.size(), trimmed);
+    if (trimmed == 0) begin
+      era_log::error("no packet trimmed with egress held at the reset level");
+    end
+    read_all_slices();
+
+    // The level against the free entries less R, at the reset level and others
+    foreach (levels[k]) begin
+      probe_level(levels[k], whole[k]);
+      if (whole[k] + levels[k] != whole[0] + levels[0]) begin
+        era_log::error($sformatf("level %0d left %0d packets whole behind the fill, level %0d left %0d", levels[k],
+                                 whole[k], levels[0], whole[0]));
+      end
+    end
+    read_all_slices();
+
+    // Level 0: the lanes stop on credits and every packet leaves whole
+    hold_egress(0, held);
+    $display("[%0d] descriptor_level: level 0, %0d packets", cycle, held.size());
+    foreach (held[k]) begin
+      expect_outcome(held[k], OUTCOME_INTACT);
+    end
+    read_all_slices();
+
+    // Level 63: every packet of two cells or more trimmed at its header, whose later cells are orphans
+    for (int slice = 0; slice < LANES; slice++) begin
+      read_orphans(slice, orphans_before[slice]);
+      orphans_expected[slice] = 0;
+    end
+    hold_egress(63, held);
+    trimmed = 0;
+    foreach (held[k]) begin
+      expect_outcome(held[k], (held[k].cells > 1) ? OUTCOME_TRIMMED : OUTCOME_INTACT);
+      if (held[k].cells > 1) begin
+        orphans_expected[held[k].lane] += held[k].cells - 1;
+        trimmed++;
+      end
+    end
+    $display("[%0d] descriptor_level: level 63, %0d packets, %0d trimmed at the header", cycle, held.size(), trimmed);
+    for (int slice = 0; slice < LANES; slice++) begin
+      read_orphans(slice, orphans_after[slice]);
+      if (orphans_after[slice] - orphans_before[slice] != orphans_expected[slice]) begin
+        era_log::error($sformatf("slice %0d counted %0d orphans at level 63, expected %0d", slice,
+                                 orphans_after[slice] - orphans_before[slice], orphans_expected[slice]));
+      end
+    end
+    read_all_slices();
+    counter_flood();
+
+    // Back to the reset values under random traffic
+    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
+    set_all_slices(REG_CELL_WATERMARK, 16);
+    set_all_slices(REG_CONTEXT_WATERMARK, 8);
+    ready_mode = READY_RANDOM;
+    ready_low_percent = 10;
+    random_traffic(1000, 8, 30, 6);
+    wait_drain();
+    ready_mode = READY_HIGH;
+    read_all_slices();
+  endtask
+
+  // First cycle of a written value, relative to the cycle of the write's response on egress, as a
+  // window of cycles that the outcomes allow
+  typedef struct {
+    longint low;
+    longint high;
+  } window_t;
+
+  // One write of a register of slice 0 while lane 0 streams packets at full rate, from 0 to a value
+  // that trims every cell or back. The outcomes and the orphans that the trims leave place the first
+  // cell decided with the new value. Lowering leaves only first cells to decide.
+  task automatic write_trial(int address, int value, bit raise, int shift, ref era_packet stream[$],
+                             output era_packet request, output window_t found, output int orphans);
+    localparam int STREAM_WORDS = 192;
+    localparam int REQUEST_DELAY = 60;
+    int stream_cells = raise ? 3 : 2;
+    int stream_packets = STREAM_WORDS / (4 * stream_cells);
+    int orphans_before;
+    int orphans_after;
+    int switch_index = -1;
+    string direction = raise ? "raised" : "lowered";
+    int later;
+    int switch_cell;
+    longint start;
+    era_packet p;
+
+    write_register(1, address, raise ? 0 : value);
+    wait_drain();
+    read_orphans(0, orphans_before);
+
+    // Stream on lane 0 and the write from lane 1
+    while (cycle % 4 != 0) begin
+      @(negedge clk);
+    end
+    start = cycle;
+    stream.delete();
+    for (int k = 0; k < stream_packets; k++) begin
+      p = make_packet(0, 20 + k, 0, stream_cells, 9 + k);
+      stream.push_back(p);
+      source[0].push_cells(p, 0, 0, (k == 0) ? shift : 0);
+      source[0].push_cells(p, 1, stream_cells - 1);
+    end
+    while (cycle < start + REQUEST_DELAY) begin
+      @(negedge clk);
+    end
+    request = send_config(1, CFG_OP_WRITE, 1, address, raise ? value : 0, 4);
+    wait_answer(request);
+    wait_drain();
+    read_orphans(0, orphans_after);
+    orphans = orphans_after - orphans_before;
+
+    // One switch in stream order
+    foreach (stream[k]) begin
+      outcome_t old_outcome = raise ? OUTCOME_INTACT : OUTCOME_TRIMMED;
+      outcome_t new_outcome = raise ? OUTCOME_TRIMMED : OUTCOME_INTACT;
+      if (switch_index < 0 && stream[k].outcome == new_outcome) begin
+        switch_index = k;
+      end
+      if (stream[k].outcome != ((switch_index < 0) ? old_outcome : new_outcome)) begin
+        era_log::error($sformatf("%s came out %s, out of order with one switch of register %0d",
+                                 stream[k].name(), stream[k].outcome.name(), address));
+      end
+    end
+    found.low = -1000000;
+    found.high = 1000000;
+    if (switch_index < 0 || switch_index == 0) begin
+      era_log::error($sformatf("bench: the write of register %0d fell outside the stream (switch at packet %0d)",
+                               address, switch_index));
+      return;
+    end
+
+    // Raising trims the switch packet at the switch_cell that first sees the new value, and the packets
+    // after it at their headers. Lowering leaves only first cells to decide.
+    later = 0;
+    for (int k = 0; k < stream_packets; k++) begin
+      if (raise ? (k > switch_index) : (k < switch_index)) begin
+        later += stream_cells - 1;
+      end
+    end
+    if (raise) begin
+      switch_cell = stream_cells - 1 - (orphans - later);
+      if (switch_cell < 0 || switch_cell >= stream_cells) begin
+        era_log::error($sformatf("slice 0 counted %0d orphans, which no single switch gives", orphans));
+        return;
+      end
+      found.high = model.compare_cycle(stream[switch_index], switch_cell);
+      found.low = (switch_cell > 0) ? model.compare_cycle(stream[switch_index], switch_cell - 1) + 1
+                             : model.compare_cycle(stream[switch_index - 1], stream_cells - 1) + 1;
+    end else begin
+      if (orphans != later) begin
+        era_log::error($sformatf("slice 0 counted %0d orphans, expected %0d", orphans, later));
+      end
+      found.high = model.compare_cycle(stream[switch_index], 0);
+      found.low = model.compare_cycle(stream[switch_index - 1], 0) + 1;
+    end
+    found.low -= request.response_cycle;
+    found.high -= request.response_cycle;
+    $display("[%0d] descriptor_write: register %0d %s at shift %0d, first new cycle response %0d to %0d",
+             cycle, address, direction, shift, found.low, found.high);
+  endtask
+
+  function automatic void narrow(ref window_t total, input window_t found);
+    total.low = max_of(int'(total.low), int'(found.low));
+    total.high = min_of(int'(total.high), int'(found.high));
+  endfunction
+
+  // Outcomes and orphans of a stream against the model's level by cycle. The cells that decide are
+  // every cell up to the first one that trims its packet when the level is raised, and the first
+  // cells when it is lowered. Those at h = c - 1 and h = c are noted, c being two cycles before the
+  // first cycle of the new level.
+  function automatic void check_stream(era_packet stream[$], int orphans_read, longint first, bit raise, string label,
+                                       output bit before_seen, output bit after_seen);
+    int orphans_expected = 0;
+    bit all_known = 1;
+    before_seen = 0;
+    after_seen = 0;
+    foreach (stream[k]) begin
+      int orphans;
+      bit known;
+      outcome_t expected = model.level_outcome(stream[k], orphans, known);
+      int deciding = raise ? stream[k].cells - orphans : 1;
+      for (int index = 0; index < deciding; index++) begin
+        longint h = stream[k].last_word_cycle[index] + 1;
+        if (h == first - 3 || h == first - 2) begin
+          string place = (h == first - 3) ? "c - 1" : "c";
+          $display("[%0d] descriptor_write: %s: cell %0d of packet %0d at h = %s, packet %s", cycle, label, index,
+                   stream[k].seq, place, stream[k].outcome.name());
+          before_seen |= (h == first - 3);
+          after_seen |= (h == first - 2);
+        end
+      end
+      if (!known) begin
+        all_known = 0;
+        continue;
+      end
+      orphans_expected += orphans;
+      if (stream[k].outcome != expected) begin
+        era_log::error($sformatf("%s: %s came out %s, the level by cycle gives %s", label, stream[k].name(),
+                                 stream[k].outcome.name(), expected.name()));
+      end
+    end
+    if (all_known && orphans_read != orphans_expected) begin
+      era_log::error($sformatf("%s: slice 0 counted %0d orphans, the level by cycle gives %0d", label, orphans_read,
+                               orphans_expected));
+    end
+    if (!all_known) begin
+      $display("[%0d] descriptor_write: %s: some cells fall in the write's window, either level allowed", cycle, label);
+    end
+  endfunction
+
+  // A write of descriptor_watermark in mid-traffic. The ports do not show the slice's cfg_valid, so
+  // the cycle c of a write is placed by the same writes of cell_watermark, whose new value is also
+  // compared from h = c on: 0 against 511 trims every cell, as 0 against 63 does for the level.
+  // Streams shifted by 0 to 3 cycles narrow c to one cycle, and by 0 to 7 where only first cells
+  // decide.
+  task automatic test_descriptor_write();
+    localparam int TRIALS = 4;
+    era_packet stream[$];
+    era_packet request;
+    window_t found;
+    window_t by_cell = '{-1000000, 1000000};
+    window_t raised = '{-1000000, 1000000};
+    window_t lowered = '{-1000000, 1000000};
+    int orphans;
+    bit before_seen [2] = '{0, 0};
+    bit after_seen [2] = '{0, 0};
+    bit trial_before;
+    bit trial_after;
+
+    ready_mode = READY_HIGH;
+    set_all_slices(REG_CONTEXT_WATERMARK, 0);
+    set_all_slices(REG_CELL_WATERMARK, 0);
+    write_register(1, DESCRIPTOR_WATERMARK, 0);
+
+    // Place c with cell_watermark
+    $display("[%0d] descriptor_write: cell_watermark written in mid-traffic", cycle);
+    for (int shift = 0; shift < TRIALS; shift++) begin
+      write_trial(REG_CELL_WATERMARK, 511, 1, shift, stream, request, found, orphans);
+      narrow(by_cell, found);
+    end
+    write_register(1, REG_CELL_WATERMARK, 0);
+    $display("[%0d] descriptor_write: cell_watermark takes effect %0d to %0d cycles from its response", cycle,
+             by_cell.low, by_cell.high);
+    if (by_cell.low > by_cell.high) begin
+      era_log::error("cell_watermark writes took effect at different cycles");
+    end
+
+    // descriptor_watermark raised from 0 to 63, and lowered from 63 to 0
+    $display("[%0d] descriptor_write: descriptor_watermark written in mid-traffic", cycle);
+    for (int trial = 0; trial < 3 * TRIALS; trial++) begin
+      bit raise = (trial < TRIALS);
+      string direction = raise ? "raised" : "lowered";
+      int shift = raise ? trial : trial - TRIALS;
+      write_trial(DESCRIPTOR_WATERMARK, 63, raise, shift, stream, request, found, orphans);
+      if (raise) begin
+        narrow(raised, found);
+      end else begin
+        narrow(lowered, found);
+      end
+      model.time_level_change(0, request.response_cycle + by_cell.low, request.response_cycle + by_cell.high);
+      check_stream(stream, orphans, request.response_cycle + by_cell.low, raise,
+                   $sformatf("level %s, shift %0d", direction, shift), trial_before, trial_after);
+      before_seen[raise] |= trial_before;
+      after_seen[raise] |= trial_after;
+    end
+    for (int raise = 0; raise < 2; raise++) begin
+      if (!before_seen[raise] || !after_seen[raise]) begin
+        era_log::error($sformatf("bench: no deciding cell at h = c - 1 and at h = c with the level %s",
+                                 raise ? "raised" : "lowered"));
+      end
+    end
+    write_register(1, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
+    $display("[%0d] descriptor_write: descriptor_watermark takes effect %0d to %0d cycles from its response raised, %0d to %0d lowered",
+             cycle, raised.low, raised.high, lowered.low, lowered.high);
+
+    // The interface places the change between the grant, 13 cycles before a slice register's
+    // response with egress free, and the response
+    if (raised.high < -13 || raised.low > 0 || lowered.high < -13 || lowered.low > 0) begin
+      era_log::error("descriptor_watermark took effect outside its write's grant and response");
+    end
+    if (raised.low > raised.high || lowered.low > lowered.high) begin
+      era_log::error("descriptor_watermark writes took effect at different cycles");
+    end
+    set_all_slices(REG_CELL_WATERMARK, 16);
+    set_all_slices(REG_CONTEXT_WATERMARK, 8);
+    read_all_slices();
+  endtask
+
 
   // Run one test
   initial begin
@@ -1672,6 +2250,7 @@
     phase = PHASE_START;
     reset_cycle = 0;
     release_cycle = 0;
+    first_reset_done = 0;
     garbage_on_lanes = 0;
     garbage_until = 0;
     previous_valid = 0;
@@ -1728,6 +2307,11 @@
       "reuse": test_reuse();
       "config": test_config();
       "reset": test_reset();
+      "descriptor_level": begin
+        test_descriptor_level();
+        test_descriptor_hold();
+      end
+      "descriptor_write": test_descriptor_write();
       default: era_log::error($sformatf("unknown test %s", test_name));
     endcase
 
