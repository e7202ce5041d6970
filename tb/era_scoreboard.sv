// Chamomile-ERA egress scoreboard

package era_scoreboard;

  import era_pkg::*;
  import era_ref_model::*;

  class era_egress_checker;
    era_reference model;
    era_packet current;
    outcome_t outcome;
    int word_index;
    bit in_packet;

    // Cycle of the word at the port, kept by the bench
    longint cycle;

    // Egress rate while a packet is queued and ready is high
    longint measured_cycles;
    longint measured_words;
    longint words;

    function new(era_reference model);
      this.model = model;
      clear();
    endfunction

    function void clear();
      current = null;
      in_packet = 0;
      word_index = 0;
      outcome = OUTCOME_NONE;
    endfunction

    function void sample(bit ready, bit transfer);
      if (ready && model.packet_queued()) begin
        measured_cycles++;
        if (transfer) begin
          measured_words++;
        end
      end
    endfunction

    function real egress_rate();
      return (measured_cycles == 0) ? 0.0 : real'(measured_words) / real'(measured_cycles);
    endfunction

    // One word taken by the traffic manager
    function void word(bit first, bit last, logic [5:0] bytes, logic [511:0] data);
      words++;
      if (first) begin
        if (in_packet) begin
          era_log::error($sformatf("egress_first before the last word of %s", current.name()));
        end
        in_packet = 0;
        if (data[7:0] == CONFIG_SOURCE) begin
          response(last, bytes, data);
        end else begin
          start(last, bytes, data);
        end
        return;
      end
      if (!in_packet) begin
        era_log::error($sformatf("egress word without egress_first outside a packet (header %h)", data[63:0]));
        return;
      end
      compare(last, bytes, data);
    endfunction

    function void start(bit last, logic [5:0] bytes, logic [511:0] data);
      cell_header_t header = data[63:0];
      era_packet p;
      string verdict;
      if (!model.by_tag.exists(int'(header.reserved))) begin
        era_log::error($sformatf("egress packet with unknown header %h", data[63:0]));
        return;
      end
      p = model.by_tag[int'(header.reserved)];
      outcome = header.trimmed ? OUTCOME_TRIMMED : header.timed_out ? OUTCOME_TIMED_OUT : OUTCOME_INTACT;
      if (header.trimmed && header.timed_out) begin
        era_log::error($sformatf("%s came out both trimmed and timed out", p.name()));
        outcome = OUTCOME_TRIMMED;
      end
      verdict = model.judge(p, outcome);
      if (verdict != "") begin
        era_log::error($sformatf("%s: %s (header %h)", p.name(), verdict, data[63:0]));
      end
      model.check_order(p);
      model.start_emit(p, outcome);
      current = p;
      word_index = 0;
      in_packet = 1;
      compare(last, bytes, data);
    endfunction

    function void compare(bit last, logic [5:0] bytes, logic [511:0] data);
      era_packet p = current;
      int expected_words = (outcome == OUTCOME_INTACT) ? p.cells : 1;
      logic [511:0] expected;
      bit expected_last;
      if (word_index >= expected_words) begin
        era_log::error($sformatf("%s has too many egress words", p.name()));
        in_packet = !last;
        return;
      end
      expected = model.expected_word(p, outcome, word_index);
      expected_last = (word_index == expected_words - 1);
      if (data !== expected) begin
        for (int k = 0; k < 4; k++) begin
          if (data[128*k +: 128] !== expected[128*k +: 128]) begin
            era_log::error($sformatf("%s egress word %0d part %0d: got %h, expected %h",
                                     p.name(), word_index, k, data[128*k +: 128], expected[128*k +: 128]));
            break;
          end
        end
      end
      if (last !== expected_last) begin
        era_log::error($sformatf("%s egress word %0d: egress_last %0b, expected %0b",
                                 p.name(), word_index, last, expected_last));
      end
      if (expected_last && bytes !== model.expected_bytes(p, outcome)) begin
        era_log::error($sformatf("%s: egress_bytes %0d, expected %0d",
                                 p.name(), bytes, model.expected_bytes(p, outcome)));
      end
      if (!expected_last && bytes !== 6'd0) begin
        era_log::error($sformatf("%s egress word %0d: egress_bytes %0d on a word that is not the last",
                                 p.name(), word_index, bytes));
      end
      p.emitted_words++;
      word_index++;
      if (last || expected_last) begin
        model.finish_emit(p);
        in_packet = 0;
        current = null;
      end
    endfunction

    // Configuration response
    function void response(bit last, logic [5:0] bytes, logic [511:0] data);
      cell_header_t expected_header;
      logic [63:0] command = data[127:64];
      logic [63:0] expected;
      era_packet p;
      longint low, high;
      expected_header = '0;
      expected_header.source = CONFIG_SOURCE;
      expected_header.class_id = data[10:8];
      expected_header.first = 1;
      expected_header.last = 1;
      expected_header.bytes = 16;
      expected_header.length = 16;
      if (data[63:0] !== 64'(expected_header)) begin
        era_log::error($sformatf("response header %h, expected %h", data[63:0], 64'(expected_header)));
      end
      if (!last || bytes !== 6'd16) begin
        era_log::error($sformatf("response egress_last %0b egress_bytes %0d", last, bytes));
      end
      if (data[511:128] !== '0) begin
        era_log::error("response words 1 to 3 are not zero");
      end
      p = model.find_request(data[10:8], command);
      if (p == null) begin
        era_log::error($sformatf("response %h matches no request", command));
        return;
      end
      model.check_order(p);
      expected = model.expected_response(p);
      if (command[31:0] !== expected[31:0]) begin
        era_log::error($sformatf("%s: response command %h, expected %h", p.name(), command, expected));
      end
      if (expected[2] || p.command[1:0] == CFG_OP_WRITE) begin
        if (command[63:32] !== expected[63:32]) begin
          era_log::error($sformatf("%s: response data %h, expected %h", p.name(), command[63:32], expected[63:32]));
        end
      end else if (p.check == CHECK_EXACT) begin
        check_read(p, command);
      end
      p.answered = 1;
      p.response = command;
      p.response_cycle = cycle;
      model.apply_write(p.command);
      model.start_emit(p, OUTCOME_INTACT);
      p.emitted_words = 1;
      model.finish_emit(p);
      model.intact_packets--;
      model.responses++;
    endfunction

    function void check_read(era_packet p, logic [63:0] command);
      logic [31:0] value = command[63:32];
      longint low, high;
      model.read_bounds(p.command, low, high);
      if (p.command[7:4] inside {[1:4]} && p.command[15:8] == 8'd7) begin
        logic [31:0] low_word = 32'(low);
        logic [31:0] high_word = 32'(high);
        if (value[8:0] < low_word[8:0] || value[8:0] > high_word[8:0]
            || value[24:16] < low_word[24:16] || value[24:16] > high_word[24:16]
            || value[15:9] != 0 || value[31:25] != 0) begin
          era_log::error($sformatf("%s: levels %0d cells %0d contexts, expected %0d..%0d cells %0d..%0d contexts",
                                   p.name(), value[8:0], value[24:16], low_word[8:0], high_word[8:0],
                                   low_word[24:16], high_word[24:16]));
        end
      end else if (p.command[7:4] inside {[1:4]} && p.command[15:8] == 8'(DESCRIPTOR_LEVELS)) begin
        logic [31:0] low_word = 32'(low);
        logic [31:0] high_word = 32'(high);
        if (value[5:0] < low_word[5:0] || value[5:0] > high_word[5:0]
            || value[21:16] < low_word[21:16] || value[21:16] > high_word[21:16]
            || value[15:6] != 0 || value[31:22] != 0) begin
          era_log::error($sformatf("%s: descriptor levels %h, %0d high %0d low free, expected %0d..%0d high %0d..%0d low",
                                   p.name(), value, value[5:0], value[21:16], low_word[5:0], high_word[5:0],
                                   low_word[21:16], high_word[21:16]));
        end
      end else if (longint'(value) < low || longint'(value) > high) begin
        if (low == high) begin
          era_log::error($sformatf("%s: read %h, expected %h (command %h)", p.name(), value, low, p.command));
        end else begin
          era_log::error($sformatf("%s: read %0d, expected %0d..%0d (command %h)", p.name(), value, low, high, p.command));
        end
      end
    endfunction
  endclass

endpackage
