// Egress stage, FIFO and output register

module top_egress_out
  import era_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Merge registers
  input  logic                 west_valid,
  input  logic                 west_last,
  input  logic [CELL_BITS-1:0] west_data,
  input  logic                 east_valid,
  input  logic                 east_last,
  input  logic [CELL_BITS-1:0] east_data,

  // Attributes of the arriving cell
  input  logic                 cell_first,
  input  logic                 cell_config,
  input  logic                 cell_queue,
  input  logic                 cell_switch,
  input  descriptor_t          cell_info,

  // Configuration command and response
  output logic                 command_valid,
  output logic [63:0]          command,
  output logic [2:0]           command_class,
  input  logic                 response_write,
  input  logic [127:0]         response_word,

  // FIFO credit to the scheduler
  output logic                 credit_return,

  // Egress port
  output logic                 egress_valid,
  output logic                 egress_first,
  output logic                 egress_last,
  output logic [5:0]           egress_bytes,
  output logic [CELL_BITS-1:0] egress_data,
  input  logic                 egress_ready
);

  localparam int ENTRIES = 8;
  localparam int ENTRY_BITS = CELL_BITS + 8;
  localparam logic [5:0] RESPONSE_BYTES = 6'd16;

  logic                  cell_valid;
  logic                  cell_last;
  logic [CELL_BITS-1:0]  cell_data;
  cell_header_t          stored_header;
  cell_header_t          rewritten_header;
  logic                  one_cell;
  logic [5:0]            last_bytes;

  logic                  fifo_write;
  logic [ENTRY_BITS-1:0] write_entry;
  logic                  write_queue;
  logic                  write_switch;
  logic                  response_queue;
  logic [ENTRIES-1:0]    free;
  logic [ENTRIES-1:0]    allocate;
  logic [ENTRIES-1:0]    free_next;
  logic [ENTRIES-1:0]    allocate_next;
  logic [2:0]            write_index;
  logic                  output_queue;
  logic [1:0]            queue_push;
  logic [1:0]            queue_pop;
  logic [3:0]            queue_count [2];
  logic [3:0]            queue_slot [2][ENTRIES];
  logic                  head_switch;
  logic [2:0]            head_index;
  logic                  fifo_empty;
  logic [ENTRIES-1:0]    entry_write;
  logic [ENTRIES-1:0]    entry_clk;
  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRY_BITS-1:0] head_entry;

  logic                  take_head;
  logic                  output_load;
  logic                  skid_load;
  logic                  output_clk;
  logic                  skid_clk;
  logic                  output_valid;
  logic                  skid_valid;
  logic [ENTRY_BITS-1:0] output_entry;
  logic [ENTRY_BITS-1:0] skid_entry;

  // Join the two sides
  assign cell_valid = west_valid || east_valid;
  assign cell_data = west_valid ? west_data : east_data;
  assign cell_last = west_valid ? west_last : east_last;

  // Rewrite the first cell's header from the descriptor
  assign stored_header = cell_data[63:0];
  assign one_cell = cell_info.single || cell_info.trimmed || cell_info.timed_out;

  always_comb begin
    rewritten_header = stored_header;
    rewritten_header.source = cell_info.source;
    rewritten_header.class_id = cell_info.class_id;
    rewritten_header.first = 1'b1;
    rewritten_header.last = one_cell;
    rewritten_header.bytes = cell_info.head_bytes;
    rewritten_header.trimmed = cell_info.trimmed;
    rewritten_header.timed_out = cell_info.timed_out;
    if (!cell_info.trimmed && !cell_info.timed_out) begin
      rewritten_header.length = cell_info.length;
    end
  end

  // Trimmed and timed-out packets end on their full head cell
  always_comb begin
    if (cell_info.single) begin
      last_bytes = cell_info.head_bytes;
    end else if (cell_info.trimmed || cell_info.timed_out) begin
      last_bytes = 6'd0;
    end else begin
      last_bytes = cell_info.length[5:0];
    end
  end

  // Configuration cells go to the decoder and never into the FIFO
  assign command_valid = cell_first && cell_config;
  assign command = cell_data[127:64];
  assign command_class = cell_info.class_id;

  // Build the FIFO entry {bytes, last, first, data}
  assign fifo_write = response_write || (cell_valid && !cell_config);

  always_comb begin
    if (response_write) begin
      write_entry = {RESPONSE_BYTES, 1'b1, 1'b1, {(CELL_BITS - 128){1'b0}}, response_word};
    end else if (cell_first) begin
      write_entry = {cell_last ? last_bytes : 6'd0, cell_last, 1'b1, cell_data[CELL_BITS-1:64], rewritten_header};
    end else begin
      write_entry = {cell_last ? last_bytes : 6'd0, cell_last, 1'b0, cell_data};
    end
  end

  // The buffer's entries are shared by two queues of entry numbers. The
  // active packet's cells go into one queue and the cells fetched ahead into
  // the other, and the output takes one queue until an entry marked to
  // switch leaves, then the other. A configuration response goes into the
  // queue of its packet. Each cell and response holds an egress credit, so
  // a free entry is always ready for it, and the lowest free entry is chosen
  // a cycle ahead.
  assign write_queue = response_write ? response_queue : cell_queue;
  assign write_switch = !response_write && cell_switch;

  always_comb begin
    write_index = 3'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (allocate[i]) begin
        write_index = 3'(i);
      end
    end
  end

  assign head_switch = queue_slot[output_queue][0][3];
  assign head_index = queue_slot[output_queue][0][2:0];
  assign fifo_empty = queue_count[output_queue] == 4'd0;

  // Write the entries through their clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign entry_write[i] = fifo_write && allocate[i];

    era_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_entry;
    end

    assign entry[i] = stored;
  end

  assign head_entry = entry[head_index];

  // The FIFO feeds the output stage whenever the skid register is free,
  // so egress_ready only reaches the two gate enables and two valid flops.
  assign take_head = !fifo_empty && !skid_valid;
  assign output_load = (skid_valid || !fifo_empty) && (!output_valid || egress_ready);
  assign skid_load = take_head && output_valid && !egress_ready;
  assign credit_return = take_head;

  // Open the output gate in reset too, so that egress_first, egress_last
  // and egress_bytes are known from reset on
  era_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  era_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_entry[ENTRY_BITS-1:CELL_BITS] <= '0;
    end else if (skid_valid) begin
      output_entry[ENTRY_BITS-1:CELL_BITS] <= skid_entry[ENTRY_BITS-1:CELL_BITS];
    end else begin
      output_entry[ENTRY_BITS-1:CELL_BITS] <= head_entry[ENTRY_BITS-1:CELL_BITS];
    end
  end

  always_ff @(posedge output_clk) begin
    output_entry[CELL_BITS-1:0] <= skid_valid ? skid_entry[CELL_BITS-1:0] : head_entry[CELL_BITS-1:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= head_entry;
  end

  // Free and allocate entries
  always_comb begin
    free_next = free;
    if (fifo_write) begin
      free_next = free_next & ~allocate;
    end
    if (take_head) begin
      free_next[head_index] = 1'b1;
    end
    allocate_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_next[i]) begin
        allocate_next = '0;
        allocate_next[i] = 1'b1;
      end
    end
  end

  // Push and pop the queues of entry numbers
  for (genvar q = 0; q < 2; q++) begin : g_queue
    assign queue_push[q] = fifo_write && (write_queue == 1'(q));
    assign queue_pop[q] = take_head && (output_queue == 1'(q));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[q] <= 4'd0;
      end else begin
        queue_count[q] <= queue_count[q] + {3'd0, queue_push[q]} - {3'd0, queue_pop[q]};
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (queue_push[q] && (4'(k) == queue_count[q] - {3'd0, queue_pop[q]})) begin
          queue_slot[q][k] <= {write_switch, write_index};
        end else if (queue_pop[q]) begin
          queue_slot[q][k] <= (k == ENTRIES - 1) ? 4'd0 : queue_slot[q][k + 1];
        end
      end
    end
  end

  // Update entries, queues and valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
      allocate <= ENTRIES'(1);
      output_queue <= 1'b0;
      response_queue <= 1'b0;
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      free <= free_next;
      allocate <= allocate_next;
      if (take_head && head_switch) begin
        output_queue <= !output_queue;
      end
      if (command_valid) begin
        response_queue <= cell_queue;
      end
      if (output_load) begin
        output_valid <= 1'b1;
      end else if (egress_ready) begin
        output_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (!output_valid || egress_ready) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // Check the shared entries once a reset has acted, as in the slices: a
  // cell or response is written only into a free entry, an entry leaves
  // only while taken, and the two queues never hold more than the entries.
  logic       checking = 1'b0;
  logic [2:0] reset_history = 3'd0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !rst_n};
    if (!rst_n && &reset_history) begin
      checking <= 1'b1;
    end
    if (rst_n && checking) begin
      assert (!fifo_write || ((allocate & free) != '0));
      assert (!take_head || !free[head_index]);
      assert (5'(queue_count[0]) + 5'(queue_count[1]) + 5'($countones(free)) == 5'(ENTRIES));
    end
  end

  assign egress_valid = output_valid;
  assign egress_first = output_entry[CELL_BITS];
  assign egress_last = output_entry[CELL_BITS+1];
  assign egress_bytes = output_entry[CELL_BITS+7:CELL_BITS+2];
  assign egress_data = output_entry[CELL_BITS-1:0];

endmodule
