// Context pipeline: map lookup, context update, trim and close

module slice_context
  import era_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         write_slot,
  input  logic [11:0]  now,

  // configuration and levels
  input  logic [8:0]   cell_watermark,
  input  logic [8:0]   context_watermark,
  input  logic [7:0]   class_priority,
  input  logic [8:0]   free_cells,
  input  logic [8:0]   free_contexts,
  input  logic         trim_high,
  input  logic         trim_low,
  input  logic         trim_close,

  // completed cell
  input  logic         cell_done,
  input  logic [7:0]   cell_addr,
  input  logic [7:0]   cell_source,
  input  logic [2:0]   cell_class,
  input  logic         cell_first,
  input  logic         cell_last,
  input  logic [5:0]   cell_bytes,

  // free lists
  input  logic [7:0]   next_context,
  input  logic         next_context_valid,
  input  logic [255:0] context_allocated,
  output logic         context_alloc,
  output logic [7:0]   context_alloc_id,
  output logic         context_free,
  output logic [7:0]   context_free_id,
  output logic         cell_drop,
  output logic [7:0]   cell_drop_addr,

  // commit in slot 0
  output logic         cell_commit,
  output logic         link_write,
  output logic [7:0]   link_write_addr,
  output link_entry_t  link_write_data,

  // descriptor and walk pushes, from the pipeline or the sweep
  output logic         desc_push_high,
  output logic         desc_push_low,
  output descriptor_t  desc_push_data,
  output logic         walk_push,
  output logic [15:0]  walk_entry,

  // counter events
  output logic         orphan_event,
  output logic         discard_event,

  // sweep access
  input  logic         sweep_read,
  input  logic [7:0]   sweep_context,
  output logic         table_free,
  output context_entry_t table_data,
  output logic         lock_a_valid,
  output logic [7:0]   lock_a_context,
  output logic         lock_b_valid,
  output logic [7:0]   lock_b_context,
  input  logic         sweep_check,
  input  logic         sweep_close,
  input  logic         sweep_high,
  input  descriptor_t  sweep_desc,
  input  logic         sweep_walk,
  input  logic [15:0]  sweep_walk_entry
);

  logic           below_watermark;
  logic           trimming;

  // stage 1
  logic           s1_valid;
  logic [7:0]     s1_source;
  logic [2:0]     s1_class;
  logic           s1_first;
  logic           s1_last;
  logic [5:0]     s1_bytes;
  logic [7:0]     s1_cell;

  // stage 2
  logic           s2_valid;
  logic [7:0]     s2_source;
  logic [2:0]     s2_class;
  logic           s2_first;
  logic           s2_last;
  logic [5:0]     s2_bytes;
  logic [7:0]     s2_cell;
  logic [63:0]    map_row;
  logic [7:0]     map_context;

  // stage 3
  logic           s3_valid;
  logic [7:0]     s3_source;
  logic [2:0]     s3_class;
  logic           s3_first;
  logic           s3_last;
  logic [5:0]     s3_bytes;
  logic [7:0]     s3_cell;
  logic [7:0]     s3_context;
  logic [15:0]    s3_allocated_group;
  logic           s3_allocated;
  logic           swept;
  logic [7:0]     swept_context;
  logic [63:0]    s3_map_row;
  logic [63:0]    table_read;

  // decision
  /* verilator lint_off UNUSEDSIGNAL */
  context_entry_t row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]    pair;
  logic           trusted;
  logic           single;
  logic           header_trim;
  logic           start_new;
  logic           discard;
  logic           orphan;
  logic           middle_trim;
  logic           append;
  logic           close;
  logic           payload;
  logic [6:0]     last_bytes;
  logic [63:0]    new_map_row;

  // stage 4, held until the commit
  logic           s4_valid;
  logic           s4_fresh;
  logic [7:0]     s4_context;
  logic [7:0]     s4_source;
  logic [2:0]     s4_class;
  logic [7:0]     s4_head;
  logic [7:0]     s4_second;
  logic [11:0]    s4_start;
  logic [13:0]    s4_length_base;
  logic [6:0]     s4_length_add;
  logic [13:0]    s4_length;
  logic [5:0]     s4_bytes;
  logic           s4_last;
  logic           s4_single;
  logic           s4_trimmed;
  context_entry_t s4_row;
  logic           s4_table_write;
  logic           s4_map_write;
  logic [63:0]    s4_map_row;
  logic           s4_alloc;
  logic           s4_free;
  logic           s4_drop;
  logic [7:0]     s4_cell;
  logic           s4_orphan;
  logic           s4_discard;
  logic           s4_link;
  logic [7:0]     s4_tail;
  logic           s4_desc;
  logic           s4_desc_high;
  descriptor_t    s4_desc_entry;
  logic           s4_walk;
  logic [7:0]     s4_walk_start;
  logic           commit;
  logic           map_write_now;
  logic           table_write_now;

  // Compare the levels with the watermarks
  always_ff @(posedge clk) begin
    if (reset) begin
      below_watermark <= 1'b0;
    end else begin
      below_watermark <= (free_cells < cell_watermark) | (free_contexts < context_watermark);
    end
  end

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= cell_done;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Carry the cell through stages 1 to 3
  always_ff @(posedge clk) begin
    s1_source <= cell_source;
    s1_class <= cell_class;
    s1_first <= cell_first;
    s1_last <= cell_last;
    s1_bytes <= cell_bytes;
    s1_cell <= cell_addr;
    s2_source <= s1_source;
    s2_class <= s1_class;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_bytes <= s1_bytes;
    s2_cell <= s1_cell;
    s3_source <= s2_source;
    s3_class <= s2_class;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_bytes <= s2_bytes;
    s3_cell <= s2_cell;
    s3_context <= map_context;
    s3_allocated_group <= context_allocated[16 * map_context[7:4] +: 16];
    s3_map_row <= map_row;
  end

  // Sample the allocation of the mapped context in stage 2, as the group of 16
  // that holds it, and pick the bit in stage 3
  assign s3_allocated = s3_allocated_group[s3_context[3:0]];

  // Remember the sweep's last close, which the sample cannot show yet
  always_ff @(posedge clk) begin
    if (reset) begin
      swept <= 1'b0;
    end else begin
      swept <= sweep_close;
    end
  end

  always_ff @(posedge clk) begin
    swept_context <= sweep_context;
  end

  // Read the map row of the source in stage 1, write it back in stage 4
  assign map_write_now = s4_fresh & s4_map_write;

  era_sram_256x64 u_map (
    .clk       (clk),
    .enable    (s1_valid | map_write_now),
    .write     (map_write_now),
    .address   (s1_valid ? s1_source : s4_source),
    .write_data(s4_map_row),
    .read_data (map_row)
  );

  // Select the class slot and read the context in stage 2
  assign map_context = map_row[8 * s2_class +: 8];
  assign table_write_now = s4_fresh & s4_table_write;
  assign table_free = ~s2_valid & ~table_write_now;

  era_sram_256x64 u_table (
    .clk       (clk),
    .enable    (s2_valid | table_write_now | sweep_read),
    .write     (table_write_now),
    .address   (s2_valid ? map_context : (table_write_now ? s4_context : sweep_context)),
    .write_data(s4_row),
    .read_data (table_read)
  );

  assign table_data = context_entry_t'(table_read);

  // Decide in stage 3. A map entry is trusted only while its context is
  // allocated and the context's own pair matches.
  always_comb begin
    row = context_entry_t'(table_read);
    pair = {s3_source, s3_class};
    trusted = (s3_context != NO_CONTEXT) & s3_allocated & ~(swept & (swept_context == s3_context)) & (row.pair == pair);
    trimming = below_watermark | (class_priority[s3_class] ? trim_high : trim_low);
    single = s3_first & s3_last;
    header_trim = s3_first & ~s3_last & (trimming | (~trusted & ~next_context_valid));
    start_new = s3_first & ~s3_last & ~header_trim;
    discard = s3_first & trusted;
    orphan = ~s3_first & ~trusted;
    middle_trim = ~s3_first & trusted & (trimming | (s3_last & trim_close));
    append = ~s3_first & trusted & ~middle_trim;
    close = append & s3_last;
    payload = (row.tail != row.head);
    last_bytes = (s3_bytes == 6'd0) ? 7'd64 : 7'(s3_bytes);
  end

  // Build the map row to write back
  always_comb begin
    new_map_row = s3_map_row;

    // Replace the class slot through constant selects. Synthesis reads a
    // variable part-select here as a select that starts below bit 0, which the
    // simulator returns unshifted, so the netlist kept only slot 0.
    for (int slot = 0; slot < 8; slot++) begin
      if (s3_class == 3'(slot)) begin
        new_map_row[8 * slot +: 8] = header_trim ? NO_CONTEXT : next_context;
      end
    end
  end

  // Register the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_fresh <= 1'b0;
    end else begin
      s4_fresh <= s3_valid;
      if (s3_valid) begin
        s4_valid <= 1'b1;
      end else if (commit) begin
        s4_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_context <= (start_new & ~trusted) ? next_context : s3_context;
      s4_source <= s3_source;
      s4_class <= s3_class;
      s4_head <= s3_first ? s3_cell : row.head;
      s4_second <= (s3_first | ~payload) ? s3_cell : row.second;
      s4_start <= s3_first ? now : row.start;
      s4_length_base <= s3_first ? 14'd0 : row.length;
      s4_length_add <= middle_trim ? 7'd0 : (s3_last ? last_bytes : 7'd64);
      s4_bytes <= s3_last ? s3_bytes : 6'd0;
      s4_last <= s3_last;
      s4_single <= single;
      s4_trimmed <= header_trim | middle_trim;
      s4_table_write <= start_new | (append & ~s3_last);
      s4_map_write <= (start_new & ~trusted) | header_trim;
      s4_map_row <= new_map_row;
      s4_alloc <= start_new & ~trusted;
      s4_free <= (discard & ~start_new) | middle_trim | close;
      s4_drop <= orphan | middle_trim;
      s4_cell <= s3_cell;
      s4_orphan <= orphan;
      s4_discard <= discard;
      s4_link <= append;
      s4_tail <= row.tail;
      s4_desc <= single | header_trim | middle_trim | close;
      s4_desc_high <= class_priority[s3_class];
      s4_walk <= discard | (middle_trim & payload);
      s4_walk_start <= discard ? row.head : row.second;
    end
  end

  // Add the length in stage 4, off the table's read path. The sum is the
  // row's running length or the descriptor's, never both.
  assign s4_length = s4_length_base + 14'(s4_length_add);

  // Build the context row. The row keeps the head's successor, so that a trim
  // or time-out walks from it and never reads the head's link entry, which
  // the top may read, free and reuse first.
  always_comb begin
    s4_row = '0;
    s4_row.head = s4_head;
    s4_row.tail = s4_cell;
    s4_row.second = s4_second;
    s4_row.length = s4_length;
    s4_row.start = s4_start;
    s4_row.pair = {s4_source, s4_class};
  end

  // Build the descriptor
  always_comb begin
    s4_desc_entry = '0;
    s4_desc_entry.head = s4_head;
    s4_desc_entry.length = s4_length;
    s4_desc_entry.class_id = s4_class;
    s4_desc_entry.source = s4_source;
    s4_desc_entry.head_bytes = s4_single ? s4_bytes : 6'd0;
    s4_desc_entry.single = s4_single;
    s4_desc_entry.trimmed = s4_trimmed;
  end

  // Apply list updates and count events in the first cycle of stage 4
  assign context_alloc = s4_fresh & s4_alloc;
  assign context_alloc_id = s4_context;
  assign context_free = s4_fresh & s4_free;
  assign context_free_id = s4_context;
  assign cell_drop = s4_fresh & s4_drop;
  assign cell_drop_addr = s4_cell;
  assign orphan_event = s4_fresh & s4_orphan;
  assign discard_event = s4_fresh & s4_discard;

  // Commit in the first slot 0 of stage 4, after the cell itself is stored
  assign commit = s4_valid & write_slot;
  assign cell_commit = commit;
  assign link_write = commit & s4_link;
  assign link_write_addr = s4_tail;
  assign link_write_data = '{unused: '0, next_last: s4_last, next_bytes: s4_bytes, next: s4_cell};

  // Merge the sweep's closes, which never fall in slot 0. The data follow the
  // sweep's check stage rather than the close, to keep the close off the
  // select.
  assign desc_push_high = (commit & s4_desc & s4_desc_high) | (sweep_close & sweep_high);
  assign desc_push_low = (commit & s4_desc & ~s4_desc_high) | (sweep_close & ~sweep_high);
  assign desc_push_data = sweep_check ? sweep_desc : s4_desc_entry;
  assign walk_push = (commit & s4_walk) | sweep_walk;
  assign walk_entry = sweep_check ? sweep_walk_entry : {s4_tail, s4_walk_start};

  // Lock the contexts that the pipeline is about to change
  assign lock_a_valid = s3_valid;
  assign lock_a_context = s3_context;
  assign lock_b_valid = s4_valid;
  assign lock_b_context = s4_context;

  // Check the pipeline once a reset has acted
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
      assert (!(sweep_check && commit));
      assert (!(sweep_read && !table_free));
    end
  end

endmodule
