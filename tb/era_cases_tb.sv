// Directed cases of the block

module era_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import era_pkg::*;
  import era_cases_pkg::*;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 16;
  localparam logic [31:0] IDLE_LEVELS = 32'h00FF_0100;
  localparam int CONFIG_CLASS = 4;
  localparam int BLOCK_RESET_LATENCY = 4;
  localparam int WALK_DEPTH = CREDIT_MAX + 2;

  // One sweep pass visits all 255 contexts, one per strobe
  localparam int SWEEP_INTERVAL = 32;
  localparam longint PASS_CYCLES = 255 * SWEEP_INTERVAL;

  // Clock
  realtime period_ns = 0.941176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic lane_valid [LANES];
  logic lane_first [LANES];
  logic [127:0] lane_data [LANES];
  logic lane_credit [LANES];
  logic egress_valid;
  logic egress_first;
  logic egress_last;
  logic [5:0] egress_bytes;
  logic [511:0] egress_data;
  logic egress_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [BLOCK_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BLOCK_SCAN_CHAINS-1:0] scan_out;

  era_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (lane_valid[0]),
    .lane0_first  (lane_first[0]),
    .lane0_data   (lane_data[0]),
    .lane0_credit (lane_credit[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_first  (lane_first[1]),
    .lane1_data   (lane_data[1]),
    .lane1_credit (lane_credit[1]),
    .lane2_valid  (lane_valid[2]),
    .lane2_first  (lane_first[2]),
    .lane2_data   (lane_data[2]),
    .lane2_credit (lane_credit[2]),
    .lane3_valid  (lane_valid[3]),
    .lane3_first  (lane_first[3]),
    .lane3_data   (lane_data[3]),
    .lane3_credit (lane_credit[3]),
    .egress_valid (egress_valid),
    .egress_first (egress_first),
    .egress_last  (egress_last),
    .egress_bytes (egress_bytes),
    .egress_data  (egress_data),
    .egress_ready (egress_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bench state
  string case_name;
  longint cycle = 0;
  longint max_cycles = 60000;
  int errors = 0;
  int next_id = 4096;
  logic rst_next = 1'b0;
  logic ready_next = 1'b1;
  bit frozen = 1'b1;

  case_cell lane_queue [LANES][$];
  case_cell current [LANES];
  int word_index [LANES];
  int idle_left [LANES];
  int credits [LANES];

  case_packet packets [int];
  case_packet leaving;
  logic [519:0] leaving_words [$];
  int leaving_word;
  logic [519:0] held_word;
  bit held;

  bit config_pending;
  bit config_answered;
  logic [63:0] config_command;
  logic [63:0] config_response;

  int pair_serial [2048];
  int pair_emitted [2048];

  // The slice's side of each lane, predicted from the words sent
  int slice_credits [LANES];
  int lane_state [LANES];
  int lane_word [LANES];
  case_cell lane_item [LANES];
  int predicted_malformed [LANES];
  int predicted_orphans [LANES];
  bit accepted_first [int];
  bit damaged [int];
  longint words_sent [LANES];
  longint reset_low = -1;
  longint reset_high = -1;
  bit keep_credits = 0;

  localparam int LANE_IDLE = 0;
  localparam int LANE_GOOD = 1;
  localparam int LANE_DROP = 2;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
    if (errors == 40) begin
      $display("40 errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Observe the outputs of this cycle, then drive its inputs
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1 && rst_next === 1'b0) begin
      reset_low = cycle;
    end else if (rst_n === 1'b0 && rst_next === 1'b1) begin
      reset_high = cycle;
    end
    rst_n = rst_next;
    egress_ready = ready_next;
    if (reset_high >= 0 && cycle == reset_high + BLOCK_RESET_LATENCY) begin
      restart_prediction();
    end
    if (cycle > max_cycles) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
    if (!frozen) begin
      observe_egress();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      drive_lane(lane);
      predict_lane(lane);
      words_sent[lane] += (lane_valid[lane] === 1'b1);
      if (!frozen && lane_credit[lane] === 1'b1) begin
        credits[lane]++;
        if (!keep_credits && credits[lane] > CREDIT_MAX) begin
          fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
        end
        if (slice_running()) begin
          slice_credits[lane]++;
          if (slice_credits[lane] > CREDIT_MAX) begin
            fail($sformatf("slice %0d has %0d credits outstanding", lane, slice_credits[lane]));
          end
        end
      end
    end
  end

  // The slices ignore lane words from e + 3 to f + 3 of a block reset
  function automatic bit slice_running();
    if (reset_low < 0) begin
      return 1;
    end
    if (cycle < reset_low + BLOCK_RESET_LATENCY - 1) begin
      return 1;
    end
    return reset_high > reset_low && cycle >= reset_high + BLOCK_RESET_LATENCY;
  endfunction

  function automatic void restart_prediction();
    for (int lane = 0; lane < LANES; lane++) begin
      slice_credits[lane] = 0;
      lane_state[lane] = LANE_IDLE;
      lane_word[lane] = 0;
    end
    accepted_first.delete();
  endfunction

  // Follow the slice's lane state machine and credit count on this cycle's word
  function automatic void predict_lane(int lane);
    case_cell item = lane_item[lane];
    if (!slice_running() || lane_valid[lane] !== 1'b1) begin
      return;
    end
    if (lane_first[lane] === 1'b1) begin
      if (lane_state[lane] == LANE_GOOD) begin
        predicted_malformed[lane] += 2;
        lane_state[lane] = LANE_DROP;
        if (slice_credits[lane] > 0) begin
          slice_credits[lane]--;
        end
      end else if (slice_credits[lane] > 0) begin
        slice_credits[lane]--;
        lane_state[lane] = LANE_GOOD;
        lane_word[lane] = 1;
        if (item.index == 0) begin
          accepted_first[item.packet_id] = 1;
        end else if (!accepted_first.exists(item.packet_id)) begin
          predicted_orphans[lane]++;
        end
      end else begin
        predicted_malformed[lane]++;
        lane_state[lane] = LANE_DROP;
        if (accepted_first.exists(item.packet_id)) begin
          damaged[item.packet_id] = 1;
          fail($sformatf("lane %0d: cell %0d of packet %0d sent with no credit outstanding at the slice, dropped",
                         lane, item.index, item.packet_id));
        end else begin
          $display("[%0d] lane %0d: cell %0d of packet %0d sent with no credit outstanding at the slice", cycle, lane,
                   item.index, item.packet_id);
          if (item.index == 0) begin
            packets.delete(item.packet_id);
          end
        end
      end
    end else if (lane_state[lane] == LANE_IDLE) begin
      predicted_malformed[lane]++;
    end else if (lane_state[lane] == LANE_GOOD) begin
      lane_word[lane]++;
      if (lane_word[lane] == 4) begin
        lane_state[lane] = LANE_IDLE;
      end
    end
  endfunction

  function automatic void drive_lane(int lane);
    case_cell item;
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = '0;
    lane_item[lane] = null;
    if (frozen) begin
      return;
    end

    // Continue a cell
    if (current[lane] != null) begin
      item = current[lane];
      if (idle_left[lane] > 0) begin
        idle_left[lane]--;
        return;
      end
      lane_valid[lane] = 1'b1;
      lane_item[lane] = item;
      lane_data[lane] = item.word[word_index[lane]];
      item.sent[word_index[lane]] = cycle;
      word_index[lane]++;
      if (word_index[lane] == 4) begin
        current[lane] = null;
      end else begin
        idle_left[lane] = item.hold[word_index[lane]];
      end
      return;
    end

    // Start a cell on a credit
    if (lane_queue[lane].size() == 0 || credits[lane] == 0) begin
      return;
    end
    item = lane_queue[lane][0];
    if (cycle < item.not_before) begin
      return;
    end
    void'(lane_queue[lane].pop_front());
    credits[lane]--;
    lane_valid[lane] = 1'b1;
    lane_first[lane] = 1'b1;
    lane_item[lane] = item;
    lane_data[lane] = item.word[0];
    item.sent[0] = cycle;
    current[lane] = item;
    word_index[lane] = 1;
    idle_left[lane] = item.hold[1];
  endfunction

  function automatic void observe_egress();
    logic [519:0] word = {egress_first, egress_last, egress_bytes, egress_data};
    if (held && (egress_valid !== 1'b1 || word !== held_word)) begin
      fail("egress word changed before it was taken");
    end
    held = (egress_valid === 1'b1 && egress_ready !== 1'b1);
    held_word = word;
    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      take_word(word);
    end
  endfunction

  function automatic void take_word(logic [519:0] word);
    logic [511:0] data = word[511:0];
    int id;
    int kind;

    // Start over on a first word, so that one short packet does not hide the next
    if (leaving != null && word[519] === 1'b1) begin
      fail($sformatf("%s cut short after %0d of %0d words", leaving.name(), leaving_word, leaving_words.size()));
      leaving = null;
    end
    if (leaving == null) begin
      if (word[519] !== 1'b1) begin
        fail($sformatf("egress word without first outside a packet, header %h", data[63:0]));
        return;
      end
      if (data[7:0] == CONFIG_SOURCE) begin
        check_response(word);
        return;
      end
      id = int'(data[127:96]);
      if (!packets.exists(id)) begin
        fail($sformatf("unexpected packet on egress, header %h tag %h", data[63:0], data[127:96]));
        return;
      end
      leaving = packets[id];
      if (leaving.outcome != 0) begin
        fail($sformatf("%s left egress a second time", leaving.name()));
      end
      kind = data[HDR_TIMED_OUT] ? OUT_TIMED_OUT : data[HDR_TRIMMED] ? OUT_TRIMMED : OUT_COMPLETE;
      if (data[HDR_TIMED_OUT] && data[HDR_TRIMMED]) begin
        fail($sformatf("%s has both trimmed and timed_out set", leaving.name()));
      end
      if ((leaving.allowed & kind) == 0) begin
        fail($sformatf("%s left %s", leaving.name(), outcome_name(kind)));
      end
      if (leaving.serial < pair_emitted[leaving.pair()]) begin
        fail($sformatf("%s left after a later packet of its pair", leaving.name()));
      end
      pair_emitted[leaving.pair()] = leaving.serial;
      leaving.outcome = kind;
      leaving.emitted_at = cycle;
      leaving.expected(kind, leaving_words);
      leaving_word = 0;
      $display("[%0d] egress: %s %s", cycle, leaving.name(), outcome_name(kind));
    end
    if (leaving == null) begin
      return;
    end
    if (word !== leaving_words[leaving_word]) begin
      fail($sformatf("%s word %0d: first %b last %b bytes %0d header %h tag %h, expected first %b last %b bytes %0d header %h",
                     leaving.name(), leaving_word, word[519], word[518], word[517:512], data[63:0], data[127:64],
                     leaving_words[leaving_word][519], leaving_words[leaving_word][518],
                     leaving_words[leaving_word][517:512], leaving_words[leaving_word][63:0]));
      for (int k = 0; k < 4; k++) begin
        if (data[128*k +: 128] !== leaving_words[leaving_word][128*k +: 128]) begin
          $display("  word %0d lane word %0d: %h, expected %h", leaving_word, k, data[128*k +: 128],
                   leaving_words[leaving_word][128*k +: 128]);
        end
      end
    end
    leaving_word++;
    if (leaving_word == leaving_words.size()) begin
      leaving.finished_at = cycle;
      leaving = null;
    end
  endfunction

  // Configuration response, checked against the command in flight
  function automatic void check_response(logic [519:0] word);
    cell_header_t header = '0;
    logic [63:0] echo;
    header.source = CONFIG_SOURCE;
    header.class_id = 3'(CONFIG_CLASS);
    header.first = 1'b1;
    header.last = 1'b1;
    header.bytes = 6'd16;
    header.length = 14'd16;
    if (!config_pending) begin
      fail($sformatf("configuration response without a command: %h", word[127:0]));
      return;
    end
    echo = config_command;
    if (config_command[1:0] == CFG_OP_READ) begin
      echo[63:32] = word[127:96];
    end
    if (word[519:512] !== {1'b1, 1'b1, 6'd16} || word[63:0] !== 64'(header) || word[127:64] !== echo
        || word[511:128] !== '0) begin
      fail($sformatf("response %h with flags %b, expected %h %h", word[127:0], word[519:512], echo, 64'(header)));
    end
    config_response = word[127:64];
    config_pending = 0;
    config_answered = 1;
  endfunction

  // Waiting
  task automatic cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint when);
    while (cycle < when) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_emitted(case_packet p, longint timeout = 4000);
    longint limit = cycle + timeout;
    while (p.outcome == 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (p.outcome == 0) begin
      fail($sformatf("%s did not leave within %0d cycles", p.name(), timeout));
    end
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0 || current[lane] != null) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int owed();
    int count = 0;
    foreach (packets[id]) begin
      count += (packets[id].outcome == 0);
    end
    return count;
  endfunction

  // Wait until the lanes are idle and every packet has left
  task automatic wait_quiet(longint timeout = 4000);
    longint limit = cycle + timeout;
    int quiet = 0;
    while (quiet < 32 && cycle < limit) begin
      @(posedge clk);
      quiet = (lanes_busy() || owed() != 0 || leaving != null || egress_valid === 1'b1) ? 0 : quiet + 1;
    end
    if (quiet < 32) begin
      fail($sformatf("not quiet after %0d cycles: %0d packets owed", timeout, owed()));
      foreach (packets[id]) begin
        if (packets[id].outcome == 0) begin
          string sent = "";
          foreach (packets[id].cells[k]) begin
            sent = {sent, $sformatf(" %0d", packets[id].cells[k].sent[0])};
          end
          $display("  owed: %s, headers sent in cycles%s", packets[id].name(), sent);
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (slice_credits[lane] != CREDIT_MAX) begin
        fail($sformatf("slice %0d has %0d credits outstanding when idle", lane, slice_credits[lane]));
      end
      if (!keep_credits && credits[lane] != CREDIT_MAX) begin
        fail($sformatf("lane %0d holds %0d credits when idle", lane, credits[lane]));
      end
    end
  endtask

  // Packets
  function automatic case_packet new_packet(int source, int class_id, int cells, int last_bytes = 0,
                                            int length = -1, int allowed = OUT_COMPLETE);
    case_packet p;
    if (length < 0) begin
      length = 64 * (cells - 1) + ((last_bytes == 0) ? 64 : last_bytes);
    end
    p = new(next_id, source, class_id, cells, last_bytes, length);
    next_id++;
    p.allowed = allowed;
    p.serial = ++pair_serial[p.pair()];
    packets[p.id] = p;
    return p;
  endfunction

  function automatic void send_cell(int lane, case_packet p, int index, longint not_before = 0, int hold = 0);
    p.cells[index].not_before = not_before;
    p.cells[index].hold[3] = hold;
    lane_queue[lane].push_back(p.cells[index]);
  endfunction

  function automatic void send_packet(int lane, case_packet p, longint not_before = 0);
    for (int index = 0; index < p.count; index++) begin
      lane_queue[lane].push_back(p.cells[index]);
    end
    p.cells[0].not_before = not_before;
  endfunction

  // Configuration access on a lane, one at a time
  task automatic config_access(int lane, logic [1:0] op, logic [3:0] target, int address, int column,
                               logic [31:0] data, output logic [31:0] result);
    logic [63:0] command = {data, 13'd0, 3'(column), 8'(address), target, 2'b00, op};
    longint limit = cycle + 4000;
    config_command = command;
    config_pending = 1;
    config_answered = 0;
    lane_queue[lane].push_back(config_cell(command, CONFIG_CLASS));
    while (!config_answered && cycle < limit) begin
      @(posedge clk);
    end
    if (!config_answered) begin
      fail($sformatf("no response to command %h", command));
      config_pending = 0;
    end
    result = config_response[63:32];
  endtask

  // Slice 0 is reached through lane 1 and the others through lane 0, so that no
  // access shares a slice with the state it reads
  function automatic int config_lane(int slice);
    return (slice == 0) ? 1 : 0;
  endfunction

  task automatic write_slice(int slice, logic [3:0] address, logic [31:0] value);
    logic [31:0] result;
    config_access(config_lane(slice), CFG_OP_WRITE, 4'(1 + slice), address, 0, value, result);
  endtask

  task automatic write_top(logic [7:0] address, logic [31:0] value);
    logic [31:0] result;
    config_access(1, CFG_OP_WRITE, CFG_TARGET_TOP, address, 0, value, result);
  endtask

  task automatic expect_slice(int slice, logic [3:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    config_access(config_lane(slice), CFG_OP_READ, 4'(1 + slice), address, 0, 0, result);
    if (result !== value) begin
      fail($sformatf("slice %0d %s is %h, expected %h", slice, what, result, value));
    end else begin
      $display("[%0d] slice %0d %s %h", cycle, slice, what, result);
    end
  endtask

  task automatic expect_counter(int source, int slice, int kind, logic [31:0] value);
    logic [31:0] result;
    config_access(1, CFG_OP_READ, CFG_TARGET_COUNTERS, source, 2 * slice + kind, 0, result);
    if (result !== value) begin
      fail($sformatf("counter of source %0d slice %0d %s is %0d, expected %0d", source, slice,
                     kind ? "timeouts" : "trims", result, value));
    end
  endtask

  // Levels and counts of every slice with the lanes idle
  task automatic expect_idle(int orphans = 0, int discarded = 0);
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
      expect_slice(slice, REG_ORPHAN_CELLS, (slice == 0) ? orphans : 0, "orphan_cells");
      expect_slice(slice, REG_MALFORMED_CELLS, 0, "malformed_cells");
      expect_slice(slice, REG_DISCARDED_PACKETS, (slice == 0) ? discarded : 0, "discarded_packets");
    end
  endtask

  // Reset the block and the bench's view of it
  task automatic reset_block();
    int lost [$];
    longint limit;
    bit waiting;
    @(posedge clk);
    rst_next = 1'b0;
    frozen = 1'b1;
    cycles(RESET_CYCLES);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      current[lane] = null;
      credits[lane] = 0;
      slice_credits[lane] = 0;
    end
    leaving = null;
    held = 0;
    config_pending = 0;
    foreach (packets[id]) begin
      if (packets[id].outcome == 0) begin
        lost.push_back(id);
      end
    end
    foreach (lost[k]) begin
      packets.delete(lost[k]);
    end
    rst_next = 1'b1;
    frozen = 1'b0;
    limit = cycle + 64;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        waiting |= (credits[lane] == 0);
      end
    end while (waiting && cycle < limit);
    if (waiting) begin
      fail("no credit on some lane within 64 cycles of reset");
    end
    $display("[%0d] reset done", cycle);
  endtask

  // Sweep pacing: one tick every four cycles keeps a pass (2,040 ticks) short
  // of the age wrap
  task automatic fast_sweep(int age_limit);
    write_top(TOP_REG_TICK_CYCLES, 4);
    write_slice(0, REG_AGE_LIMIT, age_limit);
  endtask

  // Open packets on slice 0 and let the sweep time them out, which gives the
  // egress cycle that follows the check of each one's context. The free-context
  // list hands out the lowest free number, so packets opened again in the same
  // order on an idle slice take the same contexts, and their next check falls
  // one pass later.
  task automatic calibrate(int sources[$], int cells, ref longint seen[$]);
    case_packet probe [$];
    foreach (sources[k]) begin
      case_packet p = new_packet(sources[k], 0, cells + 1, 0, -1, OUT_TIMED_OUT);
      for (int index = 0; index < cells; index++) begin
        send_cell(0, p, index);
      end
      probe.push_back(p);
    end
    foreach (probe[k]) begin
      wait_emitted(probe[k], 2 * PASS_CYCLES + 1000);
    end
    seen.delete();
    foreach (probe[k]) begin
      seen.push_back(probe[k].emitted_at);
    end
    $display("[%0d] calibration: first timeout at %0d, last at %0d", cycle, seen[0], seen[$]);
  endtask

  // Next check of a calibrated context after a cycle
  function automatic longint next_pass(longint seen, longint after);
    longint when = seen;
    while (when < after) begin
      when += PASS_CYCLES;
    end
    return when;
  endfunction

  // head_reuse: the head of a timed-out packet is read and reused before its walk
  // runs. The timeout falls while the first long packet streams from slice 0,
  // the head is read between the two long packets, and the new packet takes the
  // freed head address and writes its link entry while the second one streams,
  // so no read slot is free for the walk until then.
  task automatic case_head_reuse();
    int sources [$] = '{30};
    longint seen [$];
    longint target;
    case_packet head;
    case_packet early;
    case_packet late;
    case_packet reuse;

    $display("[%0d] head_reuse: calibrate the sweep", cycle);
    fast_sweep(1);
    calibrate(sources, 3, seen);
    write_slice(0, REG_AGE_LIMIT, 300);
    target = next_pass(seen[0], cycle + 2200);

    // Open the packet that times out, long before its check
    head = new_packet(30, 4, 4, 0, -1, OUT_TIMED_OUT);
    for (int index = 0; index < 3; index++) begin
      send_cell(0, head, index, target - 2000);
    end

    // Open the second long packet, store the first whole, then close the second
    late = new_packet(31, 0, 40, 12);
    early = new_packet(32, 0, 120, 52);
    for (int index = 0; index < 39; index++) begin
      send_cell(0, late, index, (index == 0) ? target - 720 : 0);
    end
    send_packet(0, early);
    send_cell(0, late, 39);
    $display("[%0d] head_reuse: timeout expected near egress cycle %0d", cycle, target);

    // Send a new packet as soon as the head has been read
    wait_until(target - 1000);
    wait_emitted(head, 2000);
    reuse = new_packet(33, 0, 2, 33);
    send_packet(0, reuse);
    $display("[%0d] head_reuse: head left, new packet sent", cycle);
    wait_quiet();
    if (!(early.emitted_at < head.emitted_at && head.emitted_at < late.emitted_at
          && late.emitted_at < reuse.emitted_at)) begin
      fail($sformatf("egress order %0d %0d %0d %0d, expected the first long packet, the head, the second, the new one",
                     early.emitted_at, head.emitted_at, late.emitted_at, reuse.emitted_at));
    end
    expect_idle();
    expect_counter(30, 0, 1, 2);
  endtask

  // held_last_word: word 3 held back on a one-cell packet, a header trim and a
  // last cell
  task automatic case_held_last_word();
    case_packet prime;
    case_packet single;
    case_packet header_trim;
    case_packet filler;
    case_packet delayed;

    // Fill the addresses that the held cells reuse, so that an early read shows old data
    prime = new_packet(20, 0, 1, 24);
    send_packet(0, prime);
    wait_emitted(prime);
    cycles(16);

    $display("[%0d] held_last_word: one-cell packet", cycle);
    single = new_packet(20, 0, 1, 40);
    send_cell(0, single, 0, 0, 20);
    wait_emitted(single);
    expect_after_write(single, 0);
    cycles(16);

    $display("[%0d] held_last_word: trim at the header", cycle);
    write_slice(0, REG_CONTEXT_WATERMARK, 256);
    header_trim = new_packet(21, 1, 3, 9, -1, OUT_TRIMMED);
    send_cell(0, header_trim, 0, 0, 20);
    send_cell(0, header_trim, 1);
    send_cell(0, header_trim, 2);
    wait_emitted(header_trim);
    expect_after_write(header_trim, 0);
    wait_quiet();
    write_slice(0, REG_CONTEXT_WATERMARK, 8);

    $display("[%0d] held_last_word: delayed last cell", cycle);
    filler = new_packet(22, 2, 3, 0);
    send_packet(0, filler);
    wait_emitted(filler);
    cycles(16);
    delayed = new_packet(22, 2, 3, 17);
    send_cell(0, delayed, 0);
    send_cell(0, delayed, 1);
    send_cell(0, delayed, 2, 0, 20);
    wait_emitted(delayed);
    expect_after_write(delayed, 2);

    wait_quiet();
    expect_idle(2, 0);
    expect_counter(21, 0, 0, 1);
  endtask

  // The context pipeline starts only when word 3 is in the slice's input
  // register (cycle h). The cell is written at the first slot 0 after h, and a
  // read takes place two cycles after its grant and seven before the word
  // leaves, so no word of the packet may leave before cycle (word 3) + 8.
  function automatic void expect_after_write(case_packet p, int index);
    longint written = p.cells[index].sent[3];
    if (p.emitted_at >= 0 && p.emitted_at < written + 8) begin
      fail($sformatf("%s left in cycle %0d, %0d cycles after word 3 of cell %0d", p.name(), p.emitted_at,
                     p.emitted_at - written, index));
    end else begin
      $display("[%0d] %s left %0d cycles after word 3 of cell %0d", cycle, p.name(), p.emitted_at - written, index);
    end
  endfunction

  // Open one packet per source on slice 0 in the calibrated order, then send
  // cell 1 of each at its own offset from its context's next check
  task automatic race_pass(int sources[$], longint seen[$], int base, int cells, int allowed, int hold,
                           bit trim, ref case_packet racing[$]);
    longint open_at = cycle;
    longint target [$];
    int order [$];
    bit moved;

    // Open the packets where no check of their contexts falls for a while
    do begin
      moved = 0;
      foreach (seen[k]) begin
        longint check = next_pass(seen[k] - 100, open_at);
        if (check < open_at + 600) begin
          open_at = check + 150;
          moved = 1;
        end
      end
    end while (moved);
    wait_until(open_at);
    racing.delete();
    foreach (sources[k]) begin
      case_packet p = new_packet(sources[k], 0, cells, 20, -1, allowed);
      send_cell(0, p, 0);
      racing.push_back(p);
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end

    // Trim every cell 1 once all are open
    if (trim) begin
      write_slice(0, REG_CONTEXT_WATERMARK, 255);
    end

    // Step word 3 of cell 1 by one cycle from packet to packet, around the
    // offset (base) at which the sweep overtakes the cell
    foreach (racing[k]) begin
      target.push_back(next_pass(seen[k], open_at + 600) + base + k - racing.size() / 2);
      order.push_back(k);
    end
    order.sort() with (target[item]);
    foreach (order[n]) begin
      int k = order[n];
      send_cell(0, racing[k], 1, target[k] - 3 - hold, hold);
    end
    $display("[%0d] race: cell 1 of %0d packets from cycle %0d", cycle, racing.size(), target[order[0]]);
  endtask

  // Outcomes of a race pass, with the orphans that they imply
  task automatic race_outcomes(case_packet racing[$], int kept_kind, output int lost);
    int kept = 0;
    lost = 0;
    foreach (racing[k]) begin
      $display("  offset %0d: %s", k - racing.size() / 2, outcome_name(racing[k].outcome));
      if (racing[k].outcome == OUT_TIMED_OUT) begin
        lost++;
      end else begin
        kept++;
      end
    end
    $display("[%0d] race: %0d packets timed out, %0d %s", cycle, lost, kept, outcome_name(kept_kind));
    if (lost == 0 || kept == 0) begin
      fail("the offsets did not reach the sweep's decision cycle");
    end
    foreach (racing[k]) begin
      expect_counter(racing[k].source, 0, 0, racing[k].outcome == OUT_TRIMMED);
      expect_counter(racing[k].source, 0, 1, 1 + (racing[k].outcome == OUT_TIMED_OUT));
    end
  endtask

  // sweep_write_buffer: the sweep meets a last cell whose word 3 is held back
  task automatic case_sweep_write_buffer();
    int sources [$];
    longint seen [$];
    case_packet racing [$];
    int lost;
    for (int k = 0; k < 24; k++) begin
      sources.push_back(60 + k);
    end
    $display("[%0d] sweep_write_buffer: calibrate the sweep", cycle);
    fast_sweep(1);
    calibrate(sources, 1, seen);
    race_pass(sources, seen, -17, 2, OUT_COMPLETE | OUT_TIMED_OUT, 16, 0, racing);
    foreach (racing[k]) begin
      wait_emitted(racing[k], 2 * PASS_CYCLES);
    end
    wait_quiet();

    // A timed-out packet's last cell is an orphan, and a complete one had no timeout
    race_outcomes(racing, OUT_COMPLETE, lost);
    expect_idle(lost, 0);
  endtask

  // sweep_race_trim: a trim of cell 1 against the sweep at every offset
  task automatic case_sweep_race_trim();
    int sources [$];
    longint seen [$];
    case_packet racing [$];
    int lost;
    for (int k = 0; k < 24; k++) begin
      sources.push_back(100 + k);
    end
    $display("[%0d] sweep_race_trim: calibrate the sweep", cycle);
    fast_sweep(1);
    calibrate(sources, 1, seen);
    race_pass(sources, seen, -17, 3, OUT_TRIMMED | OUT_TIMED_OUT, 0, 1, racing);
    foreach (racing[k]) begin
      wait_emitted(racing[k], 2 * PASS_CYCLES);
    end
    wait_quiet();
    write_slice(0, REG_CONTEXT_WATERMARK, 8);

    // Cell 1 of a timed-out packet is an orphan, and a trimmed one drops it uncounted
    race_outcomes(racing, OUT_TRIMMED, lost);
    expect_idle(lost, 0);
  endtask

  // stale_map: map entries left from before a reset
  task automatic case_stale_map();
    case_packet a;
    case_packet b;
    case_packet p;
    case_packet trimmed;
    case_packet single;

    // Open packets on many pairs, and complete others, then reset. Class 2 of
    // source 50 opens first and class 1 second, so that after the reset the map
    // slot of each names the context that the other one takes.
    $display("[%0d] stale_map: traffic before the reset", cycle);
    p = new_packet(50, 2, 2, 8);
    send_cell(0, p, 0);
    p = new_packet(50, 1, 2, 8);
    send_cell(0, p, 0);
    for (int class_id = 0; class_id < 8; class_id++) begin
      if (class_id != 1 && class_id != 2) begin
        p = new_packet(50, class_id, 2, 8);
        send_cell(0, p, 0);
      end
      p = new_packet(51, class_id, 3, 8);
      send_cell(0, p, 0);
      send_cell(0, p, 1);
    end
    for (int k = 0; k < 16; k++) begin
      p = new_packet(52 + k / 8, k % 8, 2, 30);
      send_packet(0, p);
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end
    cycles(200);
    reset_block();

    // Interleave two classes of one source, whose stale slots name each other's contexts
    $display("[%0d] stale_map: interleaved packets after the reset", cycle);
    for (int round = 0; round < 4; round++) begin
      a = new_packet(50, 1, 2, 5 + round);
      b = new_packet(50, 2, 2, 9 + round);
      if (round % 2 == 0) begin
        send_cell(0, a, 0);
        send_cell(0, b, 0);
      end else begin
        send_cell(0, b, 0);
        send_cell(0, a, 0);
      end
      send_cell(0, a, 1);
      send_cell(0, b, 1);
    end
    for (int class_id = 0; class_id < 8; class_id++) begin
      p = new_packet(51, class_id, 2, 44);
      send_packet(0, p);
    end
    wait_quiet();
    expect_slice(0, REG_DISCARDED_PACKETS, 0, "discarded_packets");

    // Trim at cell 1, then a one-cell packet on the same pair
    $display("[%0d] stale_map: trim at cell 1, then a one-cell packet", cycle);
    write_slice(0, REG_CONTEXT_WATERMARK, 255);
    trimmed = new_packet(50, 3, 2, 8, -1, OUT_TRIMMED);
    single = new_packet(50, 3, 1, 20);
    send_packet(0, trimmed);
    send_packet(0, single);
    wait_quiet();
    write_slice(0, REG_CONTEXT_WATERMARK, 8);
    expect_idle(0, 0);
    expect_counter(50, 0, 0, 1);
  endtask


  // held_last_word, second part: a one-cell packet whose words 1 to 3 follow
  // its header by 20 to 22 cycles, and a last cell sent the same way
  task automatic case_held_other_words();
    case_packet prime;
    case_packet single;
    case_packet filler;
    case_packet delayed;

    prime = new_packet(23, 0, 1, 24);
    send_packet(0, prime);
    wait_emitted(prime);
    cycles(16);

    $display("[%0d] held_last_word: one-cell packet, words 1 to 3 late", cycle);
    single = new_packet(23, 0, 1, 48);
    single.cells[0].hold[1] = 19;
    send_cell(0, single, 0);
    wait_emitted(single);
    expect_after_write(single, 0);
    expect_late(single, 0);
    cycles(16);

    $display("[%0d] held_last_word: last cell of five, words 1 to 3 late", cycle);
    filler = new_packet(24, 3, 5, 0);
    send_packet(0, filler);
    wait_emitted(filler);
    cycles(16);
    delayed = new_packet(24, 3, 5, 61);
    for (int index = 0; index < 5; index++) begin
      send_cell(0, delayed, index);
    end
    delayed.cells[4].hold[1] = 19;
    wait_emitted(delayed);
    expect_after_write(delayed, 4);
    expect_late(delayed, 4);
  endtask

  // Check that word 1 of a cell came 20 cycles after its header
  function automatic void expect_late(case_packet p, int index);
    longint gap = p.cells[index].sent[1] - p.cells[index].sent[0];
    if (gap != 20) begin
      fail($sformatf("%s: word 1 of cell %0d came %0d cycles after its header", p.name(), index, gap));
    end
  endfunction

  // trim_burst: a burst of trims while a long packet streams from the same
  // slice. The long packet's requests take every read slot, so the walks wait
  // in the walk queue, and the lane must only slow down while it is full.
  task automatic case_trim_burst();
    localparam int VICTIMS = 30;
    localparam int LONG_CELLS = 170;
    case_packet victims [$];
    case_packet fillers [$];
    case_packet long_packet;
    case_packet p;
    longint first_word;
    longint last_word;
    longint words_at_start;
    longint gap;
    longint longest_gap;
    int during;
    real rate;

    // Open the packets to trim, two cells each
    $display("[%0d] trim_burst: open %0d packets", cycle, VICTIMS);
    for (int k = 0; k < VICTIMS; k++) begin
      p = new_packet(130 + k, 0, 4, 0, -1, OUT_TRIMMED);
      send_cell(0, p, 0);
      send_cell(0, p, 1);
      victims.push_back(p);
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end

    // Trim below 224 free contexts. The open packets leave 225 and the long
    // packet 224, so a cell is trimmed only once one more context is taken.
    write_slice(0, REG_CONTEXT_WATERMARK, 255 - VICTIMS - 1);
    long_packet = new_packet(200, 0, LONG_CELLS, 24);
    send_packet(0, long_packet);

    // Two packets behind it take the level below the watermark. Each trim
    // frees a context, and the packet opened after it takes it again.
    for (int k = 0; k < VICTIMS + 2; k++) begin
      p = new_packet(160 + k, 0, 2, 36);
      send_cell(0, p, 0);
      fillers.push_back(p);
      if (k >= 1 && k <= VICTIMS) begin
        send_cell(0, victims[k - 1], 2);
      end
    end

    // Measure the lane while the long packet streams
    while (long_packet.emitted_at < 0) begin
      @(posedge clk);
    end
    first_word = cycle;
    words_at_start = words_sent[0];
    gap = 0;
    longest_gap = 0;
    while (long_packet.finished_at < 0) begin
      @(posedge clk);
      gap = (lane_credit[0] === 1'b1) ? 0 : gap + 1;
      longest_gap = (gap > longest_gap) ? gap : longest_gap;
    end
    last_word = cycle;
    rate = real'(words_sent[0] - words_at_start) / real'(last_word - first_word);
    foreach (victims[k]) begin
      wait_emitted(victims[k]);
    end

    // Trims decided while the long packet's requests held the read slots
    during = 0;
    foreach (victims[k]) begin
      longint decided = victims[k].cells[2].sent[3] + 4;
      during += (decided >= first_word - 7 && decided < last_word - 7);
    end
    $display("[%0d] trim_burst: %0d trims while %0d cells streamed in cycles %0d to %0d", cycle, during, LONG_CELLS,
             first_word, last_word);
    $display("[%0d] trim_burst: lane 0 took %0.3f words per cycle meanwhile, longest gap between credits %0d cycles",
             cycle, rate, longest_gap);
    if (during < WALK_DEPTH - 1 || longest_gap < 32) begin
      fail($sformatf("%0d trims and credits held back for %0d cycles: the walk queue did not fill", during,
                     longest_gap));
    end
    if (rate <= 0.0) begin
      fail("lane 0 stopped while the long packet streamed");
    end

    // Close the packets behind the burst
    write_slice(0, REG_CONTEXT_WATERMARK, 8);
    foreach (fillers[k]) begin
      send_cell(0, fillers[k], 1);
    end
    wait_quiet();
    expect_idle();
    expect_counter(130, 0, 0, 1);
    expect_counter(130 + VICTIMS - 1, 0, 0, 1);
  endtask

  // idle_timeout: every lane idle and holding all its credits while its
  // slice times out an open packet
  task automatic case_idle_timeout();
    case_packet open [LANES];
    write_top(TOP_REG_TICK_CYCLES, 4);
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_AGE_LIMIT, 2);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      open[lane] = new_packet(70 + lane, 0, 4, 0, -1, OUT_TIMED_OUT);
      send_cell(lane, open[lane], 0);
      send_cell(lane, open[lane], 1);
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end
    cycles(64);
    for (int lane = 0; lane < LANES; lane++) begin
      if (credits[lane] != CREDIT_MAX || slice_credits[lane] != CREDIT_MAX) begin
        fail($sformatf("lane %0d holds %0d credits before the timeout", lane, credits[lane]));
      end
    end
    $display("[%0d] idle_timeout: every lane idle with %0d credits", cycle, CREDIT_MAX);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_emitted(open[lane], 2 * PASS_CYCLES + 1000);
      $display("[%0d] idle_timeout: packet on lane %0d timed out in cycle %0d, lane holds %0d credits", cycle, lane,
               open[lane].emitted_at, credits[lane]);
      if (credits[lane] != CREDIT_MAX) begin
        fail($sformatf("lane %0d holds %0d credits at the timeout", lane, credits[lane]));
      end
    end
    wait_quiet();
    expect_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_counter(70 + lane, lane, 1, 1);
    end
  endtask

  // Keep a lane's queue filled with packets
  int lane_serial [LANES];

  function automatic void top_up(int lane, int cells_min, int cells_max, int depth);
    case_packet p;
    while (lane_queue[lane].size() < depth) begin
      int serial = lane_serial[lane];
      int count = cells_min + serial % (cells_max - cells_min + 1);
      p = new_packet(60 * lane + serial % 40, (serial % 3 == 0) ? 4 : 0, count, 1 + (serial * 7) % 63);
      send_packet(lane, p);
      lane_serial[lane]++;
    end
  endfunction

  // short_packets: two-cell packets of one priority on every lane at full
  // rate with egress_ready high. Ingress must hold one word per cycle on the
  // lowest lane once the queues have filled. Egress cannot carry every packet
  // whole, so a packet may leave trimmed.
  task automatic case_short_packets();
    localparam longint WARM_UP = 4000;
    localparam longint WINDOW = 6000;
    longint start = cycle;
    longint words_at [LANES];
    real rate;
    real lowest = 2.0;
    int serial [LANES];
    case_packet p;

    $display("[%0d] short_packets: four lanes of two-cell packets, class 0", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      serial[lane] = 0;
    end
    while (cycle < start + WARM_UP + WINDOW) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 8) begin
          p = new_packet(60 * lane + serial[lane] % 50, 0, 2, 1 + (serial[lane] * 5) % 63, -1, OUT_COMPLETE | OUT_TRIMMED);
          send_packet(lane, p);
          serial[lane]++;
        end
      end
      if (cycle == start + WARM_UP) begin
        for (int lane = 0; lane < LANES; lane++) begin
          words_at[lane] = words_sent[lane];
          $display("[%0d] short_packets: lane %0d took %0.4f words per cycle while the queues filled", cycle, lane,
                   real'(words_sent[lane]) / real'(WARM_UP));
        end
      end
      @(posedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rate = real'(words_sent[lane] - words_at[lane]) / real'(WINDOW);
      $display("[%0d] short_packets: lane %0d took %0.4f words per cycle", cycle, lane, rate);
      lowest = (rate < lowest) ? rate : lowest;
    end
    $display("[%0d] short_packets: lowest lane %0.4f words per cycle over %0d cycles, required 1.0", cycle, lowest,
             WINDOW);
    if (lowest < 1.0) begin
      fail($sformatf("ingress %0.4f words per cycle on the lowest lane, below 1.0", lowest));
    end
    wait_quiet(20000);
  endtask

  // slice_phase: every slice streams packets of up to six cells back to back
  // while its lane writes. A slice whose write slot were out of phase with the
  // top's slot rule would return an old cell for the read in its write slot.
  task automatic case_slice_phase();
    int long_packets [LANES];
    longint start = cycle;
    $display("[%0d] slice_phase: four lanes of packets of 3 to 6 cells", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      long_packets[lane] = 0;
    end
    while (cycle < start + 2000) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_up(lane, 3, 6, 6);
      end
      @(posedge clk);
    end
    wait_quiet(8000);
    foreach (packets[id]) begin
      if (packets[id].outcome == OUT_COMPLETE && packets[id].count >= 4
          && packets[id].finished_at - packets[id].emitted_at < 2 * packets[id].count) begin
        long_packets[packets[id].source / 60]++;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] slice_phase: slice %0d returned %0d packets of 4 or more cells at full rate", cycle, lane,
               long_packets[lane]);
      if (long_packets[lane] < 20) begin
        fail($sformatf("slice %0d streamed too few long packets to check its phase", lane));
      end
    end
    expect_idle();
  endtask

  // block_reset: the block alone is reset in mid-traffic, and the link layers
  // keep the credits they held and go on sending. Lanes 0 and 1 pause over
  // the reset, so that they keep the most, and lane 0 sends a header in the
  // first cycle out of reset.
  task automatic case_block_reset();
    longint release_at;
    int lost [$];
    case_packet p;
    keep_credits = 1;

    $display("[%0d] block_reset: traffic on every lane", cycle);
    repeat (400) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_up(lane, 1, 4, 6);
      end
      @(posedge clk);
    end

    // Reset with lanes 0 and 1 paused
    for (int lane = 0; lane < 2; lane++) begin
      lane_queue[lane][0].not_before = cycle + 100000;
    end
    rst_next = 1'b0;
    cycles(8);
    leaving = null;
    held = 0;
    cycles(RESET_CYCLES - 8);
    @(posedge clk);
    release_at = cycle + 1 + BLOCK_RESET_LATENCY;
    lane_queue[0][0].not_before = release_at;
    lane_queue[1][0].not_before = release_at + 2;
    rst_next = 1'b1;
    $display("[%0d] block_reset: rst_n high from cycle %0d, lanes hold %0d %0d %0d %0d credits", cycle, cycle + 1,
             credits[0], credits[1], credits[2], credits[3]);
    wait_until(release_at + 1);

    // Packets begun before the slices left reset are lost
    foreach (packets[id]) begin
      if (packets[id].outcome == 0 && packets[id].cells[0].sent[0] >= 0
          && packets[id].cells[0].sent[0] < release_at) begin
        lost.push_back(id);
      end
    end
    foreach (lost[k]) begin
      packets.delete(lost[k]);
    end
    $display("[%0d] block_reset: %0d packets lost in the reset", cycle, lost.size());

    // Go on, then hold egress so that the slices stop their credits
    repeat (600) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_up(lane, 1, 4, 6);
      end
      @(posedge clk);
    end
    $display("[%0d] block_reset: egress_ready low", cycle);
    ready_next = 1'b0;
    repeat (1200) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_up(lane, 1, 4, 6);
      end
      @(posedge clk);
    end
    ready_next = 1'b1;
    $display("[%0d] block_reset: egress_ready high", cycle);
    repeat (600) begin
      for (int lane = 0; lane < LANES; lane++) begin
        top_up(lane, 1, 4, 6);
      end
      @(posedge clk);
    end
    wait_quiet(4000);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] block_reset: lane %0d holds %0d credits, slice %0d gave %0d", cycle, lane, credits[lane], lane,
               slice_credits[lane]);
    end
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_MALFORMED_CELLS, predicted_malformed[slice], "malformed_cells");
      expect_slice(slice, REG_ORPHAN_CELLS, predicted_orphans[slice], "orphan_cells");
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
    end
  endtask

  // sweep_commit_lock: the close of a context races a middle cell of its
  // packet that waits in stage 4 for its commit, while a one-cell packet
  // follows the middle cell on the lane. Two passes check the same contexts
  // at the same offsets. In the first the follower has the racing packet's
  // source and another class, in the second another source and the same
  // class. The lock rule looks only at the racing cell, so every offset must
  // end the same way in both passes.
  task automatic lock_pass(int sources[$], longint seen[$], int base, bit same_source,
                           ref case_packet racing[$]);
    longint open_at = cycle;
    longint target [$];
    int order [$];
    bit moved;

    // Open the packets where no check of their contexts falls for a while
    do begin
      moved = 0;
      foreach (seen[k]) begin
        longint check = next_pass(seen[k] - 100, open_at);
        if (check < open_at + 600) begin
          open_at = check + 150;
          moved = 1;
        end
      end
    end while (moved);
    wait_until(open_at);
    racing.delete();
    foreach (sources[k]) begin
      case_packet p = new_packet(sources[k], 0, 3, 20, -1, OUT_COMPLETE | OUT_TIMED_OUT);
      send_cell(0, p, 0);
      racing.push_back(p);
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end

    // Send cell 1 at its offset, the follower right behind it, and the last
    // cell once the check has been decided
    foreach (racing[k]) begin
      target.push_back(next_pass(seen[k], open_at + 600) + base + k - racing.size() / 2);
      order.push_back(k);
    end
    order.sort() with (target[item]);
    foreach (order[n]) begin
      int k = order[n];
      case_packet follower = same_source ? new_packet(sources[k], 1, 1, 36)
                                         : new_packet(sources[k] + 64, 0, 1, 36);
      send_cell(0, racing[k], 1, target[k] - 3);
      send_cell(0, follower, 0);
      send_cell(0, racing[k], 2, target[k] + 13);
    end
    if (same_source) begin
      $display("[%0d] sweep_commit_lock: cell 1 of %0d packets from cycle %0d, followers of the same sources", cycle,
               racing.size(), target[order[0]]);
    end else begin
      $display("[%0d] sweep_commit_lock: cell 1 of %0d packets from cycle %0d, followers of other sources", cycle,
               racing.size(), target[order[0]]);
    end
  endtask

  // Orphan cells of a slice so far
  task automatic read_orphans(int slice, output int count);
    logic [31:0] result;
    config_access(config_lane(slice), CFG_OP_READ, 4'(1 + slice), REG_ORPHAN_CELLS, 0, 0, result);
    count = int'(result);
  endtask

  task automatic case_sweep_commit_lock();
    int sources [$];
    longint seen [$];
    case_packet first_pass [$];
    case_packet second_pass [$];
    int kept = 0;
    int lost = 0;
    int first_orphans;
    int second_orphans;
    for (int k = 0; k < 24; k++) begin
      sources.push_back(140 + k);
    end
    $display("[%0d] sweep_commit_lock: calibrate the sweep", cycle);
    fast_sweep(1);
    calibrate(sources, 1, seen);

    // Race with followers of the same sources, then of other sources
    lock_pass(sources, seen, -17, 1, first_pass);
    foreach (first_pass[k]) begin
      wait_emitted(first_pass[k], 2 * PASS_CYCLES);
    end
    wait_quiet();
    read_orphans(0, first_orphans);
    lock_pass(sources, seen, -17, 0, second_pass);
    foreach (second_pass[k]) begin
      wait_emitted(second_pass[k], 2 * PASS_CYCLES);
    end
    wait_quiet();
    read_orphans(0, second_orphans);
    second_orphans -= first_orphans;

    // Compare the passes offset by offset
    foreach (first_pass[k]) begin
      $display("  offset %0d: %s, then %s", k - first_pass.size() / 2, outcome_name(first_pass[k].outcome),
               outcome_name(second_pass[k].outcome));
      if (first_pass[k].outcome != second_pass[k].outcome) begin
        fail($sformatf("offset %0d: the close went differently with the follower of the same source",
                       k - first_pass.size() / 2));
      end
      lost += (first_pass[k].outcome == OUT_TIMED_OUT) + (second_pass[k].outcome == OUT_TIMED_OUT);
      kept += (first_pass[k].outcome == OUT_COMPLETE) + (second_pass[k].outcome == OUT_COMPLETE);
      expect_counter(sources[k], 0, 1, 1 + (first_pass[k].outcome == OUT_TIMED_OUT)
                                         + (second_pass[k].outcome == OUT_TIMED_OUT));
    end
    $display("[%0d] sweep_commit_lock: %0d closes abandoned, %0d packets timed out, %0d and %0d orphan cells", cycle,
             kept, lost, first_orphans, second_orphans);
    if (kept == 0 || lost == 0) begin
      fail("the offsets did not reach the sweep's decision cycle");
    end

    // A timed-out packet leaves its last cell as an orphan, and cell 1 too
    // when the close came first
    if (first_orphans != second_orphans) begin
      fail($sformatf("%0d orphan cells with followers of the same sources, %0d with other sources", first_orphans,
                     second_orphans));
    end
    if (first_orphans + second_orphans < lost || first_orphans + second_orphans > 2 * lost) begin
      fail($sformatf("%0d orphan cells for %0d timed-out packets", first_orphans + second_orphans, lost));
    end
    expect_idle(first_orphans + second_orphans, 0);
  endtask

  // Trims sent per source and slice since the last reset, every one at the header
  int trims_sent [256][LANES];

  task automatic header_trims(bit enable);
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CONTEXT_WATERMARK, enable ? 256 : 8);
    end
  endtask

  function automatic void clear_trims();
    for (int source = 0; source < 256; source++) begin
      for (int slice = 0; slice < LANES; slice++) begin
        trims_sent[source][slice] = 0;
      end
    end
  endfunction

  // Send the header of a two-cell packet, which the slice trims at once. The
  // class follows the lane, so that no pair runs on two lanes.
  function automatic void send_trim(int lane, int source, longint not_before);
    case_packet p = new_packet(source, lane, 2, 0, -1, OUT_TRIMMED);
    send_cell(lane, p, 0, not_before);
    trims_sent[source][lane]++;
  endfunction

  // Read the trim counter of every source and slice with the lanes idle
  task automatic expect_trims(string label);
    int wrong = 0;
    for (int source = 0; source < 255; source++) begin
      for (int slice = 0; slice < LANES; slice++) begin
        logic [31:0] result;
        config_access(1, CFG_OP_READ, CFG_TARGET_COUNTERS, source, 2 * slice, 0, result);
        if (result !== 32'(trims_sent[source][slice])) begin
          fail($sformatf("%s: trims of source %0d slice %0d read %0d, expected %0d", label, source, slice, result,
                         trims_sent[source][slice]));
          wrong++;
        end
      end
    end
    $display("[%0d] %s: %0d of %0d trim counters read as sent", cycle, label, 255 * LANES - wrong, 255 * LANES);
  endtask

  // pending_race: each round sends one trim of the same source on all four
  // lanes in consecutive cycles. The first trim sets its pending bit, the
  // update of the row is issued two or three cycles later, and another
  // trim can be held in that cycle with its own bit still clear. Four
  // rounds per source rotate the lane order.
  task automatic case_pending_race();
    localparam int ROUND_CYCLES = 8;
    longint start;
    int round = 0;

    $display("[%0d] pending_race: four rounds of trims on every source", cycle);
    clear_trims();
    header_trims(1);
    wait_quiet();
    start = cycle + 32;
    for (int source = 254; source >= 0; source--) begin
      for (int rotation = 0; rotation < LANES; rotation++) begin
        for (int step = 0; step < LANES; step++) begin
          send_trim((rotation + step) % LANES, source, start + ROUND_CYCLES * round + step);
        end
        round++;
      end
    end

    // Slices 0 and 2 hand their descriptors to the top only in the odd
    // cycles, in which no update is issued. Hold egress back in three of
    // every four 64-cycle windows, and for one cycle in seven in the fourth,
    // so that descriptors wait for room in the top's queue and enter it in
    // cycles of either parity.
    while (lanes_busy()) begin
      ready_next = (cycle / 64) % 4 == 3 && cycle % 7 != 0;
      @(posedge clk);
    end
    ready_next = 1'b1;
    wait_quiet(20000);
    header_trims(0);
    expect_trims("pending_race");
  endtask

  // Each lane sends a trim every four cycles, one cycle after the lane
  // before it, so that four lanes bring one trim per cycle, each of another
  // source than the three before it. Sources run down from 254 and wrap, so
  // that 1,020 trims on four lanes reach every source and slice once. Three
  // lanes would meet the same sources on every pass of 255, so each pass
  // then starts one source lower.
  function automatic void send_flood(longint start, int count, int shift = 0, int lanes[$] = '{0, 1, 2, 3});
    for (int k = 0; k < count; k++) begin
      int lane = lanes[k % lanes.size()];
      int step = (255 % lanes.size() == 0) ? k / 255 : 0;
      send_trim(lane, 254 - (k + shift + step) % 255, start + 4 * (k / lanes.size()) + lane);
    end
  endfunction

  // pending_flood: one trim per cycle, twice the rate at which rows are
  // updated, so that pending rows pile up. The update takes the lowest row,
  // and sources arrive from the highest down, so the older rows wait while
  // the rows below them are updated. A second flood on lanes 0, 2 and 3
  // trims each counter once more, after every bit has been taken, so none
  // of its trims may take a FIFO entry. Lane 1 reads the FIFO level meanwhile.
  task automatic case_pending_flood();
    int second [$] = '{0, 2, 3};
    int reads = 0;
    longint finish;
    logic [31:0] status;

    $display("[%0d] pending_flood: one trim per cycle on every source and slice", cycle);
    clear_trims();
    header_trims(1);
    wait_quiet();
    send_flood(cycle + 32, 255 * LANES);
    wait_quiet(8000);

    // Let the updates take every pending row, one every two cycles
    cycles(2 * 256);
    $display("[%0d] pending_flood: second flood, FIFO level read on lane 1", cycle);
    send_flood(cycle + 32, 255 * second.size(), 0, second);
    finish = cycle + 32 + 4 * 255;
    while (cycle < finish) begin
      config_access(1, CFG_OP_READ, CFG_TARGET_TOP, TOP_REG_STATUS, 0, 0, status);
      reads++;
      if (status[20:16] !== 5'd0) begin
        fail($sformatf("event FIFO holds %0d entries during a flood of trims of different counters", status[20:16]));
      end
    end
    $display("[%0d] pending_flood: FIFO level read %0d times during the second flood", cycle, reads);
    wait_quiet(8000);
    header_trims(0);
    expect_trims("pending_flood");
  endtask

  // pending_reset: the block is reset right after a flood of trims, while
  // about half of the counters still hold pending bits, and every counter
  // must then read 0. A flood leaves every other row of the lower half
  // updated at the reset, so a second flood, one source apart, leaves the
  // others pending.
  task automatic case_pending_reset();
    for (int shift = 0; shift < 2; shift++) begin
      $display("[%0d] pending_reset: reset after a flood of trims, shifted by %0d", cycle, shift);
      header_trims(1);
      wait_quiet();
      send_flood(cycle + 32, 255 * LANES, shift);
      while (lanes_busy()) begin
        @(posedge clk);
      end
      reset_block();
      clear_trims();
      expect_trims($sformatf("pending_reset, shift %0d", shift));
    end
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_data[lane] = '0;
      credits[lane] = 0;
      word_index[lane] = 0;
      idle_left[lane] = 0;
      slice_credits[lane] = 0;
      lane_state[lane] = LANE_IDLE;
      lane_word[lane] = 0;
      predicted_malformed[lane] = 0;
      predicted_orphans[lane] = 0;
      words_sent[lane] = 0;
      lane_serial[lane] = 0;
    end
    for (int pair = 0; pair < 2048; pair++) begin
      pair_serial[pair] = 0;
      pair_emitted[pair] = 0;
    end
    held = 0;
    leaving_word = 0;
    config_pending = 0;
    config_answered = 0;
    egress_ready = 1'b1;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "head_reuse";
    end
    $display("[0] case %s, period %0.6f ns", case_name, period_ns);
    cycles(4);
    reset_block();
    case (case_name)
      "head_reuse": begin
        max_cycles = 30000;
        case_head_reuse();
      end
      "held_last_word": begin
        case_held_last_word();
        case_held_other_words();
        wait_quiet();
        expect_idle(2, 0);
      end
      "trim_burst": case_trim_burst();
      "idle_timeout": begin
        max_cycles = 30000;
        case_idle_timeout();
      end
      "short_packets": begin
        max_cycles = 40000;
        case_short_packets();
      end
      "slice_phase": case_slice_phase();
      "block_reset": case_block_reset();
      "sweep_write_buffer": begin
        max_cycles = 40000;
        case_sweep_write_buffer();
      end
      "sweep_race_trim": begin
        max_cycles = 40000;
        case_sweep_race_trim();
      end
      "stale_map": case_stale_map();
      "sweep_commit_lock": begin
        max_cycles = 50000;
        case_sweep_commit_lock();
      end
      "pending_race": begin
        max_cycles = 80000;
        case_pending_race();
      end
      "pending_flood": begin
        max_cycles = 80000;
        case_pending_flood();
      end
      "pending_reset": begin
        max_cycles = 80000;
        case_pending_reset();
      end
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    $display("[%0d] case %s done", cycle, case_name);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
