// Reassembly slice

module era_slice
  import era_pkg::*;
#(
  parameter int DESC_DEPTH = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // lane, south edge
  input  logic                         lane_valid,
  input  logic                         lane_first,
  input  logic [127:0]                 lane_data,
  output logic                         lane_credit,

  // descriptors
  output logic                         desc_valid,
  output logic                         desc_high,
  output logic [DESC_BITS-1:0]         desc_data,
  input  logic                         desc_credit_high,
  input  logic                         desc_credit_low,
  input  logic                         desc_trim,

  // cell reads
  input  logic                         rd_valid,
  input  logic                         rd_start,
  input  logic                         rd_last,
  input  logic [7:0]                   rd_head,
  output logic                         cell_valid,
  output logic                         cell_last,
  output logic [CELL_BITS-1:0]         cell_data,

  // configuration
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [3:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_rvalid,
  output logic [31:0]                  cfg_rdata,
  input  logic [1:0]                   cfg_slice_id,

  // sweep
  input  logic                         sweep_strobe,
  input  logic [TIME_BITS-1:0]         sweep_time,

  // scan
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic           reset;
  logic [1:0]     slice_id;
  logic [1:0]     slot;
  logic           write_slot;

  logic [7:0]     next_cell;
  logic           next_cell_valid;
  logic [8:0]     free_cells;
  logic [7:0]     next_context;
  logic           next_context_valid;
  logic [8:0]     free_contexts;
  logic [255:0]   context_allocated;

  logic           cell_write;
  logic [7:0]     cell_write_addr;
  logic [511:0]   cell_write_data;
  logic           cell_done;
  logic [7:0]     cell_addr;
  logic [7:0]     header_source;
  logic [2:0]     header_class;
  logic           header_first;
  logic           header_last;
  logic [5:0]     header_bytes;
  logic [1:0]     malformed_events;

  logic           context_alloc;
  logic [7:0]     context_alloc_id;
  logic           context_free;
  logic [7:0]     context_free_id;
  logic           cell_drop;
  logic [7:0]     cell_drop_addr;
  logic           cell_commit;
  logic           link_write;
  logic [7:0]     link_write_addr;
  link_entry_t    link_write_data;
  logic           desc_push_high;
  logic           desc_push_low;
  descriptor_t    desc_push_data;
  logic           walk_push;
  logic [15:0]    walk_entry;
  logic           orphan_event;
  logic           discard_event;

  logic           cell_read;
  logic [7:0]     cell_read_addr;
  logic           link_read;
  logic [7:0]     link_read_addr;
  logic [511:0]   cell_read_data;
  // The reader follows only the next field of a link entry
  /* verilator lint_off UNUSEDSIGNAL */
  link_entry_t    link_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           reader_free;
  logic [7:0]     reader_free_addr;
  logic [3:0]     walk_free;

  logic [11:0]    now;
  logic           table_free;
  context_entry_t table_data;
  logic           lock_a_valid;
  logic [7:0]     lock_a_context;
  logic           lock_b_valid;
  logic [7:0]     lock_b_context;
  logic           sweep_read;
  logic [7:0]     sweep_context;
  logic           sweep_permit;
  logic           trim_high;
  logic           trim_low;
  logic           trim_close;
  logic           sweep_check;
  logic           sweep_close;
  logic           sweep_high;
  descriptor_t    sweep_desc;
  logic           sweep_walk;
  logic [15:0]    sweep_walk_entry;

  logic [8:0]     cell_watermark;
  logic [8:0]     context_watermark;
  logic [11:0]    age_limit;
  logic [7:0]     class_priority;
  logic [5:0]     descriptor_watermark;

  descriptor_t    high_head;
  descriptor_t    low_head;
  logic           high_ready;
  logic           low_ready;
  logic [5:0]     desc_free_high;
  logic [5:0]     desc_free_low;
  logic           send_high;
  logic           send_low;
  logic           stage_valid;
  logic           stage_high;
  descriptor_t    stage_data;

  // Register the reset and the slice number
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    slice_id <= cfg_slice_id;
  end

  slice_ingress #(
    .DESC_DEPTH(DESC_DEPTH)
  ) u_ingress (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_slot     (write_slot),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_data      (lane_data),
    .lane_credit    (lane_credit),
    .next_cell      (next_cell),
    .next_cell_valid(next_cell_valid),
    .cell_write     (cell_write),
    .cell_write_addr(cell_write_addr),
    .cell_write_data(cell_write_data),
    .cell_done      (cell_done),
    .cell_addr      (cell_addr),
    .cell_source    (header_source),
    .cell_class     (header_class),
    .cell_first     (header_first),
    .cell_last      (header_last),
    .cell_bytes     (header_bytes),
    .free_cells     (free_cells),
    .desc_free_high (desc_free_high),
    .desc_free_low  (desc_free_low),
    .walk_free      (walk_free),
    .cell_commit    (cell_commit),
    .descriptor_watermark(descriptor_watermark),
    .top_trim       (desc_trim),
    .sweep_permit   (sweep_permit),
    .trim_high      (trim_high),
    .trim_low       (trim_low),
    .trim_close     (trim_close),
    .malformed      (malformed_events)
  );

  slice_context u_context (
    .clk               (clk),
    .reset             (reset),
    .write_slot        (write_slot),
    .now               (now),
    .cell_watermark    (cell_watermark),
    .context_watermark (context_watermark),
    .class_priority    (class_priority),
    .free_cells        (free_cells),
    .free_contexts     (free_contexts),
    .trim_high         (trim_high),
    .trim_low          (trim_low),
    .trim_close        (trim_close),
    .cell_done         (cell_done),
    .cell_addr         (cell_addr),
    .cell_source       (header_source),
    .cell_class        (header_class),
    .cell_first        (header_first),
    .cell_last         (header_last),
    .cell_bytes        (header_bytes),
    .next_context      (next_context),
    .next_context_valid(next_context_valid),
    .context_allocated (context_allocated),
    .context_alloc     (context_alloc),
    .context_alloc_id  (context_alloc_id),
    .context_free      (context_free),
    .context_free_id   (context_free_id),
    .cell_drop         (cell_drop),
    .cell_drop_addr    (cell_drop_addr),
    .cell_commit       (cell_commit),
    .link_write        (link_write),
    .link_write_addr   (link_write_addr),
    .link_write_data   (link_write_data),
    .desc_push_high    (desc_push_high),
    .desc_push_low     (desc_push_low),
    .desc_push_data    (desc_push_data),
    .walk_push         (walk_push),
    .walk_entry        (walk_entry),
    .orphan_event      (orphan_event),
    .discard_event     (discard_event),
    .sweep_read        (sweep_read),
    .sweep_context     (sweep_context),
    .table_free        (table_free),
    .table_data        (table_data),
    .lock_a_valid      (lock_a_valid),
    .lock_a_context    (lock_a_context),
    .lock_b_valid      (lock_b_valid),
    .lock_b_context    (lock_b_context),
    .sweep_check       (sweep_check),
    .sweep_close       (sweep_close),
    .sweep_high        (sweep_high),
    .sweep_desc        (sweep_desc),
    .sweep_walk        (sweep_walk),
    .sweep_walk_entry  (sweep_walk_entry)
  );

  slice_free_list u_free_list (
    .clk               (clk),
    .reset             (reset),
    .cell_alloc        (cell_done),
    .cell_free_a       (reader_free),
    .cell_free_a_addr  (reader_free_addr),
    .cell_free_b       (cell_drop),
    .cell_free_b_addr  (cell_drop_addr),
    .next_cell         (next_cell),
    .next_cell_valid   (next_cell_valid),
    .free_cells        (free_cells),
    .context_alloc     (context_alloc),
    .context_alloc_id  (context_alloc_id),
    .context_free_a    (context_free),
    .context_free_a_id (context_free_id),
    .context_free_b    (sweep_close),
    .context_free_b_id (sweep_context),
    .next_context      (next_context),
    .next_context_valid(next_context_valid),
    .free_contexts     (free_contexts),
    .context_allocated (context_allocated)
  );

  slice_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .slice_id       (slice_id),
    .slot           (slot),
    .write_slot     (write_slot),
    .cell_write     (cell_write),
    .cell_write_addr(cell_write_addr),
    .cell_write_data(cell_write_data),
    .link_write     (link_write),
    .link_write_addr(link_write_addr),
    .link_write_data(link_write_data),
    .cell_read      (cell_read),
    .cell_read_addr (cell_read_addr),
    .link_read      (link_read),
    .link_read_addr (link_read_addr),
    .cell_read_data (cell_read_data),
    .link_read_data (link_read_data)
  );

  slice_reader u_reader (
    .clk           (clk),
    .reset         (reset),
    .write_slot    (write_slot),
    .rd_valid      (rd_valid),
    .rd_start      (rd_start),
    .rd_last       (rd_last),
    .rd_head       (rd_head),
    .cell_read     (cell_read),
    .cell_read_addr(cell_read_addr),
    .link_read     (link_read),
    .link_read_addr(link_read_addr),
    .cell_read_data(cell_read_data),
    .link_next     (link_read_data.next),
    .cell_valid    (cell_valid),
    .cell_last     (cell_last),
    .cell_data     (cell_data),
    .cell_free     (reader_free),
    .cell_free_addr(reader_free_addr),
    .walk_push     (walk_push),
    .walk_entry    (walk_entry),
    .walk_free     (walk_free)
  );

  slice_sweep u_sweep (
    .clk              (clk),
    .reset            (reset),
    .slot             (slot),
    .sweep_strobe     (sweep_strobe),
    .sweep_time       (sweep_time),
    .now              (now),
    .age_limit        (age_limit),
    .class_priority   (class_priority),
    .context_allocated(context_allocated),
    .table_free       (table_free),
    .table_data       (table_data),
    .lock_a_valid     (lock_a_valid),
    .lock_a_context   (lock_a_context),
    .lock_b_valid     (lock_b_valid),
    .lock_b_context   (lock_b_context),
    .sweep_read       (sweep_read),
    .sweep_context    (sweep_context),
    .sweep_permit     (sweep_permit),
    .sweep_check      (sweep_check),
    .sweep_close      (sweep_close),
    .sweep_high       (sweep_high),
    .sweep_desc       (sweep_desc),
    .sweep_walk       (sweep_walk),
    .sweep_walk_entry (sweep_walk_entry)
  );

  slice_desc_queue #(
    .DEPTH(DESC_DEPTH)
  ) u_desc_high (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (desc_push_high),
    .push_data    (desc_push_data),
    .pop          (send_high),
    .head_data    (high_head),
    .ready        (high_ready),
    .free         (desc_free_high),
    .credit_return(desc_credit_high)
  );

  slice_desc_queue #(
    .DEPTH(DESC_DEPTH)
  ) u_desc_low (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .push         (desc_push_low),
    .push_data    (desc_push_data),
    .pop          (send_low),
    .head_data    (low_head),
    .ready        (low_ready),
    .free         (desc_free_low),
    .credit_return(desc_credit_low)
  );

  // Send one descriptor per cycle, high priority first. A staging register
  // sits between the queues and the port register, so that each can be
  // placed near its own end.
  assign send_high = high_ready;
  assign send_low = low_ready & ~high_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_high <= 1'b0;
      desc_valid <= 1'b0;
      desc_high <= 1'b0;
    end else begin
      stage_valid <= send_high | send_low;
      stage_high <= send_high;
      desc_valid <= stage_valid;
      desc_high <= stage_high;
    end
  end

  always_ff @(posedge clk) begin
    if (send_high || send_low) begin
      stage_data <= send_high ? high_head : low_head;
    end
    if (stage_valid) begin
      desc_data <= stage_data;
    end
  end

  slice_config #(
    .DESC_DEPTH(DESC_DEPTH)
  ) u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .cell_watermark   (cell_watermark),
    .context_watermark(context_watermark),
    .age_limit        (age_limit),
    .class_priority   (class_priority),
    .descriptor_watermark(descriptor_watermark),
    .orphan_event     (orphan_event),
    .malformed_events (malformed_events),
    .discard_event    (discard_event),
    .free_cells       (free_cells),
    .free_contexts    (free_contexts),
    .desc_free_high   (desc_free_high),
    .desc_free_low    (desc_free_low)
  );

  // Leave the chains to the flow, which stitches them after placement
  assign scan_out = '0;

endmodule
