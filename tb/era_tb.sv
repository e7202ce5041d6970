// Chamomile-ERA top-level testbench

module era_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import era_pkg::*;
  import era_ref_model::*;
  import era_scoreboard::*;
  import era_traffic::*;

  // Reset timing of the block, in cycles after the edge that samples rst_n
  localparam int BLOCK_RESET_LATENCY = 4;
  localparam int BLOCK_FIRST_CREDIT = 5;
  localparam int RESET_CYCLES = 16;

  // One sweep pass at the default strobe interval, and room for strobes that wait on the event
  // FIFO or for the context table
  localparam int SWEEP_PASS_CYCLES = 255 * 32;
  localparam int SWEEP_SLACK_CYCLES = 512;

  // Cells the egress path holds while egress_ready is low: eight buffer entries, the skid register
  // and the output register
  localparam int EGRESS_HELD_CELLS = 10;

  // Clock
  realtime period_ns = 0.941176;
  realtime high_ns;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Ports
  logic rst_n;
  logic lane_valid [LANES];
  logic lane_first [LANES];
  logic [127:0] lane_data [LANES];
  logic lane_credit [LANES];
  logic egress_valid;
  logic egress_first;
  logic egress_last;
  logic [5:0] egress_bytes;
  logic [511:0] egress_data;
  logic egress_ready;
  logic scan_en;
  logic [BLOCK_SCAN_CHAINS-1:0] scan_in;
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
  typedef enum int {
    PHASE_START,
    PHASE_RESET,
    PHASE_RUN
  } phase_t;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_TOGGLE,
    READY_SPARSE
  } ready_mode_t;

  era_reference model;
  era_egress_checker egress_check;
  era_lane_source source [LANES];

  string test_name;
  int seed;
  longint cycle;
  longint max_cycles;
  phase_t phase;
  longint reset_cycle;
  longint release_cycle;
  longint first_credit_cycle [LANES];
  longint first_send_cycle [LANES];
  int credits [LANES];
  era_cell current [LANES];
  era_cell pending [LANES];
  int word_index [LANES];
  bit word_idled [LANES];
  longint credit_wait [LANES];
  bit garbage_on_lanes;
  longint garbage_until;
  era_cell early_item [LANES];
  longint early_cycle [LANES];
  ready_mode_t ready_mode;
  int ready_low_percent;
  int ready_burst;
  era_random ready_random;
  logic previous_valid;
  logic previous_ready;
  logic [519:0] previous_word;

  // Ingress window
  longint window_start;
  longint window_end;
  longint window_words [LANES];
  longint period_words [LANES];
  longint period_egress;
  int report_period;

  // Clock cycles of the run
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Monitor outputs at each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    model.tick();
    if (cycle >= max_cycles) begin
      $display("ERROR: watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (era_log::errors > era_log::shown) begin
      $display("BENCH FAIL: stopped after %0d errors", era_log::errors);
      $finish;
    end

    // Reset: nothing is judged until it has acted
    if (phase == PHASE_RESET && cycle >= reset_cycle + BLOCK_RESET_LATENCY + 1) begin
      bit all_seen;
      all_seen = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_credit[lane] !== 1'b0) begin
          if (rst_n === 1'b1 && release_cycle > reset_cycle && lane_credit[lane] === 1'b1) begin
            if (first_credit_cycle[lane] < 0) begin
              first_credit_cycle[lane] = cycle;
              if (cycle != release_cycle + BLOCK_FIRST_CREDIT) begin
                era_log::error($sformatf("lane %0d first credit %0d cycles after rst_n rose, expected %0d",
                                         lane, cycle - release_cycle, BLOCK_FIRST_CREDIT));
              end
            end
            credits[lane]++;
          end else begin
            era_log::error($sformatf("lane %0d credit %b during reset at cycle %0d", lane, lane_credit[lane], cycle));
          end
        end
        all_seen &= (first_credit_cycle[lane] >= 0);
      end
      if (egress_valid !== 1'b0) begin
        era_log::error($sformatf("egress_valid %b during reset at cycle %0d", egress_valid, cycle));
      end
      if (all_seen) begin
        phase = PHASE_RUN;
      end
    end else if (phase == PHASE_RUN) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_credit[lane] === 1'b1) begin
          credits[lane]++;
          if (credits[lane] > CREDIT_MAX) begin
            era_log::error($sformatf("lane %0d holds %0d credits at cycle %0d", lane, credits[lane], cycle));
          end
        end else if (lane_credit[lane] !== 1'b0) begin
          era_log::error($sformatf("lane %0d credit unknown at cycle %0d", lane, cycle));
        end
      end
      if ($isunknown(egress_valid)) begin
        era_log::error($sformatf("egress_valid unknown at cycle %0d", cycle));
      end
      if (previous_valid === 1'b1 && previous_ready === 1'b0) begin
        if (egress_valid !== 1'b1 || {egress_first, egress_last, egress_bytes, egress_data} !== previous_word) begin
          era_log::error($sformatf("egress word changed before it was taken at cycle %0d (valid %b, header %h, was %h)",
                                   cycle, egress_valid, egress_data[63:0], previous_word[63:0]));
        end
      end
      if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
        egress_check.word(egress_first, egress_last, egress_bytes, egress_data);
      end
      egress_check.sample(egress_ready, egress_valid === 1'b1 && egress_ready === 1'b1);
      previous_valid <= egress_valid;
      previous_ready <= egress_ready;
      previous_word <= {egress_first, egress_last, egress_bytes, egress_data};
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && cycle >= window_start && cycle < window_end) begin
          window_words[lane]++;
        end
        if (lane_valid[lane]) begin
          period_words[lane]++;
        end
      end
      if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
        period_egress++;
      end
      if (report_period > 0 && cycle % report_period == 0) begin
        $display("[%0d] last %0d cycles: lane words %0d %0d %0d %0d, egress words %0d", cycle, report_period,
                 period_words[0], period_words[1], period_words[2], period_words[3], period_egress);
        period_egress = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          period_words[lane] = 0;
        end
      end
    end else begin
      previous_valid <= 1'b0;
    end
  end

  // Drive inputs on the falling edge
  always @(negedge clk) begin
    drive_egress_ready();
    for (int lane = 0; lane < LANES; lane++) begin
      drive_lane(lane);
    end
  end

  function automatic void drive_egress_ready();
    case (ready_mode)
      READY_HIGH: egress_ready = 1'b1;
      READY_LOW: egress_ready = 1'b0;
      READY_TOGGLE: egress_ready = ~egress_ready;
      READY_SPARSE: egress_ready = (ready_random.below(4) == 0);
      default: begin
        if (ready_burst > 0) begin
          ready_burst--;
          egress_ready = 1'b0;
        end else if (ready_random.chance(ready_low_percent)) begin
          ready_burst = ready_random.below(4);
          egress_ready = 1'b0;
        end else begin
          egress_ready = 1'b1;
        end
      end
    endcase
  endfunction

  function automatic void drive_lane(int lane);
    era_cell item;
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = '0;

    // Send words that the slice must ignore while it is in reset
    if (phase != PHASE_RUN && current[lane] == null) begin
      if (early_item[lane] != null && cycle == early_cycle[lane]) begin
        pending[lane] = early_item[lane];
        early_item[lane] = null;
      end else begin
        if (garbage_on_lanes && cycle <= garbage_until) begin
          lane_valid[lane] = 1'b1;
          lane_first[lane] = (cycle % 4 == 0);
          lane_data[lane] = payload_word(32'hBAD0, lane, int'(cycle));
        end
        return;
      end
    end

    // Continue a cell
    if (current[lane] != null) begin
      item = current[lane];
      if (item.idle_after[word_index[lane] - 1] && !word_idled[lane]) begin
        word_idled[lane] = 1;
        return;
      end
      word_idled[lane] = 0;
      lane_valid[lane] = 1'b1;
      lane_data[lane] = item.data[128*word_index[lane] +: 128];
      word_index[lane]++;
      if (word_index[lane] == item.words) begin
        current[lane] = null;
      end
      return;
    end

    // Start a cell when a credit is held
    if (pending[lane] == null && phase == PHASE_RUN) begin
      pending[lane] = source[lane].next_cell();
    end
    if (pending[lane] == null) begin
      return;
    end
    item = pending[lane];
    if (item.gap > 0) begin
      item.gap--;
      return;
    end
    if (item.needs_credit() && credits[lane] == 0) begin
      credit_wait[lane]++;
      return;
    end
    if ((item.kind == CELL_NO_CREDIT || item.uncredited) && credits[lane] != 0) begin
      era_log::error($sformatf("bench: lane %0d holds %0d credits for a cell meant to have none", lane, credits[lane]));
    end
    if (item.needs_credit()) begin
      credits[lane]--;
    end
    credit_wait[lane] = 0;
    case (item.kind)
      CELL_NORMAL: begin
        if (item.packet.is_config && item.index == 0) begin
          model.note_request(item.packet);
        end
        model.cell_sent(lane, item.packet, item.index);
      end
      CELL_ORPHAN: model.orphan_cell(lane, item.pair);
      CELL_STRAY: model.malformed(lane, 1);
      CELL_SPLIT: model.malformed(lane, MALFORMED_PER_SPLIT);
      CELL_VICTIM: model.drop_packet(item.packet);
      CELL_NO_CREDIT: begin
        model.malformed(lane, 1);
        model.drop_packet(item.packet);
      end
      default: ;
    endcase
    pending[lane] = null;
    if (first_send_cycle[lane] < 0) begin
      first_send_cycle[lane] = cycle;
    end
    lane_valid[lane] = 1'b1;
    lane_first[lane] = (item.kind != CELL_STRAY);
    lane_data[lane] = item.data[127:0];
    word_index[lane] = 1;
    word_idled[lane] = 0;
    if (item.words > 1) begin
      current[lane] = item;
    end
  endfunction

  // Reset the block, and the bench's view of it
  task automatic apply_reset(int hold_cycles, bit garbage);
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    garbage_on_lanes = garbage;
    garbage_until = cycle + 1000000;
    phase = PHASE_RESET;
    for (int lane = 0; lane < LANES; lane++) begin
      current[lane] = null;
      pending[lane] = null;
      early_item[lane] = null;
      first_credit_cycle[lane] = -1;
      first_send_cycle[lane] = -1;
    end
    cycles(BLOCK_RESET_LATENCY + 1);
    @(negedge clk);
    model.clear();
    egress_check.clear();
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].clear();
      credits[lane] = 0;
      credit_wait[lane] = 0;
    end
    cycles(hold_cycles);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    garbage_until = cycle + BLOCK_RESET_LATENCY - 1;
  endtask

  // Wait for the first credit on every lane
  task automatic wait_first_credit();
    longint limit = cycle + 64;
    while (phase != PHASE_RUN && cycle < limit) begin
      @(negedge clk);
    end
    if (phase != PHASE_RUN) begin
      era_log::error("no credit on some lane within 64 cycles after reset");
      phase = PHASE_RUN;
    end
    $display("[%0d] reset done: first credit %0d cycles after rst_n rose", cycle,
             first_credit_cycle[0] - release_cycle);
  endtask

  task automatic reset_and_run();
    apply_reset(RESET_CYCLES, 1'b0);
    wait_first_credit();
  endtask

  // Wait until every lane has sent what it holds
  task automatic wait_lanes(longint timeout = 20000);
    longint limit = cycle + timeout;
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= !source[lane].idle() || current[lane] != null || pending[lane] != null;
      end
    end while (busy && cycle < limit);
    if (busy) begin
      era_log::error($sformatf("lanes still busy at cycle %0d", cycle));
    end
  endtask

  task automatic wait_lane(int lane, longint timeout = 20000);
    longint limit = cycle + timeout;
    while ((!source[lane].idle() || current[lane] != null || pending[lane] != null) && cycle < limit) begin
      @(negedge clk);
    end
    if (cycle >= limit) begin
      era_log::error($sformatf("lane %0d still busy at cycle %0d", lane, cycle));
    end
  endtask

  // Wait until egress has given out every packet it owes
  task automatic wait_drain(longint timeout = 20000);
    longint limit = cycle + timeout;
    int quiet = 0;
    wait_lanes(timeout);
    while (cycle < limit && quiet < 64) begin
      @(negedge clk);
      if (model.owed() == 0 && !egress_check.in_packet && egress_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 64) begin
      era_log::error($sformatf("egress still owes %0d packets at cycle %0d", model.owed(), cycle));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (credits[lane] != CREDIT_MAX) begin
        era_log::error($sformatf("lane %0d holds %0d credits when idle, expected %0d", lane, credits[lane], CREDIT_MAX));
      end
    end
  endtask

  // Wait for a credit stall on a lane
  task automatic wait_stall(int lane, int stall_cycles, longint timeout = 20000);
    longint limit = cycle + timeout;
    while (credit_wait[lane] < stall_cycles && cycle < limit) begin
      @(negedge clk);
    end
    if (credit_wait[lane] < stall_cycles) begin
      era_log::error($sformatf("lane %0d never ran out of credits", lane));
    end
  endtask

  // Send one-cell packets only while credits come, until they stop with a given number held back
  task automatic fill_until_stall(int lane, int class_id, ref era_packet sent[$], input int keep = 0);
    longint limit = cycle + 20000;
    longint quiet = 0;
    int count = 0;
    era_packet p;
    while (quiet < 200 && cycle < limit) begin
      @(negedge clk);
      if (credits[lane] > keep && source[lane].idle() && current[lane] == null && pending[lane] == null) begin
        p = make_packet(lane, count % 255, class_id, 1, 30);
        sent.push_back(p);
        source[lane].push_packet(p);
        count++;
        quiet = 0;
      end else if (credits[lane] <= keep && source[lane].idle() && current[lane] == null && pending[lane] == null) begin
        quiet++;
      end
    end
    if (quiet < 200) begin
      era_log::error($sformatf("lane %0d kept its credits", lane));
    end
    $display("[%0d] lane %0d stalled after %0d packets", cycle, lane, count);
  endtask

  task automatic wait_lane_or_stall(int lane, int stall_cycles, longint timeout = 20000);
    longint limit = cycle + timeout;
    while (credit_wait[lane] < stall_cycles && cycle < limit
           && (!source[lane].idle() || current[lane] != null || pending[lane] != null)) begin
      @(negedge clk);
    end
    if (cycle >= limit) begin
      era_log::error($sformatf("lane %0d neither finished nor stalled", lane));
    end
  endtask

  // Configuration access through a lane; returns the response data
  task automatic config_access(int lane, logic [1:0] op, int target, int address, int column,
                               logic [31:0] data, check_t check, output logic [31:0] result,
                               input int class_id = 0);
    logic [63:0] command = '0;
    era_packet p;
    longint limit;
    command[1:0] = op;
    command[7:4] = 4'(target);
    command[15:8] = 8'(address);
    command[18:16] = 3'(column);
    command[63:32] = data;
    p = model.new_config(lane, class_id, command, check);
    source[lane].push_packet(p);
    limit = cycle + 4000;
    while (!p.answered && cycle < limit) begin
      @(negedge clk);
    end
    if (!p.answered) begin
      era_log::error($sformatf("no response to command %h on lane %0d", command, lane));
      result = 'x;
    end else begin
      result = p.response[63:32];
    end
  endtask

  task automatic write_register(int target, int address, logic [31:0] data, int lane = 3);
    logic [31:0] result;
    config_access(lane, CFG_OP_WRITE, target, address, 0, data, CHECK_EXACT, result);
  endtask

  task automatic read_register(int target, int address, int lane = 3, check_t check = CHECK_EXACT);
    logic [31:0] result;
    config_access(lane, CFG_OP_READ, target, address, 0, 0, check, result);
  endtask

  task automatic read_counter(int row, int column, int lane = 3);
    logic [31:0] result;
    config_access(lane, CFG_OP_READ, CFG_TARGET_COUNTERS, row, column, 0, CHECK_EXACT, result);
  endtask

  // Check every counter a slice keeps, and its levels
  task automatic read_slice_state(int slice, int lane = 3);
    for (int address = 4; address <= 7; address++) begin
      read_register(1 + slice, address, lane);
    end
  endtask

  task automatic read_touched_counters(int lane = 3);
    for (int row = 0; row < 255; row++) begin
      for (int slice = 0; slice < LANES; slice++) begin
        if (model.trim_events[row][slice] != 0 || model.timeout_events[row][slice] != 0) begin
          read_counter(row, 2 * slice, lane);
          read_counter(row, 2 * slice + 1, lane);
        end
      end
    end
  endtask

  function automatic era_packet make_packet(int lane, int source_id, int class_id, int cells, int last_bytes = 0);
    return model.new_packet(lane, source_id, class_id, cells, last_bytes);
  endfunction

  function automatic int pairs_left();
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      count += source[lane].pair_order.size();
    end
    return count;
  endfunction

  // Random traffic on the lanes of a mask
  task automatic random_traffic(int run_cycles, int concurrency, int single_percent, int max_cells,
                                logic [3:0] lanes = 4'hF);
    start_traffic(concurrency, single_percent, max_cells, lanes);
    cycles(run_cycles);
    stop_traffic();
  endtask

  function automatic void start_traffic(int concurrency, int single_percent, int max_cells,
                                        logic [3:0] lanes = 4'hF);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) begin
        continue;
      end
      source[lane].concurrency = concurrency;
      source[lane].single_percent = single_percent;
      source[lane].max_cells = max_cells;
      source[lane].draining = 0;
      source[lane].running = 1;
    end
  endfunction

  function automatic void stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].draining = 1;
    end
  endfunction

  // Helpers for the tests
  function automatic real lane_rate(int lane);
    return real'(window_words[lane]) / real'(window_end - window_start);
  endfunction

  function automatic real lowest_lane_rate();
    real lowest = lane_rate(0);
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_rate(lane) < lowest) begin
        lowest = lane_rate(lane);
      end
    end
    return lowest;
  endfunction

  function automatic void expect_outcome(era_packet p, outcome_t outcome);
    if (!p.emitted) begin
      era_log::error($sformatf("%s did not come out", p.name()));
    end else if (p.outcome != outcome) begin
      era_log::error($sformatf("%s came out as %s, expected %s", p.name(), p.outcome.name(), outcome.name()));
    end
  endfunction

  function automatic void expect_before(era_packet first, era_packet second);
    if (!first.emitted || !second.emitted || first.emit_index > second.emit_index) begin
      era_log::error($sformatf("%s should leave before %s (they left in cycles %0d and %0d)",
                               first.name(), second.name(), first.emit_cycle, second.emit_cycle));
    end
  endfunction

  task automatic set_all_slices(int address, int value);
    for (int slice = 0; slice < LANES; slice++) begin
      write_register(1 + slice, address, value);
    end
  endtask

  task automatic read_all_slices();
    for (int slice = 0; slice < LANES; slice++) begin
      read_slice_state(slice);
    end
  endtask

  // Sustained traffic over every source-class pair
  task automatic test_workload();
    int pairs[$];
    int used = 0;
    era_random shuffle = new(seed + 55);
    for (int pair = 0; pair < PAIRS; pair++) begin
      pairs.push_back(pair);
    end
    for (int k = PAIRS - 1; k > 0; k--) begin
      int other = shuffle.below(k + 1);
      int value = pairs[k];
      pairs[k] = pairs[other];
      pairs[other] = value;
    end
    foreach (pairs[k]) begin
      source[k % LANES].pair_order.push_back(pairs[k]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].config_percent = 1;
    end
    ready_mode = READY_RANDOM;
    ready_low_percent = 2;
    window_start = cycle + 250;
    window_end = window_start + 1000;
    report_period = 500;
    $display("[%0d] workload: random traffic on four lanes", cycle);
    start_traffic(16, 35, 6);
    cycles(6000);
    while (pairs_left() > 0 && cycle < 40000) begin
      cycles(100);
    end
    stop_traffic();
    wait_drain();
    ready_mode = READY_HIGH;
    $display("[%0d] workload: traffic done, reading state", cycle);
    read_all_slices();
    read_register(CFG_TARGET_TOP, TOP_REG_STATUS);
    for (int pair = 0; pair < PAIRS; pair++) begin
      used += model.pair_used[pair];
    end
    $display("[%0d] workload: %0d of %0d pairs used", cycle, used, PAIRS);
    if (used != PAIRS) begin
      era_log::error($sformatf("only %0d pairs used", used));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] lane %0d: %0d words in the %0d-cycle window", cycle, lane, window_words[lane],
               window_end - window_start);
    end
    $display("FIGURE ingress_words_per_cycle %0.4f", lowest_lane_rate());
    $display("FIGURE egress_cells_per_cycle %0.4f", egress_check.egress_rate());
  endtask

  // One-cell packets at the full rate of every lane (R2, R7)
  task automatic test_one_cell();
    window_start = cycle + 40;
    window_end = window_start + 1800;
    report_period = 250;
    $display("[%0d] one_cell: full rate on four lanes", cycle);
    random_traffic(2000, 4, 100, 1);
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] lane %0d: %0.4f words per cycle over %0d cycles", cycle, lane, lane_rate(lane),
               window_end - window_start);
      if (lane_rate(lane) < 0.99) begin
        era_log::error($sformatf("lane %0d took %0.4f words per cycle with one-cell packets", lane, lane_rate(lane)));
      end
    end
    $display("[%0d] one_cell: egress %0.4f cells per cycle while queued", cycle, egress_check.egress_rate());
    if (egress_check.egress_rate() < 0.75) begin
      era_log::error($sformatf("egress gave %0.4f cells per cycle, below three in four", egress_check.egress_rate()));
    end

    // One-cell packets are never trimmed, even below every watermark
    $display("[%0d] one_cell: cell and context watermarks at their maximum", cycle);
    set_all_slices(REG_CELL_WATERMARK, 511);
    set_all_slices(REG_CONTEXT_WATERMARK, 511);
    report_period = 0;
    random_traffic(1500, 4, 100, 1);
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].push_packet(make_packet(lane, 30 + lane, 4, 3, 9));
    end
    wait_drain();
    read_touched_counters();
    read_counter(0, 0);
    read_register(CFG_TARGET_TOP, TOP_REG_STATUS);
    read_all_slices();
    set_all_slices(REG_CELL_WATERMARK, 16);
    set_all_slices(REG_CONTEXT_WATERMARK, 8);
  endtask

  // Trims at the cell and context watermarks, at a header and mid-packet
  task automatic test_trim();
    era_packet open[$];
    era_packet header_trims[$];
    era_packet big;
    era_packet later[$];
    era_packet p;

    // Hold 132 cells in twelve open packets with both watermarks off
    $display("[%0d] trim: filling slice 0", cycle);
    write_register(1, REG_CELL_WATERMARK, 0);
    write_register(1, REG_CONTEXT_WATERMARK, 0);
    for (int k = 0; k < 12; k++) begin
      open.push_back(make_packet(0, 10 + k, 1, 14, 33));
    end
    for (int index = 0; index < 11; index++) begin
      foreach (open[k]) begin
        source[0].push_cells(open[k], index, index);
      end
    end
    wait_lane(0);
    cycles(100);
    read_register(1, REG_LEVELS);

    // Cell watermark at a header: 124 free cells against 150
    $display("[%0d] trim: cell watermark at headers", cycle);
    write_register(1, REG_CELL_WATERMARK, 150);
    for (int k = 0; k < 3; k++) begin
      p = make_packet(0, 40 + k, 2, 3, 10);
      header_trims.push_back(p);
      source[0].push_packet(p, 8);
    end
    wait_lane(0);
    cycles(100);

    // A packet trimmed at its header replaces an open packet of its pair, and its payload is orphaned
    p = make_packet(0, 10, 1, 3, 5);
    header_trims.push_back(p);
    source[0].push_packet(p, 8);
    wait_lane(0);
    cycles(150);

    // Mid-packet trims while below the watermark, then a cell above it
    $display("[%0d] trim: cell watermark mid-packet", cycle);
    for (int k = 1; k <= 3; k++) begin
      source[0].push_cells(open[k], 11, 11);
      wait_lane(0);
      cycles(150);
    end
    for (int k = 4; k < 12; k++) begin
      source[0].push_cells(open[k], 11, 11, 4);
    end
    for (int index = 12; index < 14; index++) begin
      for (int k = 1; k < 12; k++) begin
        source[0].push_cells(open[k], index, index, 4);
      end
    end
    wait_drain();
    expect_outcome(open[1], OUTCOME_TRIMMED);
    expect_outcome(open[2], OUTCOME_TRIMMED);
    expect_outcome(open[3], OUTCOME_INTACT);
    foreach (header_trims[k]) begin
      expect_outcome(header_trims[k], OUTCOME_TRIMMED);
    end
    if (open[0].emitted) begin
      era_log::error("discarded packet came out");
    end
    read_slice_state(0);
    read_touched_counters();

    // Context watermark: 34 open contexts leave 221 free
    $display("[%0d] trim: context watermark", cycle);
    write_register(1, REG_CELL_WATERMARK, 0);
    open.delete();
    for (int k = 0; k < 34; k++) begin
      open.push_back(make_packet(0, 100 + k, 6, 4, 0));
      source[0].push_cells(open[k], 0, 1);
    end
    wait_lane(0);
    cycles(100);
    read_register(1, REG_LEVELS);
    write_register(1, REG_CONTEXT_WATERMARK, 228);
    p = make_packet(0, 150, 6, 2, 1);
    source[0].push_packet(p, 8);
    for (int k = 0; k < 5; k++) begin
      source[0].push_cells(open[k], 2, 2, 20);
    end
    wait_lane(0);
    cycles(100);
    write_register(1, REG_CONTEXT_WATERMARK, 224);
    for (int k = 0; k < 34; k++) begin
      source[0].push_cells(open[k], (k < 5) ? 3 : 2, 3, 2);
    end
    wait_drain();
    expect_outcome(p, OUTCOME_TRIMMED);
    for (int k = 0; k < 34; k++) begin
      expect_outcome(open[k], (k < 5) ? OUTCOME_TRIMMED : OUTCOME_INTACT);
    end
    read_slice_state(0);
    read_touched_counters();

    // Walks wait while the top reads slice 0 in every read slot, so the walk queue fills
    $display("[%0d] trim: discards while every read slot is taken", cycle);
    write_register(1, REG_CONTEXT_WATERMARK, 0);
    ready_mode = READY_LOW;
    later.delete();
    for (int k = 0; k < 30; k++) begin
      p = make_packet(0, 170 + k % 20, 4 + k / 20, 4, 20);
      later.push_back(p);
      source[0].push_packet(p);
    end
    wait_lane(0);
    cycles(50);
    ready_mode = READY_HIGH;
    for (int k = 0; k < 16; k++) begin
      p = make_packet(0, 210 + k, 3, 8, 0);
      source[0].push_cells(p, 0, 5);
      p = make_packet(0, 210 + k, 3, 1, 5);
      later.push_back(p);
      source[0].push_packet(p);
    end
    wait_drain();
    foreach (later[k]) begin
      expect_outcome(later[k], OUTCOME_INTACT);
    end
    read_slice_state(0);
    later.delete();

    // Default watermarks, egress held: a long low-priority packet is trimmed and its payload freed at once
    $display("[%0d] trim: long packet against the default cell watermark", cycle);
    write_register(1, REG_CELL_WATERMARK, 16);
    write_register(1, REG_CONTEXT_WATERMARK, 8);
    ready_mode = READY_LOW;
    big = make_packet(0, 60, 0, 250, 7);
    source[0].push_packet(big);
    wait_lane(0);
    cycles(300);
    for (int k = 0; k < 8; k++) begin
      p = make_packet(0, 61 + k, 7, 4, 12);
      later.push_back(p);
      source[0].push_packet(p);
    end
    wait_lane(0);
    cycles(200);
    ready_mode = READY_HIGH;
    wait_drain();
    expect_outcome(big, OUTCOME_TRIMMED);
    foreach (later[k]) begin
      expect_outcome(later[k], OUTCOME_INTACT);
    end
    read_slice_state(0);
    read_touched_counters();

    // Each watermark alone on every lane
    $display("[%0d] trim: context watermark on every lane", cycle);
    trim_every_lane(REG_CONTEXT_WATERMARK, 180);
    $display("[%0d] trim: cell watermark on every lane", cycle);
    trim_every_lane(REG_CELL_WATERMARK, 190);
    read_all_slices();
    read_touched_counters();
  endtask

  // Raise one watermark above any level on every slice: a new packet is trimmed at its header and an
  // open one at its next cell
  task automatic trim_every_lane(int address, int source_base);
    era_packet open[LANES];
    era_packet fresh[LANES];
    set_all_slices(REG_CELL_WATERMARK, 0);
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      open[lane] = make_packet(lane, source_base + lane, 2, 4, 9);
      source[lane].push_cells(open[lane], 0, 1);
    end
    wait_lanes();
    cycles(50);
    set_all_slices(address, 300);
    for (int lane = 0; lane < LANES; lane++) begin
      fresh[lane] = make_packet(lane, source_base + 4 + lane, 2, 3, 9);
      source[lane].push_packet(fresh[lane], 4);
      source[lane].push_cells(open[lane], 2, 3, 4);
    end
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      expect_outcome(open[lane], OUTCOME_TRIMMED);
      expect_outcome(fresh[lane], OUTCOME_TRIMMED);
    end
    set_all_slices(address, 0);
  endtask

  // Sweep time-outs, alone and racing arrivals
  task automatic test_sweep();
    era_packet stale[$];
    era_packet racing[$];
    era_packet reopened[$];
    era_packet p;
    sweep_race();
    $display("[%0d] sweep: 8-cycle ticks, 40-tick age limit", cycle);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 8);
    set_all_slices(REG_AGE_LIMIT, 40);

    // Open contexts that see no more cells
    for (int k = 0; k < 12; k++) begin
      p = make_packet(0, 70 + k, 5, 4, 3);
      stale.push_back(p);
      source[0].push_cells(p, 0, 1);
    end
    for (int k = 0; k < 6; k++) begin
      p = make_packet(1, 90 + k, 2, 3, 0);
      stale.push_back(p);
      source[1].push_cells(p, 0, 0);
    end

    // Stale pairs on lanes 2 and 3 too, whose random traffic keeps off their class
    for (int lane = 2; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        p = make_packet(lane, 200 + k, 5, 3, 12);
        stale.push_back(p);
        source[lane].push_cells(p, 0, 1);
      end
      source[lane].class_mask = 8'hDF;
      source[lane].gap_percent = 50;
    end
    $display("[%0d] sweep: waiting a whole sweep pass", cycle);
    random_traffic(9500, 3, 50, 4, 4'b1100);
    wait_drain();
    foreach (stale[k]) begin
      expect_outcome(stale[k], OUTCOME_TIMED_OUT);
    end

    // Their later cells are orphans, and new packets of the same pairs start clean
    foreach (stale[k]) begin
      source[stale[k].lane].push_cells(stale[k], stale[k].sent, stale[k].cells - 1, 3);
    end
    foreach (stale[k]) begin
      p = make_packet(stale[k].lane, stale[k].source, stale[k].class_id, 3, 44);
      reopened.push_back(p);
      source[p.lane].push_packet(p, 2);
    end
    wait_drain();
    foreach (reopened[k]) begin
      expect_outcome(reopened[k], OUTCOME_INTACT);
    end
    read_slice_state(0);
    read_slice_state(1);
    read_touched_counters();

    // Cells keep arriving on old contexts while egress is held
    $display("[%0d] sweep: closes racing arrivals with egress held", cycle);
    for (int k = 0; k < 8; k++) begin
      p = make_packet(0, 110 + k, 7, 60, 5);
      racing.push_back(p);
      source[0].push_cells(p, 0, 0);
    end
    wait_lane(0);
    cycles(300);
    ready_mode = READY_LOW;
    for (int index = 1; index < 60; index++) begin
      foreach (racing[k]) begin
        source[0].push_cells(racing[k], index, index, 5);
      end
      if (index % 4 == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source[lane].push_packet(make_packet(lane, 130 + index, 6, 1, 20));
        end
      end
    end
    cycles(3000);
    ready_mode = READY_RANDOM;
    wait_drain(40000);
    $display("[%0d] sweep: %0d timed out so far", cycle, model.timed_out_packets);
    read_all_slices();
    read_touched_counters();
    ready_mode = READY_HIGH;
    sweep_deadline();
    sweep_pace();
    read_all_slices();
    read_touched_counters();
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // A cell for each context as the sweep closes it. After reset, contexts are taken lowest first and
  // the sweep pointer steps once per strobe, so the cell for context k goes out near strobe period
  // k. Its offset moves one cycle later from each context to the next, which covers the unknown
  // delay through the pipeline.
  task automatic sweep_race();
    era_packet racing[$];
    longint first_strobe = release_cycle + BLOCK_RESET_LATENCY + 32;
    int count = 96;
    int next;
    $display("[%0d] sweep: cells racing the close of their context", cycle);
    for (int k = 0; k < count; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        racing.push_back(make_packet(lane, k / 8, k % 8, 2, 40));
        source[lane].push_cells(racing[$], 0, 0);
      end
    end
    wait_lanes();
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 1);
    set_all_slices(REG_AGE_LIMIT, 0);
    next = int'((cycle - first_strobe) / 32) + 2;
    for (int k = next; k < count; k++) begin
      while (cycle < first_strobe + 32 * k + k % 32 - 24) begin
        @(negedge clk);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane].push_cells(racing[LANES * k + lane], 1, 1);
      end
    end
    for (int k = 0; k < next; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane].push_cells(racing[LANES * k + lane], 1, 1);
      end
    end
    wait_drain();
    read_all_slices();
  endtask

  // With an age limit of 0, every open context has expired one tick after its first cell, so one
  // whole sweep pass later each must be closed. A tick of 128 cycles makes 64 ticks longer than the
  // pass, so a time-out taken as much as 64 ticks late shows.
  task automatic sweep_deadline();
    era_packet waiting[$];
    era_packet p;
    longint deadline = 0;
    int tick = 128;
    $display("[%0d] sweep: every expired context closed within one pass", cycle);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, tick);
    set_all_slices(REG_AGE_LIMIT, 0);
    cycles(2 * tick);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 8; k++) begin
        p = make_packet(lane, 160 + k, 3, 3, 17);
        waiting.push_back(p);
        source[lane].push_cells(p, 0, 1, 4);
      end
    end
    wait_lanes();
    foreach (waiting[k]) begin
      if (waiting[k].first_cycle + 2 * tick + SWEEP_PASS_CYCLES + SWEEP_SLACK_CYCLES > deadline) begin
        deadline = waiting[k].first_cycle + 2 * tick + SWEEP_PASS_CYCLES + SWEEP_SLACK_CYCLES;
      end
    end
    while (cycle < deadline) begin
      @(negedge clk);
    end
    foreach (waiting[k]) begin
      source[waiting[k].lane].push_cells(waiting[k], 2, 2);
    end
    wait_drain();
    foreach (waiting[k]) begin
      expect_outcome(waiting[k], OUTCOME_TIMED_OUT);
    end
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 8);
    set_all_slices(REG_AGE_LIMIT, 40);
  endtask

  // Strobes far apart check one context each, so few expired contexts close before the next one
  task automatic sweep_pace();
    era_packet waiting[$];
    era_packet p;
    int interval = 4000;
    int closed [LANES];
    longint start;
    $display("[%0d] sweep: one context checked per strobe", cycle);
    write_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, interval);
    set_all_slices(REG_AGE_LIMIT, 1);
    start = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 40; k++) begin
        p = make_packet(lane, 100 + k, 4, 2, 50);
        waiting.push_back(p);
        source[lane].push_cells(p, 0, 0);
      end
    end
    wait_lanes();
    cycles(1500);
    foreach (waiting[k]) begin
      source[waiting[k].lane].push_cells(waiting[k], 1, 1);
    end
    wait_lanes();
    if (cycle - start >= interval) begin
      era_log::error($sformatf("bench: pace check took %0d cycles, longer than the strobe interval", cycle - start));
    end
    wait_drain();
    foreach (closed[lane]) begin
      closed[lane] = 0;
    end
    foreach (waiting[k]) begin
      closed[waiting[k].lane] += (waiting[k].outcome == OUTCOME_TIMED_OUT);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] sweep: lane %0d closed %0d of 40 expired contexts in %0d cycles", cycle, lane,
               closed[lane], cycle - start);
      if (closed[lane] > 2) begin
        era_log::error($sformatf("lane %0d timed out %0d contexts with at most two strobes", lane, closed[lane]));
      end
    end
    write_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, 32);
  endtask

  // Every queue full with egress held (R3, R4, R5, R10)
  task automatic test_queues_full();
    era_packet stale[$];
    era_packet high[$];
    era_packet low[$];
    era_packet big;
    era_packet p;
    int lows_first = 0;
    int high_accepted = 0;
    longint words_before;
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 8);
    set_all_slices(REG_AGE_LIMIT, 40);
    ready_mode = READY_LOW;

    // Contexts on lane 0 that age out while the queues are full
    for (int k = 0; k < 6; k++) begin
      p = make_packet(0, 240 + k, 1, 3, 0);
      stale.push_back(p);
      source[0].push_cells(p, 0, 0);
    end

    // Low packets fill the top's low queue and the low queues of slices 1 to 3
    $display("[%0d] queues_full: filling the low queues", cycle);
    for (int lane = 1; lane < LANES; lane++) begin
      for (int k = 0; k < 120; k++) begin
        p = make_packet(lane, 20 + k, 0, 1, 40);
        low.push_back(p);
        source[lane].push_packet(p);
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      wait_stall(lane, 300);
    end

    // A long low packet on lane 0 is trimmed at the default watermark and frees its payload at once
    $display("[%0d] queues_full: long low packet on lane 0", cycle);
    for (int k = 0; k < 4; k++) begin
      p = make_packet(0, 200 + k, 1, 1, 40);
      low.push_back(p);
      source[0].push_packet(p);
    end
    big = make_packet(0, 210, 1, 250, 9);
    source[0].push_packet(big);
    wait_lane(0);
    cycles(200);

    // High packets from lane 0 still find room behind the full low path
    $display("[%0d] queues_full: high packets behind a full low path", cycle);
    for (int k = 0; k < 60; k++) begin
      p = make_packet(0, 150 + k, 6, 1, 8);
      high.push_back(p);
      source[0].push_packet(p);
    end
    wait_lane_or_stall(0, 300);
    foreach (high[k]) begin
      high_accepted += (high[k].sent > 0);
    end
    $display("[%0d] queues_full: lane 0 sent %0d of 60 high packets", cycle, high_accepted);
    if (high_accepted < 50) begin
      era_log::error($sformatf("lane 0 sent only %0d high packets while the low path was full", high_accepted));
    end

    // Hold for a whole sweep pass
    words_before = egress_check.words;
    cycles(8500);
    if (egress_check.words != words_before) begin
      era_log::error("egress moved while egress_ready was low");
    end

    // Release: queued high packets leave ahead of the low ones. Priority holds only while both queues
    // are occupied, so the low cells already in the egress buffer may leave first.
    $display("[%0d] queues_full: releasing egress", cycle);
    ready_mode = READY_HIGH;
    wait_drain();
    foreach (low[k]) begin
      if (low[k].emit_index < high[high_accepted - 1].emit_index) begin
        lows_first++;
      end
    end
    $display("[%0d] queues_full: %0d low packets left before the last high one", cycle, lows_first);
    if (lows_first > 16) begin
      era_log::error($sformatf("%0d low packets overtook queued high packets", lows_first));
    end
    expect_outcome(big, OUTCOME_TRIMMED);
    foreach (high[k]) begin
      expect_outcome(high[k], OUTCOME_INTACT);
    end
    foreach (stale[k]) begin
      expect_outcome(stale[k], OUTCOME_TIMED_OUT);
    end
    read_all_slices();
    read_touched_counters();
    read_register(CFG_TARGET_TOP, TOP_REG_STATUS);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // Egress ready held low, released and toggled under multi-cell traffic (R3)
  task automatic test_backpressure();
    $display("[%0d] backpressure: egress_ready held low", cycle);
    ready_mode = READY_LOW;
    random_traffic(1200, 8, 30, 6);
    cycles(800);
    $display("[%0d] backpressure: egress_ready released", cycle);
    ready_mode = READY_HIGH;
    wait_drain();

    $display("[%0d] backpressure: egress_ready toggling", cycle);
    ready_mode = READY_TOGGLE;
    random_traffic(1500, 8, 30, 6);
    wait_drain();

    $display("[%0d] backpressure: egress_ready one cycle in four", cycle);
    ready_mode = READY_SPARSE;
    random_traffic(1500, 8, 30, 6);
    wait_drain();

    $display("[%0d] backpressure: egress_ready in random bursts", cycle);
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    random_traffic(1500, 8, 30, 6);
    wait_drain();
    ready_mode = READY_HIGH;
    read_all_slices();
    read_register(CFG_TARGET_TOP, TOP_REG_STATUS);
  endtask

  // Orphan and malformed cells of every kind
  task automatic test_malformed();
    era_packet good[$];
    era_packet p;
    $display("[%0d] malformed: stray words, split cells, orphans", cycle);
    ready_mode = READY_HIGH;

    // Lane 0: words without lane_first between cells
    for (int k = 0; k < 3; k++) begin
      source[0].push_stray(5);
      p = make_packet(0, 10 + k, 3, 2, 50);
      good.push_back(p);
      source[0].push_packet(p);
    end

    // Lane 1: cells cut short by a header after 1, 2 and 3 words
    for (int k = 0; k < 6; k++) begin
      source[1].push_split(make_packet(1, 20 + k, 3, 1, 8), 1 + k % 3, 4);
      p = make_packet(1, 30 + k, 3, 3, 0);
      good.push_back(p);
      source[1].push_packet(p, 2);
    end

    // Lane 2: later cells with no open context
    source[2].push_orphan({8'd40, 3'd1}, 0, 3);
    source[2].push_orphan({8'd41, 3'd2}, 1, 3);
    p = make_packet(2, 42, 4, 2, 17);
    good.push_back(p);
    source[2].push_packet(p);
    source[2].push_orphan({8'd42, 3'd4}, 1, 40);
    wait_drain();

    // Lane 3: a cell sent with no credit once the queues are full
    $display("[%0d] malformed: a cell without a credit", cycle);
    ready_mode = READY_LOW;
    fill_until_stall(3, 7, good);
    source[3].push_no_credit(make_packet(3, 220, 7, 1, 30));
    wait_lane(3);
    cycles(50);
    ready_mode = READY_HIGH;
    for (int lane = 0; lane < LANES; lane++) begin
      p = make_packet(lane, 230 + lane, 5, 3, 2);
      good.push_back(p);
      source[lane].push_packet(p);
    end
    wait_drain();
    foreach (good[k]) begin
      expect_outcome(good[k], OUTCOME_INTACT);
    end
    read_all_slices();

    // Every lane: a cell on the last credit cut by a header with none. Both cells are dropped and
    // the cut cell's credit comes back, which the idle credit count after the drain shows.
    $display("[%0d] malformed: cells cut by a header sent without a credit", cycle);
    good.delete();
    ready_mode = READY_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      fill_until_stall(lane, 6, good, 1);
      source[lane].push_split(make_packet(lane, 240 + lane, 6, 1, 8), 1 + lane % 3, 0, 0);
      wait_lane(lane);
    end
    cycles(50);
    ready_mode = READY_HIGH;
    wait_drain();
    foreach (good[k]) begin
      expect_outcome(good[k], OUTCOME_INTACT);
    end
    read_all_slices();

    // Words while in reset are ignored; a cell in the first cycle out of reset has no credit
    $display("[%0d] malformed: words during reset and a cell before the first credit", cycle);
    apply_reset(RESET_CYCLES, 1'b1);
    early_item[2] = source[2].packet_cell(make_packet(2, 9, 1, 1, 12), 0);
    early_item[2].kind = CELL_NO_CREDIT;
    early_cycle[2] = release_cycle + BLOCK_RESET_LATENCY;
    wait_first_credit();
    p = make_packet(2, 10, 1, 2, 12);
    source[2].push_packet(p);
    wait_drain();
    expect_outcome(p, OUTCOME_INTACT);
    read_all_slices();
  endtask

  // Buffer addresses wrap many times; counters are updated and read repeatedly (R1, R11)
  task automatic test_reuse();
    era_packet held[$];
    era_packet extra[LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].idle_percent = 20;
      source[lane].gap_percent = 10;
    end
    ready_mode = READY_RANDOM;
    ready_low_percent = 3;
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] reuse: round %0d", cycle, round);
      random_traffic(1500, 12, 20, 12);
      wait_drain();
      set_all_slices(REG_CELL_WATERMARK, 511);
      for (int lane = 0; lane < LANES; lane++) begin
        source[lane].push_packet(make_packet(lane, 200, 3, 2 + round, 11));
        source[lane].push_packet(make_packet(lane, 201 + round, 3, 3, 11));
      end
      wait_drain();
      set_all_slices(REG_CELL_WATERMARK, 16);
      for (int column = 0; column < 8; column += 2) begin
        read_counter(200, column);
      end
      read_counter(201 + round, 0);
    end
    read_touched_counters();
    read_all_slices();

    // Every buffer address in use at once, with both watermarks off and egress held, so that each
    // lane stalls on free cells alone
    $display("[%0d] reuse: every buffer cell taken", cycle);
    set_all_slices(REG_CELL_WATERMARK, 0);
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    ready_mode = READY_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].idle_percent = 0;
      source[lane].gap_percent = 0;
      for (int k = 0; k < 5; k++) begin
        held.push_back(make_packet(lane, 100 + k, 1, 60, 21));
        source[lane].push_packet(held[$]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      wait_stall(lane, 300);
    end
    ready_mode = READY_RANDOM;
    wait_drain();
    foreach (held[k]) begin
      expect_outcome(held[k], OUTCOME_INTACT);
    end

    // Every context in use at once, so that a further new packet finds none and is trimmed at its
    // header
    $display("[%0d] reuse: every context taken", cycle);
    held.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < CONTEXT_SLOTS; k++) begin
        held.push_back(make_packet(lane, k / 8, k % 8, 2, 33));
        source[lane].push_cells(held[$], 0, 0);
      end
    end
    wait_lanes();
    cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      extra[lane] = make_packet(lane, 40, 0, 3, 5);
      source[lane].push_packet(extra[lane]);
    end
    foreach (held[k]) begin
      source[held[k].lane].push_cells(held[k], 1, 1);
    end
    wait_drain();
    foreach (held[k]) begin
      expect_outcome(held[k], OUTCOME_INTACT);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expect_outcome(extra[lane], OUTCOME_TRIMMED);
    end
    set_all_slices(REG_CELL_WATERMARK, 16);
    set_all_slices(REG_CONTEXT_WATERMARK, 8);
    read_all_slices();
  endtask

  // Configuration packets, responses and errors
  task automatic test_config();
    era_packet lows[$];
    logic [31:0] result;
    era_packet a;
    era_packet b;
    era_packet p;
    int values[4] = '{9'h1FF, 9'h1FF, 12'hFFF, 8'hFF};
    int defaults[4] = '{16, 8, 2048, 8'hF0};
    ready_mode = READY_HIGH;

    // Top registers
    $display("[%0d] config: top registers", cycle);
    for (int address = 0; address < 8; address++) begin
      read_register(CFG_TARGET_TOP, address, address % LANES);
    end
    read_register(CFG_TARGET_TOP, 200, 1);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 32'hABCD_0123, 0);
    read_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 2);
    write_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, 32'h0001_0010, 1);
    read_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, 3);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256, 2);
    write_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, 32, 3);
    read_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 0);
    read_register(CFG_TARGET_TOP, TOP_REG_SWEEP_INTERVAL, 1);
    write_register(CFG_TARGET_TOP, TOP_REG_ID, 0, 0);
    read_register(CFG_TARGET_TOP, TOP_REG_ID, 0);

    // Slice registers, reset values, masks and read-only counters
    $display("[%0d] config: slice registers", cycle);
    for (int slice = 0; slice < LANES; slice++) begin
      for (int address = 0; address < 16; address++) begin
        read_register(1 + slice, address, (slice + address) % LANES);
      end
      for (int address = 0; address < 4; address++) begin
        write_register(1 + slice, address, 32'hFFFF_FFFF, slice);
        read_register(1 + slice, address, (slice + 1) % LANES);
        write_register(1 + slice, address, defaults[address], slice);
        read_register(1 + slice, address, (slice + 2) % LANES);
      end
      write_register(1 + slice, REG_ORPHAN_CELLS, 32'h1234_5678, slice);
      write_register(1 + slice, REG_LEVELS, 32'h1234_5678, slice);
      read_slice_state(slice);
    end

    // Counter array: rows read zero before any event
    for (int row = 0; row < 256; row += 85) begin
      for (int column = 0; column < 8; column++) begin
        read_counter(row, column, column % LANES);
      end
    end
    config_access(2, CFG_OP_WRITE, CFG_TARGET_COUNTERS, 3, 1, 32'h55, CHECK_EXACT, result);
    read_counter(3, 1);

    // Error responses
    $display("[%0d] config: error responses", cycle);
    config_access(0, 2'd0, CFG_TARGET_TOP, 0, 0, 0, CHECK_EXACT, result);
    config_access(1, 2'd3, CFG_TARGET_TOP, 0, 0, 0, CHECK_EXACT, result);
    config_access(2, CFG_OP_READ, 6, 0, 0, 0, CHECK_EXACT, result);
    config_access(3, CFG_OP_WRITE, 15, 2, 0, 32'hCAFE, CHECK_EXACT, result);
    config_access(0, CFG_OP_READ, 9, 1, 0, 0, CHECK_EXACT, result, 5);
    config_access(1, CFG_OP_READ, 2, 16, 0, 0, CHECK_EXACT, result, 6);
    config_access(2, CFG_OP_WRITE, 4, 200, 0, 32'h77, CHECK_EXACT, result, 7);
    read_register(2, REG_CELL_WATERMARK);
    read_register(4, REG_CELL_WATERMARK);

    // Writes to read-only top addresses are ignored without error
    write_register(CFG_TARGET_TOP, TOP_REG_STATUS, 32'hFFFF_FFFF, 1);
    write_register(CFG_TARGET_TOP, 100, 32'h1234, 2);
    read_register(CFG_TARGET_TOP, TOP_REG_STATUS, 3);
    read_register(CFG_TARGET_TOP, 100, 0);

    // Every class on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      for (int class_id = 0; class_id < 8; class_id++) begin
        config_access(lane, CFG_OP_READ, CFG_TARGET_TOP, TOP_REG_ID, 0, 0, CHECK_EXACT, result, class_id);
      end
    end

    // A configuration packet of two cells gives one response
    p = model.new_config(1, 4, 64'h0000_0000_0000_0001, CHECK_EXACT);
    p.cells = 2;
    p.header_length = 80;
    p.last_bytes = 16;
    source[1].push_packet(p, 3);
    wait_drain();
    if (!p.answered) begin
      era_log::error("no response to a two-cell configuration packet");
    end

    // Class priority decides the queue; a high packet overtakes a queued low one
    $display("[%0d] config: class priority", cycle);
    for (int setting = 0; setting < 2; setting++) begin
      int low_class = setting ? 7 : 0;
      int high_class = setting ? 0 : 7;
      ready_mode = READY_LOW;
      for (int k = 0; k < 16; k++) begin
        source[1].push_packet(make_packet(1, 60 + k, 2, 1, 3));
      end
      wait_lane(1);
      cycles(100);
      a = make_packet(0, 80, low_class, 1, 5);
      source[0].push_packet(a);
      wait_lane(0);
      cycles(60);
      b = make_packet(0, 81, high_class, 1, 6);
      source[0].push_packet(b);
      wait_lane(0);
      cycles(60);
      ready_mode = READY_HIGH;
      wait_drain();
      expect_before(b, a);
      write_register(1, REG_CLASS_PRIORITY, 8'h01);
    end
    write_register(1, REG_CLASS_PRIORITY, 8'hF0);

    // With egress held, the low packet after those that fill the egress path waits for a grant. A
    // high packet queued meanwhile must be granted first.
    $display("[%0d] config: a high packet overtakes a low one waiting for egress room", cycle);
    ready_mode = READY_LOW;
    for (int k = 0; k <= EGRESS_HELD_CELLS; k++) begin
      lows.push_back(make_packet(1, 90 + k, 2, 1, 3));
      source[1].push_packet(lows[$]);
    end
    wait_lane(1);
    cycles(100);
    b = make_packet(0, 82, 7, 1, 6);
    source[0].push_packet(b);
    wait_lane(0);
    cycles(60);
    ready_mode = READY_HIGH;
    wait_drain();
    expect_before(b, lows[EGRESS_HELD_CELLS]);
    read_all_slices();
  endtask

  // Reset in mid-traffic, and accesses in the first cycle after it
  task automatic test_reset();
    era_packet first_cells[LANES];
    logic [63:0] command = '0;

    // Leave state behind that reset must clear
    $display("[%0d] reset: state before reset", cycle);
    write_register(3, REG_CELL_WATERMARK, 100);
    write_register(2, REG_CELL_WATERMARK, 511);
    source[1].push_packet(make_packet(1, 77, 1, 3, 4));
    source[1].push_packet(make_packet(1, 77, 2, 2, 4));
    wait_drain();
    write_register(2, REG_CELL_WATERMARK, 16);
    read_counter(77, 2);

    // Reset in mid-traffic, with words on the lanes while it is held
    $display("[%0d] reset: in mid-traffic", cycle);
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].concurrency = 8;
      source[lane].running = 1;
    end
    cycles(1500);
    apply_reset(20, 1'b0);

    // Accesses on the first credit, and ready toggling from the first cycle
    ready_mode = READY_TOGGLE;
    command[1:0] = CFG_OP_READ;
    command[7:4] = CFG_TARGET_TOP;
    command[15:8] = TOP_REG_ID;
    first_cells[0] = model.new_config(0, 2, command, CHECK_EXACT);
    first_cells[1] = make_packet(1, 5, 1, 1, 9);
    first_cells[2] = make_packet(2, 6, 2, 3, 0);
    first_cells[3] = make_packet(3, 7, 3, 1, 63);
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].push_packet(first_cells[lane]);
    end
    wait_first_credit();
    cycles(4);
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_send_cycle[lane] != first_credit_cycle[lane] + 1) begin
        era_log::error($sformatf("lane %0d sent its first cell at cycle %0d, first credit at %0d",
                                 lane, first_send_cycle[lane], first_credit_cycle[lane]));
      end
    end
    wait_drain();
    for (int lane = 1; lane < LANES; lane++) begin
      expect_outcome(first_cells[lane], OUTCOME_INTACT);
    end
    if (!first_cells[0].answered) begin
      era_log::error("no response to the configuration packet sent on the first credit");
    end
    ready_mode = READY_HIGH;
    read_counter(77, 2);
    read_register(3, REG_CELL_WATERMARK);
    read_all_slices();

    // Reset with egress held and packets queued: none of them may come out afterwards
    $display("[%0d] reset: with packets queued", cycle);
    ready_mode = READY_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 10; k++) begin
        source[lane].push_packet(make_packet(lane, 90 + k, k % 8, 1 + k % 3, 10));
      end
    end
    wait_lanes();
    cycles(100);
    apply_reset(RESET_CYCLES, 1'b0);
    ready_mode = READY_HIGH;
    wait_first_credit();
    cycles(300);

    // Reset in the middle of an egress packet
    $display("[%0d] reset: during an egress packet", cycle);
    ready_mode = READY_SPARSE;
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].push_packet(make_packet(lane, 120, 3, 20, 10));
    end
    wait_lanes();
    cycles(20);
    apply_reset(RESET_CYCLES, 1'b0);
    ready_mode = READY_RANDOM;
    wait_first_credit();
    random_traffic(800, 8, 40, 6);
    wait_drain();
    ready_mode = READY_HIGH;
    read_all_slices();
  endtask


  // Run one test
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    egress_ready = 1'b0;
    cycle = 0;
    phase = PHASE_START;
    reset_cycle = 0;
    release_cycle = 0;
    garbage_on_lanes = 0;
    garbage_until = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_word = '0;
    ready_mode = READY_HIGH;
    ready_low_percent = 3;
    ready_burst = 0;
    window_start = -1;
    window_end = -1;
    period_egress = 0;
    report_period = 0;
    max_cycles = 200000;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_first[lane] = 1'b0;
      lane_data[lane] = '0;
      credits[lane] = 0;
      current[lane] = null;
      pending[lane] = null;
      word_index[lane] = 0;
      word_idled[lane] = 0;
      window_words[lane] = 0;
      period_words[lane] = 0;
      credit_wait[lane] = 0;
      first_credit_cycle[lane] = -1;
      first_send_cycle[lane] = -1;
      early_item[lane] = null;
      early_cycle[lane] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new();
    egress_check = new(model);
    ready_random = new(seed + 101);
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane] = new(model, lane, seed);
    end
    $display("[0] test %s, seed %0d, clock period %0.6f ns", test_name, seed, period_ns);

    reset_and_run();
    case (test_name)
      "workload": test_workload();
      "one_cell": test_one_cell();
      "trim": test_trim();
      "sweep": test_sweep();
      "queues_full": test_queues_full();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "reuse": test_reuse();
      "config": test_config();
      "reset": test_reset();
      default: era_log::error($sformatf("unknown test %s", test_name));
    endcase

    model.final_check();
    $display("[%0d] %0d packets whole, %0d trimmed, %0d timed out, %0d responses, %0d egress words",
             cycle, model.intact_packets, model.trimmed_packets, model.timed_out_packets,
             model.responses, egress_check.words);
    $display("FIGURE cycles %0d", cycle);
    if (era_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", era_log::errors);
    end
    $finish;
  end

endmodule
