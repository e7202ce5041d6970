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

  // Sustained workload. No lane can fall behind before the top's low queue has
  // filled, which takes about 2,000 cycles, so the window starts there.
  localparam int WORKLOAD_POOL = 64;
  localparam int WORKLOAD_OPEN = 4;
  localparam int WORKLOAD_START = 2000;
  localparam int WORKLOAD_WINDOW = 4000;

  // Egress-bound part of the workload: 16-cell packets on every lane from a
  // block reset, measured once the queues and the trims have settled
  localparam int LONG_CELLS = 16;
  localparam int LONG_START = 3000;
  localparam int LONG_WINDOW = 12000;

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
  logic lane_reset [LANES];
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
  bit first_reset_done;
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
  longint window_egress;
  longint window_queued;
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

    check_lane_reset();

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
        first_reset_done = 1;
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
        egress_check.cycle = cycle;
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
      if (cycle >= window_start && cycle < window_end) begin
        window_egress += (egress_valid === 1'b1 && egress_ready === 1'b1);
        window_queued += (egress_ready === 1'b1 && model.packet_queued());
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

  // laneN_reset is high from e + 3 to f + 4 of each reset, with e and f the cycles in which rst_n
  // falls and rises, and low otherwise. The cycles before the first reset has acted are not judged.
  function automatic void check_lane_reset();
    bit high;
    if (phase == PHASE_START || (phase == PHASE_RESET && !first_reset_done && cycle < reset_cycle + BLOCK_RESET_LATENCY - 1)) begin
      return;
    end
    high = (phase == PHASE_RESET) && cycle >= reset_cycle + BLOCK_RESET_LATENCY - 1
        && (release_cycle <= reset_cycle || cycle < release_cycle + BLOCK_FIRST_CREDIT);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_reset[lane] !== high) begin
        era_log::error($sformatf("lane%0d_reset %b at cycle %0d, expected %b (rst_n fell in %0d, rose in %0d)", lane,
                                 lane_reset[lane], cycle, high, reset_cycle, release_cycle));
      end
    end
  endfunction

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
        if (item.kind == CELL_NORMAL) begin
          item.packet.last_word_cycle[item.index] = cycle;
        end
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
    if (cycle < item.not_before) begin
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
      if (credits[lane] != IDLE_CREDITS) begin
        era_log::error($sformatf("lane %0d holds %0d credits when idle, expected %0d", lane, credits[lane],
                                 IDLE_CREDITS));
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
    int lane = 0;
    longint limit;
    real lowest_ingress;
    real egress_rate;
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

    // Deal each lane its own pool of data pairs, both priorities mixed
    foreach (pairs[k]) begin
      if (pairs[k][10:3] != 8'hFF && lane < LANES) begin
        source[lane].pool.push_back(pairs[k]);
        if (source[lane].pool.size() == WORKLOAD_POOL) begin
          lane++;
        end
      end
    end

    // Measure two-cell packets back to back, several open and interleaved on each lane
    ready_mode = READY_HIGH;
    window_start = cycle + WORKLOAD_START;
    window_end = window_start + WORKLOAD_WINDOW;
    report_period = 500;
    $display("[%0d] workload: two-cell packets at full rate, %0d pairs and %0d open packets on each lane", cycle,
             WORKLOAD_POOL, WORKLOAD_OPEN);
    start_traffic(WORKLOAD_OPEN, 0, 2);
    cycles(int'(window_end - cycle) + 1);
    for (int k = 0; k < LANES; k++) begin
      $display("[%0d] lane %0d: %0d words in the %0d-cycle window", cycle, k, window_words[k],
               window_end - window_start);
    end
    lowest_ingress = lowest_lane_rate();

    // Let the two-cell packets leave, then reset the block
    stop_traffic();
    wait_drain();
    $display("[%0d] workload: block reset, then %0d-cell packets at full rate, %0d pairs and %0d open packets on each lane",
             cycle, LONG_CELLS, WORKLOAD_POOL, WORKLOAD_OPEN);
    apply_reset(RESET_CYCLES, 1'b0);

    // Measure 16-cell packets, which egress cannot carry whole
    window_start = release_cycle + LONG_START;
    window_end = window_start + LONG_WINDOW;
    window_egress = 0;
    window_queued = 0;
    for (int k = 0; k < LANES; k++) begin
      window_words[k] = 0;
      source[k].min_cells = LONG_CELLS;
    end
    start_traffic(WORKLOAD_OPEN, 0, LONG_CELLS);
    wait_first_credit();
    cycles(int'(window_end - cycle) + 1);
    for (int k = 0; k < LANES; k++) begin
      $display("[%0d] lane %0d: %0d words in the %0d-cycle window", cycle, k, window_words[k],
               window_end - window_start);
    end
    egress_rate = real'(window_egress) / real'(LONG_WINDOW);
    $display("[%0d] workload: egress carried %0d cells in the %0d-cycle window, %0d cycles of it with a packet queued",
             cycle, window_egress, LONG_WINDOW, window_queued);
    lowest_ingress = (lowest_lane_rate() < lowest_ingress) ? lowest_lane_rate() : lowest_ingress;
    stop_traffic();
    wait_drain();
    for (int k = 0; k < LANES; k++) begin
      source[k].min_cells = 2;
    end

    // Cover every pair with mixed packet sizes, configuration reads and egress stalls
    foreach (pairs[k]) begin
      source[k % LANES].pair_order.push_back(pairs[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      source[k].pool.delete();
      source[k].config_percent = 1;
    end
    ready_mode = READY_RANDOM;
    ready_low_percent = 2;
    $display("[%0d] workload: random traffic over every pair", cycle);
    start_traffic(16, 35, 6);
    limit = cycle + 40000;
    while (pairs_left() > 0 && cycle < limit) begin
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
    $display("FIGURE ingress_words_per_cycle %0.4f", lowest_ingress);
    $display("FIGURE egress_cells_per_cycle %0.4f", egress_rate);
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
    localparam int HELD_PACKETS = 4;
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

    // Check the held packets against the top's backlog. Egress held from idle takes packets 0 and 1
    // and two cells of packet 2 into its ten places, and packet 3 waits beside packet 2, so packet k's
    // last cell meets a backlog of 12 (k - 4) and is trimmed from packet 26 on. The one-cell packets
    // are never trimmed.
    foreach (later[k]) begin
      int backlog = (4 + era_ref_model::TOP_DESC_COST) * (k - HELD_PACKETS);
      bit trimmed = (later[k].cells > 1) && (backlog >= era_ref_model::TOP_TRIM_BACKLOG);
      expect_outcome(later[k], trimmed ? OUTCOME_TRIMMED : OUTCOME_INTACT);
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

    // Let the full queue drain first, since packets decided below its trim level are trimmed
    wait_drain();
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

    // Every buffer address in use at once, with every trim level off and egress held, so that each
    // lane stalls on free cells alone. The descriptor level goes to 0 as well, because the closed
    // packets of 60 cells put the top's backlog far above its trim backlog.
    $display("[%0d] reuse: every buffer cell taken", cycle);
    set_all_slices(REG_CELL_WATERMARK, 0);
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    set_all_slices(DESCRIPTOR_WATERMARK, 0);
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
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);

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

    // Close the held packets one lane at a time. All four lanes at once would fill the descriptor
    // queues faster than egress drains them, and the packets would be trimmed.
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (held[k]) begin
        if (held[k].lane == lane) begin
          source[lane].push_cells(held[k], 1, 1);
        end
      end
      wait_lane(lane);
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

  // Configuration packet sent without waiting for its answer
  function automatic era_packet send_config(int lane, logic [1:0] op, int target, int address, logic [31:0] data,
                                            int class_id = 0);
    logic [63:0] command = '0;
    era_packet p;
    command[1:0] = op;
    command[7:4] = 4'(target);
    command[15:8] = 8'(address);
    command[63:32] = data;
    p = model.new_config(lane, class_id, command, CHECK_EXACT);
    source[lane].push_packet(p);
    return p;
  endfunction

  task automatic wait_answer(era_packet p, longint timeout = 4000);
    longint limit = cycle + timeout;
    while (!p.answered && cycle < limit) begin
      @(negedge clk);
    end
    if (!p.answered) begin
      era_log::error($sformatf("no response to command %h on lane %0d", p.command, p.lane));
    end
  endtask

  // Read a register and hold it to a stated value as well as to the model
  task automatic expect_register(int target, int address, logic [31:0] expected, int lane = 3);
    logic [31:0] result;
    config_access(lane, CFG_OP_READ, target, address, 0, 0, CHECK_EXACT, result);
    if (result !== expected) begin
      era_log::error($sformatf("target %0d register %0d read %h, expected %h", target, address, result, expected));
    end
  endtask

  task automatic read_orphans(int slice, output int count);
    logic [31:0] result;
    config_access((slice + 1) % LANES, CFG_OP_READ, 1 + slice, REG_ORPHAN_CELLS, 0, 0, CHECK_EXACT, result);
    count = int'(result);
  endtask

  // Packets of traffic made since a point in the model's list
  function automatic void traffic_since(int first, ref era_packet list[$]);
    list.delete();
    for (int k = first; k < model.packets.size(); k++) begin
      if (!model.packets[k].is_config && model.packets[k].sent > 0) begin
        list.push_back(model.packets[k]);
      end
    end
  endfunction

  // descriptor_watermark and the identifier: reset values, write masks, aliasing and reset
  task automatic test_descriptor_level();
    logic [31:0] written[7] = '{32'hFFFF_FFC5, 32'h0000_0000, 32'h0000_003F, 32'h0000_0040, 32'h8000_007F,
                                32'h5555_552A, 32'h0000_000C};
    era_packet request;
    longint delay;

    // Identifier on every lane, and the reset values of every slice
    $display("[%0d] descriptor_level: identifier and reset values", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(CFG_TARGET_TOP, TOP_REG_ID, BLOCK_IDENTIFIER, lane);
    end
    for (int slice = 0; slice < LANES; slice++) begin
      expect_register(1 + slice, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, (slice + 1) % LANES);
      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + DESCRIPTOR_LEVELS) % LANES);
      for (int address = DESCRIPTOR_LEVELS + 1; address < 16; address++) begin
        expect_register(1 + slice, address, 0, (slice + address) % LANES);
      end
    end

    // Writes keep bits [5:0] alone
    $display("[%0d] descriptor_level: write masks", cycle);
    for (int slice = 0; slice < LANES; slice++) begin
      foreach (written[k]) begin
        write_register(1 + slice, DESCRIPTOR_WATERMARK, written[k], (slice + k) % LANES);
        expect_register(1 + slice, DESCRIPTOR_WATERMARK, written[k] & 32'h3F, (slice + k + 1) % LANES);
      end
    end

    // Writes to the other addresses leave the level alone, and the reverse
    $display("[%0d] descriptor_level: neighbouring registers", cycle);
    for (int slice = 0; slice < LANES; slice++) begin
      write_register(1 + slice, DESCRIPTOR_WATERMARK, 33 + slice, slice);
      for (int address = 0; address < 16; address++) begin
        if (address != DESCRIPTOR_WATERMARK) begin
          write_register(1 + slice, address, 32'hFFFF_FFFF, slice);
        end
      end
      expect_register(1 + slice, DESCRIPTOR_WATERMARK, 33 + slice, (slice + 1) % LANES);
      read_slice_state(slice, (slice + 2) % LANES);
      for (int address = 0; address < 4; address++) begin
        read_register(1 + slice, address, (slice + 3) % LANES);
      end
      write_register(1 + slice, REG_CELL_WATERMARK, 16, slice);
      write_register(1 + slice, REG_CONTEXT_WATERMARK, 8, slice);
      write_register(1 + slice, REG_AGE_LIMIT, 2048, slice);
      write_register(1 + slice, REG_CLASS_PRIORITY, 8'hF0, slice);
      write_register(1 + slice, DESCRIPTOR_WATERMARK, 0, slice);
      for (int address = 0; address < 4; address++) begin
        read_register(1 + slice, address, (slice + 1) % LANES);
      end
    end

    // A reset loads 12 again
    $display("[%0d] descriptor_level: reset after writes", cycle);
    for (int slice = 0; slice < LANES; slice++) begin
      write_register(1 + slice, DESCRIPTOR_WATERMARK, 40 + slice, slice);
    end
    apply_reset(RESET_CYCLES, 1'b0);
    wait_first_credit();
    for (int slice = 0; slice < LANES; slice++) begin
      expect_register(1 + slice, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, (slice + 2) % LANES);
    end

    // A reset that meets a write in flight, at every cycle around the write's arrival at the slice
    $display("[%0d] descriptor_level: reset meeting a write", cycle);
    request = send_config(3, CFG_OP_WRITE, 1, DESCRIPTOR_WATERMARK, 50);
    wait_answer(request);
    delay = request.response_cycle - request.first_cycle;
    $display("[%0d] descriptor_level: an idle write is answered %0d cycles after its header", cycle, delay);
    for (longint offset = delay - BLOCK_RESET_LATENCY - 18; offset <= delay - BLOCK_RESET_LATENCY + 1; offset++) begin
      request = send_config(3, CFG_OP_WRITE, 1, DESCRIPTOR_WATERMARK, 51);
      while (request.sent == 0 || cycle < request.first_cycle + offset) begin
        @(negedge clk);
      end
      apply_reset(RESET_CYCLES, 1'b0);
      wait_first_credit();
      expect_register(1, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL, 2);
    end
    wait_drain();
    read_all_slices();
  endtask

  // Hold egress under multi-cell traffic on every lane until each lane has run out of credits, then
  // release it and drain. The cell and context watermarks are off, so the descriptor level alone
  // trims.
  task automatic hold_egress(int level, ref era_packet held[$]);
    int first;
    $display("[%0d] descriptor_level: egress held at level %0d", cycle, level);
    set_all_slices(REG_CELL_WATERMARK, 0);
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    set_all_slices(DESCRIPTOR_WATERMARK, level);
    wait_drain();
    first = model.packets.size();
    ready_mode = READY_LOW;
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].class_mask = 8'h0F;
    end
    start_traffic(8, 20, 5);
    for (int lane = 0; lane < LANES; lane++) begin
      wait_stall(lane, 300, 8000);
    end
    stop_traffic();
    cycles(100);
    ready_mode = READY_HIGH;
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].class_mask = 8'hFF;
    end
    traffic_since(first, held);
  endtask

  // Hold egress and fill slice 0's low queue from lane 0 with one-cell packets, which are never
  // trimmed, then send two-cell packets one at a time, each once the lane holds all its credits. The
  // slice's queue fills only once the top's low queue is full, whose backlog is far above the top's
  // trim backlog, so every packet behind the fill is trimmed at any level but 0.
  task automatic probe_level(int level, output int whole);
    localparam int FILL_PACKETS = 82;
    era_packet probes[$];
    era_packet p;
    int count = DESC_DEPTH - CREDIT_MAX - level + 3;
    longint limit;
    write_register(1, DESCRIPTOR_WATERMARK, level);
    wait_drain();
    ready_mode = READY_LOW;
    for (int k = 0; k < FILL_PACKETS; k++) begin
      source[0].push_packet(make_packet(0, k, 1, 1, 20));
    end
    wait_lane(0);
    for (int k = 0; k < count; k++) begin
      limit = cycle + 300;
      while (credits[0] != IDLE_CREDITS && cycle < limit) begin
        @(negedge clk);
      end
      if (credits[0] != IDLE_CREDITS) begin
        break;
      end
      p = make_packet(0, 100 + k, 2, 2, 30);
      probes.push_back(p);
      source[0].push_packet(p);
      wait_lane(0);
      cycles(12);
    end
    ready_mode = READY_HIGH;
    wait_drain();

    // Trimmed from the first
    whole = 0;
    foreach (probes[k]) begin
      if (probes[k].outcome != OUTCOME_TRIMMED) begin
        era_log::error($sformatf("level %0d: %s left whole behind the fill", level, probes[k].name()));
        whole++;
      end
    end
    $display("[%0d] descriptor_level: level %0d, %0d of %0d packets behind the fill left whole", cycle, level, whole,
             probes.size());
    if (probes.size() == 0) begin
      era_log::error($sformatf("bench: no packet sent behind the fill at level %0d", level));
    end
  endtask

  // Step the top's backlog across TOP_TRIM_BACKLOG with egress held. Two packets of lane 0 go first,
  // and the scheduler takes them as its active and waiting packets, so the backlog holds exactly what
  // comes after them. Packets of high priority from lanes 1 to 3 then raise it, and after each one a
  // three-cell packet of low priority from lane 0 meets it at its last cell. The slices' queues stay
  // empty, so at level 1 only the top's term can trim. A probe must leave whole below the trim
  // backlog, and trimmed at its last cell, with no orphan, from there on.
  task automatic probe_backlog();
    localparam int PROBE_CELLS = 3;
    localparam int ROUNDS_PAST = 3;
    era_packet sent[$];
    era_packet plug;
    era_packet p;
    int planned = 0;
    int rounds_past = 0;
    int backlog = 0;
    int whole = 0;
    int trimmed = 0;
    int orphans_before;
    int orphans_after;

    $display("[%0d] descriptor_level: backlog probe at level 1", cycle);
    set_all_slices(REG_CELL_WATERMARK, 0);
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    set_all_slices(DESCRIPTOR_WATERMARK, 1);
    wait_drain();
    read_orphans(0, orphans_before);
    ready_mode = READY_LOW;

    // Fill the scheduler's two places
    plug = make_packet(0, 20, 2, 16, 8);
    source[0].push_packet(plug);
    wait_lane(0);
    cycles(40);
    plug = make_packet(0, 21, 2, 1, 8);
    source[0].push_packet(plug);
    wait_lane(0);
    cycles(40);

    // Raise the backlog one filler at a time, with a probe after each. The first filler has eight
    // cells and adds 16, so that the probes meet 16 + 20 k and one meets TOP_TRIM_BACKLOG exactly.
    for (int round = 0; rounds_past < ROUNDS_PAST; round++) begin
      int cells = (round == 0) ? 8 : 1;
      p = make_packet(1 + round % 3, 30 + round, 5, cells, 8);
      sent.push_back(p);
      source[1 + round % 3].push_packet(p);
      wait_lanes();
      cycles(40);
      planned += cells + era_ref_model::TOP_DESC_COST;
      rounds_past += (planned >= era_ref_model::TOP_TRIM_BACKLOG);
      p = make_packet(0, 60 + round, 2, PROBE_CELLS, 8);
      sent.push_back(p);
      source[0].push_packet(p);
      wait_lane(0);
      cycles(40);
      planned += PROBE_CELLS + era_ref_model::TOP_DESC_COST;
    end
    ready_mode = READY_HIGH;
    wait_drain();
    read_orphans(0, orphans_after);

    // Replay the backlog from the outcomes
    foreach (sent[k]) begin
      p = sent[k];
      if (p.cells == PROBE_CELLS) begin
        outcome_t expected = (backlog >= era_ref_model::TOP_TRIM_BACKLOG) ? OUTCOME_TRIMMED : OUTCOME_INTACT;
        $display("[%0d] descriptor_level: %s met a backlog of %0d, left %s", cycle, p.name(), backlog,
                 p.outcome.name());
        expect_outcome(p, expected);
        whole += (p.outcome == OUTCOME_INTACT);
        trimmed += (p.outcome == OUTCOME_TRIMMED);
      end
      backlog += ((p.outcome == OUTCOME_INTACT) ? p.cells : 1) + era_ref_model::TOP_DESC_COST;
    end
    $display("[%0d] descriptor_level: backlog probe, %0d probes whole and %0d trimmed, %0d orphans", cycle, whole,
             trimmed, orphans_after - orphans_before);
    if (whole == 0 || trimmed == 0) begin
      era_log::error("bench: the backlog probe did not cross the trim backlog");
    end
    if (orphans_after != orphans_before) begin
      era_log::error($sformatf("slice 0 counted %0d orphans in the backlog probe, expected none from trims at the last cell",
                               orphans_after - orphans_before));
    end
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
  endtask

  // At level 63 a first cell alone is trimmed at once, so each lane brings a trim every four cycles,
  // twice the rate at which the counter array updates rows. Sources go from the highest down, so
  // that pending rows wait while the rows below them are updated. Every trim counter is then read,
  // four reads at a time.
  task automatic counter_flood();
    era_packet reads[$];
    $display("[%0d] descriptor_level: a trim of every source on every slice", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int source_id = 254; source_id >= 0; source_id--) begin
        source[lane].push_cells(make_packet(lane, source_id, (source_id + lane) % 8, 2, 17), 0, 0);
      end
    end
    wait_drain();
    for (int row = 0; row < 256; row++) begin
      for (int slice = 0; slice < LANES; slice++) begin
        logic [63:0] command = '0;
        command[1:0] = CFG_OP_READ;
        command[7:4] = CFG_TARGET_COUNTERS;
        command[15:8] = 8'(row);
        command[18:16] = 3'(2 * slice);
        reads.push_back(model.new_config(slice, 0, command, CHECK_EXACT));
        source[slice].push_packet(reads[$]);
      end
      foreach (reads[k]) begin
        wait_answer(reads[k]);
      end
      reads.delete();
    end
  endtask

  // Egress held at the reset level, at 0 and at 63
  task automatic test_descriptor_hold();
    era_packet held[$];
    int orphans_before [LANES];
    int orphans_after [LANES];
    int orphans_expected [LANES];
    int trimmed;
    int levels [$] = '{DESC_TRIM_LEVEL, 5, 18, 3};
    int whole [4];

    // Level 12: trims only where the model allows them, as with the fixed level before
    hold_egress(DESC_TRIM_LEVEL, held);
    trimmed = 0;
    foreach (held[k]) begin
      trimmed += (held[k].outcome == OUTCOME_TRIMMED);
    end
    $display("[%0d] descriptor_level: level %0d, %0d packets, %0d trimmed", cycle, DESC_TRIM_LEVEL, held.size(), trimmed);
    if (trimmed == 0 && DESC_TRIM_LEVEL != 0) begin
      era_log::error("no packet trimmed with egress held at the reset level");
    end
    read_all_slices();

    // Packets behind a full top queue, at the reset level and others. Below a depth of 32 the fill
    // leaves room for lower levels only, and at a depth of 8 a lane never gets all its credits back
    // behind the fill.
    if (DESC_DEPTH < 32) begin
      levels[2] = 2;
    end
    if (DESC_DEPTH - IDLE_CREDITS < 4) begin
      $display("[%0d] descriptor_level: no level probe at a depth of %0d", cycle, DESC_DEPTH);
      levels.delete();
    end
    foreach (levels[k]) begin
      probe_level(levels[k], whole[k]);
    end
    read_all_slices();
    probe_backlog();
    read_all_slices();

    // Level 0: the lanes stop on credits and every packet leaves whole
    hold_egress(0, held);
    $display("[%0d] descriptor_level: level 0, %0d packets", cycle, held.size());
    foreach (held[k]) begin
      expect_outcome(held[k], OUTCOME_INTACT);
    end
    read_all_slices();

    // Level 63: every packet of two cells or more trimmed at its header, whose later cells are orphans
    for (int slice = 0; slice < LANES; slice++) begin
      read_orphans(slice, orphans_before[slice]);
      orphans_expected[slice] = 0;
    end
    hold_egress(63, held);
    trimmed = 0;
    foreach (held[k]) begin
      expect_outcome(held[k], (held[k].cells > 1) ? OUTCOME_TRIMMED : OUTCOME_INTACT);
      if (held[k].cells > 1) begin
        orphans_expected[held[k].lane] += held[k].cells - 1;
        trimmed++;
      end
    end
    $display("[%0d] descriptor_level: level 63, %0d packets, %0d trimmed at the header", cycle, held.size(), trimmed);
    for (int slice = 0; slice < LANES; slice++) begin
      read_orphans(slice, orphans_after[slice]);
      if (orphans_after[slice] - orphans_before[slice] != orphans_expected[slice]) begin
        era_log::error($sformatf("slice %0d counted %0d orphans at level 63, expected %0d", slice,
                                 orphans_after[slice] - orphans_before[slice], orphans_expected[slice]));
      end
    end
    read_all_slices();
    counter_flood();

    // Back to the reset values under random traffic
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
    set_all_slices(REG_CELL_WATERMARK, 16);
    set_all_slices(REG_CONTEXT_WATERMARK, 8);
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    random_traffic(1000, 8, 30, 6);
    wait_drain();
    ready_mode = READY_HIGH;
    read_all_slices();
  endtask

  // First cycle of a written value, relative to the cycle of the write's response on egress, as a
  // window of cycles that the outcomes allow
  typedef struct {
    longint low;
    longint high;
  } window_t;

  // One write of a register of slice 0 while lane 0 streams packets at full rate, from 0 to a value
  // that trims every cell or back. The outcomes and the orphans that the trims leave place the first
  // cell decided with the new value. Lowering leaves only first cells to decide.
  task automatic write_trial(int address, int value, bit raise, int shift, ref era_packet stream[$],
                             output era_packet request, output window_t found, output int orphans);
    localparam int STREAM_WORDS = 192;
    localparam int REQUEST_DELAY = 60;
    int stream_cells = raise ? 3 : 2;
    int stream_packets = STREAM_WORDS / (4 * stream_cells);
    int orphans_before;
    int orphans_after;
    int switch_index = -1;
    string direction = raise ? "raised" : "lowered";
    int later;
    int switch_cell;
    longint start;
    era_packet p;

    write_register(1, address, raise ? 0 : value);
    wait_drain();
    read_orphans(0, orphans_before);

    // Stream on lane 0 and the write from lane 1
    while (cycle % 4 != 0) begin
      @(negedge clk);
    end
    start = cycle;
    stream.delete();
    for (int k = 0; k < stream_packets; k++) begin
      p = make_packet(0, 20 + k, 0, stream_cells, 9 + k);
      stream.push_back(p);
      source[0].push_cells(p, 0, 0, (k == 0) ? shift : 0);
      source[0].push_cells(p, 1, stream_cells - 1);
    end
    while (cycle < start + REQUEST_DELAY) begin
      @(negedge clk);
    end
    request = send_config(1, CFG_OP_WRITE, 1, address, raise ? value : 0, 4);
    wait_answer(request);
    wait_drain();
    read_orphans(0, orphans_after);
    orphans = orphans_after - orphans_before;

    // One switch in stream order
    foreach (stream[k]) begin
      outcome_t old_outcome = raise ? OUTCOME_INTACT : OUTCOME_TRIMMED;
      outcome_t new_outcome = raise ? OUTCOME_TRIMMED : OUTCOME_INTACT;
      if (switch_index < 0 && stream[k].outcome == new_outcome) begin
        switch_index = k;
      end
      if (stream[k].outcome != ((switch_index < 0) ? old_outcome : new_outcome)) begin
        era_log::error($sformatf("%s came out %s, out of order with one switch of register %0d",
                                 stream[k].name(), stream[k].outcome.name(), address));
      end
    end
    found.low = -1000000;
    found.high = 1000000;
    if (switch_index < 0 || switch_index == 0) begin
      era_log::error($sformatf("bench: the write of register %0d fell outside the stream (switch at packet %0d)",
                               address, switch_index));
      return;
    end

    // Raising trims the switch packet at the switch_cell that first sees the new value, and the packets
    // after it at their headers. Lowering leaves only first cells to decide.
    later = 0;
    for (int k = 0; k < stream_packets; k++) begin
      if (raise ? (k > switch_index) : (k < switch_index)) begin
        later += stream_cells - 1;
      end
    end
    if (raise) begin
      switch_cell = stream_cells - 1 - (orphans - later);
      if (switch_cell < 0 || switch_cell >= stream_cells) begin
        era_log::error($sformatf("slice 0 counted %0d orphans, which no single switch gives", orphans));
        return;
      end
      found.high = model.compare_cycle(stream[switch_index], switch_cell);
      found.low = (switch_cell > 0) ? model.compare_cycle(stream[switch_index], switch_cell - 1) + 1
                             : model.compare_cycle(stream[switch_index - 1], stream_cells - 1) + 1;
    end else begin
      if (orphans != later) begin
        era_log::error($sformatf("slice 0 counted %0d orphans, expected %0d", orphans, later));
      end
      found.high = model.compare_cycle(stream[switch_index], 0);
      found.low = model.compare_cycle(stream[switch_index - 1], 0) + 1;
    end
    found.low -= request.response_cycle;
    found.high -= request.response_cycle;
    $display("[%0d] descriptor_write: register %0d %s at shift %0d, first new cycle response %0d to %0d",
             cycle, address, direction, shift, found.low, found.high);
  endtask

  function automatic void narrow(ref window_t total, input window_t found);
    total.low = max_of(int'(total.low), int'(found.low));
    total.high = min_of(int'(total.high), int'(found.high));
  endfunction

  // Outcomes and orphans of a stream against the model's level by cycle. The cells that decide are
  // every cell up to the first one that trims its packet when the level is raised, and the first
  // cells when it is lowered. Those at h = c - 1 and h = c are noted, c being two cycles before the
  // first cycle of the new level.
  function automatic void check_stream(era_packet stream[$], int orphans_read, longint first, bit raise, string label,
                                       output bit before_seen, output bit after_seen);
    int orphans_expected = 0;
    bit all_known = 1;
    before_seen = 0;
    after_seen = 0;
    foreach (stream[k]) begin
      int orphans;
      bit known;
      outcome_t expected = model.level_outcome(stream[k], orphans, known);
      int deciding = raise ? stream[k].cells - orphans : 1;
      for (int index = 0; index < deciding; index++) begin
        longint h = stream[k].last_word_cycle[index] + 1;
        if (h == first - 3 || h == first - 2) begin
          string place = (h == first - 3) ? "c - 1" : "c";
          $display("[%0d] descriptor_write: %s: cell %0d of packet %0d at h = %s, packet %s", cycle, label, index,
                   stream[k].seq, place, stream[k].outcome.name());
          before_seen |= (h == first - 3);
          after_seen |= (h == first - 2);
        end
      end
      if (!known) begin
        all_known = 0;
        continue;
      end
      orphans_expected += orphans;
      if (stream[k].outcome != expected) begin
        era_log::error($sformatf("%s: %s came out %s, the level by cycle gives %s", label, stream[k].name(),
                                 stream[k].outcome.name(), expected.name()));
      end
    end
    if (all_known && orphans_read != orphans_expected) begin
      era_log::error($sformatf("%s: slice 0 counted %0d orphans, the level by cycle gives %0d", label, orphans_read,
                               orphans_expected));
    end
    if (!all_known) begin
      $display("[%0d] descriptor_write: %s: some cells fall in the write's window, either level allowed", cycle, label);
    end
  endfunction

  // A write of descriptor_watermark in mid-traffic. The ports do not show the slice's cfg_valid, so
  // the cycle c of a write is placed by the same writes of cell_watermark, whose new value is also
  // compared from h = c on: 0 against 511 trims every cell, as 0 against 63 does for the level.
  // Streams shifted by 0 to 3 cycles narrow c to one cycle, and by 0 to 7 where only first cells
  // decide.
  task automatic test_descriptor_write();
    localparam int TRIALS = 4;
    era_packet stream[$];
    era_packet request;
    window_t found;
    window_t by_cell = '{-1000000, 1000000};
    window_t raised = '{-1000000, 1000000};
    window_t lowered = '{-1000000, 1000000};
    int orphans;
    bit before_seen [2] = '{0, 0};
    bit after_seen [2] = '{0, 0};
    bit trial_before;
    bit trial_after;

    ready_mode = READY_HIGH;
    set_all_slices(REG_CONTEXT_WATERMARK, 0);
    set_all_slices(REG_CELL_WATERMARK, 0);
    write_register(1, DESCRIPTOR_WATERMARK, 0);

    // Place c with cell_watermark
    $display("[%0d] descriptor_write: cell_watermark written in mid-traffic", cycle);
    for (int shift = 0; shift < TRIALS; shift++) begin
      write_trial(REG_CELL_WATERMARK, 511, 1, shift, stream, request, found, orphans);
      narrow(by_cell, found);
    end
    write_register(1, REG_CELL_WATERMARK, 0);
    $display("[%0d] descriptor_write: cell_watermark takes effect %0d to %0d cycles from its response", cycle,
             by_cell.low, by_cell.high);
    if (by_cell.low > by_cell.high) begin
      era_log::error("cell_watermark writes took effect at different cycles");
    end

    // descriptor_watermark raised from 0 to 63, and lowered from 63 to 0
    $display("[%0d] descriptor_write: descriptor_watermark written in mid-traffic", cycle);
    for (int trial = 0; trial < 3 * TRIALS; trial++) begin
      bit raise = (trial < TRIALS);
      string direction = raise ? "raised" : "lowered";
      int shift = raise ? trial : trial - TRIALS;
      write_trial(DESCRIPTOR_WATERMARK, 63, raise, shift, stream, request, found, orphans);
      if (raise) begin
        narrow(raised, found);
      end else begin
        narrow(lowered, found);
      end
      model.time_level_change(0, request.response_cycle + by_cell.low, request.response_cycle + by_cell.high);
      check_stream(stream, orphans, request.response_cycle + by_cell.low, raise,
                   $sformatf("level %s, shift %0d", direction, shift), trial_before, trial_after);
      before_seen[raise] |= trial_before;
      after_seen[raise] |= trial_after;
    end
    for (int raise = 0; raise < 2; raise++) begin
      if (!before_seen[raise] || !after_seen[raise]) begin
        era_log::error($sformatf("bench: no deciding cell at h = c - 1 and at h = c with the level %s",
                                 raise ? "raised" : "lowered"));
      end
    end
    write_register(1, DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
    $display("[%0d] descriptor_write: descriptor_watermark takes effect %0d to %0d cycles from its response raised, %0d to %0d lowered",
             cycle, raised.low, raised.high, lowered.low, lowered.high);

    // The interface places the change between the grant, 13 cycles before a slice register's
    // response with egress free, and the response
    if (raised.high < -13 || raised.low > 0 || lowered.high < -13 || lowered.low > 0) begin
      era_log::error("descriptor_watermark took effect outside its write's grant and response");
    end
    if (raised.low > raised.high || lowered.low > lowered.high) begin
      era_log::error("descriptor_watermark writes took effect at different cycles");
    end
    set_all_slices(REG_CELL_WATERMARK, 16);
    set_all_slices(REG_CONTEXT_WATERMARK, 8);
    read_all_slices();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Pending trim bits of the counter unit
  // ---------------------------------------------------------------------------------------------

  // Queue the first cell of a two-cell packet on a lane, to start a given number of cycles after the
  // lane's first queued cell. At level 63 the slice trims it at once. The four lanes take their first
  // cells in the same cycle, so these times hold between lanes until a lane waits for a credit.
  function automatic void queue_trim(int lane, int source_id, longint when, ref longint last [LANES]);
    era_packet p = make_packet(lane, source_id, lane, 2, 17);
    source[lane].push_cells(p, 0, 0, int'(when - last[lane] - 4));
    last[lane] = when;
  endfunction

  function automatic bit lanes_busy(logic [3:0] lanes);
    bit busy = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        busy |= !source[lane].idle() || current[lane] != null || pending[lane] != null;
      end
    end
    return busy;
  endfunction

  // Read every trim counter, one read on each lane at a time, against the trims that left egress
  task automatic read_trim_counters();
    era_packet reads[$];
    for (int row = 0; row < 255; row++) begin
      for (int slice = 0; slice < LANES; slice++) begin
        logic [63:0] command = '0;
        command[1:0] = CFG_OP_READ;
        command[7:4] = CFG_TARGET_COUNTERS;
        command[15:8] = 8'(row);
        command[18:16] = 3'(2 * slice);
        reads.push_back(model.new_config(slice, 0, command, CHECK_EXACT));
        source[slice].push_packet(reads[$]);
      end
      foreach (reads[k]) begin
        wait_answer(reads[k]);
      end
      reads.delete();
    end
    $display("[%0d] config: 1020 trim counters read", cycle);
  endtask

  // Four rounds per source from 254 down, each with one trim of the source on every lane in
  // consecutive cycles and the lane order rotating from round to round. The first trim of a round
  // sets its bit, and the row's update is issued two or three cycles later, while a later trim of the
  // same row is held.
  task automatic counter_race();
    localparam int ROUND_CYCLES = 8;
    longint last [LANES] = '{-4, -4, -4, -4};
    int round = 0;
    $display("[%0d] config: four rounds of trims of every source, one on each lane in consecutive cycles", cycle);
    for (int source_id = 254; source_id >= 0; source_id--) begin
      for (int rotation = 0; rotation < LANES; rotation++) begin
        for (int step = 0; step < LANES; step++) begin
          queue_trim((rotation + step) % LANES, source_id, ROUND_CYCLES * round + step, last);
        end
        round++;
      end
    end

    // Slices 0 and 2 hand their descriptors to the top in the cycles in which no update is issued.
    // Egress is held in three of every four 64-cycle windows, and for one cycle in seven in the fourth,
    // so that descriptors wait for room in the top's queue and reach the counters in either parity.
    while (lanes_busy(4'hF)) begin
      ready_mode = ((cycle / 64) % 4 == 3 && cycle % 7 != 0) ? READY_HIGH : READY_LOW;
      @(negedge clk);
    end
    ready_mode = READY_HIGH;
    wait_drain(40000);
  endtask

  // A trim every four cycles on each lane of a list, one cycle after the lane before it. Sources run
  // down from 254 and wrap. Three lanes would meet the same sources on every pass of 255, so each pass
  // then starts one source lower.
  function automatic void queue_flood(int count, int lanes[$]);
    longint last [LANES] = '{-4, -4, -4, -4};
    for (int k = 0; k < count; k++) begin
      int lane = lanes[k % lanes.size()];
      int step = (255 % lanes.size() == 0) ? k / 255 : 0;
      queue_trim(lane, 254 - (k + step) % 255, 4 * (k / lanes.size()) + lane, last);
    end
  endfunction

  // Four lanes bring one trim per cycle, twice the rate at which rows are updated, so pending rows pile
  // up and the higher ones wait while the rows below them are updated. Once every bit has been taken,
  // a second flood on lanes 0, 2 and 3 trims each counter of those slices again. Those trims find
  // their bits clear, so none may take an event FIFO entry, which lane 1 reads meanwhile.
  task automatic counter_flood_fifo();
    int first[$] = '{0, 1, 2, 3};
    int second[$] = '{0, 2, 3};
    logic [31:0] status;
    int reads = 0;
    $display("[%0d] config: one trim per cycle on every source and slice", cycle);
    queue_flood(255 * LANES, first);
    wait_drain();

    // Let the updates take every pending row, one every two cycles
    cycles(2 * 256);
    $display("[%0d] config: second flood, event FIFO level read on lane 1", cycle);
    queue_flood(255 * second.size(), second);
    while (lanes_busy(4'b1101)) begin
      config_access(1, CFG_OP_READ, CFG_TARGET_TOP, TOP_REG_STATUS, 0, 0, CHECK_ANY, status);
      reads++;
      if (status[20:16] !== 5'd0) begin
        era_log::error($sformatf("event FIFO holds %0d entries during a flood of trims of different counters",
                                 status[20:16]));
      end
    end
    $display("[%0d] config: event FIFO level read %0d times during the second flood", cycle, reads);
    wait_drain();
    read_trim_counters();
  endtask

  task automatic test_counter_pending();
    set_all_slices(DESCRIPTOR_WATERMARK, 63);
    wait_drain();
    counter_race();
    counter_flood_fifo();
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Egress held past the age limit at descriptor level 0
  // ---------------------------------------------------------------------------------------------

  // At level 0 a held egress stops the lanes on credits. Open packets wait on every lane while
  // one-cell packets of class 1 fill the low path, with a number of credits kept back on each lane.
  // The hold lasts until the model requires every time-out, or for one pass and some slack, and the
  // kept credits are then spent on one-cell packets of class 1.
  localparam int OPEN_PER_LANE = 6;

  task automatic hold_past_age(int open_class, int keep, ref era_packet stale[$], ref era_packet fill[$],
                               output int required);
    era_packet p;
    longint limit;
    longint words_before;
    stale.delete();
    fill.delete();
    ready_mode = READY_LOW;

    // Open packets, half of them with a payload cell stored
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < OPEN_PER_LANE; k++) begin
        p = make_packet(lane, 40 + k, open_class, 3, 10);
        stale.push_back(p);
        source[lane].push_cells(p, 0, k % 2);
      end
    end
    wait_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      fill_until_stall(lane, 1, fill, keep);
    end

    // Hold
    words_before = egress_check.words;
    limit = cycle + SWEEP_PASS_CYCLES + 2 * SWEEP_SLACK_CYCLES;
    do begin
      cycles(16);
      required = 0;
      foreach (stale[k]) begin
        required += stale[k].timeout_certain;
      end
    end while (required < stale.size() && cycle < limit);
    $display("[%0d] queues_full: the model requires %0d of %0d time-outs of class %0d with egress held", cycle,
             required, stale.size(), open_class);
    if (egress_check.words != words_before) begin
      era_log::error("egress moved while egress_ready was low");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < keep; k++) begin
        p = make_packet(lane, 100 + k, 1, 1, 20);
        fill.push_back(p);
        source[lane].push_packet(p);
      end
    end
    wait_lanes();
    cycles(64);

    // Release, and wait for the closes that the full low queues held back
    ready_mode = READY_HIGH;
    foreach (stale[k]) begin
      wait_emitted(stale[k], 2 * SWEEP_PASS_CYCLES);
    end
    wait_drain();
    foreach (stale[k]) begin
      expect_outcome(stale[k], OUTCOME_TIMED_OUT);
    end
    foreach (fill[k]) begin
      expect_outcome(fill[k], OUTCOME_INTACT);
    end
  endtask

  // Later cells of timed-out packets are orphans, and new packets of the same pairs leave whole
  task automatic reopen_stale(era_packet stale[$]);
    era_packet reopened[$];
    era_packet p;
    foreach (stale[k]) begin
      source[stale[k].lane].push_cells(stale[k], stale[k].sent, stale[k].cells - 1, 2);
    end
    foreach (stale[k]) begin
      p = make_packet(stale[k].lane, stale[k].source, stale[k].class_id, 2, 33);
      reopened.push_back(p);
      source[p.lane].push_packet(p, 2);
    end
    wait_drain();
    foreach (reopened[k]) begin
      expect_outcome(reopened[k], OUTCOME_INTACT);
    end
    read_all_slices();
    read_touched_counters();
  endtask

  // First, open packets of a high class while every credit is spent. The high queues have room and
  // no close takes the spare entry of a full low queue, so the sweep must close each open packet
  // within one pass once it is past the age limit, while egress is still held, and the model must
  // require it. The timed-out packets wait in the top's high queue, so only the low cells already
  // in the egress path, and one-cell low packets that start where a blocked high packet would, may
  // leave before them, within the same bound as in the release of the full queues.
  //
  // Then open packets of class 2, with four credits kept on each lane. A close into a full low queue
  // takes its spare entry, so the sweep closes one of them on each lane and must leave the others
  // until egress resumes, since the four kept credits need the rest. They close on the next pass.
  task automatic test_level_zero_age();
    era_packet stale[$];
    era_packet fill[$];
    int required;
    int lows_first = 0;
    int lows_after = 0;
    int first_stale;
    $display("[%0d] queues_full: egress held past the age limit at descriptor level 0", cycle);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 8);
    set_all_slices(REG_AGE_LIMIT, 40);
    set_all_slices(DESCRIPTOR_WATERMARK, 0);
    wait_drain();

    // High packets past the age limit
    hold_past_age(6, 0, stale, fill, required);

    // The model's bound on the high queue shows room only where the open packets and the credits fit
    if (required < stale.size() && OPEN_PER_LANE + IDLE_CREDITS < DESC_DEPTH) begin
      era_log::error($sformatf("bench: the model requires only %0d of %0d time-outs with egress held", required,
                               stale.size()));
    end
    foreach (fill[k]) begin
      foreach (stale[j]) begin
        if (fill[k].emit_index < stale[j].emit_index) begin
          lows_first++;
          break;
        end
      end
    end
    $display("[%0d] queues_full: %0d of %0d low packets left before a timed-out one", cycle, lows_first, fill.size());
    if (lows_first > 16) begin
      era_log::error($sformatf("%0d low packets left egress before a timed-out high packet", lows_first));
    end
    reopen_stale(stale);

    // Low packets past the age limit, with credits kept. The close that the hold allows on each lane
    // waits in the low queue behind the fill of its slice, so only the packets of the kept credits and
    // a few others leave after the first timed-out packet.
    hold_past_age(2, 4, stale, fill, required);
    first_stale = stale[0].emit_index;
    foreach (stale[k]) begin
      if (stale[k].emit_index < first_stale) begin
        first_stale = stale[k].emit_index;
      end
    end
    foreach (fill[k]) begin
      lows_after += (fill[k].emit_index > first_stale);
    end
    $display("[%0d] queues_full: %0d of %0d low packets left after the first timed-out one", cycle, lows_after,
             fill.size());
    if (lows_after > LANES * (4 + 2)) begin
      era_log::error($sformatf("a timed-out low packet left egress ahead of %0d queued low packets", lows_after));
    end
    reopen_stale(stale);
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
    set_all_slices(REG_AGE_LIMIT, 2048);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sweep pointer after a reset in mid-pass
  // ---------------------------------------------------------------------------------------------

  // The sweep starts from context 0 again after a reset. The block is reset 128 strobes after the
  // reset before, so the pointer is far from 0 when the reset meets it. Lane 0 then opens 64 contexts,
  // which are taken from 0 up, ahead of the pointer, and an age limit of 0 expires them all. After
  // the reset the strobes come every 32 cycles from the first one, so the pointer reaches context k
  // at the strobe k. Each context that it reaches three strobes or more after the age limit is
  // written must close at that strobe. Its check starts two cycles after the strobe and reads the row
  // within three more, the descriptor is at the slice port five cycles after the read, and its word
  // at egress 11 or 12 cycles after that, so the word leaves 18 to 22 cycles after the strobe, which
  // the check widens by two cycles either way. A pointer that kept its place, or started one context
  // or more away from 0, misses that.
  task automatic test_sweep_reset();
    localparam int OPENED = 64;
    era_packet opened[$];
    era_packet p;
    longint first_strobe;
    longint written;
    longint window_end;
    int closed = 0;
    int expected = 0;
    int missed = 0;
    longint offset;
    $display("[%0d] reset: sweep pointer after a reset in mid-pass", cycle);
    while (cycle < release_cycle + 128 * 32) begin
      @(negedge clk);
    end
    apply_reset(RESET_CYCLES, 1'b0);
    wait_first_credit();
    first_strobe = release_cycle + BLOCK_RESET_LATENCY + 32;
    for (int k = 0; k < OPENED; k++) begin
      p = make_packet(0, 10 + k, 1, 2, 20);
      opened.push_back(p);
      source[0].push_cells(p, 0, 0);
    end
    wait_lane(0);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 4);
    write_register(1, REG_AGE_LIMIT, 0);
    written = cycle;
    window_end = cycle + 32 * OPENED + SWEEP_SLACK_CYCLES;
    while (cycle < window_end) begin
      @(negedge clk);
    end
    foreach (opened[k]) begin
      bit timed_out = opened[k].emitted && opened[k].outcome == OUTCOME_TIMED_OUT;
      closed += timed_out;
      if (first_strobe + 32 * k >= written + 3 * 32) begin
        expected++;
        offset = opened[k].emit_cycle - (first_strobe + 32 * k);
        if (!timed_out || offset < 16 || offset > 24) begin
          if (missed == 0) begin
            era_log::error($sformatf("context %0d, reached %0d cycles after the age limit was written, %s", k,
                                     first_strobe + 32 * k - written,
                                     timed_out ? $sformatf("left %0d cycles after its strobe", offset) : "stayed open"));
          end
          missed++;
        end
      end
    end
    $display("[%0d] reset: %0d of %0d expired contexts closed, %0d of the %0d reached three strobes after the limit",
             cycle, closed, OPENED, expected - missed, expected);
    if (missed > 0 || expected < OPENED / 2) begin
      era_log::error($sformatf("the sweep missed %0d of %0d expired contexts after the reset", missed, expected));
    end

    // The others close on the next pass or complete, as their last cells race the sweep
    foreach (opened[k]) begin
      if (!opened[k].emitted) begin
        source[0].push_cells(opened[k], 1, 1);
      end
    end
    wait_drain();
    read_slice_state(0);
    write_register(1, REG_AGE_LIMIT, 2048);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // ---------------------------------------------------------------------------------------------
  // A sweep close racing a middle cell that waits for its commit
  // ---------------------------------------------------------------------------------------------

  task automatic wait_emitted(era_packet p, longint timeout);
    longint limit = cycle + timeout;
    while (!p.emitted && cycle < limit) begin
      @(negedge clk);
    end
    if (!p.emitted) begin
      era_log::error($sformatf("%s did not come out within %0d cycles", p.name(), timeout));
    end
  endtask

  // Queue one cell of a packet on a lane, to start no earlier than a given cycle
  function automatic void push_cell_at(int lane, era_packet p, int index, longint not_before);
    source[lane].push_cells(p, index, index);
    source[lane].queue[$].not_before = not_before;
  endfunction

  // Open packets on slice 0 and let the sweep time them out, which gives the egress cycle that
  // follows the check of each one's context. The free-context list hands out the lowest free number,
  // so packets opened again in the same order on an idle slice take the same contexts, and their
  // next check falls a whole number of passes later.
  task automatic calibrate_sweep(int sources[$], ref longint seen[$]);
    era_packet probe[$];
    foreach (sources[k]) begin
      probe.push_back(make_packet(0, sources[k], 0, 2, 20));
      source[0].push_cells(probe[$], 0, 0);
    end
    seen.delete();
    foreach (probe[k]) begin
      wait_emitted(probe[k], 2 * SWEEP_PASS_CYCLES + 1000);
      seen.push_back(probe[k].emit_cycle);
    end
    $display("[%0d] sweep: calibration, first time-out at %0d, last at %0d", cycle, seen[0], seen[$]);
  endtask

  function automatic longint next_check(longint seen, longint after);
    longint when = seen;
    while (when < after) begin
      when += SWEEP_PASS_CYCLES;
    end
    return when;
  endfunction

  // Open three-cell packets where no check of their contexts falls for a while, then send cell 1 of
  // each at its own offset from the check, a one-cell packet right behind it, and the last cell once
  // the check has been decided. The follower has the racing packet's source and another class, or
  // another source and the same class.
  task automatic lock_pass(int sources[$], longint seen[$], int base, bit same_source, ref era_packet racing[$]);
    longint open_at = cycle;
    longint target[$];
    int order[$];
    bit moved;
    do begin
      moved = 0;
      foreach (seen[k]) begin
        longint check = next_check(seen[k] - 100, open_at);
        if (check < open_at + 600) begin
          open_at = check + 150;
          moved = 1;
        end
      end
    end while (moved);
    while (cycle < open_at) begin
      @(negedge clk);
    end
    racing.delete();
    foreach (sources[k]) begin
      racing.push_back(make_packet(0, sources[k], 0, 3, 20));
      source[0].push_cells(racing[$], 0, 0);
    end
    wait_lane(0);
    foreach (racing[k]) begin
      target.push_back(next_check(seen[k], open_at + 600) + base + k - racing.size() / 2);
      order.push_back(k);
    end
    order.sort() with (target[item]);
    foreach (order[n]) begin
      int k = order[n];
      push_cell_at(0, racing[k], 1, target[k] - 3);
      if (same_source) begin
        source[0].push_packet(make_packet(0, sources[k], 1, 1, 36));
      end else begin
        source[0].push_packet(make_packet(0, sources[k] + 64, 0, 1, 36));
      end
      push_cell_at(0, racing[k], 2, target[k] + 13);
    end
    $display("[%0d] sweep: cell 1 of %0d packets from cycle %0d, followers of %s", cycle, racing.size(),
             target[order[0]], same_source ? "the same sources" : "other sources");
    foreach (racing[k]) begin
      wait_emitted(racing[k], 2 * SWEEP_PASS_CYCLES);
    end
    wait_drain();
  endtask

  // The close of a context races a middle cell of its packet that waits in stage 4 for its commit,
  // while a one-cell packet follows the middle cell on the lane. The lock looks only at the racing
  // cell, so every offset must end the same way with either follower, and both passes must leave the
  // same number of orphans.
  task automatic test_sweep_commit_lock();
    int sources[$];
    longint seen[$];
    era_packet first_pass[$];
    era_packet second_pass[$];
    int kept = 0;
    int lost = 0;
    int orphans_start;
    int first_orphans;
    int second_orphans;
    $display("[%0d] sweep: closes racing a middle cell that waits for its commit", cycle);
    for (int k = 0; k < 24; k++) begin
      sources.push_back(140 + k);
    end
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 4);
    write_register(1, REG_AGE_LIMIT, 1);
    wait_drain();
    calibrate_sweep(sources, seen);
    read_orphans(0, orphans_start);
    lock_pass(sources, seen, -17, 1, first_pass);
    read_orphans(0, first_orphans);
    lock_pass(sources, seen, -17, 0, second_pass);
    read_orphans(0, second_orphans);
    second_orphans -= first_orphans;
    first_orphans -= orphans_start;
    foreach (first_pass[k]) begin
      if (first_pass[k].outcome != second_pass[k].outcome) begin
        era_log::error($sformatf("offset %0d: %s with the follower of the same source, %s with another",
                                 k - first_pass.size() / 2, first_pass[k].outcome.name(),
                                 second_pass[k].outcome.name()));
      end
      lost += (first_pass[k].outcome == OUTCOME_TIMED_OUT) + (second_pass[k].outcome == OUTCOME_TIMED_OUT);
      kept += (first_pass[k].outcome == OUTCOME_INTACT) + (second_pass[k].outcome == OUTCOME_INTACT);
    end
    $display("[%0d] sweep: %0d closes abandoned, %0d packets timed out, %0d and %0d orphan cells", cycle, kept, lost,
             first_orphans, second_orphans);
    if (kept == 0 || lost == 0) begin
      era_log::error("bench: the offsets did not reach the sweep's decision cycle");
    end

    // A timed-out packet leaves its last cell as an orphan, and cell 1 too when the close came first
    if (first_orphans != second_orphans) begin
      era_log::error($sformatf("%0d orphan cells with followers of the same sources, %0d with other sources",
                               first_orphans, second_orphans));
    end
    if (first_orphans + second_orphans < lost || first_orphans + second_orphans > 2 * lost) begin
      era_log::error($sformatf("%0d orphan cells for %0d timed-out packets", first_orphans + second_orphans, lost));
    end
    read_touched_counters();
    write_register(1, REG_AGE_LIMIT, 2048);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Packets restarted on an open pair
  // ---------------------------------------------------------------------------------------------

  // A first cell of a pair whose packet is open discards that packet. A new packet of several cells
  // then starts in the same context, which stays allocated once, and a one-cell packet frees it. Once
  // the lanes are idle every slice must count 255 free contexts and every discard.
  task automatic test_restart();
    era_packet discarded[$];
    era_packet restarted[$];
    era_packet p;
    $display("[%0d] malformed: packets restarted on an open pair", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 12; k++) begin
        p = make_packet(lane, 60 + k, 2, 4, 10);
        discarded.push_back(p);
        source[lane].push_cells(p, 0, k % 3);
        p = make_packet(lane, 60 + k, 2, (k % 4 == 3) ? 1 : 2 + k % 4, 20);
        restarted.push_back(p);
        source[lane].push_packet(p, 2);
      end
    end
    wait_drain();
    foreach (restarted[k]) begin
      expect_outcome(restarted[k], OUTCOME_INTACT);
    end
    foreach (discarded[k]) begin
      if (discarded[k].emitted) begin
        era_log::error($sformatf("discarded %s came out", discarded[k].name()));
      end
    end
    read_all_slices();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every descriptor queue entry with varied fields
  // ---------------------------------------------------------------------------------------------

  // With egress held and the descriptor level off, lane 0 fills the top's queue and then every entry
  // of slice 0's queue of one priority, which class_priority selects for all classes. Each round
  // sends one-cell packets of every class, source and length, with a packet of two to nine cells at
  // every eighth place, shifted by one place from round to round, so that each entry holds
  // descriptors with each field bit at 0 and at 1. In the last round the packets are one-cell packets,
  // and egress takes a cell in four cycles of every 17, a little slower than the lane brings them, so
  // that the queue rises slowly and meets a push and a send in the same cycle at each level. Egress
  // then drains, and every header is compared.
  task automatic fill_queue_rounds(bit high);
    era_packet sent[$];
    era_packet p;
    $display("[%0d] backpressure: every entry of slice 0's %s queue", cycle, high ? "high" : "low");
    write_register(1, REG_CLASS_PRIORITY, high ? 8'hFF : 8'h00);
    for (int round = 0; round < 8; round++) begin
      int count = 0;
      longint quiet = 0;
      ready_mode = READY_LOW;
      sent.delete();
      while (quiet < 200) begin
        @(negedge clk);
        if (round == 7) begin
          ready_mode = (cycle % 17 % 4 == 0 && cycle % 17 < 16 && quiet == 0) ? READY_HIGH : READY_LOW;
        end
        if (credits[0] > 0 && source[0].idle() && current[0] == null && pending[0] == null) begin
          int place = count + round;
          if (place % 8 == 0 && round < 7) begin
            p = make_packet(0, (37 * count + round) % 255, place % 8, 2 + (place / 8) % 8, (11 * count) % 64);
          end else begin
            p = make_packet(0, (37 * count + round) % 255, (count + 3 * round) % 8, 1, (13 * count + round) % 64);
          end
          sent.push_back(p);
          source[0].push_packet(p);
          count++;
          quiet = 0;
        end else if (credits[0] == 0) begin
          quiet++;
        end
      end
      $display("[%0d] backpressure: round %0d, lane 0 stopped after %0d packets", cycle, round, count);
      ready_mode = READY_HIGH;
      wait_drain();
      foreach (sent[k]) begin
        expect_outcome(sent[k], OUTCOME_INTACT);
      end
    end
    write_register(1, REG_CLASS_PRIORITY, 8'hF0);
  endtask

  task automatic test_desc_queue_fill();
    set_all_slices(DESCRIPTOR_WATERMARK, 0);
    write_register(1, REG_CELL_WATERMARK, 0);
    write_register(1, REG_CONTEXT_WATERMARK, 0);
    fill_queue_rounds(0);
    fill_queue_rounds(1);
    write_register(1, REG_CELL_WATERMARK, 16);
    write_register(1, REG_CONTEXT_WATERMARK, 8);
    set_all_slices(DESCRIPTOR_WATERMARK, DESC_TRIM_LEVEL);
    read_slice_state(0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ages against the time base
  // ---------------------------------------------------------------------------------------------

  // The age is (time - start) mod 4096. Contexts opened at a time of about 2,000 ticks with an age limit
  // of 2,900 expire at about 900 ticks after the time base wraps, and the first check after that falls
  // while the time is still below the limit, where the start lies in the lap before. A tick of 8
  // cycles keeps a pass at 1,020 ticks, within 4096 less the limit. The model requires each time-out a
  // pass after the expiry, so a packet still open then must not take its later cells, which are sent
  // once every packet has timed out or is required to. Each context is checked about three times
  // before it expires, at times that differ in every bit above bit 6, and must stay open then.
  task automatic test_time_base();
    era_packet stale[$];
    era_packet p;
    longint fast_from;
    longint limit;
    int settled;
    $display("[%0d] reuse: time-outs after the time base wraps", cycle);
    apply_reset(RESET_CYCLES, 1'b0);
    wait_first_credit();
    set_all_slices(REG_AGE_LIMIT, 2900);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 1);
    fast_from = cycle;
    while (cycle < fast_from + 2000) begin
      @(negedge clk);
    end
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 8);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 6; k++) begin
        p = make_packet(lane, 20 + k, k, 3, 12);
        stale.push_back(p);
        source[lane].push_cells(p, 0, k % 2);
      end
    end
    wait_lanes();
    limit = cycle + 2902 * 8 + 2 * SWEEP_PASS_CYCLES;
    do begin
      cycles(64);
      settled = 0;
      foreach (stale[k]) begin
        settled += stale[k].emitted || stale[k].timeout_certain;
      end
    end while (settled < stale.size() && cycle < limit);
    $display("[%0d] reuse: %0d of %0d packets timed out or required to", cycle, settled, stale.size());
    if (settled < stale.size()) begin
      era_log::error($sformatf("bench: only %0d of %0d packets timed out or required to after the wrap", settled,
                               stale.size()));
    end
    foreach (stale[k]) begin
      source[stale[k].lane].push_cells(stale[k], stale[k].sent, stale[k].cells - 1, 2);
    end
    wait_drain();
    foreach (stale[k]) begin
      expect_outcome(stale[k], OUTCOME_TIMED_OUT);
    end
    read_all_slices();
    read_touched_counters();
    set_all_slices(REG_AGE_LIMIT, 2048);
    write_register(CFG_TARGET_TOP, TOP_REG_TICK_CYCLES, 256);
  endtask

  // ---------------------------------------------------------------------------------------------
  // The only free context
  // ---------------------------------------------------------------------------------------------

  // Lane 0 opens 255 packets, which take every context from 0 up. Each packet in turn is then closed,
  // which frees its context alone, and a new packet must find that context and take it, whichever
  // group of the free-context search holds it. Both watermarks are off, and one buffer cell is free.
  task automatic test_last_context();
    era_packet held[$];
    era_packet taken[$];
    era_packet p;
    $display("[%0d] trim: each context the only free one", cycle);
    write_register(1, REG_CELL_WATERMARK, 0);
    write_register(1, REG_CONTEXT_WATERMARK, 0);
    wait_drain();
    for (int k = 0; k < CONTEXT_SLOTS; k++) begin
      p = make_packet(0, k / 8, k % 8, 2, 33);
      held.push_back(p);
      source[0].push_cells(p, 0, 0);
    end
    wait_lane(0);
    foreach (held[k]) begin
      source[0].push_cells(held[k], 1, 1);
      p = make_packet(0, 32 + k / 8, k % 8, 2, 17);
      taken.push_back(p);
      source[0].push_cells(p, 0, 0, 16);
    end
    wait_lane(0, 40000);
    foreach (taken[k]) begin
      source[0].push_cells(taken[k], 1, 1);
    end
    wait_drain();
    foreach (held[k]) begin
      expect_outcome(held[k], OUTCOME_INTACT);
    end
    foreach (taken[k]) begin
      expect_outcome(taken[k], OUTCOME_INTACT);
    end
    write_register(1, REG_CELL_WATERMARK, 16);
    write_register(1, REG_CONTEXT_WATERMARK, 8);
    read_slice_state(0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // The walk queue at its limit
  // ---------------------------------------------------------------------------------------------

  // Egress streams four long packets out of slice 0, which takes every read slot, while lane 0 sends
  // a new first cell of one pair in every cell, so that each cell discards the packet before it and
  // queues a walk. The walks wait for the stream to end, so the queue fills, and the credit rule must
  // stop the lane before it overflows. Once egress drains, every cell and context must be free.
  task automatic test_walk_limit();
    era_packet streamed[$];
    era_packet restarts[$];
    era_packet p;
    $display("[%0d] trim: walk queue at its limit while egress reads slice 0 in every slot", cycle);
    write_register(1, REG_CELL_WATERMARK, 0);
    ready_mode = READY_LOW;
    for (int k = 0; k < 4; k++) begin
      p = make_packet(0, 230 + k, 3, 48, 9);
      streamed.push_back(p);
      source[0].push_packet(p);
    end
    wait_lane(0);
    cycles(50);
    ready_mode = READY_HIGH;
    for (int k = 0; k < 40; k++) begin
      p = make_packet(0, 240, 2, 2, 5);
      restarts.push_back(p);
      source[0].push_cells(p, 0, 0);
    end
    source[0].push_packet(make_packet(0, 240, 2, 1, 5));
    wait_drain();
    foreach (streamed[k]) begin
      expect_outcome(streamed[k], OUTCOME_INTACT);
    end
    foreach (restarts[k]) begin
      if (restarts[k].emitted) begin
        era_log::error($sformatf("discarded %s came out", restarts[k].name()));
      end
    end
    write_register(1, REG_CELL_WATERMARK, 16);
    read_slice_state(0);
  endtask


  // descriptor_levels (slice register 9): the identifier, the reset value and registers 10 to 15
  // in every slice, writes that are ignored, reads under multi-cell traffic with egress held and
  // released, and reads sent on the first credit after a reset in mid-traffic. The ports show
  // neither a slice's queues nor the cycle of its access, so each read is held to the model's
  // bounds, and to DESC_DEPTH in each field wherever the slice can hold no descriptor.
  task automatic read_levels(int slice, int lane, output logic [31:0] value, input int class_id = 0);
    config_access(lane, CFG_OP_READ, 1 + slice, DESCRIPTOR_LEVELS, 0, 0, CHECK_EXACT, value, class_id);
  endtask

  task automatic test_descriptor_levels();
    logic [31:0] written [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h003F_003F, 32'h0001_0002};
    logic [31:0] value;
    int lowest [2] = '{DESC_DEPTH, DESC_DEPTH};
    int reads = 0;
    bit traffic_done = 0;
    era_packet first_reads [LANES];
    logic [63:0] command;

    // Identifier, reset value and the unused addresses
    $display("[%0d] descriptor_levels: identifier, reset values, registers 10 to 15", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_register(CFG_TARGET_TOP, TOP_REG_ID, BLOCK_IDENTIFIER, lane);
    end
    for (int slice = 0; slice < LANES; slice++) begin
      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + 1) % LANES);
      for (int address = DESCRIPTOR_LEVELS + 1; address < 16; address++) begin
        expect_register(1 + slice, address, 0, (slice + address) % LANES);
      end
    end

    // Writes to register 9 are answered like any write and change nothing
    $display("[%0d] descriptor_levels: writes to register 9", cycle);
    for (int slice = 0; slice < LANES; slice++) begin
      foreach (written[k]) begin
        write_register(1 + slice, DESCRIPTOR_LEVELS, written[k], (slice + k) % LANES);
        expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + k + 1) % LANES);
      end
      for (int address = 0; address < 16; address++) begin
        read_register(1 + slice, address, (slice + address) % LANES);
      end
    end

    // Low-priority traffic on every lane, egress held until the lanes stop and then released, with
    // high-priority reads that are served first once egress moves
    $display("[%0d] descriptor_levels: reads under traffic, egress held and released", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].class_mask = 8'h0F;
    end
    start_traffic(8, 25, 5);
    fork
      begin
        while (!traffic_done) begin
          for (int slice = 0; slice < LANES; slice++) begin
            read_levels(slice, (slice + reads) % LANES, value, 7);
            reads++;
            lowest[0] = min_of(lowest[0], int'(value[21:16]));
            lowest[1] = min_of(lowest[1], int'(value[5:0]));
          end
        end
      end
      begin
        for (int round = 0; round < 4; round++) begin
          ready_mode = READY_LOW;
          cycles(500);
          ready_mode = READY_HIGH;
          cycles(120 + 40 * round);
        end
        traffic_done = 1;
      end
    join
    stop_traffic();
    wait_drain();
    for (int lane = 0; lane < LANES; lane++) begin
      source[lane].class_mask = 8'hFF;
    end
    $display("[%0d] descriptor_levels: %0d reads, fewest free entries read %0d high, %0d low", cycle, reads,
             lowest[1], lowest[0]);
    if (lowest[0] > DESC_DEPTH / 2) begin
      era_log::error($sformatf("bench: no read found the low queue below %0d free entries", DESC_DEPTH / 2));
    end
    for (int slice = 0; slice < LANES; slice++) begin
      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, slice);
    end

    // Reset with the queues filled, and a read of each slice's register 9 from its own lane as the
    // lane's first cell. The top serves the read after taking its descriptor from that slice, which
    // then holds none.
    $display("[%0d] descriptor_levels: reset in mid-traffic", cycle);
    ready_mode = READY_LOW;
    start_traffic(8, 25, 5);
    cycles(400);
    apply_reset(RESET_CYCLES, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      command = '0;
      command[1:0] = CFG_OP_READ;
      command[7:4] = 4'(1 + lane);
      command[15:8] = 8'(DESCRIPTOR_LEVELS);
      first_reads[lane] = model.new_config(lane, 7, command, CHECK_EXACT);
      source[lane].push_packet(first_reads[lane]);
    end
    ready_mode = READY_HIGH;
    wait_first_credit();
    cycles(4);
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_send_cycle[lane] != first_credit_cycle[lane] + 1) begin
        era_log::error($sformatf("lane %0d sent its read at cycle %0d, first credit at %0d", lane,
                                 first_send_cycle[lane], first_credit_cycle[lane]));
      end
      wait_answer(first_reads[lane]);
      if (first_reads[lane].answered && first_reads[lane].response[63:32] !== IDLE_DESCRIPTOR_LEVELS) begin
        era_log::error($sformatf("slice %0d register 9 read %h after reset, expected %h", lane,
                                 first_reads[lane].response[63:32], IDLE_DESCRIPTOR_LEVELS));
      end
    end
    random_traffic(600, 8, 30, 5);
    wait_drain();
    for (int slice = 0; slice < LANES; slice++) begin
      expect_register(1 + slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, (slice + 2) % LANES);
    end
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
    first_reset_done = 0;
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
    window_egress = 0;
    window_queued = 0;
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
      "trim": begin
        test_trim();
        test_last_context();
        test_walk_limit();
      end
      "sweep": begin
        test_sweep();
        test_sweep_commit_lock();
      end
      "queues_full": begin
        test_queues_full();
        test_level_zero_age();
      end
      "backpressure": begin
        test_backpressure();
        test_desc_queue_fill();
      end
      "malformed": begin
        test_malformed();
        test_restart();
      end
      "reuse": begin
        test_reuse();
        test_time_base();
      end
      "config": begin
        test_config();
        test_counter_pending();
      end
      "reset": begin
        test_reset();
        test_sweep_reset();
      end
      "descriptor_level": begin
        test_descriptor_level();
        test_descriptor_hold();
        test_descriptor_levels();
      end
      "descriptor_write": test_descriptor_write();
      "descriptor_levels": test_descriptor_levels();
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
