// Packet read engine and payload walk

module slice_reader
  import era_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         write_slot,

  // requests from the top
  input  logic         rd_valid,
  input  logic         rd_start,
  input  logic         rd_last,
  input  logic [7:0]   rd_head,

  // buffer access
  output logic         cell_read,
  output logic [7:0]   cell_read_addr,
  output logic         link_read,
  output logic [7:0]   link_read_addr,
  input  logic [511:0] cell_read_data,
  input  logic [7:0]   link_next,

  // cells to the top
  output logic         cell_valid,
  output logic         cell_last,
  output logic [511:0] cell_data,

  // freed cells
  output logic         cell_free,
  output logic [7:0]   cell_free_addr,

  // walk entries: [7:0] first cell, [15:8] last cell
  input  logic         walk_push,
  input  logic [15:0]  walk_entry,
  output logic [3:0]   walk_free
);

  // Room for every credit and cell in flight, one close of the sweep, and
  // four chains of packets trimmed at their last cell. Those chains hold the
  // whole payload and take two cycles a cell, and the credit rule stopped a
  // lane at full rate behind one to three of them while R was near
  // CREDIT_MAX. The count and pointers stay within four bits.
  localparam int WALK_DEPTH = CREDIT_MAX + 6;

  logic        request;
  logic        request_start;
  logic        request_last;
  logic [7:0]  request_head;
  logic [7:0]  saved_next;
  logic        read_d1;
  logic        last_d1;

  logic [15:0] walk_fifo [WALK_DEPTH];
  logic [3:0]  walk_write_ptr;
  logic [3:0]  walk_read_ptr;
  logic [3:0]  walk_count;
  logic [15:0] walk_head;
  logic        walk_pop;
  logic        walk_active;
  logic        walk_waiting;
  logic [7:0]  walk_cell;
  logic [7:0]  walk_end;
  logic        walk_step;

  // Register the request
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_start <= rd_start;
    request_last <= rd_last;
    request_head <= rd_head;
  end

  // Follow the link of the previous cell. Straight from the link macro when
  // the previous request was read in the last cycle, else from its copy.
  always_ff @(posedge clk) begin
    if (read_d1) begin
      saved_next <= link_next;
    end
  end

  assign cell_read = request;
  assign cell_read_addr = request_start ? request_head : (read_d1 ? link_next : saved_next);

  // Register the cell for the top
  always_ff @(posedge clk) begin
    if (reset) begin
      read_d1 <= 1'b0;
      last_d1 <= 1'b0;
      cell_valid <= 1'b0;
      cell_last <= 1'b0;
    end else begin
      read_d1 <= request;
      last_d1 <= request & request_last;
      cell_valid <= read_d1;
      cell_last <= last_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d1) begin
      cell_data <= cell_read_data;
    end
  end

  // Walk one payload cell per free read slot: free it, then read its link
  // unless it is the last one
  assign walk_step = walk_active & ~walk_waiting & ~write_slot & ~request;
  assign link_read = request | (walk_step & (walk_cell != walk_end));
  assign link_read_addr = request ? cell_read_addr : walk_cell;
  assign walk_pop = ~walk_active & (walk_count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
      walk_waiting <= 1'b0;
    end else begin
      if (walk_pop) begin
        walk_active <= 1'b1;
      end else if (walk_step && walk_cell == walk_end) begin
        walk_active <= 1'b0;
      end
      walk_waiting <= walk_step & (walk_cell != walk_end);
    end
  end

  always_comb begin
    walk_head = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (walk_read_ptr == 4'(i)) begin
        walk_head = walk_fifo[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pop) begin
      walk_cell <= walk_head[7:0];
      walk_end <= walk_head[15:8];
    end else if (walk_waiting) begin
      walk_cell <= link_next;
    end
  end

  // Queue the walks
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_write_ptr <= 4'd0;
      walk_read_ptr <= 4'd0;
      walk_count <= 4'd0;
    end else begin
      if (walk_push) begin
        walk_write_ptr <= (walk_write_ptr == 4'(WALK_DEPTH - 1)) ? 4'd0 : walk_write_ptr + 4'd1;
      end
      if (walk_pop) begin
        walk_read_ptr <= (walk_read_ptr == 4'(WALK_DEPTH - 1)) ? 4'd0 : walk_read_ptr + 4'd1;
      end
      walk_count <= walk_count + 4'(walk_push) - 4'(walk_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALK_DEPTH; i++) begin
      if (walk_push && walk_write_ptr == 4'(i)) begin
        walk_fifo[i] <= walk_entry;
      end
    end
  end

  assign walk_free = 4'(WALK_DEPTH) - walk_count;

  // Free each cell one cycle after it is read or walked
  always_ff @(posedge clk) begin
    if (reset) begin
      cell_free <= 1'b0;
    end else begin
      cell_free <= request | walk_step;
    end
  end

  always_ff @(posedge clk) begin
    cell_free_addr <= request ? cell_read_addr : walk_cell;
  end

  // Check the reads once a reset has acted
  // The checks start once reset has been held for four cycles in a row. A
  // start from random state reaches them before the block's reset pipeline
  // does, and the four random stages of that pipeline can give up to three
  // cycles of reset before the pin's reset arrives.
  logic       checking = 1'b0;
  logic [2:0] reset_history = 3'd0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], reset};
    if (reset && &reset_history) begin
      checking <= 1'b1;
    end
    if (!reset && checking) begin
      assert (!(request && write_slot));
      assert (!(walk_push && walk_count == 4'(WALK_DEPTH)));
    end
  end

endmodule
