// Egress scheduler

module top_egress_sched
  import era_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Queue heads, entry = {slice, descriptor}
  input  logic                 head_valid_high,
  input  logic [DESC_BITS+1:0] head_data_high,
  output logic                 pop_high,
  input  logic                 head_valid_low,
  input  logic [DESC_BITS+1:0] head_data_low,
  output logic                 pop_low,

  // Egress FIFO and configuration
  input  logic                 credit_return,
  input  logic                 config_done,

  // Read requests to the slices
  output logic [3:0]           rd_valid,
  output logic                 rd_start,
  output logic                 rd_last,
  output logic [7:0]           rd_head,

  // Cell attributes, aligned with the merge registers
  output logic                 egress_first,
  output logic                 egress_config,
  output logic                 egress_queue,
  output logic                 egress_switch,
  output descriptor_t          egress_info
);

  localparam int EGRESS_CREDITS = 8;
  localparam int LINE_STAGES = 5;

  // One packet in service or about to start, and one waiting behind it
  typedef struct packed {
    logic        valid;
    logic        first;
    logic        high;
    logic        config_packet;
    logic [1:0]  slice;
    logic [7:0]  remaining;
    descriptor_t desc;
  } packet_t;

  logic [1:0]           frame;
  logic [3:0]           credits;
  logic                 config_wait;
  logic                 current_queue;
  logic [1:0]           ahead_count;
  logic                 ahead_used;

  packet_t              active;
  packet_t              waiting;
  packet_t              active_next;
  packet_t              waiting_next;
  packet_t              head_packet;
  packet_t              granted;

  logic                 from_high_queue;
  logic [DESC_BITS+1:0] head_entry;
  descriptor_t          head_desc;
  logic                 head_valid;

  logic                 active_open;
  logic                 waiting_open;
  logic                 waiting_better;
  logic                 active_filler;
  logic                 waiting_filler;
  logic                 hold;
  logic                 start_ok;
  logic                 continue_active;
  logic                 start_active;
  logic                 start_waiting;
  logic                 fetch_ahead;
  logic                 grant;
  logic                 grant_queue;
  logic                 grant_switch;
  logic                 grant_last;
  logic                 take_credit;
  logic                 refill_active;
  logic                 promote_high;
  logic                 refill_waiting;

  logic [LINE_STAGES-1:0] line_first;
  logic [LINE_STAGES-1:0] line_config;
  logic [LINE_STAGES-1:0] line_queue;
  logic [LINE_STAGES-1:0] line_switch;
  logic [DESC_BITS-9:0]   line_info [LINE_STAGES];

  // Slice N reads in slot frame - N, and slot 0 is its write slot.
  // A grant in cycle g reaches the slice SRAM in g + 2.
  assign active_open = frame != (active.slice + 2'd2);
  assign waiting_open = frame != (waiting.slice + 2'd2);

  // Start no packet while a configuration response is pending
  assign hold = config_wait && !config_done;
  assign start_ok = !hold && (credits != 4'd0);

  // A waiting high packet goes before an active low one that has not started
  assign waiting_better = waiting.valid && waiting.high && !active.high;

  // Continue the active packet. A configuration packet took its one credit,
  // for the response, at its first cell.
  assign continue_active = active.valid && !active.first && active_open && ((credits != 4'd0) || active.config_packet);

  // A one-cell low packet may take the cycle in which the high packet cannot
  // start. The high packet then starts exactly when it would have, because
  // its slice is blocked for one cycle only, and the spare credit keeps it
  // from waiting for the FIFO.
  assign active_filler = !active.config_packet && (active.remaining == 8'd0) && (credits >= 4'd2);
  assign waiting_filler = !waiting.config_packet && (waiting.remaining == 8'd0) && (credits >= 4'd2);

  // Start the active packet, or the waiting one when it has priority or the
  // active packet's slice is in its write slot. The two packets come from
  // different slices whenever one is blocked and the other is not, so the
  // order within a slice is kept.
  assign start_waiting = waiting.valid && active.first && waiting_open && start_ok
                      && (waiting_better || (!active_open && (waiting.high || !active.high || waiting_filler)));
  assign start_active = active.valid && active.first && active_open && start_ok
                     && (!waiting_better || (!waiting_open && active_filler));

  // Fetch ahead: in a cycle in which the started active packet's slice is
  // blocked, grant a cell of the waiting packet, whose slice then is not.
  // Its cells go into the egress buffer's other queue and leave after the
  // active packet's last cell. A low packet starts so only while the high
  // queue is empty, and configuration packets neither go ahead nor let
  // another packet go ahead of them. A cell goes ahead only while
  // FETCH_CREDITS = 2 credits are held, so one always stays for the active
  // packet, whose cells leave first and return their credits, and while
  // fewer than FETCH_LIMIT = 2 cells wait ahead, so the active packet keeps
  // six credits, as many as it can use in the seven cycles that a credit
  // takes to come back.
  assign fetch_ahead = active.valid && !active.first && !active_open && !active.config_packet
                    && waiting.valid && waiting_open && !waiting.config_packet
                    && (credits >= 4'(FETCH_CREDITS)) && (ahead_count < 2'(FETCH_LIMIT))
                    && (!waiting.first || (!hold && (waiting.high || !head_valid_high)));

  // Grant one cell
  assign grant = continue_active || start_active || start_waiting || fetch_ahead;
  assign granted = (start_waiting || fetch_ahead) ? waiting : active;
  assign grant_last = grant && (granted.remaining == 8'd0);
  assign take_credit = grant && (granted.first || !granted.config_packet);

  // The active packet's cells go into the current queue, cells fetched
  // ahead into the other one. The active packet's last cell switches the
  // egress buffer's output, and the grants, to the other queue once any
  // cell has gone there.
  assign grant_queue = current_queue ^ fetch_ahead;
  assign ahead_used = ahead_count != 2'd0;
  assign grant_switch = grant_last && !fetch_ahead && ahead_used;

  // Pick the queue head, high first
  assign from_high_queue = head_valid_high;
  assign head_valid = head_valid_high || head_valid_low;
  assign head_entry = head_valid_high ? head_data_high : head_data_low;
  assign head_desc = head_entry[DESC_BITS-1:0];

  always_comb begin
    head_packet.valid = 1'b1;
    head_packet.first = 1'b1;
    head_packet.high = head_valid_high;
    head_packet.config_packet = head_desc.source == CONFIG_SOURCE;
    head_packet.slice = head_entry[DESC_BITS+1:DESC_BITS];
    head_packet.desc = head_desc;
    if (head_desc.single || head_desc.trimmed || head_desc.timed_out) begin
      head_packet.remaining = 8'd0;
    end else begin
      head_packet.remaining = 8'((head_desc.length - 14'd1) >> 6);
    end
  end

  // Advance the two packets after the grant, then refill from the queues
  always_comb begin
    active_next = active;
    waiting_next = waiting;

    if (fetch_ahead) begin
      if (grant_last) begin
        waiting_next.valid = 1'b0;
      end else begin
        waiting_next.first = 1'b0;
        waiting_next.remaining = waiting.remaining - 8'd1;
      end
    end else if (start_waiting) begin
      if (grant_last) begin
        waiting_next.valid = 1'b0;
      end else begin
        active_next = waiting;
        active_next.first = 1'b0;
        active_next.remaining = waiting.remaining - 8'd1;
        waiting_next = active;
      end
    end else if (grant) begin
      if (grant_last) begin
        active_next.valid = 1'b0;
      end else begin
        active_next.first = 1'b0;
        active_next.remaining = active.remaining - 8'd1;
      end
    end

    // Take at most one queue head per cycle. A high head goes ahead of a
    // waiting low packet that has not started.
    promote_high = 1'b0;
    refill_active = 1'b0;
    refill_waiting = 1'b0;
    if (!active_next.valid) begin
      if (waiting_next.valid && waiting_next.first && !waiting_next.high && head_valid_high) begin
        promote_high = 1'b1;
        active_next = head_packet;
      end else if (waiting_next.valid) begin
        active_next = waiting_next;
        refill_waiting = head_valid;
        waiting_next = head_packet;
        waiting_next.valid = head_valid;
      end else begin
        refill_active = head_valid;
        active_next = head_packet;
        active_next.valid = head_valid;
      end
    end else if (!waiting_next.valid) begin
      refill_waiting = head_valid;
      waiting_next = head_packet;
      waiting_next.valid = head_valid;
    end
  end

  assign pop_high = (promote_high || refill_active || refill_waiting) && from_high_queue;
  assign pop_low = (refill_active || refill_waiting) && !from_high_queue;

  // Count frame, credits and configuration hold, and follow the queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
      credits <= 4'(EGRESS_CREDITS);
      config_wait <= 1'b0;
      current_queue <= 1'b0;
      ahead_count <= 2'd0;
    end else begin
      if (grant_switch) begin
        current_queue <= !current_queue;
        ahead_count <= 2'd0;
      end else if (fetch_ahead) begin
        ahead_count <= ahead_count + 2'd1;
      end
      frame <= frame + 2'd1;
      credits <= credits + {3'd0, credit_return} - {3'd0, take_credit};
      if (grant && granted.first && granted.config_packet) begin
        config_wait <= 1'b1;
      end else if (config_done) begin
        config_wait <= 1'b0;
      end
    end
  end

  // Hold the two packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active.valid <= 1'b0;
      waiting.valid <= 1'b0;
    end else begin
      active.valid <= active_next.valid;
      waiting.valid <= waiting_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    active.first <= active_next.first;
    active.high <= active_next.high;
    active.config_packet <= active_next.config_packet;
    active.slice <= active_next.slice;
    active.remaining <= active_next.remaining;
    active.desc <= active_next.desc;
    waiting.first <= waiting_next.first;
    waiting.high <= waiting_next.high;
    waiting.config_packet <= waiting_next.config_packet;
    waiting.slice <= waiting_next.slice;
    waiting.remaining <= waiting_next.remaining;
    waiting.desc <= waiting_next.desc;
  end

  // Check the fetch ahead once a reset has acted, as in the slices: cells
  // go ahead only while the active packet has started and in no cycle with
  // another grant, and a waiting packet that has started never stands
  // behind an active one that has not.
  logic       checking = 1'b0;
  logic [2:0] reset_history = 3'd0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      checking <= 1'b1;
    end
    if (rst_n && checking) begin
      assert (!ahead_used || (active.valid && !active.first));
      assert (!(fetch_ahead && (continue_active || start_active || start_waiting)));
      assert (!(active.valid && active.first && waiting.valid && !waiting.first));
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rd_valid[s] <= grant && (granted.slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_start <= granted.first;
    rd_last <= granted.remaining == 8'd0;
    rd_head <= granted.desc.head;
  end

  // Carry cell attributes, all but the head, to the egress stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_first <= '0;
      line_config <= '0;
      line_queue <= '0;
      line_switch <= '0;
    end else begin
      line_first <= {line_first[LINE_STAGES-2:0], grant && granted.first};
      line_config <= {line_config[LINE_STAGES-2:0], grant && granted.config_packet};
      line_queue <= {line_queue[LINE_STAGES-2:0], grant_queue};
      line_switch <= {line_switch[LINE_STAGES-2:0], grant_switch};
    end
  end

  always_ff @(posedge clk) begin
    line_info[0] <= granted.desc[DESC_BITS-1:8];
    for (int k = 1; k < LINE_STAGES; k++) begin
      line_info[k] <= line_info[k-1];
    end
  end

  assign egress_first = line_first[LINE_STAGES-1];
  assign egress_config = line_config[LINE_STAGES-1];
  assign egress_queue = line_queue[LINE_STAGES-1];
  assign egress_switch = line_switch[LINE_STAGES-1];
  assign egress_info = {line_info[LINE_STAGES-1], 8'd0};

endmodule
