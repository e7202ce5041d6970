// Chamomile-ERA link layer traffic

package era_traffic;

  import era_pkg::*;
  import era_ref_model::*;

  typedef enum int {
    CELL_NORMAL,
    CELL_ORPHAN,
    CELL_STRAY,
    CELL_SPLIT,
    CELL_VICTIM,
    CELL_NO_CREDIT
  } cell_kind_t;

  // Repeatable random numbers, the same in every simulator
  class era_random;
    logic [31:0] state;

    function new(int seed);
      state = mix32(32'(seed) ^ 32'h2545F491) | 32'd1;
    endfunction

    function int below(int limit);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return (limit <= 1) ? 0 : int'(state % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class era_cell;
    cell_kind_t kind;
    era_packet packet;
    int index;
    int words;
    int gap;
    longint not_before;
    logic [2:0] idle_after;
    int pair;
    bit uncredited;
    logic [511:0] data;

    function new(cell_kind_t kind);
      this.kind = kind;
      uncredited = 0;
      words = 4;
      gap = 0;
      not_before = 0;
      idle_after = 0;
      index = 0;
      pair = 0;
      data = '0;
    endfunction

    function bit needs_credit();
      return kind != CELL_STRAY && kind != CELL_NO_CREDIT && !uncredited;
    endfunction
  endclass

  // Cells for one lane: queued by a test, or drawn at random
  class era_lane_source;
    era_reference model;
    era_random random;
    int lane;
    era_cell queue[$];

    // Random traffic
    bit running;
    bit draining;
    int concurrency;
    int single_percent;
    int min_cells;
    int max_cells;
    int gap_percent;
    int idle_percent;
    int config_percent;
    int odd_percent;
    logic [7:0] class_mask;
    int source_count;
    era_packet active[$];
    int active_next[$];
    int pair_order[$];
    int pool[$];
    bit active_pair[PAIRS];

    function new(era_reference model, int lane, int seed);
      this.model = model;
      this.lane = lane;
      random = new(seed * 7 + lane);
      running = 0;
      draining = 0;
      concurrency = 12;
      single_percent = 40;
      min_cells = 2;
      max_cells = 8;
      gap_percent = 0;
      idle_percent = 0;
      config_percent = 0;
      odd_percent = 10;
      class_mask = 8'hFF;
      source_count = 255;
      foreach (active_pair[k]) begin
        active_pair[k] = 0;
      end
    endfunction

    function void clear();
      queue.delete();
      active.delete();
      active_next.delete();
      running = 0;
      draining = 0;
      foreach (active_pair[k]) begin
        active_pair[k] = 0;
      end
    endfunction

    function bit idle();
      return queue.size() == 0 && (!running || (draining && active.size() == 0));
    endfunction

    function era_cell next_cell();
      if (queue.size() > 0) begin
        return queue.pop_front();
      end
      if (!running) begin
        return null;
      end
      return draw_cell();
    endfunction

    // Queue cells of a packet
    function era_cell packet_cell(era_packet p, int index);
      era_cell item = new(CELL_NORMAL);
      item.packet = p;
      item.index = index;
      item.pair = p.pair();
      item.data = model.cell_data(p, index);
      return item;
    endfunction

    function void push_cells(era_packet p, int from, int to, int gap = 0);
      for (int index = from; index <= to && index < p.cells; index++) begin
        era_cell item = packet_cell(p, index);
        item.gap = gap;
        queue.push_back(item);
      end
    endfunction

    function void push_packet(era_packet p, int gap = 0);
      push_cells(p, 0, p.cells - 1, gap);
    endfunction

    function void push_orphan(int pair, bit last, int gap = 0);
      era_cell item = new(CELL_ORPHAN);
      cell_header_t header;
      item.pair = pair;
      item.gap = gap;
      for (int k = 0; k < 4; k++) begin
        item.data[128*k +: 128] = payload_word(32'hDEAD0000 + 32'(pair), lane, k);
      end
      header = '0;
      header.source = pair[10:3];
      header.class_id = pair[2:0];
      header.last = last;
      header.bytes = 6'd20;
      header.length = 14'd84;
      item.data[63:0] = header;
      queue.push_back(item);
    endfunction

    function void push_stray(int gap = 0);
      era_cell item = new(CELL_STRAY);
      item.words = 1;
      item.gap = gap;
      item.data[127:0] = payload_word(32'h57A40000, lane, 0);
      queue.push_back(item);
    endfunction

    // A cell cut short by the next header; the next cell is dropped with it. The cutting header may
    // come with no credit outstanding.
    function void push_split(era_packet victim, int words, int gap = 0, bit cut_with_credit = 1);
      era_cell item = new(CELL_SPLIT);
      era_cell next;
      item.words = words;
      item.gap = gap;
      item.data = model.cell_data(victim, 0);
      item.data[63:35] = 0;
      queue.push_back(item);
      next = packet_cell(victim, 0);
      next.kind = CELL_VICTIM;
      next.uncredited = !cut_with_credit;
      queue.push_back(next);
    endfunction

    function void push_no_credit(era_packet victim);
      era_cell item = packet_cell(victim, 0);
      item.kind = CELL_NO_CREDIT;
      queue.push_back(item);
    endfunction

    // Random traffic
    function int draw_pair();
      int pair;
      for (int attempt = 0; attempt < 16; attempt++) begin
        if (pool.size() > 0) begin
          pair = pool[random.below(pool.size())];
        end else if (pair_order.size() > 0) begin
          pair = pair_order.pop_front();
          if (active_pair[pair]) begin
            pair_order.push_back(pair);
            continue;
          end
        end else if (random.chance(config_percent)) begin
          pair = {8'hFF, 3'(random.below(8))};
        end else begin
          int class_id;
          do begin
            class_id = random.below(8);
          end while (!class_mask[class_id]);
          pair = {8'(random.below(source_count)), 3'(class_id)};
        end
        if (!active_pair[pair]) begin
          return pair;
        end
      end
      return -1;
    endfunction

    function logic [63:0] random_read();
      logic [63:0] command = '0;
      command[1:0] = CFG_OP_READ;
      case (random.below(3))
        0: begin
          command[7:4] = CFG_TARGET_TOP;
          command[15:8] = TOP_REG_ID;
        end
        1: begin
          command[7:4] = 4'(1 + random.below(4));
          command[15:8] = 8'(random.below(4));
        end
        default: begin
          command[7:4] = CFG_TARGET_TOP;
          command[15:8] = 8'(4 + random.below(252));
        end
      endcase
      return command;
    endfunction

    function void start_packet();
      int pair = draw_pair();
      era_packet p;
      if (pair < 0) begin
        return;
      end
      if (pair[10:3] == 8'hFF) begin
        p = model.new_config(lane, pair[2:0], random_read(), CHECK_EXACT);
      end else begin
        int cells = random.chance(single_percent) ? 1 : min_cells + random.below(max_cells - min_cells + 1);
        p = model.new_packet(lane, pair[10:3], pair[2:0], cells, random.below(64));
        if (random.chance(odd_percent)) begin
          p.header_length = 14'(random.below(16384));
          p.odd_bytes = 6'(random.below(64));
        end
      end
      active.push_back(p);
      active_next.push_back(0);
      active_pair[pair] = 1;
    endfunction

    function era_cell draw_cell();
      era_cell item;
      int pick;
      if (!draining) begin
        while (active.size() < concurrency) begin
          int count_before = active.size();
          start_packet();
          if (active.size() == count_before) begin
            break;
          end
        end
      end
      if (active.size() == 0) begin
        return null;
      end
      pick = random.below(active.size());
      item = packet_cell(active[pick], active_next[pick]);
      if (random.chance(gap_percent)) begin
        item.gap = 1 + random.below(6);
      end
      if (random.chance(idle_percent)) begin
        item.idle_after = 3'(1 + random.below(7));
      end
      active_next[pick]++;
      if (active_next[pick] == active[pick].cells) begin
        active_pair[active[pick].pair()] = 0;
        active.delete(pick);
        active_next.delete(pick);
      end
      return item;
    endfunction
  endclass

endpackage
