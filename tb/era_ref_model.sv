// Chamomile-ERA reference model

package era_ref_model;

  import era_pkg::*;

  // Slice resources
  localparam int LANES = 4;
  localparam int PAIRS = 2048;
  localparam int BUFFER_CELLS = 256;
  localparam int CONTEXT_SLOTS = 255;

  // Observation margins. The ports do not show a slice's free cells and contexts at the cycle a cell
  // is decided, so the model keeps bounds: a trim is allowed once either bound crosses a watermark
  // and required once both do.
  localparam int READ_AHEAD_CELLS = 16;
  localparam int CELL_MARGIN = 3;
  localparam int CONTEXT_MARGIN = 2;
  localparam int WALK_CYCLES_PER_CELL = 2;
  localparam int WALK_SLACK_CYCLES = 48;
  localparam int CLOSE_RACE_CYCLES = 12;
  localparam int QUEUED_DELAY_CYCLES = 24;

  // Descriptor trim level of the slice at its default queue depth, from descriptor_watermark. The
  // ports do not show the queue, so the model counts every descriptor of the lane that may have been
  // pushed and has not yet left egress, and allows a trim once that count and a full credit loop could
  // leave fewer free entries than the level. A level above the depth can never be met, so it trims
  // every cell of a packet of two cells or more. The runs at other depths set the depth through
  // ERA_DESC_DEPTH, as they do for the slices.
`ifdef ERA_DESC_DEPTH
  localparam int DESC_DEPTH = `ERA_DESC_DEPTH;
`else
  localparam int DESC_DEPTH = 32;
`endif
  localparam int DESC_TRIM_LEVEL = ((DESC_DEPTH - CREDIT_MAX) / 2 > 1) ? (DESC_DEPTH - CREDIT_MAX) / 2 : 1;

  // Backlog of the top's two queues from which every slice trims a packet at its last cell, and the
  // cost that each descriptor adds to its cells on egress. The model keeps its own copy, so that a
  // change in the RTL's package does not move the model with it.
  localparam int TOP_TRIM_BACKLOG = 256;
  localparam int TOP_DESC_COST = 8;

  // Credits that an idle slice holds out: the credit rule keeps one queue entry spare beyond R + 1
  localparam int IDLE_CREDITS = (DESC_DEPTH - 1 < CREDIT_MAX) ? DESC_DEPTH - 1 : CREDIT_MAX;

  // Slice registers that the model follows, and the block identifier of this release
  localparam int SLICE_REGISTERS = 16;
  localparam int DESCRIPTOR_WATERMARK = 8;
  localparam int DESCRIPTOR_LEVELS = 9;
  localparam logic [31:0] IDLE_DESCRIPTOR_LEVELS = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};
  localparam logic [31:0] BLOCK_IDENTIFIER = 32'h4552_4106;

  // A split cell drops the partial cell and the cell that cut it
  localparam int MALFORMED_PER_SPLIT = 2;

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_INTACT,
    OUTCOME_TRIMMED,
    OUTCOME_TIMED_OUT
  } outcome_t;

  typedef enum int {
    CHECK_EXACT,
    CHECK_ANY
  } check_t;

  // Error log shared by the bench
  class era_log;
    static int errors = 0;
    static int shown = 25;

    static function void error(string text);
      errors++;
      if (errors <= shown) begin
        $display("ERROR: %s", text);
      end
    endfunction
  endclass

  // Payload pattern
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] payload_word(logic [31:0] tag, int cell_index, int word);
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      value[32*part +: 32] = mix32(tag ^ mix32({8'(cell_index), 8'(word), 8'(part), 8'h5A}));
    end
    return value;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // One packet as the link layer sends it
  class era_packet;
    int id;
    int lane;
    int seq;
    logic [7:0] source;
    logic [2:0] class_id;
    int cells;
    logic [5:0] last_bytes;
    logic [13:0] header_length;
    logic [5:0] odd_bytes;
    logic [28:0] tag;

    // Configuration packet
    bit is_config;
    logic [63:0] command;
    check_t check;
    bit answered;
    logic [63:0] response;
    longint response_cycle;

    // Progress on the lane, with the cycle of word 3 of each cell at the lane port
    int sent;
    longint last_word_cycle[int];
    int stored;
    bit complete;
    bit victim;
    longint first_cycle;
    longint close_cycle;
    bit abandoned;
    longint abandon_cycle;
    longint release_cycle;

    // Trim and time-out window
    bit trim_possible;
    bit trim_certain;
    bit short_seen;
    bit timeout_possible;
    bit timeout_certain;
    int maybe_orphans;

    // Egress
    bit high;
    bit priority_known;
    bit emitting;
    bit emitted;
    int emitted_words;
    outcome_t outcome;
    int emit_index;
    longint emit_cycle;
    bit matured;

    function new();
      id = -1;
      emit_index = -1;
      outcome = OUTCOME_NONE;
      check = CHECK_EXACT;
    endfunction

    function int pair();
      return {source, class_id};
    endfunction

    function int running_length();
      return 64 * (cells - 1) + ((last_bytes == 0) ? 64 : int'(last_bytes));
    endfunction

    function string name();
      return $sformatf("lane %0d packet %0d (pair %0d/%0d, %0d cells)", lane, seq, source, class_id, cells);
    endfunction
  endclass

  // A change of the descriptor level, in force from a cycle between first_low and first_high
  typedef struct {
    longint first_low;
    longint first_high;
    int value;
  } level_change_t;

  // Expected behaviour of the block, seen at its ports
  class era_reference;
    longint now;
    era_packet packets[$];
    era_packet by_tag[int];
    int open_packet[LANES][PAIRS];
    int history[LANES][PAIRS][$];
    int live[LANES][$];
    int next_seq[LANES];
    int emit_count;
    era_packet closed_order[$];
    int matured_pointer;
    int matured_waiting;

    // Slice registers, with a write in flight held as pending
    int slice_register[LANES][SLICE_REGISTERS];
    int slice_pending[LANES][SLICE_REGISTERS];
    bit slice_pending_valid[LANES][SLICE_REGISTERS];
    longint slice_pending_cycle[LANES][SLICE_REGISTERS];

    // Descriptor level of each slice by cycle
    level_change_t level_history[LANES][$];
    int tick_cycles;
    int sweep_interval;
    int tick_pending;
    bit tick_pending_valid;

    // Counters
    int orphan_certain[LANES];
    int malformed_count[LANES];
    int trim_events[256][LANES];
    int timeout_events[256][LANES];

    // Statistics
    int intact_packets;
    int trimmed_packets;
    int timed_out_packets;
    int responses;
    bit pair_used[PAIRS];

    function new();
      clear();
    endfunction

    // Clear to the state after reset
    function void clear();
      packets.delete();
      by_tag.delete();
      closed_order.delete();
      matured_pointer = 0;
      matured_waiting = 0;
      emit_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        live[lane].delete();
        orphan_certain[lane] = 0;
        malformed_count[lane] = 0;
        slice_register[lane][0] = 16;
        slice_register[lane][1] = 8;
        slice_register[lane][2] = 2048;
        slice_register[lane][3] = 8'hF0;
        for (int index = 4; index < SLICE_REGISTERS; index++) begin
          slice_register[lane][index] = 0;
        end
        slice_register[lane][DESCRIPTOR_WATERMARK] = DESC_TRIM_LEVEL;
        for (int index = 0; index < SLICE_REGISTERS; index++) begin
          slice_pending_valid[lane][index] = 0;
          slice_pending[lane][index] = 0;
          slice_pending_cycle[lane][index] = 0;
        end
        level_history[lane].delete();
        level_history[lane].push_back('{now, now, DESC_TRIM_LEVEL});
        sweep_blocked[lane] = now;
        for (int pair = 0; pair < PAIRS; pair++) begin
          open_packet[lane][pair] = -1;
          history[lane][pair].delete();
        end
      end
      tick_cycles = 256;
      sweep_interval = 32;
      tick_pending_valid = 0;
      tick_pending = 0;
      for (int row = 0; row < 256; row++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          trim_events[row][lane] = 0;
          timeout_events[row][lane] = 0;
        end
      end
    endfunction

    // Create a packet
    function era_packet new_packet(int lane, int source, int class_id, int cells, int last_bytes);
      era_packet p = new();
      p.id = packets.size();
      p.lane = lane;
      p.seq = next_seq[lane];
      next_seq[lane]++;
      p.source = 8'(source);
      p.class_id = 3'(class_id);
      p.cells = cells;
      p.last_bytes = 6'(last_bytes);
      p.tag = {2'(lane), 27'(p.seq)};
      p.header_length = 14'(p.running_length());
      p.odd_bytes = 0;
      packets.push_back(p);
      by_tag[int'(p.tag)] = p;
      return p;
    endfunction

    function era_packet new_config(int lane, int class_id, logic [63:0] command, check_t check);
      era_packet p = new_packet(lane, 255, class_id, 1, 16);
      p.is_config = 1;
      p.command = command;
      p.check = check;
      p.header_length = 16;
      return p;
    endfunction

    // Cell as sent on the lane
    function logic [63:0] cell_header(era_packet p, int index);
      cell_header_t header;
      header = '0;
      header.source = p.source;
      header.class_id = p.class_id;
      header.first = (index == 0);
      header.last = (index == p.cells - 1);
      header.bytes = (index == p.cells - 1) ? p.last_bytes : p.odd_bytes;
      header.length = p.header_length;
      header.trimmed = 0;
      header.timed_out = 0;
      header.reserved = p.tag;
      return header;
    endfunction

    function logic [511:0] cell_data(era_packet p, int index);
      logic [511:0] data;
      logic [127:0] word;
      for (int k = 0; k < 4; k++) begin
        data[128*k +: 128] = payload_word({3'b0, p.tag}, index, k);
      end
      data[63:0] = cell_header(p, index);
      if (p.is_config && index == 0) begin
        data[127:64] = p.command;
      end
      return data;
    endfunction

    // Registers in force; a write in flight may or may not apply yet, so both values are allowed
    function void slice_value(int lane, int index, output int low, output int high);
      low = slice_register[lane][index];
      high = low;
      if (slice_pending_valid[lane][index]) begin
        low = min_of(low, slice_pending[lane][index]);
        high = max_of(high, slice_pending[lane][index]);
      end
    endfunction

    function int shortest_tick();
      int value = tick_cycles;
      if (tick_pending_valid) begin
        value = min_of(value, tick_pending);
      end
      return max_of(value, 1);
    endfunction

    // Buffer and context occupancy bounds of one slice
    function void occupancy(int lane, output int cells_low, output int cells_high,
                            output int contexts_low, output int contexts_high);
      int open_low = 0;
      int pool_low = 0;
      int keep[$];
      cells_high = 0;
      contexts_low = 0;
      contexts_high = 0;
      foreach (live[lane][k]) begin
        era_packet p = packets[live[lane][k]];
        int high = 0;
        int low = 0;
        bit pooled = 0;
        bit retire = 0;
        bit holds = 0;
        if (p.emitted || p.victim || p.sent == 0) begin
          retire = 1;
        end else if (p.emitting) begin
          high = (p.outcome == OUTCOME_INTACT) ? p.cells - p.emitted_words : 0;
          low = high;
          pooled = 1;
        end else if (p.abandoned && !p.trim_possible && !p.timeout_possible) begin
          high = (now < p.release_cycle) ? p.stored : 0;
          retire = (now >= p.release_cycle);
        end else if (p.abandoned) begin
          high = (now < p.release_cycle) ? p.stored : 1;
        end else if (p.trim_certain) begin
          high = (now < p.release_cycle) ? p.stored : 1;
          low = 1;
          pooled = 1;
        end else begin
          high = p.stored;
          low = (p.trim_possible || p.timeout_possible) ? 1 : p.stored;
          pooled = p.complete || p.trim_possible || p.timeout_possible;
          holds = (p.cells > 1) && !p.complete;
        end
        cells_high += high;
        if (pooled) begin
          pool_low += low;
        end else begin
          open_low += low;
        end
        if (holds) begin
          contexts_high++;
          if (!p.trim_possible && !p.timeout_possible) begin
            contexts_low++;
          end
        end
        if (!retire) begin
          keep.push_back(live[lane][k]);
        end
      end
      live[lane] = keep;
      cells_low = open_low + max_of(0, pool_low - READ_AHEAD_CELLS);
    endfunction

    // Descriptors of one lane and priority that may wait in the slice's queue
    function int queued_bound(int lane, bit high);
      int count = 0;
      int priority_low, priority_high;
      foreach (live[lane][k]) begin
        era_packet p = packets[live[lane][k]];
        bit pushed;
        if (p.emitted || p.emitting || p.victim || p.sent == 0 || (p.is_config && p.answered)) begin
          continue;
        end
        pushed = (p.complete && !p.abandoned) || p.trim_possible || p.trim_certain || p.timeout_possible;
        if (!pushed) begin
          continue;
        end
        if (p.priority_known) begin
          if (p.high == high) begin
            count++;
          end
        end else begin
          slice_value(lane, 3, priority_low, priority_high);
          if (priority_low[p.class_id] == high || priority_high[p.class_id] == high) begin
            count++;
          end
        end
      end
      return count;
    endfunction

    // Upper bound of the top's backlog when a cell is decided
    // Every descriptor of any lane and priority counts that may have been pushed and has not yet come
    // out, at the largest cost it can have. The bound is taken when the cell's header leaves the link
    // layer. A push or pop reaches the slice's decision five cycles after it happens. A descriptor
    // that is not yet counted then is pushed nine cycles or more after that header, so it comes too
    // late for the decision. A packet that is already coming out was popped at least seven cycles
    // before its first egress word, so its pop has already reached the decision.
    function int top_backlog_bound();
      int backlog = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (live[lane][k]) begin
          era_packet p = packets[live[lane][k]];
          bit pushed;
          bit short_descriptor;
          if (p.emitted || p.emitting || p.victim || p.sent == 0 || (p.is_config && p.answered)) begin
            continue;
          end
          pushed = (p.complete && !p.abandoned) || p.trim_possible || p.trim_certain || p.timeout_possible;
          if (!pushed) begin
            continue;
          end
          short_descriptor = (p.cells == 1) || p.trim_certain || p.timeout_certain;
          backlog += (short_descriptor ? 1 : p.cells) + TOP_DESC_COST;
        end
      end
      return backlog;
    endfunction

    // Whether the packet's descriptor queue may be at its trim level at a cell, or, at the packet's last
    // cell, the top's backlog at its own. Level 0 turns both off.
    function bit desc_trim_possible(era_packet p, int index);
      int priority_low, priority_high;
      int level_low, level_high;
      bit possible = 0;
      slice_value(p.lane, 3, priority_low, priority_high);
      slice_value(p.lane, DESCRIPTOR_WATERMARK, level_low, level_high);
      if (level_high == 0) begin
        return 0;
      end
      for (int value = 0; value < 2; value++) begin
        bit high = (value == 0) ? priority_low[p.class_id] : priority_high[p.class_id];
        if (queued_bound(p.lane, high) + CREDIT_MAX + level_high > DESC_DEPTH) begin
          possible = 1;
        end
      end
      if (index > 0 && index == p.cells - 1 && top_backlog_bound() >= TOP_TRIM_BACKLOG) begin
        possible = 1;
      end
      return possible;
    endfunction

    // Whether every level that may stand is out of reach of any free count
    function bit desc_trim_certain(era_packet p);
      int level_low, level_high;
      slice_value(p.lane, DESCRIPTOR_WATERMARK, level_low, level_high);
      return level_low > DESC_DEPTH;
    endfunction

    // Descriptor level of a slice in a cycle: both values of a change are allowed in its window
    function void level_at(int lane, longint when, output int low, output int high);
      low = level_history[lane][0].value;
      high = low;
      for (int k = 1; k < level_history[lane].size(); k++) begin
        level_change_t change = level_history[lane][k];
        if (when >= change.first_high) begin
          low = change.value;
          high = change.value;
        end else if (when >= change.first_low) begin
          low = min_of(low, change.value);
          high = max_of(high, change.value);
        end
      end
    endfunction

    // Narrow the window of the last level change of a slice once a test has timed it
    function void time_level_change(int lane, longint first_low, longint first_high);
      int last = level_history[lane].size() - 1;
      level_history[lane][last].first_low = first_low;
      level_history[lane][last].first_high = first_high;
    endfunction

    // Cycle in which a cell's levels are compared: h + 2, with h one cycle after word 3 at the port
    function longint compare_cycle(era_packet p, int index);
      return p.last_word_cycle[index] + 3;
    endfunction

    // Outcome of a packet whose every cell meets a level of 0 or one above the depth, with the cell
    // and context watermarks out of reach. Cells that may meet either level make it unknown.
    function outcome_t level_outcome(era_packet p, output int orphans, output bit known);
      known = 1;
      orphans = 0;
      if (p.cells < 2) begin
        return OUTCOME_INTACT;
      end
      for (int index = 0; index < p.cells; index++) begin
        int low, high;
        level_at(p.lane, compare_cycle(p, index), low, high);
        if ((low == 0) != (high == 0) || (low != 0 && low <= DESC_DEPTH)) begin
          known = 0;
          return OUTCOME_NONE;
        end
        if (low != 0) begin
          orphans = p.cells - 1 - index;
          return OUTCOME_TRIMMED;
        end
      end
      return OUTCOME_INTACT;
    endfunction

    // Whether a watermark may be, or must be, crossed now
    function void watermark_state(int lane, output bit possible, output bit certain);
      int cells_low, cells_high, contexts_low, contexts_high;
      int cell_mark_low, cell_mark_high, context_mark_low, context_mark_high;
      int free_low, free_high, context_free_low, context_free_high;
      occupancy(lane, cells_low, cells_high, contexts_low, contexts_high);
      slice_value(lane, 0, cell_mark_low, cell_mark_high);
      slice_value(lane, 1, context_mark_low, context_mark_high);
      free_low = max_of(0, BUFFER_CELLS - cells_high);
      free_high = BUFFER_CELLS - cells_low;
      context_free_low = max_of(0, CONTEXT_SLOTS - contexts_high);
      context_free_high = CONTEXT_SLOTS - contexts_low;
      possible = (max_of(0, free_low - CELL_MARGIN) < cell_mark_high)
              || (max_of(0, context_free_low - CONTEXT_MARGIN) < max_of(context_mark_high, 1));
      certain = (free_high + CELL_MARGIN < cell_mark_low)
             || (context_free_high + CONTEXT_MARGIN < context_mark_low);
    endfunction

    // Whether the sweep may have found the packet past the age limit by a given cycle
    function bit timeout_possible_by(era_packet p, longint limit_cycle);
      int limit_low, limit_high;
      longint ticks;
      if (p.cells < 2 || p.is_config) begin
        return 0;
      end
      slice_value(p.lane, 2, limit_low, limit_high);
      ticks = (limit_cycle - p.first_cycle) / shortest_tick() + 2;
      return ticks > limit_low;
    endfunction

    function longint open_until(era_packet p);
      if (p.abandoned) begin
        return p.abandon_cycle + CLOSE_RACE_CYCLES;
      end
      if (p.complete) begin
        return p.close_cycle + CLOSE_RACE_CYCLES;
      end
      return now;
    endfunction

    // Sweep time-outs that must happen
    // A check reads its context only while R is below the free entries of both descriptor queues. The
    // credit rule keeps one entry of each queue beyond R, and only a sweep close into that queue can
    // take it, so a queue passes while it surely has room beyond R, or while no close into it can be
    // waiting there. A context that sees no cell then closes within one pass once it is past the age
    // limit, unless its age wraps first. The walk queue is taken as never full for a whole pass.
    localparam longint SWEEP_CERTAIN_SLACK_CYCLES = 1024;
    localparam int AGE_WRAP_TICKS = 4096;

    longint sweep_blocked[LANES];

    function int longest_tick();
      int value = tick_cycles;
      if (tick_pending_valid) begin
        value = max_of(value, tick_pending);
      end
      return max_of(value, 1);
    endfunction

    function bit may_use_queue(era_packet p, bit high);
      int priority_low, priority_high;
      if (p.priority_known) begin
        return p.high == high;
      end
      slice_value(p.lane, 3, priority_low, priority_high);
      return priority_low[p.class_id] == high || priority_high[p.class_id] == high;
    endfunction

    function bit queue_passes(int lane, bit high);
      if (queued_bound(lane, high) + IDLE_CREDITS < DESC_DEPTH) begin
        return 1;
      end
      foreach (live[lane][k]) begin
        era_packet p = packets[live[lane][k]];
        if (p.timeout_possible && !p.emitted && !p.victim && may_use_queue(p, high)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void require_timeouts();
      longint pass = 255 * longint'(max_of(sweep_interval, 32)) + SWEEP_CERTAIN_SLACK_CYCLES;
      for (int lane = 0; lane < LANES; lane++) begin
        int limit_low, limit_high;
        if (!queue_passes(lane, 0) || !queue_passes(lane, 1)) begin
          sweep_blocked[lane] = now;
          continue;
        end
        slice_value(lane, 2, limit_low, limit_high);
        foreach (live[lane][k]) begin
          era_packet p = packets[live[lane][k]];
          longint from;
          if (p.cells < 2 || p.is_config || p.sent == 0 || p.complete || p.abandoned || p.victim || p.emitted
              || p.emitting || p.trim_possible || p.trim_certain || p.timeout_certain
              || !p.last_word_cycle.exists(p.sent - 1)) begin
            continue;
          end
          from = p.last_word_cycle[p.sent - 1] + CLOSE_RACE_CYCLES;
          if (sweep_blocked[lane] > from) begin
            from = sweep_blocked[lane];
          end
          if (p.first_cycle + longint'(limit_high + 2) * longest_tick() > from) begin
            from = p.first_cycle + longint'(limit_high + 2) * longest_tick();
          end
          if (now >= from + pass && (now - p.first_cycle) / shortest_tick() + 2 < AGE_WRAP_TICKS) begin
            p.timeout_possible = 1;
            p.timeout_certain = 1;
          end
        end
      end
    endfunction

    // Advance one cycle
    function void tick();
      now++;
      if (now % 16 == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          foreach (live[lane][k]) begin
            era_packet p = packets[live[lane][k]];
            if (!p.timeout_possible && !p.emitted && !p.emitting && p.cells > 1
                && !p.trim_certain && !p.complete && !p.abandoned) begin
              p.timeout_possible = timeout_possible_by(p, now);
            end
          end
        end
        require_timeouts();
      end
      while (matured_pointer < closed_order.size()
             && closed_order[matured_pointer].close_cycle + QUEUED_DELAY_CYCLES <= now) begin
        era_packet p = closed_order[matured_pointer];
        if (!p.emitted && !p.victim) begin
          p.matured = 1;
          matured_waiting++;
        end
        matured_pointer++;
      end
    endfunction

    // A packet has waited long enough that its descriptor is surely queued
    function bit packet_queued();
      return matured_waiting > 0;
    endfunction

    function void note_close(era_packet p);
      p.complete = 1;
      p.close_cycle = now;
      closed_order.push_back(p);
      if (!slice_pending_valid[p.lane][3]) begin
        p.high = slice_register[p.lane][3][p.class_id];
        p.priority_known = 1;
      end
    endfunction

    // A cell header leaves the link layer
    function void cell_sent(int lane, era_packet p, int index);
      bit possible, certain;
      int pair = p.pair();
      pair_used[pair] = 1;
      if (index == 0) begin
        int previous = open_packet[lane][pair];
        if (previous >= 0) begin
          era_packet q = packets[previous];
          if (!q.complete && !q.emitted && !q.emitting && !q.victim && !q.short_seen) begin
            q.abandoned = 1;
            q.abandon_cycle = now;
            q.release_cycle = now + WALK_CYCLES_PER_CELL * q.stored + WALK_SLACK_CYCLES;
          end
        end
        open_packet[lane][pair] = p.id;
        history[lane][pair].push_back(p.id);
        p.first_cycle = now;
        p.sent = 1;
        p.stored = 1;
        live[lane].push_back(p.id);
        if (p.cells == 1) begin
          note_close(p);
          return;
        end
        watermark_state(lane, possible, certain);
        p.trim_possible = possible || desc_trim_possible(p, index);
        certain |= desc_trim_certain(p);
        if (certain) begin
          p.trim_certain = 1;
          p.release_cycle = now;
          note_close(p);
          p.complete = 0;
        end
        return;
      end

      // Later cell
      if (open_packet[lane][pair] != p.id) begin
        era_log::error($sformatf("bench sent a later cell of %s after its pair moved on", p.name()));
      end
      if (p.trim_certain || p.timeout_certain || p.short_seen) begin
        orphan_certain[lane]++;
      end else begin
        if (!p.timeout_possible) begin
          p.timeout_possible = timeout_possible_by(p, now);
        end
        if (p.trim_possible || p.timeout_possible) begin
          p.maybe_orphans++;
        end
        watermark_state(lane, possible, certain);
        if (possible || desc_trim_possible(p, index)) begin
          p.trim_possible = 1;
        end
        certain |= desc_trim_certain(p);
        if (certain) begin
          p.trim_certain = 1;
          p.release_cycle = now + WALK_CYCLES_PER_CELL * p.stored + WALK_SLACK_CYCLES;
        end else begin
          p.stored++;
        end
      end
      p.sent++;
      if (index == p.cells - 1) begin
        if (p.trim_certain || p.timeout_certain || p.short_seen) begin
          p.complete = 1;
        end else begin
          note_close(p);
        end
      end
    endfunction

    // Cells the slice must drop without a packet
    function void orphan_cell(int lane, int pair);
      int previous = open_packet[lane][pair];
      pair_used[pair] = 1;
      if (previous >= 0 && !packets[previous].complete && !packets[previous].emitted
          && !packets[previous].abandoned && !packets[previous].short_seen) begin
        era_log::error($sformatf("bench sent an orphan on lane %0d pair %0d while a packet is open", lane, pair));
      end
      orphan_certain[lane]++;
    endfunction

    function void malformed(int lane, int count);
      malformed_count[lane] += count;
    endfunction

    function void drop_packet(era_packet p);
      p.victim = 1;
    endfunction

    // Packets still owed on egress
    function int owed();
      int count = 0;
      foreach (packets[k]) begin
        era_packet p = packets[k];
        if (p.emitted || p.victim) begin
          continue;
        end
        if (p.complete && !p.abandoned) begin
          count++;
        end else if (p.trim_certain || p.timeout_certain) begin
          count++;
        end
      end
      return count;
    endfunction

    // Judge the first egress word of a packet
    function string judge(era_packet p, outcome_t outcome);
      if (p.victim) begin
        return "a dropped cell came out";
      end
      if (p.emitted || p.emitting) begin
        return "packet came out twice";
      end
      if (p.sent == 0) begin
        return "packet came out before it was sent";
      end
      if (outcome == OUTCOME_TRIMMED) begin
        if (p.cells < 2) begin
          return "one-cell packet trimmed";
        end
        if (!p.trim_possible) begin
          return "trimmed while no watermark could be crossed";
        end
        if (p.timeout_certain) begin
          return "trimmed after the sweep had to time it out";
        end
      end else if (outcome == OUTCOME_TIMED_OUT) begin
        if (p.cells < 2) begin
          return "one-cell packet timed out";
        end
        if (!timeout_possible_by(p, open_until(p))) begin
          return "timed out before the age limit";
        end
      end else begin
        // A sweep close that races a cell may go either way, so a possible time-out still allows a whole packet
        if (p.abandoned) begin
          return "discarded packet came out";
        end
        if (!p.complete) begin
          return "incomplete packet came out whole";
        end
        if (p.trim_certain) begin
          return "packet sent below a watermark came out whole";
        end
        if (p.timeout_certain) begin
          return "packet past the age limit came out whole after the sweep had to time it out";
        end
      end
      return "";
    endfunction

    // Expected egress word k of a packet
    function logic [511:0] expected_word(era_packet p, outcome_t outcome, int index);
      logic [511:0] data = cell_data(p, index);
      cell_header_t header;
      if (index == 0) begin
        header = data[63:0];
        header.first = 1;
        header.last = (outcome != OUTCOME_INTACT) || (p.cells == 1);
        header.bytes = (p.cells == 1) ? p.last_bytes : 6'd0;
        header.length = (outcome == OUTCOME_INTACT) ? 14'(p.running_length()) : p.header_length;
        header.trimmed = (outcome == OUTCOME_TRIMMED);
        header.timed_out = (outcome == OUTCOME_TIMED_OUT);
        data[63:0] = header;
      end
      return data;
    endfunction

    function logic [5:0] expected_bytes(era_packet p, outcome_t outcome);
      return (outcome == OUTCOME_INTACT) ? p.last_bytes : 6'd0;
    endfunction

    function void start_emit(era_packet p, outcome_t outcome);
      p.emitting = 1;
      p.outcome = outcome;
      p.emitted_words = 0;
      if (outcome != OUTCOME_INTACT) begin
        p.short_seen = 1;
        if (!p.priority_known && !slice_pending_valid[p.lane][3]) begin
          p.high = slice_register[p.lane][3][p.class_id];
          p.priority_known = 1;
        end
      end
    endfunction

    function void finish_emit(era_packet p);
      p.emitting = 0;
      p.emitted = 1;
      p.emit_index = emit_count;
      p.emit_cycle = now;
      emit_count++;
      if (p.matured) begin
        matured_waiting--;
      end
      case (p.outcome)
        OUTCOME_TRIMMED: begin
          trim_events[p.source][p.lane]++;
          trimmed_packets++;
        end
        OUTCOME_TIMED_OUT: begin
          timeout_events[p.source][p.lane]++;
          timed_out_packets++;
        end
        default: begin
          intact_packets++;
        end
      endcase
    endfunction

    // Packets of the same lane and pair must leave in order
    function void check_order(era_packet p);
      int list[$] = history[p.lane][p.pair()];
      foreach (list[k]) begin
        era_packet q = packets[list[k]];
        if (q.id == p.id) begin
          break;
        end
        if (q.emitted || q.victim) begin
          continue;
        end
        // Order across the two priorities is free, so only a packet of the same queue counts
        if (!q.priority_known || !p.priority_known || q.high != p.high) begin
          continue;
        end
        if ((q.complete && !q.abandoned) || q.trim_certain) begin
          era_log::error($sformatf("%s came out before %s", p.name(), q.name()));
        end
      end
    endfunction

    // Configuration request matching a response. Requests on different lanes may be answered in
    // either order, and equal commands give equal answers, so the oldest match is taken.
    function era_packet find_request(logic [2:0] class_id, logic [63:0] command);
      foreach (packets[k]) begin
        era_packet p = packets[k];
        if (!p.is_config || p.answered || p.victim || !p.complete) begin
          continue;
        end
        if (p.class_id != class_id || p.command[18:0] != {command[18:3], 1'b0, command[1:0]}) begin
          continue;
        end
        if (p.command[1:0] == CFG_OP_WRITE && p.command[63:32] != command[63:32]) begin
          continue;
        end
        return p;
      end
      return null;
    endfunction

    function bit command_error(logic [63:0] command);
      logic [1:0] op = command[1:0];
      logic [3:0] target = command[7:4];
      logic [7:0] address = command[15:8];
      return (op != CFG_OP_READ && op != CFG_OP_WRITE) || (target > 4'd5)
          || (target >= 4'd1 && target <= 4'd4 && address > 8'd15);
    endfunction

    // Read value of a register: low and high bounds. Tests read counters only with the lanes idle and
    // egress drained, where the order against events is fixed.
    function void read_bounds(logic [63:0] command, output longint low, output longint high);
      logic [3:0] target = command[7:4];
      logic [7:0] address = command[15:8];
      logic [2:0] column = command[18:16];
      int cells_low, cells_high, contexts_low, contexts_high;
      low = 0;
      high = 0;
      if (target == 0) begin
        case (address)
          TOP_REG_ID: begin
            low = BLOCK_IDENTIFIER;
          end
          TOP_REG_TICK_CYCLES: begin
            low = tick_cycles;
          end
          TOP_REG_SWEEP_INTERVAL: begin
            low = sweep_interval;
          end
          default: begin
            low = 0;
          end
        endcase
        high = low;
      end else if (target <= 4) begin
        int lane = target - 1;
        case (address)
          0, 1, 2, 3, DESCRIPTOR_WATERMARK: begin
            low = slice_register[lane][address];
            high = low;
          end
          4: begin
            low = orphan_certain[lane];
            high = low;
            foreach (packets[k]) begin
              if (packets[k].lane == lane && packets[k].emitted && packets[k].outcome != OUTCOME_INTACT) begin
                high += packets[k].maybe_orphans;
              end
            end
          end
          5: begin
            low = malformed_count[lane];
            high = low;
          end
          6: begin
            foreach (packets[k]) begin
              if (packets[k].lane == lane && packets[k].abandoned && !packets[k].emitted
                  && !packets[k].victim) begin
                low++;
              end
            end
            high = low;
          end
          7: begin
            occupancy(lane, cells_low, cells_high, contexts_low, contexts_high);
            low = {7'd0, 9'(CONTEXT_SLOTS - contexts_high), 7'd0, 9'(max_of(0, BUFFER_CELLS - cells_high))};
            high = {7'd0, 9'(CONTEXT_SLOTS - contexts_low), 7'd0, 9'(BUFFER_CELLS - cells_low)};
          end

          // Free entries of both queues: at most DESC_DEPTH, and at least DESC_DEPTH less every
          // descriptor of the lane and priority that may still wait in the slice
          DESCRIPTOR_LEVELS: begin
            low = {10'd0, 6'(max_of(0, DESC_DEPTH - queued_bound(lane, 0))), 10'd0,
                   6'(max_of(0, DESC_DEPTH - queued_bound(lane, 1)))};
            high = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};
          end
          default: begin
            low = 0;
            high = 0;
          end
        endcase
      end else begin
        low = column[0] ? timeout_events[address][column[2:1]] : trim_events[address][column[2:1]];
        high = low;
      end
    endfunction

    // Expected response to a request; the read field is checked separately
    function logic [63:0] expected_response(era_packet p);
      logic [63:0] response = p.command;
      response[2] = command_error(p.command);
      return response;
    endfunction

    // Apply a write once its response is out
    function void apply_write(logic [63:0] command);
      logic [3:0] target = command[7:4];
      logic [7:0] address = command[15:8];
      logic [31:0] data = command[63:32];
      if (command_error(command) || command[1:0] != CFG_OP_WRITE) begin
        return;
      end
      if (target == 0) begin
        if (address == TOP_REG_TICK_CYCLES) begin
          tick_cycles = data[15:0];
          tick_pending_valid = 0;
        end else if (address == TOP_REG_SWEEP_INTERVAL) begin
          sweep_interval = data[15:0];
        end
      end else if (target <= 4 && (address < 4 || address == DESCRIPTOR_WATERMARK)) begin
        int lane = target - 1;
        case (address)
          0, 1: slice_register[lane][address] = data[8:0];
          2: slice_register[lane][address] = data[11:0];
          3: slice_register[lane][address] = data[7:0];
          default: begin
            slice_register[lane][address] = data[5:0];
            level_history[lane].push_back('{slice_pending_cycle[lane][address], now, int'(data[5:0])});
          end
        endcase
        slice_pending_valid[lane][address] = 0;
      end
    endfunction

    // Note a write when its request leaves the link layer
    function void note_request(era_packet p);
      logic [3:0] target = p.command[7:4];
      logic [7:0] address = p.command[15:8];
      logic [31:0] data = p.command[63:32];
      if (command_error(p.command) || p.command[1:0] != CFG_OP_WRITE) begin
        return;
      end
      if (target == 0 && address == TOP_REG_TICK_CYCLES) begin
        tick_pending = data[15:0];
        tick_pending_valid = 1;
      end else if (target >= 1 && target <= 4 && (address < 4 || address == DESCRIPTOR_WATERMARK)) begin
        slice_pending[target - 1][address] = (address == 2) ? int'(data[11:0]) :
                                              (address == 3) ? int'(data[7:0]) :
                                              (address == DESCRIPTOR_WATERMARK) ? int'(data[5:0]) : int'(data[8:0]);
        slice_pending_valid[target - 1][address] = 1;
        slice_pending_cycle[target - 1][address] = now;
      end
    endfunction

    // Packets that must have left by the end of a run
    function void final_check();
      foreach (packets[k]) begin
        era_packet p = packets[k];
        if (p.emitted || p.victim) begin
          continue;
        end
        if (p.is_config && p.complete) begin
          era_log::error($sformatf("no response to %s", p.name()));
        end else if (p.complete && !p.abandoned && !p.trim_certain) begin
          era_log::error($sformatf("%s never came out", p.name()));
        end else if (p.trim_certain) begin
          era_log::error($sformatf("trimmed %s never came out", p.name()));
        end else if (p.timeout_certain) begin
          era_log::error($sformatf("%s never timed out", p.name()));
        end
      end
    endfunction
  endclass

endpackage
