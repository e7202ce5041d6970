// Age sweep of the context table

module slice_sweep
  import era_pkg::*;
(
  input  logic           clk,
  input  logic           reset,
  input  logic [1:0]     slot,

  // top
  input  logic           sweep_strobe,
  input  logic [11:0]    sweep_time,
  output logic [11:0]    now,

  // configuration
  input  logic [11:0]    age_limit,
  input  logic [7:0]     class_priority,

  // context table and locks
  input  logic [255:0]   context_allocated,
  input  logic           table_free,
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_entry_t table_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           lock_a_valid,
  input  logic [7:0]     lock_a_context,
  input  logic           lock_b_valid,
  input  logic [7:0]     lock_b_context,
  output logic           sweep_read,
  output logic [7:0]     sweep_context,

  // reservation
  input  logic           sweep_permit,

  // close
  output logic           sweep_check,
  output logic           sweep_close,
  output logic           sweep_high,
  output descriptor_t    sweep_desc,
  output logic           sweep_walk,
  output logic [15:0]    sweep_walk_entry
);

  logic           strobe;
  logic           pending;
  logic           skip;
  logic           read_d1;
  logic           check_d2;
  logic           expired;
  logic           expired_d2;
  logic           locked_d1;
  logic           pointer_allocated;
  logic [11:0]    now_d1;
  logic [11:0]    now_d2;
  logic [6:0]     oldest_low;
  logic [5:0]     limit_high;
  logic [12:0]    oldest;
  logic           oldest_below_zero;
  logic           start_at_most_oldest;
  logic           locked_d2;
  logic [7:0]     entry_head;
  logic [7:0]     entry_tail;
  logic [7:0]     entry_second;
  logic [13:0]    entry_length;
  logic [10:0]    entry_pair;
  logic           close;

  // Register the top's inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      strobe <= 1'b0;
    end else begin
      strobe <= sweep_strobe;
    end
  end

  always_ff @(posedge clk) begin
    now <= sweep_time;
  end

  // Read an allocated context when the table is free, a descriptor slot is
  // spare and the close would not fall in slot 0. Skip a free context at once.
  // The allocation of the pointer's context is sampled a cycle early. A
  // context freed meanwhile is read and then not closed, and one allocated
  // meanwhile holds a new packet.
  always_ff @(posedge clk) begin
    pointer_allocated <= context_allocated[sweep_context];
  end

  assign skip = pending & ~read_d1 & ~check_d2 & ~pointer_allocated;
  assign sweep_read = pending & ~read_d1 & ~check_d2 & pointer_allocated & table_free & sweep_permit & (slot != 2'd2);

  // A strobe that arrives while a check is pending is merged into it
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      sweep_context <= 8'd0;
      read_d1 <= 1'b0;
      check_d2 <= 1'b0;
    end else begin
      read_d1 <= sweep_read;
      check_d2 <= read_d1;
      if (skip || check_d2) begin
        pending <= 1'b0;
        sweep_context <= (sweep_context == 8'd254) ? 8'd0 : sweep_context + 8'd1;
      end else if (strobe) begin
        pending <= 1'b1;
      end
    end
  end

  // Compare the age one cycle after the read. The age (now - start) mod 4096
  // exceeds the limit when start is at most oldest = now - limit - 1. If
  // start is later than now, it lies in the lap before, where every start
  // qualifies unless oldest falls below zero too. Oldest is formed as
  // now + ~limit in two registered steps of six bits, so it trails the time
  // base by two cycles, which is far below one tick.
  always_ff @(posedge clk) begin
    now_d1 <= now;
    limit_high <= ~age_limit[11:6];
    oldest_low <= {1'b0, now[5:0]} + {1'b0, ~age_limit[5:0]};
    now_d2 <= now_d1;
    oldest <= {{1'b0, now_d1[11:6]} + {1'b1, limit_high} + 7'(oldest_low[6]), oldest_low[5:0]};
  end

  assign oldest_below_zero = oldest[12];
  assign start_at_most_oldest = (table_data.start <= oldest[11:0]);

  always_comb begin
    if (table_data.start <= now_d2) begin
      expired = ~oldest_below_zero & start_at_most_oldest;
    end else begin
      expired = ~oldest_below_zero | start_at_most_oldest;
    end
  end

  always_ff @(posedge clk) begin
    expired_d2 <= expired;
    locked_d1 <= lock_b_valid & (lock_b_context == sweep_context);
    entry_head <= table_data.head;
    entry_tail <= table_data.tail;
    entry_second <= table_data.second;
    entry_length <= table_data.length;
    entry_pair <= table_data.pair;
  end

  // Close unless a cell of the same context is still in the pipeline. An
  // abandoned close is retried when the pointer comes round again. The
  // allocation is sampled a cycle early, since only a locked cell changes it.
  assign locked_d2 = (lock_a_valid & (lock_a_context == sweep_context)) | (lock_b_valid & (lock_b_context == sweep_context));
  assign close = check_d2 & expired_d2 & ~locked_d1 & ~locked_d2 & pointer_allocated;

  always_comb begin
    sweep_desc = '0;
    sweep_desc.head = entry_head;
    sweep_desc.length = entry_length;
    sweep_desc.class_id = entry_pair[2:0];
    sweep_desc.source = entry_pair[10:3];
    sweep_desc.timed_out = 1'b1;
  end

  assign sweep_check = check_d2;
  assign sweep_close = close;
  assign sweep_high = class_priority[entry_pair[2:0]];
  assign sweep_walk = close & (entry_tail != entry_head);
  assign sweep_walk_entry = {entry_tail, entry_second};

endmodule
