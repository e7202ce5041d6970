// Per-source trim and timeout counters

module top_counters (
  input  logic        clk,
  input  logic        rst_n,

  // Events from the intake
  input  logic        event_valid,
  input  logic [7:0]  event_source,
  input  logic [2:0]  event_column,
  output logic        event_full,
  output logic [4:0]  event_level,

  // Configuration reads
  input  logic        read_start,
  input  logic [7:0]  read_row,
  input  logic [2:0]  read_column,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam int EVENTS = 16;
  localparam int COLUMNS = 8;
  localparam int SOURCES = 256;

  // Event FIFO
  logic        event_held;
  logic [10:0] held_event;
  logic [10:0] event_entry [EVENTS];
  logic [3:0]  event_write_pointer;
  logic [3:0]  event_read_pointer;
  logic [10:0] event_head;
  logic        event_pop;
  logic        event_push;

  // Pending trims, one bit per source and slice
  // The pending bits are packed, so that an RTL reader takes them as
  // registers and not as a memory with a write port for every bit.
  logic [SOURCES-1:0][3:0] pending;
  logic        held_trim;
  logic        held_pending;
  logic        park;
  logic        drain_valid;
  logic [7:0]  drain_row;
  logic [3:0]  issue_pending;

  // Pending configuration read
  logic        read_pending;
  logic [7:0]  pending_row;
  logic [2:0]  pending_column;

  // Pipeline: read in an even cycle (issue), capture the row (a), add the
  // event and the pending bits (b), write the row back (c)
  logic        phase;
  logic        issue_update;
  logic        issue_read;
  logic        issue_drain;
  logic        issue_take;
  logic [7:0]  issue_row;
  logic [2:0]  issue_column;
  logic        a_valid;
  logic        a_update;
  logic        a_event;
  logic [3:0]  a_pending;
  logic [7:0]  a_row;
  logic [2:0]  a_column;
  logic        b_update;
  logic        b_event;
  logic [3:0]  b_pending;
  logic [7:0]  b_row;
  logic [2:0]  b_column;
  logic        b_read;
  logic        c_update;
  logic [7:0]  c_row;
  logic        bypass;

  logic [255:0] row_data;
  logic [255:0] array_data;
  logic [255:0] row_valid;
  logic         array_enable;
  logic [7:0]   array_address;

  // Register each event before the FIFO to keep the intake arbiters off
  // the FIFO write. The event in this register counts against the room.
  assign event_full = (event_level == 5'(EVENTS)) || ((event_level == 5'(EVENTS - 1)) && event_held);

  // Issue a queued event, else a configuration read, else a pending row
  assign issue_update = !phase && (event_level != 5'd0);
  assign issue_read = !phase && !issue_update && read_pending;
  assign issue_drain = !phase && !issue_update && !read_pending && drain_valid;
  assign issue_take = issue_update || issue_drain;
  assign event_pop = issue_update;

  // Park a trim as a pending bit when its counter has none, else queue it.
  // A bit taken by an update issued in the same cycle still reads as set
  // here, so that event is queued and counted by a later update.
  assign held_trim = event_held && !held_event[8];
  assign held_pending = pending[held_event[7:0]][held_event[10:9]];
  assign park = held_trim && !held_pending;
  assign event_push = event_held && !park;

  // Queue the events
  always_ff @(posedge clk) begin
    held_event <= {event_column, event_source};
    if (event_push) begin
      event_entry[event_write_pointer] <= held_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_write_pointer <= 4'd0;
      event_read_pointer <= 4'd0;
      event_level <= 5'd0;
      event_held <= 1'b0;
    end else begin
      event_held <= event_valid;
      if (event_push) begin
        event_write_pointer <= event_write_pointer + 4'd1;
      end
      if (event_pop) begin
        event_read_pointer <= event_read_pointer + 4'd1;
      end
      event_level <= event_level + {4'd0, event_push} - {4'd0, event_pop};
    end
  end

  // Set and take the pending bits. Each bit decides from its own value,
  // which keeps the 1,024-way select off the set path: a trim that finds
  // its bit set is queued instead, and then leaves the bit as it was or
  // lets the update in the same cycle take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int row = 0; row < SOURCES; row++) begin
        pending[row] <= 4'd0;
      end
    end else begin
      for (int row = 0; row < SOURCES; row++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (issue_take && issue_row == 8'(row)) begin
            pending[row][slice] <= held_trim && held_event[7:0] == 8'(row) && held_event[10:9] == 2'(slice)
                                   && !pending[row][slice];
          end else if (held_trim && held_event[7:0] == 8'(row) && held_event[10:9] == 2'(slice)) begin
            pending[row][slice] <= 1'b1;
          end
        end
      end
    end
  end

  // Find the lowest row with a pending bit, one cycle ahead of its issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_row <= 8'd0;
    end else begin
      drain_valid <= 1'b0;
      drain_row <= 8'd0;
      for (int row = SOURCES - 1; row >= 0; row--) begin
        if (pending[row] != 4'd0) begin
          drain_valid <= 1'b1;
          drain_row <= 8'(row);
        end
      end
    end
  end

  // Hold a configuration read until a slot is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_start) begin
      read_pending <= 1'b1;
    end else if (issue_read) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      pending_row <= read_row;
      pending_column <= read_column;
    end
  end

  // Advance the pipeline
  assign event_head = event_entry[event_read_pointer];
  assign issue_row = issue_update ? event_head[7:0] : (issue_read ? pending_row : drain_row);
  assign issue_column = issue_update ? event_head[10:8] : pending_column;
  assign issue_pending = pending[issue_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      a_valid <= 1'b0;
      b_update <= 1'b0;
      b_read <= 1'b0;
      c_update <= 1'b0;
      bypass <= 1'b0;
    end else begin
      phase <= !phase;
      a_valid <= issue_update || issue_read || issue_drain;
      b_update <= a_valid && a_update;
      b_read <= a_valid && !a_update;
      c_update <= b_update;
      bypass <= b_update && (issue_update || issue_read || issue_drain) && (b_row == issue_row);
    end
  end

  always_ff @(posedge clk) begin
    a_update <= issue_take;
    a_event <= issue_update;
    a_pending <= issue_pending;
    a_row <= issue_row;
    a_column <= issue_column;
    b_event <= a_event;
    b_pending <= a_pending;
    b_row <= a_row;
    b_column <= a_column;
    c_row <= b_row;
  end

  // Share the array port between reads and write-backs
  assign array_enable = issue_update || issue_read || issue_drain || c_update;
  assign array_address = c_update ? c_row : issue_row;

  era_sram_256x256 u_array (
    .clk       (clk),
    .enable    (array_enable),
    .write     (c_update),
    .address   (array_address),
    .write_data(row_data),
    .read_data (array_data)
  );

  // Capture the row, add the event and the row's pending trims (column
  // {slice, 0}), and hold the sum for the write-back. An operation that meets the update just ahead on the
  // same row keeps that update's sum, because the array still holds the
  // old row. The match is found at issue, so the capture enable comes from
  // a flop.
  always_ff @(posedge clk) begin
    if (a_valid && !bypass) begin
      if (row_valid[a_row]) begin
        row_data <= array_data;
      end else begin
        row_data <= '0;
      end
    end else if (b_update) begin
      for (int k = 0; k < COLUMNS; k++) begin
        row_data[32*k +: 32] <= row_data[32*k +: 32] + {31'd0, b_event && b_column == 3'(k)}
                                + {31'd0, k % 2 == 0 && b_pending[k / 2]};
      end
    end
  end

  // Mark rows as they are first written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (c_update) begin
      row_valid[c_row] <= 1'b1;
    end
  end

  // Return the read column with its pending trim, which the read sampled
  // at issue without taking it
  assign read_valid = b_read;
  assign read_data = row_data[32*b_column +: 32] + {31'd0, !b_column[0] && b_pending[b_column[2:1]]};

endmodule
