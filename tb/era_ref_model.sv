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

    // Progress on the lane
    int sent;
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
    int slice_register[LANES][4];
    int slice_pending[LANES][4];
    bit slice_pending_valid[LANES][4];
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
        for (int index = 0; index < 4; index++) begin
          slice_pending_valid[lane][index] = 0;
          slice_pending[lane][index] = 0;
        end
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
        p.trim_possible = possible;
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
      if (p.trim_certain || p.short_seen) begin
        orphan_certain[lane]++;
      end else begin
        if (!p.timeout_possible) begin
          p.timeout_possible = timeout_possible_by(p, now);
        end
        if (p.trim_possible || p.timeout_possible) begin
          p.maybe_orphans++;
        end
        watermark_state(lane, possible, certain);
        if (possible) begin
          p.trim_possible = 1;
        end
        if (certain) begin
          p.trim_certain = 1;
          p.release_cycle = now + WALK_CYCLES_PER_CELL * p.stored + WALK_SLACK_CYCLES;
        end else begin
          p.stored++;
        end
      end
      p.sent++;
      if (index == p.cells - 1) begin
        if (p.trim_certain || p.short_seen) begin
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
        end else if (p.trim_certain) begin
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
            low = TOP_ID;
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
          0, 1, 2, 3: begin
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
      end else if (target <= 4 && address < 4) begin
        int lane = target - 1;
        case (address)
          0, 1: slice_register[lane][address] = data[8:0];
          2: slice_register[lane][address] = data[11:0];
          default: slice_register[lane][address] = data[7:0];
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
      end else if (target >= 1 && target <= 4 && address < 4) begin
        slice_pending[target - 1][address] = (address == 2) ? int'(data[11:0]) :
                                              (address == 3) ? int'(data[7:0]) : int'(data[8:0]);
        slice_pending_valid[target - 1][address] = 1;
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
        end
      end
    endfunction
  endclass

endpackage
