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
  localparam int BLOCK_FIRST_CREDIT = 5;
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
  logic lane_reset [LANES];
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
    .lane0_reset  (lane_reset[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_first  (lane_first[1]),
    .lane1_data   (lane_data[1]),
    .lane1_credit (lane_credit[1]),
    .lane1_reset  (lane_reset[1]),
    .lane2_valid  (lane_valid[2]),
    .lane2_first  (lane_first[2]),
    .lane2_data   (lane_data[2]),
    .lane2_credit (lane_credit[2]),
    .lane2_reset  (lane_reset[2]),
    .lane3_valid  (lane_valid[3]),
    .lane3_first  (lane_first[3]),
    .lane3_data   (lane_data[3]),
    .lane3_credit (lane_credit[3]),
    .lane3_reset  (lane_reset[3]),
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
  longint egress_words = 0;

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

  // Packets of each lane, and those lost in a reset
  case_packet lane_packets [LANES][$];
  longint lost_at [int];

  // The link layer's view of laneN_reset
  bit watch_lane_reset = 0;
  longint reset_rise [LANES];
  longint reset_fall [LANES];
  longint first_credit [LANES];
  longint first_header [LANES];
  bit missed_high [LANES];
  bit missed_low [LANES];
  bit missed_credit [LANES];
  bit reset_seen [LANES];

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
      for (int lane = 0; lane < LANES; lane++) begin
        missed_high[lane] = 0;
        missed_low[lane] = 0;
        missed_credit[lane] = 0;
      end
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
      if (watch_lane_reset) begin
        check_lane_reset(lane);
      end
      follow_lane_reset(lane);
      drive_lane(lane);
      predict_lane(lane);
      words_sent[lane] += (lane_valid[lane] === 1'b1);
      if (watch_lane_reset && reset_low >= 0 && reset_high > reset_low) begin
        if (lane_valid[lane] === 1'b1 && lane_first[lane] === 1'b1 && first_header[lane] <= reset_high) begin
          first_header[lane] = cycle;
        end
        if (lane_credit[lane] === 1'b1 && cycle >= reset_high + BLOCK_RESET_LATENCY
            && first_credit[lane] <= reset_high) begin
          first_credit[lane] = cycle;
        end
      end
      if (!frozen && lane_credit[lane] === 1'b1 && lane_reset[lane] !== 1'b1) begin
        credits[lane]++;
        if (credits[lane] > CREDIT_MAX) begin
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

  // Drop every credit and the partial cell while laneN_reset is high
  function automatic void follow_lane_reset(int lane);
    if (lane_reset[lane] !== 1'b1) begin
      reset_seen[lane] = 0;
      return;
    end
    if (watch_lane_reset && !reset_seen[lane]) begin
      settle_broken_packet(lane);
    end
    reset_seen[lane] = 1;
    credits[lane] = 0;
    if (current[lane] != null) begin
      $display("[%0d] lane %0d: laneN_reset drops cell %0d of packet %0d after %0d words", cycle, lane,
               current[lane].index, current[lane].packet_id, word_index[lane]);
      current[lane] = null;
      word_index[lane] = 0;
      idle_left[lane] = 0;
    end
  endfunction

  // Settle the packet that the reset cut. Lanes 0 and 2 send it again from its
  // first cell, lane 1 drops its other cells, and lane 3 sends them, which the
  // slice must count as orphans.
  function automatic void settle_broken_packet(int lane);
    int id = -1;
    case_packet p;
    case_packet copy;
    if (current[lane] != null) begin
      id = current[lane].packet_id;
    end else if (lane_queue[lane].size() > 0 && lane_queue[lane][0].index > 0) begin
      id = lane_queue[lane][0].packet_id;
    end
    if (id < 0 || !packets.exists(id) || lane == 3) begin
      return;
    end
    p = packets[id];
    while (lane_queue[lane].size() > 0 && lane_queue[lane][0].packet_id == id) begin
      void'(lane_queue[lane].pop_front());
    end
    if (lane == 1) begin
      $display("[%0d] lane %0d: the link layer drops the rest of %s", cycle, lane, p.name());
      return;
    end
    copy = new_packet(p.source, p.class_id, p.count, p.last_bytes, p.length, p.allowed);
    for (int index = copy.count - 1; index >= 0; index--) begin
      lane_queue[lane].push_front(copy.cells[index]);
    end
    lane_packets[lane].push_back(copy);
    $display("[%0d] lane %0d: the link layer sends %s again as packet %0d", cycle, lane, p.name(), copy.id);
  endfunction

  // Hold laneN_reset to its cycles around the last reset: high from e + 3 to
  // f + 4 and low in every other cycle. laneN_credit must be low from e + 5
  // to f + 4.
  function automatic void check_lane_reset(int lane);
    longint e = reset_low;
    longint f = reset_high;
    bit must_high;
    bit must_low;
    if (f < 0) begin
      return;
    end
    if (e > f) begin
      must_high = (cycle >= e + BLOCK_RESET_LATENCY - 1);
    end else begin
      must_high = (cycle < f + BLOCK_FIRST_CREDIT) && (e < 0 || cycle >= e + BLOCK_RESET_LATENCY - 1);
    end
    must_low = !must_high;
    if (e >= 0 && lane_reset[lane] === 1'b1 && reset_rise[lane] < e) begin
      reset_rise[lane] = cycle;
    end
    if (e >= 0 && f > e && lane_reset[lane] === 1'b0 && reset_rise[lane] >= e && reset_fall[lane] <= f) begin
      reset_fall[lane] = cycle;
    end
    if (e >= 0 && cycle > e + BLOCK_RESET_LATENCY && (e > f || cycle < f + BLOCK_FIRST_CREDIT)
        && lane_credit[lane] !== 1'b0 && !missed_credit[lane]) begin
      missed_credit[lane] = 1;
      fail($sformatf("lane %0d: lane%0d_credit is %b in cycle %0d, must be low from e + %0d (cycle %0d) to f + %0d", lane,
                     lane, lane_credit[lane], cycle, BLOCK_RESET_LATENCY + 1, e + BLOCK_RESET_LATENCY + 1,
                     BLOCK_FIRST_CREDIT - 1));
    end
    if (must_high && lane_reset[lane] !== 1'b1 && !missed_high[lane]) begin
      missed_high[lane] = 1;
      fail($sformatf("lane %0d: lane%0d_reset is %b in cycle %0d, must be high from e + %0d (cycle %0d) to f + %0d",
                     lane, lane, lane_reset[lane], cycle, BLOCK_RESET_LATENCY - 1, e + BLOCK_RESET_LATENCY - 1,
                     BLOCK_FIRST_CREDIT - 1));
    end
    if (must_low && lane_reset[lane] !== 1'b0 && !missed_low[lane]) begin
      missed_low[lane] = 1;
      fail($sformatf("lane %0d: lane%0d_reset is %b in cycle %0d, must be low outside e + %0d to f + %0d", lane, lane,
                     lane_reset[lane], cycle, BLOCK_RESET_LATENCY - 1, BLOCK_FIRST_CREDIT - 1));
    end
  endfunction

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
      egress_words++;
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
      if (credits[lane] != CREDIT_MAX) begin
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

  task automatic expect_orphans(int slice, int least, int most);
    logic [31:0] result;
    config_access(config_lane(slice), CFG_OP_READ, 4'(1 + slice), REG_ORPHAN_CELLS, 0, 0, result);
    $display("[%0d] slice %0d orphan_cells %0d, expected %0d to %0d", cycle, slice, result, least, most);
    if (result < least || result > most) begin
      fail($sformatf("slice %0d orphan_cells is %0d, expected %0d to %0d", slice, result, least, most));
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

  // Trim levels of a slice at its reset values
  localparam int BUFFER_CELLS = 256;
  localparam int CONTEXTS = 255;
  localparam int CELL_WATERMARK = 16;
  localparam int CONTEXT_WATERMARK = 8;
  localparam int DESC_DEPTH = 32;
  localparam int TRIM_LEVEL = (DESC_DEPTH - CREDIT_MAX) / 2;

  // A slice queue that holds at most this many descriptors has TRIM_LEVEL
  // free entries beyond any R, so no packet decided then is trimmed there
  localparam int UNTRIMMED_QUEUE = DESC_DEPTH - TRIM_LEVEL - CREDIT_MAX;

  // Descriptors of one priority that the top holds at most: its queue, the
  // staging of each slice, the active and waiting packets, and one per cell
  // of the egress buffer, skid and output registers
  localparam int TOP_HELD = 64 + LANES * 2 + 2 + 10;

  // Whole packets of one priority that may be decided while egress takes
  // nothing. Each whole packet saw at most DESC_DEPTH - TRIM_LEVEL entries
  // ahead in its slice queue, one more may be pushed by the cell before, and
  // one more may wait in the slice's staging register.
  localparam int STALL_WHOLE = LANES * (DESC_DEPTH - TRIM_LEVEL + 3) + TOP_HELD;

  // Orphans that the trims leave, between the last and the first cell that
  // can have been decided below a trim level
  int trim_orphans_least [LANES];
  int trim_orphans_most [LANES];

  // Keep a lane's queue filled. A packet of two cells or more may leave
  // trimmed, and trim_rule judges each one that does. The sizes are offset by
  // lane, so that a reset finds the lanes in different cells.
  function automatic void feed(int lane, int cells_min, int cells_max, bit mixed);
    case_packet p;
    while (lane_queue[lane].size() < 6) begin
      int serial = lane_serial[lane];
      int count = cells_min + (serial + lane) % (cells_max - cells_min + 1);
      int class_id = (mixed && serial % 3 == 0) ? 4 : 0;
      p = new_packet(60 * lane + serial % 40, class_id, count, 1 + (serial * 7) % 63, -1,
                     (count > 1) ? (OUT_COMPLETE | OUT_TRIMMED) : OUT_COMPLETE);
      send_packet(lane, p);
      lane_packets[lane].push_back(p);
      lane_serial[lane]++;
    end
  endfunction

  function automatic bit is_high(case_packet p);
    return p.class_id >= 4;
  endfunction

  // Cycle from which a packet is surely out of its slice queue
  function automatic longint gone(case_packet p);
    if (lost_at.exists(p.id)) begin
      return lost_at[p.id];
    end
    return (p.finished_at >= 0) ? p.finished_at : 64'h7FFF_FFFF_FFFF;
  endfunction

  // Descriptors that may be in a slice queue in cycle t: the packets of the
  // lane and priority that can have closed by t and had not left by then
  function automatic int queued_bound(int lane, bit high, longint t, case_packet self);
    int count = 0;
    foreach (lane_packets[lane][k]) begin
      case_packet p = lane_packets[lane][k];
      longint decided = p.cells[0].sent[3] + 4;
      if (p != self && is_high(p) == high && p.cells[0].sent[3] >= 0 && decided <= t && gone(p) >= t) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cells that may be stored in a slice in cycle t, with two more for an
  // orphan and the write buffer
  function automatic int stored_bound(int lane, longint t);
    int count = 2;
    foreach (lane_packets[lane][k]) begin
      case_packet p = lane_packets[lane][k];
      if (gone(p) >= t) begin
        foreach (p.cells[n]) begin
          count += (p.cells[n].sent[0] >= 0 && p.cells[n].sent[0] <= t);
        end
      end
    end
    return count;
  endfunction

  // Contexts that may be taken in cycle t: packets begun and not yet closed
  function automatic int open_bound(int lane, longint t);
    int count = 0;
    foreach (lane_packets[lane][k]) begin
      case_packet p = lane_packets[lane][k];
      longint closed = p.cells[p.count - 1].sent[3] + 4;
      if (p.count > 1 && p.cells[0].sent[0] >= 0 && p.cells[0].sent[0] <= t
          && (p.cells[p.count - 1].sent[3] < 0 || closed >= t) && gone(p) >= t) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every trimmed packet must have had a cell decided below a trim level. The
  // levels are compared in cycle h + 2, three cycles after word 3 at the port.
  function automatic void trim_rule(output int trims, output int least_queued);
    trims = 0;
    least_queued = DESC_DEPTH;
    for (int lane = 0; lane < LANES; lane++) begin
      trim_orphans_least[lane] = 0;
      trim_orphans_most[lane] = 0;
      foreach (lane_packets[lane][k]) begin
        case_packet p = lane_packets[lane][k];
        bit possible = 0;
        int first_possible = -1;
        int last_possible = -1;
        int most_queued = 0;
        if (p.outcome != OUT_TRIMMED) begin
          continue;
        end
        trims++;
        foreach (p.cells[n]) begin
          longint t = p.cells[n].sent[3] + 3;
          int queued;
          if (p.cells[n].sent[3] < 0) begin
            continue;
          end
          queued = queued_bound(lane, is_high(p), t, p);
          most_queued = (queued > most_queued) ? queued : most_queued;
          if (queued > UNTRIMMED_QUEUE || BUFFER_CELLS - stored_bound(lane, t) < CELL_WATERMARK
              || CONTEXTS - open_bound(lane, t) < CONTEXT_WATERMARK) begin
            possible = 1;
            first_possible = (first_possible < 0) ? n : first_possible;
            last_possible = n;
          end
        end
        least_queued = (most_queued < least_queued) ? most_queued : least_queued;
        if (possible) begin
          trim_orphans_least[lane] += p.count - 1 - last_possible;
          trim_orphans_most[lane] += p.count - 1 - first_possible;
        end else begin
          fail($sformatf("%s left trimmed, but at most %0d descriptors were queued ahead of any of its cells",
                         p.name(), most_queued));
        end
      end
    end
  endfunction

  // Whole packets decided while egress took nothing, against STALL_WHOLE
  function automatic void stall_rule(longint stall_from, longint stall_end);
    int decided [2];
    int whole [2];
    int trimmed [2];
    for (int high = 0; high < 2; high++) begin
      decided[high] = 0;
      whole[high] = 0;
      trimmed[high] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        case_packet p = lane_packets[lane][k];
        int high = is_high(p);
        if (p.count < 2 || p.cells[0].sent[0] < stall_from || p.cells[p.count - 1].sent[3] < 0
            || p.cells[p.count - 1].sent[3] + 8 >= stall_end) begin
          continue;
        end
        decided[high]++;
        whole[high] += (p.outcome == OUT_COMPLETE);
        trimmed[high] += (p.outcome == OUT_TRIMMED);
      end
    end
    for (int high = 0; high < 2; high++) begin
      string name;
      if (high) begin
        name = "high";
      end else begin
        name = "low";
      end
      $display("[%0d] block_reset: %s priority, %0d packets of two cells or more decided while egress_ready was low, %0d whole, %0d trimmed, bound on whole %0d",
               cycle, name, decided[high], whole[high], trimmed[high], STALL_WHOLE);
      if (whole[high] > STALL_WHOLE) begin
        fail($sformatf("%0d %s packets left whole from the stall, more than the queues hold below the trim level (%0d)",
                       whole[high], name, STALL_WHOLE));
      end
    end
    if (decided[0] <= STALL_WHOLE) begin
      fail($sformatf("only %0d low packets were decided while egress_ready was low, so the stall never reached the trim level",
                     decided[0]));
    end
  endfunction

  // short_packets: two-cell packets of one priority on every lane at full
  // rate with egress_ready high. Ingress must hold one word per cycle on the
  // lowest lane once the queues have filled. Egress cannot carry every packet
  // whole, so packets leave trimmed, but no more than egress needs. At e cells
  // per cycle of egress a share of 2 (1 - e) must be trimmed, and the case
  // allows 0.10 above that on every lane and over all lanes. Egress must
  // reach 0.75 cells per cycle meanwhile.
  task automatic case_short_packets();
    localparam longint WARM_UP = 4000;
    localparam longint WINDOW = 6000;
    localparam int QUEUED_DELAY = 24;
    localparam real TRIM_MARGIN = 0.10;
    longint start = cycle;
    longint words_at [LANES];
    longint taken_before;
    longint measured = 0;
    longint measured_words = 0;
    int oldest [LANES];
    int total [LANES + 1];
    int trimmed [LANES + 1];
    real rate;
    real lowest = 2.0;
    real egress_rate;
    real bound;
    real share;
    int serial [LANES];
    int trims;
    int least_queued;
    int expected_trims [int];
    case_packet p;

    $display("[%0d] short_packets: four lanes of two-cell packets, class 0", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      serial[lane] = 0;
      oldest[lane] = 0;
    end
    while (cycle < start + WARM_UP + WINDOW) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 8) begin
          p = new_packet(60 * lane + serial[lane] % 50, 0, 2, 1 + (serial[lane] * 5) % 63, -1, OUT_COMPLETE | OUT_TRIMMED);
          send_packet(lane, p);
          lane_packets[lane].push_back(p);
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
      taken_before = egress_words;
      @(posedge clk);

      // Count egress words in cycles with egress_ready high and a packet queued
      if (cycle >= start + WARM_UP && egress_ready === 1'b1 && packet_queued(oldest, QUEUED_DELAY)) begin
        measured++;
        measured_words += egress_words - taken_before;
      end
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
    egress_rate = (measured > 0) ? real'(measured_words) / real'(measured) : 0.0;
    $display("[%0d] short_packets: egress took %0d words in %0d cycles with a packet queued, %0.4f cells per cycle",
             cycle, measured_words, measured, egress_rate);
    if (measured == 0) begin
      fail("no cycle with a packet queued in the window");
    end

    // Egress must sustain three cells every four cycles while packets are
    // queued. Without it the trim bound below would follow a starved egress.
    if (egress_rate < 0.75) begin
      fail($sformatf("egress %0.4f cells per cycle with packets queued, below 0.75", egress_rate));
    end
    wait_quiet(20000);

    // Trimmed share of the packets begun in the window
    for (int lane = 0; lane <= LANES; lane++) begin
      total[lane] = 0;
      trimmed[lane] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        longint sent = lane_packets[lane][k].cells[0].sent[0];
        if (sent >= start + WARM_UP && sent < start + WARM_UP + WINDOW) begin
          total[lane]++;
          trimmed[lane] += (lane_packets[lane][k].outcome == OUT_TRIMMED);
        end
      end
      total[LANES] += total[lane];
      trimmed[LANES] += trimmed[lane];
    end
    bound = 2.0 * (1.0 - egress_rate) + TRIM_MARGIN;
    for (int lane = 0; lane <= LANES; lane++) begin
      share = (total[lane] > 0) ? real'(trimmed[lane]) / real'(total[lane]) : 1.0;
      $display("[%0d] short_packets: %s: %0d of %0d packets trimmed, share %0.4f, bound %0.4f", cycle,
               (lane < LANES) ? $sformatf("slice %0d", lane) : "all slices", trimmed[lane], total[lane], share, bound);
      if (total[lane] == 0 || share > bound) begin
        fail($sformatf("%s trimmed a share of %0.4f of its packets, above 2 (1 - %0.4f) + %0.2f = %0.4f",
                       (lane < LANES) ? $sformatf("slice %0d", lane) : "the block", share, egress_rate, TRIM_MARGIN,
                       bound));
      end
    end

    // Each trim against the trim levels, and the counts of every slice
    trim_rule(trims, least_queued);
    $display("[%0d] short_packets: %0d packets trimmed in the run, each with at least %0d descriptors possibly queued ahead",
             cycle, trims, least_queued);
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_MALFORMED_CELLS, 0, "malformed_cells");
      expect_orphans(slice, trim_orphans_least[slice], trim_orphans_most[slice]);
      expect_slice(slice, REG_DISCARDED_PACKETS, 0, "discarded_packets");
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        int key = 4 * lane_packets[lane][k].source + lane;
        if (!expected_trims.exists(key)) begin
          expected_trims[key] = 0;
        end
        expected_trims[key] += (lane_packets[lane][k].outcome == OUT_TRIMMED);
      end
    end
    $display("[%0d] short_packets: read the trim counters of %0d sources and lanes", cycle, expected_trims.size());
    foreach (expected_trims[key]) begin
      expect_counter(key / 4, key % 4, 0, expected_trims[key]);
    end
  endtask

  // A packet is queued once its last cell has been in the block long enough
  // to close. Each lane's packets leave in the order they were sent.
  function automatic bit packet_queued(ref int oldest [LANES], input int delay);
    bit queued = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      case_packet p;
      while (oldest[lane] < lane_packets[lane].size() && lane_packets[lane][oldest[lane]].finished_at >= 0) begin
        oldest[lane]++;
      end
      if (oldest[lane] == lane_packets[lane].size()) begin
        continue;
      end
      p = lane_packets[lane][oldest[lane]];
      queued |= (p.cells[p.count - 1].sent[3] >= 0 && p.cells[p.count - 1].sent[3] + delay <= cycle);
    end
    return queued;
  endfunction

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

  // block_reset: the block alone is reset in mid-traffic. The link layers
  // keep their queues, drop their credits and partial cells on laneN_reset,
  // and send their first header in the cycle after the first new credit.
  // egress_ready stays low from the reset until the queues have filled.
  task automatic case_block_reset();
    localparam longint STALL_CYCLES = 1500;
    longint f;
    longint restart;
    longint stall_from;
    longint stall_end;
    int lost = 0;
    int lost_ids [$];
    int trims;
    int least_queued;
    int expected_trims [int];
    watch_lane_reset = 1;

    $display("[%0d] block_reset: traffic on every lane", cycle);
    repeat (400) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed(lane, 1, 4, 1);
      end
      @(posedge clk);
    end

    // Reset with the link layers sending, then hold egress from inside the reset
    rst_next = 1'b0;
    cycles(8);
    $display("[%0d] block_reset: rst_n low from cycle %0d", cycle, reset_low);
    leaving = null;
    held = 0;
    ready_next = 1'b0;
    cycles(RESET_CYCLES - 8);
    @(posedge clk);
    rst_next = 1'b1;
    f = cycle + 1;
    restart = f + BLOCK_RESET_LATENCY;
    stall_from = f;
    wait_until(restart);

    // Packets begun before the slices left reset and not delivered whole are lost
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        case_packet p = lane_packets[lane][k];
        if (p.finished_at < 0 && p.cells[0].sent[0] >= 0 && p.cells[0].sent[0] < restart) begin
          lost_at[p.id] = reset_low + BLOCK_RESET_LATENCY;
          lost_ids.push_back(p.id);
        end
      end
    end
    foreach (lost_ids[k]) begin
      packets.delete(lost_ids[k]);
    end
    lost = lost_ids.size();
    $display("[%0d] block_reset: rst_n high from cycle %0d, %0d packets lost in the reset", cycle, f, lost);

    // Feed two- and three-cell packets of class 0 while egress_ready is low
    while (cycle < f + STALL_CYCLES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed(lane, 2, 3, 0);
      end
      @(posedge clk);
    end
    ready_next = 1'b1;
    stall_end = cycle + 1;
    $display("[%0d] block_reset: egress_ready high from cycle %0d", cycle, stall_end);

    // laneN_reset, the first credit and the first header of each lane
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] block_reset: lane %0d reset from cycle %0d (e + %0d) to %0d (f + %0d), first credit f + %0d, first header f + %0d",
               cycle, lane, reset_rise[lane], reset_rise[lane] - reset_low, reset_fall[lane] - 1,
               reset_fall[lane] - 1 - f, first_credit[lane] - f, first_header[lane] - f);
      if (reset_rise[lane] != reset_low + BLOCK_RESET_LATENCY - 1) begin
        fail($sformatf("lane%0d_reset rose in cycle %0d, expected %0d (e + %0d), the first ignored cycle", lane,
                       reset_rise[lane], reset_low + BLOCK_RESET_LATENCY - 1, BLOCK_RESET_LATENCY - 1));
      end
      if (reset_fall[lane] != f + BLOCK_FIRST_CREDIT) begin
        fail($sformatf("lane%0d_reset fell in cycle %0d, expected %0d (f + %0d)", lane, reset_fall[lane],
                       f + BLOCK_FIRST_CREDIT, BLOCK_FIRST_CREDIT));
      end
      if (first_credit[lane] != f + BLOCK_FIRST_CREDIT) begin
        fail($sformatf("lane %0d first credit in cycle %0d, expected %0d (f + %0d)", lane, first_credit[lane],
                       f + BLOCK_FIRST_CREDIT, BLOCK_FIRST_CREDIT));
      end
      if (first_header[lane] != f + BLOCK_FIRST_CREDIT + 1) begin
        fail($sformatf("lane %0d sent its first header in cycle %0d, expected %0d", lane, first_header[lane],
                       f + BLOCK_FIRST_CREDIT + 1));
      end
    end

    // Go on at full rate with both priorities, then drain
    repeat (800) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed(lane, 1, 4, 1);
      end
      @(posedge clk);
    end
    wait_quiet(8000);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] block_reset: lane %0d holds %0d credits, slice %0d gave %0d", cycle, lane, credits[lane], lane,
               slice_credits[lane]);
    end

    // Trims against the trim levels, and the packets held through the stall
    trim_rule(trims, least_queued);
    $display("[%0d] block_reset: %0d packets trimmed, each with at least %0d descriptors possibly queued ahead (%0d allow a trim)",
             cycle, trims, least_queued, UNTRIMMED_QUEUE + 1);
    stall_rule(stall_from, stall_end);

    // Counts of every slice against the prediction from the words sent. A
    // trim leaves the later cells of its packet as orphans, and the bench
    // knows only which cells can have caused it.
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_MALFORMED_CELLS, predicted_malformed[slice], "malformed_cells");
      expect_orphans(slice, predicted_orphans[slice] + trim_orphans_least[slice],
                     predicted_orphans[slice] + trim_orphans_most[slice]);
      expect_slice(slice, REG_DISCARDED_PACKETS, 0, "discarded_packets");
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
    end

    // Trim counters, cleared by the reset, against the packets that left trimmed since
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        case_packet p = lane_packets[lane][k];
        int key = 4 * p.source + lane;
        if (p.cells[0].sent[0] < restart) begin
          continue;
        end
        if (!expected_trims.exists(key)) begin
          expected_trims[key] = 0;
        end
        expected_trims[key] += (p.outcome == OUT_TRIMMED);
      end
    end
    $display("[%0d] block_reset: read the trim counters of %0d sources and lanes", cycle, expected_trims.size());
    foreach (expected_trims[key]) begin
      expect_counter(key / 4, key % 4, 0, expected_trims[key]);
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
      reset_rise[lane] = -1;
      reset_fall[lane] = -1;
      first_credit[lane] = -1;
      first_header[lane] = -1;
      missed_high[lane] = 0;
      missed_low[lane] = 0;
      missed_credit[lane] = 0;
      reset_seen[lane] = 0;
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
      "block_reset": begin
        max_cycles = 40000;
        case_block_reset();
      end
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
