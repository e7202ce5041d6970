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
  localparam int WALK_DEPTH = CREDIT_MAX + 6;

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

  // Order of each pair's packets, by stream
  int pair_serial [2048 * (LANES + 1)];
  int pair_emitted [2048 * (LANES + 1)];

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
  localparam int LANE_UNCREDITED = 3;

  // Cycles of the predicted malformed counts since a case cleared them
  longint count_cycles [LANES][$];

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

`ifdef SLICE_PORTS
    // Follow the slices' reset and configuration ports
    watch_slice_resets();
    watch_config_ports();

    // Follow the slices' descriptor queues
    watch_levels();
`endif
  end

`ifdef SLICE_PORTS
  // Configuration ports of the slices. The block's ports do not show the
  // cycle in which a configuration packet reaches a slice register, so this
  // bench reads it at each slice's cfg_ port. The block's own bench
  // (era_tb) stays at the block's ports. The ports are compiled in only with
  // SLICE_PORTS, which the slice's sign-off configuration sets, because the
  // block's mutant check rebuilds everything inside era_top as one flat
  // netlist, in which no slice port is left to name.
  logic port_cfg_valid [LANES];
  logic port_cfg_write [LANES];
  logic [3:0] port_cfg_addr [LANES];
  logic [31:0] port_cfg_wdata [LANES];
  logic port_cfg_rvalid [LANES];
  logic [31:0] port_cfg_rdata [LANES];

  assign port_cfg_valid[0] = dut.u_slice0.cfg_valid;
  assign port_cfg_write[0] = dut.u_slice0.cfg_write;
  assign port_cfg_addr[0] = dut.u_slice0.cfg_addr;
  assign port_cfg_wdata[0] = dut.u_slice0.cfg_wdata;
  assign port_cfg_rvalid[0] = dut.u_slice0.cfg_rvalid;
  assign port_cfg_rdata[0] = dut.u_slice0.cfg_rdata;

  assign port_cfg_valid[1] = dut.u_slice1.cfg_valid;
  assign port_cfg_write[1] = dut.u_slice1.cfg_write;
  assign port_cfg_addr[1] = dut.u_slice1.cfg_addr;
  assign port_cfg_wdata[1] = dut.u_slice1.cfg_wdata;
  assign port_cfg_rvalid[1] = dut.u_slice1.cfg_rvalid;
  assign port_cfg_rdata[1] = dut.u_slice1.cfg_rdata;

  assign port_cfg_valid[2] = dut.u_slice2.cfg_valid;
  assign port_cfg_write[2] = dut.u_slice2.cfg_write;
  assign port_cfg_addr[2] = dut.u_slice2.cfg_addr;
  assign port_cfg_wdata[2] = dut.u_slice2.cfg_wdata;
  assign port_cfg_rvalid[2] = dut.u_slice2.cfg_rvalid;
  assign port_cfg_rdata[2] = dut.u_slice2.cfg_rdata;

  assign port_cfg_valid[3] = dut.u_slice3.cfg_valid;
  assign port_cfg_write[3] = dut.u_slice3.cfg_write;
  assign port_cfg_addr[3] = dut.u_slice3.cfg_addr;
  assign port_cfg_wdata[3] = dut.u_slice3.cfg_wdata;
  assign port_cfg_rvalid[3] = dut.u_slice3.cfg_rvalid;
  assign port_cfg_rdata[3] = dut.u_slice3.cfg_rdata;

  // One access at a slice port, in its cycle c
  typedef struct {
    longint cycle;
    bit write;
    logic [3:0] address;
    logic [31:0] data;
  } slice_access_t;

  slice_access_t slice_accesses [LANES][$];
  longint answer_due [LANES] = '{-1, -1, -1, -1};

  // The slices take accesses from f + 4 of a block reset to e + 2 of the next
  function automatic bit slices_working();
    if (frozen || reset_high < 0 || cycle < reset_high + BLOCK_RESET_LATENCY) begin
      return 0;
    end
    return !(reset_low > reset_high && cycle >= reset_low + BLOCK_RESET_LATENCY - 1);
  endfunction

  // Reset ports of the slices, and the last cycle in which each was first high
  logic port_rst_n [LANES];
  logic port_rst_before [LANES] = '{1'b0, 1'b0, 1'b0, 1'b0};
  longint slice_reset_rise [LANES] = '{-1, -1, -1, -1};

  assign port_rst_n[0] = dut.u_slice0.rst_n;
  assign port_rst_n[1] = dut.u_slice1.rst_n;
  assign port_rst_n[2] = dut.u_slice2.rst_n;
  assign port_rst_n[3] = dut.u_slice3.rst_n;

  function automatic void watch_slice_resets();
    for (int slice = 0; slice < LANES; slice++) begin
      if (port_rst_n[slice] === 1'b1 && port_rst_before[slice] !== 1'b1) begin
        slice_reset_rise[slice] = cycle;
      end
      port_rst_before[slice] = port_rst_n[slice];
    end
  endfunction

  // Note each access and hold its answer to cycle c + 2
  function automatic void watch_config_ports();
    for (int slice = 0; slice < LANES; slice++) begin
      if (reset_high >= 0 && cycle == reset_high + BLOCK_RESET_LATENCY) begin
        slice_accesses[slice].delete();
      end
      if (!slices_working()) begin
        answer_due[slice] = -1;
        continue;
      end
      if (port_cfg_rvalid[slice] === 1'b1 && answer_due[slice] != cycle) begin
        fail($sformatf("slice %0d: cfg_rvalid with no access two cycles before", slice));
      end else if (port_cfg_rvalid[slice] !== 1'b1 && answer_due[slice] == cycle) begin
        fail($sformatf("slice %0d: cfg_rvalid is %b two cycles after the access in cycle %0d", slice,
                       port_cfg_rvalid[slice], cycle - 2));
      end
      if (answer_due[slice] == cycle) begin
        answer_due[slice] = -1;
      end
      if (port_cfg_valid[slice] === 1'b1) begin
        if (slice_accesses[slice].size() > 0 && cycle < slice_accesses[slice][$].cycle + 3) begin
          fail($sformatf("slice %0d: access in cycle %0d before the answer to cycle %0d", slice, cycle,
                         slice_accesses[slice][$].cycle));
        end
        slice_accesses[slice].push_back('{cycle, port_cfg_write[slice], port_cfg_addr[slice], port_cfg_wdata[slice]});
        answer_due[slice] = cycle + 2;
      end else if (port_cfg_valid[slice] !== 1'b0) begin
        fail($sformatf("slice %0d: cfg_valid is %b", slice, port_cfg_valid[slice]));
      end
    end
  endfunction

  // Cycle c of the last write of a slice register, or -1
  function automatic longint last_write(int slice, int address);
    for (int k = slice_accesses[slice].size() - 1; k >= 0; k--) begin
      if (slice_accesses[slice][k].write && slice_accesses[slice][k].address == 4'(address)) begin
        return slice_accesses[slice][k].cycle;
      end
    end
    return -1;
  endfunction

  // Descriptor ports of the slices, and the free entries of each queue by
  // cycle. With every trim level at 0, class_priority at its reset value
  // (classes 4 to 7 high) and no packet reaching the age limit, the last
  // cell of each packet pushes its descriptor at its commit (the first slot
  // 0 in h + 4 to h + 7), and a descriptor leaves its queue two cycles before
  // it is at desc_valid. The cases that turn this on read descriptor_levels
  // (register 9) and hold every read to the free entries after the pushes
  // and sends of its cycle c.
  localparam int DESCRIPTOR_LEVELS = 9;
  localparam logic [31:0] IDLE_DESCRIPTOR_LEVELS = {10'd0, 6'(DESC_DEPTH), 10'd0, 6'(DESC_DEPTH)};

  logic port_desc_valid [LANES];
  logic port_desc_high [LANES];
  logic [41:0] port_desc_data [LANES];

  assign port_desc_valid[0] = dut.u_slice0.desc_valid;
  assign port_desc_high[0] = dut.u_slice0.desc_high;
  assign port_desc_data[0] = dut.u_slice0.desc_data;

  assign port_desc_valid[1] = dut.u_slice1.desc_valid;
  assign port_desc_high[1] = dut.u_slice1.desc_high;
  assign port_desc_data[1] = dut.u_slice1.desc_data;

  assign port_desc_valid[2] = dut.u_slice2.desc_valid;
  assign port_desc_high[2] = dut.u_slice2.desc_high;
  assign port_desc_data[2] = dut.u_slice2.desc_data;

  assign port_desc_valid[3] = dut.u_slice3.desc_valid;
  assign port_desc_high[3] = dut.u_slice3.desc_high;
  assign port_desc_data[3] = dut.u_slice3.desc_data;

  // A descriptor expected from a commit
  typedef struct {
    longint cycle;
    logic [7:0] source;
    logic [2:0] class_id;
    logic [13:0] length;
    logic [5:0] head_bytes;
    bit single;
  } expected_push_t;

  // A read of register 9 waiting for the sends of c + 1 to be seen
  typedef struct {
    int slice;
    longint cycle;
  } levels_read_t;

  bit follow_levels = 0;
  expected_push_t queued_pushes [LANES][2][$];
  longint push_cycles [LANES][2][$];
  longint send_cycles [LANES][2][$];
  levels_read_t levels_reads [$];
  bit cell_taken [LANES];
  logic [31:0] levels_answer [LANES];
  int levels_checked;

  // Reads of register 9 whose cycle c held each event, counted by queue
  int read_push_now;
  int read_push_next;
  int read_send_now;
  int read_send_next;
  int read_push_send;

  function automatic void restart_levels();
    for (int slice = 0; slice < LANES; slice++) begin
      for (int queue = 0; queue < 2; queue++) begin
        queued_pushes[slice][queue].delete();
        push_cycles[slice][queue].delete();
        send_cycles[slice][queue].delete();
      end
      cell_taken[slice] = 0;
    end
    levels_reads.delete();
  endfunction

  // Fewest free entries of either queue of any slice in cycle t
  function automatic int fewest_free(longint t);
    int fewest = DESC_DEPTH;
    for (int slice = 0; slice < LANES; slice++) begin
      for (int queue = 0; queue < 2; queue++) begin
        int free = free_entries(slice, queue, t);
        fewest = (free < fewest) ? free : fewest;
      end
    end
    return fewest;
  endfunction

  // Pushes into a queue up to cycle t, or in cycle t alone
  function automatic int pushes(int slice, int queue, longint t, bit alone = 0);
    int count = 0;
    foreach (push_cycles[slice][queue][k]) begin
      count += alone ? (push_cycles[slice][queue][k] == t) : (push_cycles[slice][queue][k] <= t);
    end
    return count;
  endfunction

  // Sends from a queue up to cycle t, or in cycle t alone
  function automatic int sends(int slice, int queue, longint t, bit alone = 0);
    int count = 0;
    foreach (send_cycles[slice][queue][k]) begin
      count += alone ? (send_cycles[slice][queue][k] == t) : (send_cycles[slice][queue][k] <= t);
    end
    return count;
  endfunction

  // Free entries of a queue after the pushes and sends of cycle t
  function automatic int free_entries(int slice, int queue, longint t);
    return DESC_DEPTH - pushes(slice, queue, t) + sends(slice, queue, t);
  endfunction

  // First cycle from t on that is slot 0 of a slice, with frame 0 in f + 4
  function automatic longint next_slot0(int slice, longint t);
    while ((((t - reset_high - BLOCK_RESET_LATENCY - slice) % 4) + 4) % 4 != 0) begin
      t++;
    end
    return t;
  endfunction

  // A cell whose word 3 is at the lane port in this cycle, and which closes its packet
  function automatic void note_commit(int lane, case_cell item);
    expected_push_t push;
    cell_header_t header = item.word[0][63:0];
    longint h = cycle + 1;
    if (item.packet_id >= 0 && !accepted_first.exists(item.packet_id)) begin
      return;
    end
    if (item.packet_id >= 0 && !packets.exists(item.packet_id)) begin
      return;
    end
    if (item.packet_id >= 0 && item.index != packets[item.packet_id].count - 1) begin
      return;
    end
    push.cycle = next_slot0(lane, h + 4);
    push.source = header.source;
    push.class_id = header.class_id;
    if (item.packet_id >= 0) begin
      push.length = packets[item.packet_id].running_length();
      push.single = (packets[item.packet_id].count == 1);
      push.head_bytes = push.single ? packets[item.packet_id].last_bytes : 6'd0;
    end else begin
      push.length = 14'd16;
      push.single = 1;
      push.head_bytes = 6'd16;
    end
    queued_pushes[lane][push.class_id >= 4].push_back(push);
    push_cycles[lane][push.class_id >= 4].push_back(push.cycle);
  endfunction

  // A descriptor at the port was sent from its queue two cycles before
  function automatic void note_send(int slice);
    bit queue = port_desc_high[slice];
    logic [41:0] data = port_desc_data[slice];
    expected_push_t push;
    if (queued_pushes[slice][queue].size() == 0) begin
      fail($sformatf("slice %0d: descriptor %h on desc_valid with no push expected", slice, data));
      return;
    end
    push = queued_pushes[slice][queue].pop_front();
    if (push.cycle > cycle - 3) begin
      fail($sformatf("slice %0d: descriptor at the port in cycle %0d, pushed in cycle %0d", slice, cycle, push.cycle));
    end
    if (data[21:8] !== push.length || data[24:22] !== push.class_id || data[32:25] !== push.source
        || data[38:33] !== push.head_bytes || data[41:39] !== {2'b00, push.single}) begin
      fail($sformatf("slice %0d: descriptor %h, expected source %0d class %0d length %0d head bytes %0d single %0d",
                     slice, data, push.source, push.class_id, push.length, push.head_bytes, push.single));
    end
    send_cycles[slice][queue].push_back(cycle - 2);
  endfunction

  // Hold a read to the free entries of cycle c, once the sends of c + 1 are seen
  function automatic void check_levels_read(levels_read_t read, logic [31:0] value);
    int slice = read.slice;
    longint c = read.cycle;
    int high = free_entries(slice, 1, c);
    int low = free_entries(slice, 0, c);
    logic [31:0] expected = {10'd0, 6'(low), 10'd0, 6'(high)};
    levels_checked++;
    if (value !== expected) begin
      fail($sformatf("slice %0d: descriptor_levels read in cycle %0d gave %h (%0d high, %0d low free), expected %h",
                     slice, c, value, value[5:0], value[21:16], expected));
    end
    for (int queue = 0; queue < 2; queue++) begin
      int pushed = pushes(slice, queue, c, 1);
      int sent = sends(slice, queue, c, 1);
      read_push_now += (pushed > 0);
      read_send_now += (sent > 0);
      read_push_send += (pushed > 0 && sent > 0);
      if (pushed > 0 && sent > 0) begin
        string name = queue ? "high" : "low";
        $display("[%0d] slice %0d: a read in cycle %0d met a push and a send of the %s queue", cycle, slice, c, name);
      end
      read_push_next += (pushes(slice, queue, c + 1, 1) > 0);
      read_send_next += (sends(slice, queue, c + 1, 1) > 0);
    end
  endfunction

  // Accesses driven at the slices' cfg_valid ports, planned by cycle: 1
  // asserts it at every slice, 0 holds it low and 2 hands it back to the
  // top. A case plans them only while the top has no configuration packet in
  // hand, and after a read of register 9, so that the top's cfg_addr and
  // cfg_write still name that read. Each force is made a quarter period
  // after the rising edge that starts its cycle, so that the ports show it
  // by the falling edge, and a release comes only after a cycle held low,
  // because the simulator keeps a released value until its driver changes.
  // Only the slices' ports are named, since the mutant check replaces the
  // logic around them.
  int forced_plan [longint];

  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (forced_plan.exists(cycle + 1)) begin
      case (forced_plan[cycle + 1])
        1: begin
          force dut.u_slice0.cfg_valid = 1'b1;
          force dut.u_slice1.cfg_valid = 1'b1;
          force dut.u_slice2.cfg_valid = 1'b1;
          force dut.u_slice3.cfg_valid = 1'b1;
        end
        0: begin
          force dut.u_slice0.cfg_valid = 1'b0;
          force dut.u_slice1.cfg_valid = 1'b0;
          force dut.u_slice2.cfg_valid = 1'b0;
          force dut.u_slice3.cfg_valid = 1'b0;
        end
        default: begin
          release dut.u_slice0.cfg_valid;
          release dut.u_slice1.cfg_valid;
          release dut.u_slice2.cfg_valid;
          release dut.u_slice3.cfg_valid;
        end
      endcase
      forced_plan.delete(cycle + 1);
    end
  end

  // Reads of register 9 at every slice every three cycles from cycle first
  function automatic void plan_reads(longint first, int count);
    for (longint t = first; t < first + 3 * count; t++) begin
      forced_plan[t] = ((t - first) % 3 == 0) ? 1 : 0;
    end
    forced_plan[first + 3 * count] = 2;
  endfunction

  // Follow the descriptor ports and the lanes, and answer the reads of register 9
  function automatic void watch_levels();
    levels_read_t waiting [$];
    if (!follow_levels) begin
      return;
    end
    if (reset_high >= 0 && cycle == reset_high + BLOCK_RESET_LATENCY) begin
      restart_levels();
    end
    if (!slices_working()) begin
      levels_reads.delete();
      return;
    end
    for (int slice = 0; slice < LANES; slice++) begin
      case_cell item = lane_item[slice];
      if (port_desc_valid[slice] === 1'b1) begin
        note_send(slice);
      end
      if (lane_valid[slice] === 1'b1 && lane_first[slice] === 1'b1) begin
        cell_taken[slice] = (lane_state[slice] == LANE_GOOD);
      end
      if (lane_valid[slice] === 1'b1 && item != null && item.sent[3] == cycle && cell_taken[slice]) begin
        note_commit(slice, item);
      end
      if (port_cfg_valid[slice] === 1'b1 && port_cfg_write[slice] !== 1'b1
          && port_cfg_addr[slice] == 4'(DESCRIPTOR_LEVELS)) begin
        levels_reads.push_back('{slice, cycle});
      end
      if (port_cfg_rvalid[slice] === 1'b1) begin
        levels_answer[slice] = port_cfg_rdata[slice];
      end
    end
    foreach (levels_reads[k]) begin
      if (cycle == levels_reads[k].cycle + 3) begin
        check_levels_read(levels_reads[k], levels_answer[levels_reads[k].slice]);
      end else begin
        waiting.push_back(levels_reads[k]);
      end
    end
    levels_reads = waiting;
  endfunction
`endif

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
    copy = new_packet(p.source, p.class_id, p.count, p.last_bytes, p.length, p.allowed, p.stream);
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

  // Follow the slice's lane state machine and credit count on this cycle's
  // word. Each count falls in the next cycle.
  function automatic void predict_lane(int lane);
    case_cell item = lane_item[lane];
    int counted = predicted_malformed[lane];
    if (!slice_running() || lane_valid[lane] !== 1'b1) begin
      return;
    end
    follow_word(lane, item);
    repeat (predicted_malformed[lane] - counted) begin
      count_cycles[lane].push_back(cycle + 1);
    end
  endfunction

  function automatic void follow_word(int lane, case_cell item);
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
        lane_state[lane] = LANE_UNCREDITED;
        lane_word[lane] = 1;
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
    end else if (lane_state[lane] == LANE_GOOD || lane_state[lane] == LANE_UNCREDITED) begin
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
      if (word_index[lane] == item.words) begin
        current[lane] = null;
      end else begin
        idle_left[lane] = item.hold[word_index[lane]];
      end
      return;
    end

    // Start a cell on a credit, or malformed input without one
    if (lane_queue[lane].size() == 0) begin
      return;
    end
    item = lane_queue[lane][0];
    if (cycle < item.not_before || (item.needs_credit() && credits[lane] == 0)) begin
      return;
    end
    void'(lane_queue[lane].pop_front());
    if (item.needs_credit()) begin
      credits[lane]--;
    end
    lane_valid[lane] = 1'b1;
    lane_first[lane] = item.first;
    lane_item[lane] = item;
    lane_data[lane] = item.word[0];
    item.sent[0] = cycle;
    current[lane] = (item.words > 1) ? item : null;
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
      if (leaving.serial < pair_emitted[leaving.order_key()]) begin
        fail($sformatf("%s left after a later packet of its pair", leaving.name()));
      end
      pair_emitted[leaving.order_key()] = leaving.serial;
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
                                            int length = -1, int allowed = OUT_COMPLETE, int stream = 0);
    case_packet p;
    if (length < 0) begin
      length = 64 * (cells - 1) + ((last_bytes == 0) ? 64 : last_bytes);
    end
    p = new(next_id, source, class_id, cells, last_bytes, length);
    next_id++;
    p.allowed = allowed;
    p.stream = stream;
    p.serial = ++pair_serial[p.order_key()];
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

  int lane_serial [LANES];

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

  // Backlog of the top's two queues from which every slice trims a packet at
  // its last cell, with each descriptor counted as its cells on egress plus
  // TOP_DESC_COST. A push or pop in cycle c reaches a slice's compare from
  // c + 4 on, and a descriptor leaves the queue before its packet's last
  // word on egress. The bench keeps its own copy of both numbers, so that a
  // change in the RTL's package does not move the bench with it.
  localparam int TOP_TRIM_BACKLOG = 256;
  localparam int TOP_DESC_COST = 8;
  localparam int TOP_BACKLOG_DELAY = 4;

  // Whole descriptors of one priority that the top holds at most. A whole
  // packet of two cells or more adds 10 or more to the backlog, so the
  // queues hold at most 25 of them below TOP_TRIM_BACKLOG and one more
  // reaches it. To these come two more from each lane decided before the
  // flag reaches it, the staging of each slice, the active and waiting
  // packets, and one per cell of the egress buffer, skid and output registers.
  localparam int TOP_WHOLE_QUEUED = (TOP_TRIM_BACKLOG - 1) / (2 + TOP_DESC_COST) + 1;
  localparam int TOP_HELD = TOP_WHOLE_QUEUED + LANES * 2 + LANES * 2 + 2 + 10;

  // Whole packets of one priority that may be decided while egress takes
  // nothing: those that the top holds, and those still in a slice when the
  // backlog reaches TOP_TRIM_BACKLOG. Until then the top's queue has room,
  // since it holds at most 28 descriptors of 9 or more, and the intake takes
  // one descriptor per cycle, twice as many as four lanes close with packets
  // of two cells or more. A slice then holds at most one whole descriptor in
  // its queue and one on its port.
  localparam int STALL_WHOLE = TOP_HELD + LANES * 2;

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

  // Backlog that the top may hold when a slice compares in cycle t: the
  // descriptors of every lane and priority that can have closed by t and
  // had not left in the cycles the flag takes to reach the slice. A packet
  // that left trimmed or timed out counts one cell, and may have closed at
  // its header. A whole one closed at its last cell. One lost in a reset
  // may have been either.
  function automatic int backlog_bound(longint t, case_packet self);
    int backlog = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_packets[lane][k]) begin
        case_packet p = lane_packets[lane][k];
        bit short_descriptor = (p.outcome == OUT_TRIMMED) || (p.outcome == OUT_TIMED_OUT);
        int closing = (p.outcome == OUT_COMPLETE) ? p.count - 1 : 0;
        longint decided = p.cells[closing].sent[3] + 4;
        if (p != self && p.cells[closing].sent[3] >= 0 && decided <= t && gone(p) >= t - TOP_BACKLOG_DELAY) begin
          backlog += (short_descriptor ? 1 : p.count) + TOP_DESC_COST;
        end
      end
    end
    return backlog;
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

  // Every trimmed packet must have had a cell decided below a trim level of
  // its slice, or its last cell, if not its first, decided while the top's
  // backlog may have stood at TOP_TRIM_BACKLOG. The levels are compared in
  // cycle h + 2, three cycles after word 3 at the port.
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
        int most_backlog = 0;
        if (p.outcome != OUT_TRIMMED) begin
          continue;
        end
        trims++;
        foreach (p.cells[n]) begin
          longint t = p.cells[n].sent[3] + 3;
          int queued;
          int backlog = 0;
          if (p.cells[n].sent[3] < 0) begin
            continue;
          end
          queued = queued_bound(lane, is_high(p), t, p);
          most_queued = (queued > most_queued) ? queued : most_queued;
          if (n > 0 && n == p.count - 1) begin
            backlog = backlog_bound(t, p);
            most_backlog = backlog;
          end
          if (queued > UNTRIMMED_QUEUE || backlog >= TOP_TRIM_BACKLOG
              || BUFFER_CELLS - stored_bound(lane, t) < CELL_WATERMARK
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
          fail($sformatf("%s left trimmed, but at most %0d descriptors were queued ahead of any of its cells, with a backlog of at most %0d at its last cell",
                         p.name(), most_queued, most_backlog));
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
        fail($sformatf("%0d %s packets left whole from the stall, more than the block holds below the trim backlog (%0d)",
                       whole[high], name, STALL_WHOLE));
      end
    end
    if (decided[0] <= STALL_WHOLE) begin
      fail($sformatf("only %0d low packets were decided while egress_ready was low, so the stall never reached the trim backlog",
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
    int trims;
    int least_queued;
    longint start = cycle;
    $display("[%0d] slice_phase: four lanes of packets of 3 to 6 cells", cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      long_packets[lane] = 0;
    end
    while (cycle < start + 2000) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed(lane, 3, 6, 1);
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

    // Trims once the top's backlog has filled, and the orphans they leave
    trim_rule(trims, least_queued);
    $display("[%0d] slice_phase: %0d packets trimmed", cycle, trims);
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
      expect_orphans(slice, trim_orphans_least[slice], trim_orphans_most[slice]);
      expect_slice(slice, REG_MALFORMED_CELLS, 0, "malformed_cells");
      expect_slice(slice, REG_DISCARDED_PACKETS, 0, "discarded_packets");
    end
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

  // pending_reset_race: a block reset reaches the counter unit in the
  // cycle in which an update of row 57 is issued while a trim of source 57
  // from slice 2 is held with its bit clear. The reset must clear that bit
  // too. Each pass sends the same trims from a reset and resets the block
  // one cycle later than the pass before, so that the sweep meets the race.
  // After every reset the counters of source 57 must read exactly the trims
  // sent since.
  localparam int RACE_SOURCE = 57;
  localparam int RACE_TRIMS = 24;
  localparam int RACE_HOLD = 128;
  localparam int RACE_PASSES = 20;

  // Slices 0 and 2 hand their descriptors over in the cycles in which no
  // update is issued. Queue the trims behind a held egress, so that the
  // top's low queue fills and the intake later takes them in cycles of
  // either parity as egress drains it.
  function automatic void send_race_trims(longint start);
    for (int k = 0; k < RACE_TRIMS; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        send_trim(lane, RACE_SOURCE, start + 4 * k + lane);
      end
    end
  endfunction

  task automatic case_pending_reset_race();
    longint start;

    $display("[%0d] pending_reset_race: %0d passes, reset from %0d cycles after the first trim", cycle, RACE_PASSES,
             RACE_HOLD);
    for (int pass = 0; pass <= RACE_PASSES; pass++) begin

      // Trim each counter of the source once after the reset and read it
      clear_trims();
      header_trims(1);
      for (int lane = 0; lane < LANES; lane++) begin
        send_trim(lane, RACE_SOURCE, cycle + 4 * lane);
      end
      wait_quiet();
      for (int slice = 0; slice < LANES; slice++) begin
        expect_counter(RACE_SOURCE, slice, 0, trims_sent[RACE_SOURCE][slice]);
      end
      $display("[%0d] pending_reset_race: counters of source %0d read after reset %0d", cycle, RACE_SOURCE, pass);
      if (pass == RACE_PASSES) begin
        break;
      end

      // Hold egress, release it and reset the block while the queue drains.
      // The trims start an even number of cycles after the reset was
      // released. In the design as built only that alignment brings trims
      // of slice 2 into update cycles of their row.
      start = cycle + 32;
      start += (start - reset_high) % 2;
      send_race_trims(start);
      ready_next = 1'b0;
      wait_until(start + RACE_HOLD);
      ready_next = 1'b1;
      wait_until(start + RACE_HOLD + pass);
      reset_block();
      $display("[%0d] pending_reset_race: pass %0d, block in reset from %0d cycles after the first trim", cycle,
               pass, reset_low + BLOCK_RESET_LATENCY - start);
    end
  endtask

`ifdef SLICE_PORTS
  // write_cycle: one write of cell_watermark or descriptor_watermark of slice
  // 0 while lane 0 streams packets at full rate, from 0 to a value that every
  // cell crosses, or back. The write's cycle c comes from the slice's port,
  // and every cell whose word 3 is in the input register from h = c on is
  // decided with the new value. Raised, a packet is trimmed at its first such
  // cell. Lowered, a packet whose first cell is decided with the old value is
  // trimmed at its header. Streams shifted by 0 to 3 cycles, with the write
  // sent 0 or 3 cycles later, put a deciding cell at h = c - 1 and at h = c
  // (shifts of 0 to 7 when lowered, where only first cells decide).
  task automatic write_trial(int address, int value, bit raise, int shift, int delay, ref bit boundary [2]);
    localparam int STREAM_PACKETS = 16;
    localparam int REQUEST_DELAY = 60;
    int cells = raise ? 3 : 2;
    int orphans_before;
    int orphans_after;
    int orphans = 0;
    int missed = 0;
    longint start;
    longint c;
    longint last_old = -1;
    longint first_new = 64'h7FFF_FFFF_FFFF;
    string direction = raise ? "raised" : "lowered";
    case_packet stream [$];

    write_slice(0, address, raise ? 0 : value);
    wait_quiet();
    read_orphans(0, orphans_before);

    // Stream on lane 0 and the write from lane 1
    start = cycle + 4 - cycle % 4;
    for (int k = 0; k < STREAM_PACKETS; k++) begin
      case_packet p = new_packet(20 + k, 0, cells, 9 + k, -1, OUT_COMPLETE | OUT_TRIMMED);
      send_packet(0, p, (k == 0) ? start + shift : 0);
      stream.push_back(p);
    end
    wait_until(start + REQUEST_DELAY + delay);
    write_slice(0, address, raise ? value : 0);
    c = last_write(0, address);
    wait_quiet();
    read_orphans(0, orphans_after);
    if (c < start) begin
      fail($sformatf("write_cycle: no write of register %0d seen at slice 0 after cycle %0d", address, start));
      return;
    end

    // Outcomes and orphans by the cycle of each cell against c
    foreach (stream[k]) begin
      int expected = OUT_COMPLETE;
      int deciding = raise ? cells : 1;
      for (int index = 0; index < deciding; index++) begin
        longint h = stream[k].cells[index].sent[3] + 1;
        bit trims = raise ? (h >= c) : (h < c);
        if (h == c - 1 || h == c) begin
          boundary[h - c + 1] = 1;
        end
        if (h < c && h > last_old) begin
          last_old = h;
        end
        if (h >= c && h < first_new) begin
          first_new = h;
        end
        if (trims) begin
          expected = OUT_TRIMMED;
          orphans += cells - 1 - index;
          break;
        end
      end
      missed += (expected != stream[k].outcome);
      if (expected != stream[k].outcome) begin
        fail($sformatf("write_cycle: %s left %s, but its cells against the write in cycle %0d give %s",
                       stream[k].name(), outcome_name(stream[k].outcome), c, outcome_name(expected)));
      end
    end
    if (orphans_after - orphans_before != orphans) begin
      fail($sformatf("write_cycle: slice 0 counted %0d orphans, the write in cycle %0d gives %0d",
                     orphans_after - orphans_before, c, orphans));
    end
    $display("[%0d] write_cycle: register %0d %s at shift %0d, written in cycle c = %0d, deciding cells at h = c - %0d and c + %0d",
             cycle, address, direction, shift, c, c - last_old, first_new - c);
    $display("[%0d] write_cycle: %0d of %0d packets and %0d orphans as the write's cycle gives", cycle, STREAM_PACKETS - missed,
             STREAM_PACKETS, orphans);
  endtask

  task automatic case_write_cycle();
    int addresses [2] = '{REG_CELL_WATERMARK, REG_DESCRIPTOR_WATERMARK};
    int values [2] = '{511, 63};
    bit boundary [2];

    // Turn every trim level off but the one written
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, 0);
      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
    end
    foreach (addresses[n]) begin
      for (int raise = 1; raise >= 0; raise--) begin
        boundary = '{0, 0};
        for (int trial = 0; trial < 8; trial++) begin
          write_trial(addresses[n], values[n], raise, raise ? trial % 4 : trial, raise ? 3 * (trial / 4) : 0,
                      boundary);
        end
        if (!boundary[0] || !boundary[1]) begin
          string direction = raise ? "raised" : "lowered";
          fail($sformatf("write_cycle: bench: no deciding cell at h = c - 1 and at h = c with register %0d %s",
                         addresses[n], direction));
        end
      end
    end

    // Back to the reset values
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, CELL_WATERMARK);
      write_slice(slice, REG_CONTEXT_WATERMARK, CONTEXT_WATERMARK);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, TRIM_LEVEL);
    end
    wait_quiet();
  endtask

  // Trim levels off and the level model on, from an idle block
  task automatic levels_setup();
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, 0);
      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
    end
    wait_quiet();
    restart_levels();
    levels_checked = 0;
    read_push_now = 0;
    read_push_next = 0;
    read_send_now = 0;
    read_send_next = 0;
    read_push_send = 0;
    follow_levels = 1;
  endtask

  task automatic levels_restore();
    wait_quiet(8000);
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, DESCRIPTOR_LEVELS, IDLE_DESCRIPTOR_LEVELS, "descriptor_levels");
    end
    follow_levels = 0;
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, CELL_WATERMARK);
      write_slice(slice, REG_CONTEXT_WATERMARK, CONTEXT_WATERMARK);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, TRIM_LEVEL);
    end
  endtask

  // Packets of one to most cells and both priorities, all of which must
  // leave whole with the trim levels at 0
  function automatic void feed_whole(int lane, int most);
    while (lane_queue[lane].size() < 6) begin
      int serial = lane_serial[lane];
      int count = 1 + (serial + lane) % most;
      case_packet p = new_packet(60 * lane + serial % 40, (serial % 3 == 1) ? 4 : 0, count, 1 + (serial * 5) % 63);
      send_packet(lane, p);
      lane_serial[lane]++;
    end
  endfunction

  task automatic feed_cycles(int count, int most = 4);
    repeat (count) begin
      for (int lane = 0; lane < LANES; lane++) begin
        feed_whole(lane, most);
      end
      @(posedge clk);
    end
  endtask

  // A read of register 9, whose answer on egress must be the slice's own
  task automatic read_levels(int slice, int lane);
    logic [31:0] result;
    config_access(lane, CFG_OP_READ, 4'(1 + slice), DESCRIPTOR_LEVELS, 0, 0, result);
    if (result !== levels_answer[slice]) begin
      fail($sformatf("slice %0d: descriptor_levels answered %h on egress and %h at the slice", slice, result,
                     levels_answer[slice]));
    end
  endtask

  // Events in the cycles of the reads: without a read in the cycle of a
  // push and of a send, and in the cycle before each, a register a cycle
  // early or late could pass
  task automatic expect_read_events(string label, bit both);
    $display("[%0d] %s: %0d reads of register 9 held to the model", cycle, label, levels_checked);
    $display("[%0d] %s: reads met a push in c %0d times, in c + 1 %0d, a send in c %0d, in c + 1 %0d, both in one queue in c %0d",
             cycle, label, read_push_now, read_push_next, read_send_now, read_send_next, read_push_send);
    if (read_push_now == 0 || read_push_next == 0 || read_send_now == 0 || read_send_next == 0) begin
      fail($sformatf("%s: bench: a push or a send never fell in the cycle of a read or the cycle after", label));
    end
    if (both && read_push_send == 0) begin
      fail($sformatf("%s: bench: no read met a push and a send of one queue", label));
    end
  endtask

  // Reads may be driven at the slice ports while the top holds no command
  // and its last access, whose address and direction it still drives, was a
  // read of register 9
  function automatic bit port_reads_allowed();
    longint newest = -1;
    bit named = 0;
    for (int slice = 0; slice < LANES; slice++) begin
      if (slice_accesses[slice].size() > 0 && slice_accesses[slice][$].cycle > newest) begin
        newest = slice_accesses[slice][$].cycle;
        named = !slice_accesses[slice][$].write && slice_accesses[slice][$].address == 4'(DESCRIPTOR_LEVELS);
      end
    end
    if (config_pending || !named) begin
      fail("bench: reads planned at the slice ports while the top's last access was not a read of register 9");
    end
    return !config_pending && named;
  endfunction

  // Reads of register 9 driven at the slice ports every three cycles, after
  // a read of register 9 by a configuration packet
  task automatic forced_reads(int count);
    longint first = cycle + 2;
    if (!port_reads_allowed()) begin
      return;
    end
    plan_reads(first, count);
    wait_until(first + 3 * count + 2);
  endtask

  // Reads of register 9 at the slice ports aimed at the cycles in which the
  // model expects a push into a queue of one slice, at most one every three
  // cycles, so that some of them meet a send of the same queue as well
  task automatic aimed_reads(int slice, int run_cycles);
    longint finish = cycle + run_cycles;
    longint last = -1;
    if (!port_reads_allowed()) begin
      return;
    end
    forced_plan[cycle + 1] = 0;
    forced_plan[cycle + 2] = 0;
    while (cycle < finish) begin
      longint t = cycle + 3;
      bit aim = (t >= last + 3) && (pushes(slice, 0, t, 1) + pushes(slice, 1, t, 1) > 0);
      forced_plan[t] = aim ? 1 : 0;
      last = aim ? t : last;
      @(posedge clk);
    end
    forced_plan[cycle + 3] = 0;
    forced_plan[cycle + 4] = 2;
    wait_until(cycle + 7);
  endtask

  // levels_traffic: traffic on every lane while egress is held until the
  // lanes stop on credits and then released, five times over. Reads of
  // register 9 at the slice ports run throughout, and while egress moves,
  // configuration packets read register 9, write it or read registers 10 to
  // 15 between them. Two more rounds of one-cell packets aim reads at the
  // pushes while the queues drain.
  task automatic case_levels_traffic();
    bit traffic_done = 0;
    int access = 0;
    int fewest = DESC_DEPTH;
    levels_setup();
    $display("[%0d] levels_traffic: trim levels at 0, traffic on every lane", cycle);
    read_levels(0, 0);
    fork
      begin
        for (int round = 0; round < 5; round++) begin
          ready_next = 1'b0;
          feed_cycles(400);
          fewest = (fewest_free(cycle) < fewest) ? fewest_free(cycle) : fewest;
          ready_next = 1'b1;
          feed_cycles(150 + 50 * round);
        end
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          forced_reads(20);
          if (ready_next === 1'b1) begin
            aimed_reads(access % LANES, 60);
          end
          if (ready_next === 1'b1 && !traffic_done) begin
            int slice = access % LANES;
            int lane = (access / LANES) % LANES;
            if (access % 3 == 1) begin
              write_slice(slice, DESCRIPTOR_LEVELS, 32'hFFFF_FFFF ^ 32'(access));
              if (levels_answer[slice] !== 32'd0) begin
                fail($sformatf("slice %0d: cfg_rdata %h for a write of register 9", slice, levels_answer[slice]));
              end
            end else if (access % 3 == 2) begin
              int address = 10 + (access / 3) % 6;
              expect_slice(slice, 4'(address), 0, $sformatf("register %0d", address));
            end
            read_levels(slice, lane);
            access++;
          end
        end
      end
    join
    $display("[%0d] levels_traffic: %0d configuration packets, fewest free entries in a queue at a hold's end %0d", cycle,
             access, fewest);
    if (fewest > 4) begin
      fail("levels_traffic: bench: no queue came near full while egress was held");
    end

    // One-cell packets push a descriptor at every slot 0 of a slice, and once
    // egress moves after a hold, the queues send as the top takes their
    // backlog
    $display("[%0d] levels_traffic: one-cell packets, reads aimed at pushes", cycle);
    for (int round = 0; round < 2; round++) begin
      ready_next = 1'b0;
      fork
        feed_cycles(300, 1);
        forced_reads(95);
      join
      ready_next = 1'b1;
      fork
        feed_cycles(400, 1);
        for (int slice = 0; slice < LANES; slice++) begin
          aimed_reads(slice, 90);
        end
      join
    end
    wait_quiet(8000);
    expect_read_events("levels_traffic", 1);
    levels_restore();
  endtask

  // Access register 9 of every slice in the last cycle of its reset (r =
  // f + 3), which it must ignore, and in the first cycle after it (r + 1)
  task automatic access_after_reset();
    longint earlier_reset = reset_low;
    longint f;
    while (reset_low == earlier_reset || reset_high < reset_low) begin
      @(posedge clk);
    end
    f = reset_high;
    forced_plan[f + BLOCK_RESET_LATENCY - 1] = 1;
    forced_plan[f + BLOCK_RESET_LATENCY] = 1;
    forced_plan[f + BLOCK_RESET_LATENCY + 1] = 0;
    forced_plan[f + BLOCK_RESET_LATENCY + 2] = 2;
    wait_until(f + BLOCK_RESET_LATENCY + 3);
    for (int slice = 0; slice < LANES; slice++) begin
      if (slice_accesses[slice].size() != 1 || slice_accesses[slice][0].cycle != f + BLOCK_RESET_LATENCY
          || slice_accesses[slice][0].write || slice_accesses[slice][0].address != 4'(DESCRIPTOR_LEVELS)) begin
        fail($sformatf("levels_reset: bench: slice %0d did not see one read of register 9 in r + 1", slice));
      end else begin
        $display("[%0d] levels_reset: slice %0d answered %h to a read in cycle %0d (r + 1)", cycle, slice,
                 levels_answer[slice], f + BLOCK_RESET_LATENCY);
      end
    end
  endtask

  // levels_reset: a block reset while egress is held and the queues hold
  // descriptors, an access of register 9 at every slice's port in the last
  // cycle of the reset and in the first cycle after it, a read of register 9
  // as the first cell on lane 0, reads of the other slices, and traffic
  // again
  task automatic case_levels_reset();
    int fewest;
    levels_setup();
    $display("[%0d] levels_reset: traffic with egress held", cycle);
    read_levels(0, 0);
    ready_next = 1'b0;
    fork
      feed_cycles(1200);
      forced_reads(390);
    join
    fewest = fewest_free(cycle);
    $display("[%0d] levels_reset: fewest free entries in a queue %0d, reset in mid-traffic", cycle, fewest);
    if (fewest > 4) begin
      fail("levels_reset: bench: no queue came near full before the reset");
    end

    // Lane 0's queue is empty after the reset, so the read is its first cell
    ready_next = 1'b1;
    fork
      reset_block();
      access_after_reset();
      begin
        longint earlier_reset = reset_low;
        while (reset_low == earlier_reset || reset_high < reset_low) begin
          @(posedge clk);
        end
        read_levels(0, 0);
      end
    join

    // Reads of the other slices, then the trim levels at 0 again after their reset
    for (int slice = 1; slice < LANES; slice++) begin
      read_levels(slice, slice);
    end
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, 0);
      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
    end
    read_levels(0, 1);

    // Traffic again, egress held and released once, with reads throughout
    ready_next = 1'b0;
    fork
      begin
        feed_cycles(400);
        ready_next = 1'b1;
        feed_cycles(300);
      end
      begin
        forced_reads(133);
        for (int slice = 0; slice < LANES; slice++) begin
          aimed_reads(slice, 70);
        end
      end
    join
    wait_quiet(8000);
    expect_read_events("levels_reset", 0);
    levels_restore();
  endtask
`endif

  // no_credit_stray: a cell whose word 0 finds no credit outstanding at the
  // slice counts 1 and passes its words 1 to 3 uncounted, and each valid word
  // without lane_first after it counts 1. A word 0 before its fourth word
  // starts a new cell by the usual rules.
  localparam int STRAY_READS = 12;

  int count_base [LANES];
  int stray_reads;
  int stray_reads_in;
  int stray_reads_out;

  function automatic void clear_counts(int lane);
    count_base[lane] = predicted_malformed[lane];
    count_cycles[lane].delete();
  endfunction

  // Predicted malformed_cells once the counts up to a cycle have fallen
  function automatic int counts_until(int lane, longint t);
    int count = count_base[lane];
    foreach (count_cycles[lane][k]) begin
      count += (count_cycles[lane][k] <= t);
    end
    return count;
  endfunction

  function automatic case_cell stray_word(int lane, longint not_before = 0);
    case_cell item = new();
    item.first = 0;
    item.words = 1;
    item.word[0] = payload(lane_serial[lane]++, 0, 7);
    item.not_before = not_before;
    return item;
  endfunction

  // Word 0 and the given number of words of a one-cell packet, sent without a credit
  function automatic case_cell uncredited_cell(int lane, int words, longint not_before = 0);
    case_packet p = new_packet(100 + lane, 1, 1, 24);
    case_cell item = p.cells[0];
    item.uncredited = 1;
    item.words = words;
    item.not_before = not_before;
    return item;
  endfunction

  // Read malformed_cells and hold it to the counts that the order rule allows.
  // At the slice ports a read with cfg_valid in cycle c includes every count up
  // to c - 1 and none from c + 2 on. At the block's ports the read's cycle is
  // known only to fall after the request and before the response.
  task automatic read_malformed(int slice, output logic [31:0] value);
    longint asked = cycle;
    longint least_cycle = asked;
    longint most_cycle;
    int least;
    int most;
    config_access(config_lane(slice), CFG_OP_READ, 4'(1 + slice), REG_MALFORMED_CELLS, 0, 0, value);
    most_cycle = cycle;
`ifdef SLICE_PORTS
    begin
      longint c = -1;
      foreach (slice_accesses[slice][k]) begin
        if (!slice_accesses[slice][k].write && slice_accesses[slice][k].address == REG_MALFORMED_CELLS
            && slice_accesses[slice][k].cycle > asked) begin
          c = slice_accesses[slice][k].cycle;
        end
      end
      if (c < 0) begin
        fail($sformatf("no_credit_stray: bench: read of slice %0d not seen at its port", slice));
      end else begin
        least_cycle = c - 1;
        most_cycle = c + 1;
        foreach (count_cycles[slice][k]) begin
          stray_reads_in += (count_cycles[slice][k] == c - 1);
          stray_reads_out += (count_cycles[slice][k] == c + 2);
        end
      end
    end
`endif
    least = counts_until(slice, least_cycle);
    most = counts_until(slice, most_cycle);
    stray_reads++;
    if (value < least || value > most) begin
      fail($sformatf("slice %0d malformed_cells is %0d, expected %0d to %0d (counts up to cycle %0d and %0d)", slice,
                     value, least, most, least_cycle, most_cycle));
    end
  endtask

  // A block reset with malformed input on every lane from r + 1, where r is
  // the first cycle with rst_n high at the slice ports. Either the cell
  // without a credit keeps its four words, or a packet's word 0 on the first
  // credit follows its word 1. Two valid words without lane_first follow.
  task automatic stray_reset(bit cut);
    longint earlier = reset_high;
    longint r;
    case_packet whole [LANES];
    fork
      reset_block();
      begin
        while (reset_high == earlier) begin
          @(posedge clk);
        end
        r = reset_high + BLOCK_RESET_LATENCY - 1;
        for (int lane = 0; lane < LANES; lane++) begin
          predicted_malformed[lane] = 0;
          clear_counts(lane);
          if (cut) begin
            lane_queue[lane].push_back(uncredited_cell(lane, 2, r + 1));
            whole[lane] = new_packet(110 + lane, 2, 1, 33);
            send_cell(lane, whole[lane], 0, r + 3);
            lane_queue[lane].push_back(stray_word(lane, r + 7));
            lane_queue[lane].push_back(stray_word(lane, r + 8));
          end else begin
            lane_queue[lane].push_back(uncredited_cell(lane, 4, r + 1));
            lane_queue[lane].push_back(stray_word(lane, r + 5));
            lane_queue[lane].push_back(stray_word(lane, r + 6));
          end
        end
      end
    join
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
`ifdef SLICE_PORTS
      if (slice_reset_rise[lane] != r) begin
        fail($sformatf("no_credit_stray: bench: rst_n of slice %0d first high in cycle %0d, expected r = %0d", lane,
                       slice_reset_rise[lane], r));
      end
`endif
      if (cut && whole[lane].cells[0].sent[0] != r + 3) begin
        fail($sformatf("no_credit_stray: bench: word 0 of %s in cycle %0d, expected r + 3 = %0d", whole[lane].name(),
                       whole[lane].cells[0].sent[0], r + 3));
      end
      if (predicted_malformed[lane] != 3) begin
        fail($sformatf("no_credit_stray: bench: %0d malformed counts predicted on lane %0d", predicted_malformed[lane],
                       lane));
      end
      expect_slice(lane, REG_MALFORMED_CELLS, 3, "malformed_cells");
    end
  endtask

  // Later in traffic on one lane: egress is held until the lane's credits
  // stop, then runs one cycle in eight. Whenever the link layer holds no
  // credit it sends word 0 without one, followed in turn by two stray words,
  // by a word 0 after two words, or by one stray word. Reads of the slice's
  // count run meanwhile.
  task automatic stray_traffic(int lane);
    longint limit = cycle + 20000;
    int quiet = 0;
    int sent = 0;
    int patterns = 0;
    bit reading = 1;
    logic [31:0] value;

    $display("[%0d] no_credit_stray: lane %0d filled with egress held", cycle, lane);
    ready_next = 1'b0;
    while (quiet < 100 && cycle < limit) begin
      @(posedge clk);
      if (lane_queue[lane].size() != 0 || current[lane] != null) begin
        quiet = 0;
      end else if (credits[lane] > 0) begin
        send_packet(lane, new_packet(sent % 200, 0, 1, 20));
        sent++;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (quiet < 100) begin
      fail($sformatf("no_credit_stray: bench: lane %0d kept its credits", lane));
    end
    $display("[%0d] no_credit_stray: lane %0d stalled after %0d packets", cycle, lane, sent);

    clear_counts(lane);
    fork
      while (reading && cycle < limit) begin
        @(posedge clk);
        ready_next = (cycle % 8 == 0);
        if (lane_queue[lane].size() != 0 || current[lane] != null) begin
          continue;
        end
        if (credits[lane] > 0) begin
          send_packet(lane, new_packet(sent % 200, 0, 1, 20));
          sent++;
        end else begin
          case (patterns % 3)
            0: begin
              lane_queue[lane].push_back(uncredited_cell(lane, 4));
              lane_queue[lane].push_back(stray_word(lane));
              lane_queue[lane].push_back(stray_word(lane));
            end
            1: lane_queue[lane].push_back(uncredited_cell(lane, 2));
            default: begin
              lane_queue[lane].push_back(uncredited_cell(lane, 4));
              lane_queue[lane].push_back(stray_word(lane));
            end
          endcase
          patterns++;
        end
      end
      begin
        repeat (STRAY_READS) begin
          read_malformed(lane, value);
        end
        reading = 0;
      end
    join
    ready_next = 1'b1;
    wait_quiet(8000);
    $display("[%0d] no_credit_stray: lane %0d sent %0d patterns without a credit, %0d malformed counts predicted",
             cycle, lane, patterns, predicted_malformed[lane]);
    if (patterns < STRAY_READS) begin
      fail($sformatf("no_credit_stray: bench: only %0d patterns without a credit on lane %0d", patterns, lane));
    end
    read_malformed(lane, value);
    if (value !== 32'(predicted_malformed[lane])) begin
      fail($sformatf("slice %0d malformed_cells is %0d when idle, expected %0d", lane, value,
                     predicted_malformed[lane]));
    end
  endtask

  task automatic case_no_credit_stray();
    stray_reads = 0;
    stray_reads_in = 0;
    stray_reads_out = 0;
    $display("[%0d] no_credit_stray: a cell without a credit in r + 1, then two stray words", cycle);
    stray_reset(0);
    $display("[%0d] no_credit_stray: word 0 on the first credit during the cell without a credit", cycle);
    stray_reset(1);
    for (int lane = 0; lane < LANES; lane++) begin
      stray_traffic(lane);
    end
    $display("[%0d] no_credit_stray: %0d reads, %0d counts in the cycle before a read, %0d two cycles after one",
             cycle, stray_reads, stray_reads_in, stray_reads_out);
`ifdef SLICE_PORTS
    if (stray_reads_in == 0 || stray_reads_out == 0) begin
      fail("no_credit_stray: bench: no count at c - 1 or at c + 2 of a read");
    end
`endif
  endtask

  // Load cases. Every lane sends at full rate from the block reset, limited
  // only by its credits, with four packets open and their cells interleaved
  // at random, out of 64 source-class pairs of its own. egress_ready stays
  // high and every register keeps its reset value.
  localparam longint LOAD_START = 3000;
  localparam longint LOAD_WINDOW = 12000;
  localparam longint LOAD_REPORT = 1000;
  localparam int LOAD_PAIRS = 64;
  localparam int LOAD_OPEN = 4;

  case_random load_random [LANES];
  case_lengths load_rule [LANES];
  int load_pairs [LANES][$];
  case_packet load_open [LANES][$];
  int load_next [LANES][$];
  bit load_active [LANES][int];
  case_packet load_packets [LANES][$];
  bit load_opening;

  function automatic void shuffle(case_random random, ref int items [$]);
    for (int k = items.size() - 1; k > 0; k--) begin
      int other = random.below(k + 1);
      int value = items[k];
      items[k] = items[other];
      items[other] = value;
    end
  endfunction

  // Deal the lanes their pairs. Without a pool the lanes' pairs are
  // disjoint. With a pool of N sources every lane draws from the same N
  // sources, so lanes may share pairs, and a lane of fewer than eight sources
  // has fewer than 64 pairs.
  function automatic void deal_pairs(int seed, logic [7:0] classes, int pool);
    case_random random = new(seed);
    int sources [$];
    int candidates [$];
    for (int source = 0; source < int'(CONFIG_SOURCE); source++) begin
      sources.push_back(source);
    end
    shuffle(random, sources);
    if (pool > 0) begin
      sources = sources[0:pool - 1];
    end
    foreach (sources[k]) begin
      for (int class_id = 0; class_id < 8; class_id++) begin
        if (classes[class_id]) begin
          candidates.push_back({8'(sources[k]), 3'(class_id)});
        end
      end
    end
    if (pool == 0) begin
      shuffle(random, candidates);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (pool > 0) begin
        shuffle(random, candidates);
        load_pairs[lane] = candidates[0:((candidates.size() < LOAD_PAIRS) ? candidates.size() : LOAD_PAIRS) - 1];
      end else begin
        load_pairs[lane] = candidates[LOAD_PAIRS * lane:LOAD_PAIRS * (lane + 1) - 1];
      end
    end
  endfunction

  // Open a packet on a pair of the lane that has none open
  function automatic void open_load_packet(int lane);
    int free [$];
    int pair;
    int count;
    case_packet p;
    foreach (load_pairs[lane][k]) begin
      if (!load_active[lane].exists(load_pairs[lane][k])) begin
        free.push_back(load_pairs[lane][k]);
      end
    end
    if (free.size() == 0) begin
      return;
    end
    pair = free[load_random[lane].below(free.size())];
    count = load_rule[lane].draw(load_random[lane]);
    p = new_packet(pair >> 3, pair & 7, count, load_random[lane].below(64), -1,
                   (count > 1) ? (OUT_COMPLETE | OUT_TRIMMED) : OUT_COMPLETE, lane + 1);
    load_active[lane][pair] = 1;
    load_open[lane].push_back(p);
    load_next[lane].push_back(0);
    load_packets[lane].push_back(p);
  endfunction

  // Queue the next cell of a lane from one of its open packets
  function automatic void queue_load_cell(int lane);
    int pick;
    case_packet p;
    while (load_opening && load_open[lane].size() < LOAD_OPEN) begin
      int open_before = load_open[lane].size();
      open_load_packet(lane);
      if (load_open[lane].size() == open_before) begin
        break;
      end
    end
    if (load_open[lane].size() == 0) begin
      return;
    end
    pick = load_random[lane].below(load_open[lane].size());
    p = load_open[lane][pick];
    lane_queue[lane].push_back(p.cells[load_next[lane][pick]]);
    load_next[lane][pick]++;
    if (load_next[lane][pick] == p.count) begin
      load_active[lane].delete(p.pair());
      load_open[lane].delete(pick);
      load_next[lane].delete(pick);
    end
  endfunction

  function automatic bit load_draining();
    for (int lane = 0; lane < LANES; lane++) begin
      if (load_open[lane].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Run a load and judge its window against one word per cycle on every lane
  // and three egress cells every four cycles. The cells are queued a little
  // ahead of the lanes, so that word 0 of each leaves on the first credit.
  task automatic run_load(string label, int seed, logic [7:0] classes, int pool);
    longint window_start = reset_high + LOAD_START;
    longint window_end = window_start + LOAD_WINDOW;
    longint words_at [LANES];
    longint words_end [LANES];
    longint words_before [LANES];
    longint cells_at;
    longint cells_end;
    longint cells_before;
    longint cells;
    int total [LANES + 1];
    int trimmed [LANES + 1];
    real lowest = 2.0;

    // Deal the pairs and draw each lane's packets from its own numbers
    deal_pairs(seed, classes, pool);
    for (int lane = 0; lane < LANES; lane++) begin
      load_random[lane] = new(1000 * seed + lane + 1);
      load_open[lane].delete();
      load_next[lane].delete();
      load_active[lane].delete();
      load_packets[lane].delete();
      $display("[%0d] %s: lane %0d, packets of %s cells, %0d pairs", cycle, label, lane, load_rule[lane].name(),
               load_pairs[lane].size());
    end
    $display("[%0d] %s: seed %0d, window from cycle %0d to %0d", cycle, label, seed, window_start, window_end);

    // Run at full rate through the window
    load_opening = 1;
    while (cycle < window_end) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 2) begin
          queue_load_cell(lane);
        end
      end
      @(posedge clk);
      if (cycle % LOAD_REPORT == window_start % LOAD_REPORT) begin
        if (cycle > window_start) begin
          $display("[%0d] %s: last %0d cycles: lane words %0d %0d %0d %0d, egress cells %0d", cycle, label,
                   LOAD_REPORT, words_sent[0] - words_before[0], words_sent[1] - words_before[1],
                   words_sent[2] - words_before[2], words_sent[3] - words_before[3], egress_words - cells_before);
        end
        words_before = words_sent;
        cells_before = egress_words;
      end
      if (cycle == window_start) begin
        words_at = words_sent;
        cells_at = egress_words;
      end
    end
    words_end = words_sent;
    cells_end = egress_words;

    // Close the open packets at full rate
    load_opening = 0;
    while (load_draining()) begin
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 2 && load_open[lane].size() > 0) begin
          queue_load_cell(lane);
        end
      end
      @(posedge clk);
    end

    // Judge the window
    for (int lane = 0; lane < LANES; lane++) begin
      longint words = words_end[lane] - words_at[lane];
      real rate = real'(words) / real'(LOAD_WINDOW);
      lowest = (rate < lowest) ? rate : lowest;
      $display("[%0d] %s: lane %0d took %0.4f words per cycle", cycle, label, lane, rate);
      if (words < LOAD_WINDOW) begin
        fail($sformatf("%s: lane %0d took %0d words in %0d cycles, %0.4f per cycle, below 1.0", label, lane, words,
                       LOAD_WINDOW, rate));
      end
    end
    cells = cells_end - cells_at;
    $display("[%0d] %s: egress carried %0.4f cells per cycle", cycle, label, real'(cells) / real'(LOAD_WINDOW));
    if (4 * cells < 3 * LOAD_WINDOW) begin
      fail($sformatf("%s: egress carried %0d cells in %0d cycles, %0.4f per cycle, below 0.75", label, cells,
                     LOAD_WINDOW, real'(cells) / real'(LOAD_WINDOW)));
    end

    // Let every packet leave, whole or trimmed
    wait_quiet(20000);
    for (int lane = 0; lane <= LANES; lane++) begin
      total[lane] = 0;
      trimmed[lane] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (load_packets[lane][k]) begin
        longint sent = load_packets[lane][k].cells[0].sent[0];
        if (sent > window_start && sent <= window_end) begin
          total[lane]++;
          trimmed[lane] += (load_packets[lane][k].outcome == OUT_TRIMMED);
        end
      end
      total[LANES] += total[lane];
      trimmed[LANES] += trimmed[lane];
    end
    for (int lane = 0; lane <= LANES; lane++) begin
      $display("[%0d] %s: %s: %0d of %0d packets begun in the window left trimmed, share %0.4f", cycle, label,
               (lane < LANES) ? $sformatf("lane %0d", lane) : "all lanes", trimmed[lane], total[lane],
               (total[lane] > 0) ? real'(trimmed[lane]) / real'(total[lane]) : 0.0);
    end
    $display("[%0d] %s: seed %0d, lowest lane %0.4f words per cycle, egress %0.4f cells per cycle, trimmed %0.4f", cycle,
             label, seed, lowest, real'(cells) / real'(LOAD_WINDOW),
             (total[LANES] > 0) ? real'(trimmed[LANES]) / real'(total[LANES]) : 0.0);

    // Check that every slice freed its cells and contexts
    for (int slice = 0; slice < LANES; slice++) begin
      expect_slice(slice, REG_LEVELS, IDLE_LEVELS, "levels");
      expect_slice(slice, REG_MALFORMED_CELLS, 0, "malformed_cells");
      expect_slice(slice, REG_DISCARDED_PACKETS, 0, "discarded_packets");
    end
  endtask

  // Set the lanes' packet lengths, classes and pool of a load case, and run it
  // fetch_ahead: packets queued while egress_ready is low, with every trim
  // level at 0, then egress_ready high in every cycle. One slice's cells
  // leave at most three in four cycles, since its buffer is written in slot 0.
  // Packets from different slices leave faster, because the next packet's
  // cells are read in the cycles in which the active packet's slice is
  // blocked and leave right after the active packet's last cell. The figures
  // are cycles from the first with egress_ready high to the last word.
  localparam int FETCH_PACKET_CELLS = 60;
  // Three 60-cell packets of one slice: 235 cycles, as without fetching
  // ahead. One 60-cell packet of each slice: 310 cycles, 315 without. Four
  // 16-cell packets of each slice: 295 cycles, 332 without, where three
  // cells in four would take 342. The bounds allow one cycle.
  localparam longint ONE_SLICE_CYCLES = 236;
  localparam longint FOUR_SLICE_CYCLES = 311;
  localparam longint SHORT_CYCLES = 296;

  task automatic fetch_round(string label, int lanes, int per_lane, int source_base, longint bound,
                             int cells = FETCH_PACKET_CELLS);
    case_packet sent [$];
    longint rise;
    longint took;
    ready_next = 1'b0;
    for (int k = 0; k < per_lane; k++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        case_packet p = new_packet(source_base + 4 * k + lane, 4, cells);
        send_packet(lane, p);
        sent.push_back(p);
      end
    end
    while (lanes_busy()) begin
      @(posedge clk);
    end
    cycles(64);
    ready_next = 1'b1;
    @(posedge clk);
    rise = cycle;
    foreach (sent[k]) begin
      wait_emitted(sent[k]);
    end
    wait_quiet();
    took = 0;
    foreach (sent[k]) begin
      if (sent[k].finished_at - rise + 1 > took) begin
        took = sent[k].finished_at - rise + 1;
      end
    end
    $display("[%0d] fetch_ahead: %s: %0d cells left in %0d cycles, at most %0d expected", cycle, label,
             sent.size() * cells, took, bound);
    if (took > bound) begin
      fail($sformatf("%s: %0d cells took %0d cycles, more than %0d", label, sent.size() * cells, took, bound));
    end
  endtask

  task automatic case_fetch_ahead();
    for (int slice = 0; slice < LANES; slice++) begin
      write_slice(slice, REG_CELL_WATERMARK, 0);
      write_slice(slice, REG_CONTEXT_WATERMARK, 0);
      write_slice(slice, REG_DESCRIPTOR_WATERMARK, 0);
    end
    wait_quiet();
    fetch_round("three packets on lane 0", 1, 3, 40, ONE_SLICE_CYCLES);
    fetch_round("one packet on each lane", LANES, 1, 60, FOUR_SLICE_CYCLES);
    fetch_round("four 16-cell packets on each lane", LANES, 4, 80, SHORT_CYCLES, 16);
  endtask

  task automatic case_load(string name);
    int seed = 1;
    int pool = 0;
    logic [7:0] classes = 8'hFF;
    void'($value$plusargs("seed=%d", seed));
    for (int lane = 0; lane < LANES; lane++) begin
      load_rule[lane] = new(2, 2);
    end
    case (name)
      "load_long": begin
        for (int lane = 0; lane < LANES; lane++) begin
          load_rule[lane] = new(16, 16);
        end
      end
      "load_mixed": begin
        for (int lane = 0; lane < LANES; lane++) begin
          load_rule[lane] = new(2, 12, 30, 2, 60);
        end
      end
      "load_short_long": begin
        for (int lane = 1; lane < LANES; lane++) begin
          load_rule[lane] = new(30, 30);
        end
      end
      "load_lengths": begin
        load_rule[0] = new(1, 1);
        load_rule[2] = new(12, 12);
        load_rule[3] = new(60, 60);
      end
      "load_sixty": begin
        for (int lane = 0; lane < LANES; lane++) begin
          load_rule[lane] = new(60, 60);
        end
      end
      "load_single_sixty": begin
        load_rule[0] = new(1, 1);
        for (int lane = 1; lane < LANES; lane++) begin
          load_rule[lane] = new(60, 60);
        end
      end

      // Classes 0 to 3 are low and 4 to 7 high at the reset class_priority (8'hF0)
      "load_two_cell_low": classes = 8'h0F;
      "load_two_cell_high": classes = 8'hF0;
      "load_pools": begin
        pool = 1;
        void'($value$plusargs("pool=%d", pool));
        if (pool < 1 || pool > int'(CONFIG_SOURCE)) begin
          fail($sformatf("%s: pool of %0d sources, must be 1 to 255", name, pool));
          return;
        end
        $display("[%0d] %s: every lane draws its pairs from the same %0d sources", cycle, name, pool);
      end
      default: ;
    endcase
    run_load(name, seed, classes, pool);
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
    foreach (pair_serial[key]) begin
      pair_serial[key] = 0;
      pair_emitted[key] = 0;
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
      "pending_reset_race": begin
        max_cycles = 40000;
        case_pending_reset_race();
      end
      "no_credit_stray": begin
        max_cycles = 60000;
        case_no_credit_stray();
      end
      "fetch_ahead": begin
        max_cycles = 20000;
        case_fetch_ahead();
      end
      "load_long", "load_mixed", "load_short_long", "load_lengths", "load_two_cell", "load_two_cell_low",
      "load_two_cell_high", "load_pools", "load_sixty", "load_single_sixty": begin
        max_cycles = 50000;
        case_load(case_name);
      end
`ifdef SLICE_PORTS
      "write_cycle": begin
        max_cycles = 60000;
        case_write_cycle();
      end
      "levels_traffic": begin
        max_cycles = 40000;
        case_levels_traffic();
      end
      "levels_reset": begin
        max_cycles = 30000;
        case_levels_reset();
      end
`endif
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
