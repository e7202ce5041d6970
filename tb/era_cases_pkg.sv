// Directed case packets

package era_cases_pkg;

  import era_pkg::*;

  // Outcomes as a mask of what a packet may show on egress
  localparam int OUT_COMPLETE = 1;
  localparam int OUT_TRIMMED = 2;
  localparam int OUT_TIMED_OUT = 4;

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_COMPLETE: return "complete";
      OUT_TRIMMED: return "trimmed";
      OUT_TIMED_OUT: return "timed out";
      default: return "none";
    endcase
  endfunction

  // Payload of a word, unique per packet, cell and word
  function automatic logic [127:0] payload(int id, int index, int word);
    logic [31:0] tag = 32'(id);
    return {tag, 8'(index), 8'(word), 16'hC3E1, tag ^ 32'h5A5A_0F0F, 8'(word), 8'(index), 16'(id * 7 + index)};
  endfunction

  // One cell on a lane, with idle cycles before each word. Malformed input
  // sends fewer words, a first word without lane_first, or word 0 without a
  // credit.
  class case_cell;
    logic [127:0] word [4];
    int hold [4];
    longint not_before;
    longint sent [4];
    int packet_id;
    int index;
    int words;
    bit first;
    bit uncredited;

    function new();
      foreach (hold[k]) begin
        hold[k] = 0;
        sent[k] = -1;
      end
      not_before = 0;
      packet_id = -1;
      index = 0;
      words = 4;
      first = 1;
      uncredited = 0;
    endfunction

    function bit needs_credit();
      return first && !uncredited;
    endfunction
  endclass

  class case_packet;
    int id;
    logic [7:0] source;
    logic [2:0] class_id;
    int count;
    logic [5:0] last_bytes;
    logic [13:0] length;
    case_cell cells [$];
    int allowed;
    int outcome;
    longint emitted_at;
    longint finished_at;
    int serial;
    int stream;

    function new(int id, int source, int class_id, int count, int last_bytes, int length);
      cell_header_t header;
      this.id = id;
      this.source = 8'(source);
      this.class_id = 3'(class_id);
      this.count = count;
      this.last_bytes = 6'(last_bytes);
      this.length = 14'(length);
      allowed = OUT_COMPLETE;
      outcome = 0;
      emitted_at = -1;
      finished_at = -1;
      stream = 0;
      for (int index = 0; index < count; index++) begin
        case_cell item = new();
        header = '0;
        header.source = this.source;
        header.class_id = this.class_id;
        header.first = (index == 0);
        header.last = (index == count - 1);
        header.bytes = (index == count - 1) ? this.last_bytes : 6'd40;
        header.length = this.length;
        header.reserved = {16'(id), 13'(index)};
        for (int word = 0; word < 4; word++) begin
          item.word[word] = payload(id, index, word);
        end
        item.word[0][63:0] = header;
        item.packet_id = id;
        item.index = index;
        cells.push_back(item);
      end
    endfunction

    function int pair();
      return {source, class_id};
    endfunction

    // Packets of one pair keep their order within a stream, and a lane of a
    // load is a stream of its own, because two lanes may share a pair
    function int order_key();
      return 2048 * stream + pair();
    endfunction

    function string name();
      return $sformatf("packet %0d (source %0d class %0d, %0d cells)", id, source, class_id, count);
    endfunction

    // Running length of the whole packet
    function logic [13:0] running_length();
      return 14'(64 * (count - 1) + ((last_bytes == 0) ? 64 : last_bytes));
    endfunction

    // Egress words as {first, last, bytes, data} for an outcome
    function void expected(int kind, ref logic [519:0] words [$]);
      cell_header_t header;
      logic [511:0] data;
      words.delete();
      header = cells[0].word[0][63:0];
      header.first = 1'b1;
      header.trimmed = (kind == OUT_TRIMMED);
      header.timed_out = (kind == OUT_TIMED_OUT);
      if (kind == OUT_COMPLETE) begin
        header.last = (count == 1);
        header.bytes = (count == 1) ? last_bytes : 6'd0;
        header.length = running_length();
      end else begin
        header.last = 1'b1;
        header.bytes = 6'd0;
      end
      for (int index = 0; index < ((kind == OUT_COMPLETE) ? count : 1); index++) begin
        for (int word = 0; word < 4; word++) begin
          data[128*word +: 128] = cells[index].word[word];
        end
        if (index == 0) begin
          data[63:0] = header;
        end
        if (kind != OUT_COMPLETE) begin
          words.push_back({1'b1, 1'b1, 6'd0, data});
        end else begin
          words.push_back({index == 0, index == count - 1, (index == count - 1) ? last_bytes : 6'd0, data});
        end
      end
    endfunction
  endclass

  // Repeatable random numbers for the load cases
  class case_random;
    logic [31:0] state;

    function new(int seed);
      state = (32'(seed) * 32'h9E37_79B9) ^ 32'h2545_F491;
      state = (state == 0) ? 32'd1 : state;
      repeat (4) void'(below(2));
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

  // Packet lengths of a lane in cells, uniform from shortest to longest, or
  // with a chance of other_percent from other_shortest to other_longest
  class case_lengths;
    int shortest;
    int longest;
    int other_percent;
    int other_shortest;
    int other_longest;

    function new(int shortest, int longest, int other_percent = 0, int other_shortest = 0, int other_longest = 0);
      this.shortest = shortest;
      this.longest = longest;
      this.other_percent = other_percent;
      this.other_shortest = other_shortest;
      this.other_longest = other_longest;
    endfunction

    function int draw(case_random random);
      if (other_percent > 0 && random.chance(other_percent)) begin
        return other_shortest + random.below(other_longest - other_shortest + 1);
      end
      return shortest + random.below(longest - shortest + 1);
    endfunction

    function string name();
      string text = (shortest == longest) ? $sformatf("%0d", shortest) : $sformatf("%0d to %0d", shortest, longest);
      if (other_percent > 0) begin
        text = {text, $sformatf(" (%0d%% %0d to %0d)", other_percent, other_shortest, other_longest)};
      end
      return text;
    endfunction
  endclass

  // Configuration packet carrying one command
  function automatic case_cell config_cell(logic [63:0] command, int class_id);
    case_cell item = new();
    cell_header_t header = '0;
    header.source = CONFIG_SOURCE;
    header.class_id = 3'(class_id);
    header.first = 1'b1;
    header.last = 1'b1;
    header.bytes = 6'd16;
    header.length = 14'd16;
    item.word[0] = {command, 64'(header)};
    item.word[1] = '0;
    item.word[2] = '0;
    item.word[3] = '0;
    return item;
  endfunction

endpackage
