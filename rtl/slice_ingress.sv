// Lane input, cell assembly and credit return

module slice_ingress
  import era_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int DESC_DEPTH = 32
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_slot,

  // lane
  input  logic         lane_valid,
  input  logic         lane_first,
  input  logic [127:0] lane_data,
  output logic         lane_credit,

  // cell allocation
  input  logic [7:0]   next_cell,
  input  logic         next_cell_valid,

  // write buffer
  output logic         cell_write,
  output logic [7:0]   cell_write_addr,
  output logic [511:0] cell_write_data,

  // completed cell to the context pipeline
  output logic         cell_done,
  output logic [7:0]   cell_addr,
  output logic [7:0]   cell_source,
  output logic [2:0]   cell_class,
  output logic         cell_first,
  output logic         cell_last,
  output logic [5:0]   cell_bytes,

  // reservations
  input  logic [8:0]   free_cells,
  input  logic [5:0]   desc_free_high,
  input  logic [5:0]   desc_free_low,
  input  logic [3:0]   walk_free,
  input  logic         cell_commit,
  input  logic [5:0]   descriptor_watermark,
  input  logic         top_trim,
  output logic         sweep_permit,
  output logic         trim_high,
  output logic         trim_low,
  output logic         trim_close,

  // malformed cells, 0 to 2 per cycle
  output logic [1:0]   malformed
);

  typedef enum logic [1:0] {
    IDLE,
    GOOD,
    DROP,
    NO_CREDIT
  } state_t;

  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;
  state_t       state;
  logic [1:0]   word_index;
  logic [383:0] assembly;
  /* verilator lint_off UNUSEDSIGNAL */
  cell_header_t header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         credit_seen;
  logic [3:0]   credits;
  logic [4:0]   reserved;
  logic         have_credit;
  logic         cell_start;
  logic         consume;
  logic         advance;
  logic [1:0]   release_count;
  logic         credit_grant;
  logic         store_word;
  logic         buffer_clk;
  logic [6:0]   trim_bound;
  logic         trim_enabled;
  logic         backlog;

  // Register the lane
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_first <= lane_first;
    word_data <= lane_data;
  end

  // Classify the word
  assign have_credit = (credits != 4'd0);
  assign cell_start = word_valid & word_first;
  assign consume = cell_start & have_credit;
  assign store_word = word_valid & ~word_first & (state == GOOD);
  assign advance = word_valid & ~word_first & state[0];
  assign cell_done = store_word & (word_index == 2'd3);

  always_comb begin
    malformed = 2'd0;
    release_count = 2'd0;
    if (cell_start) begin
      if (state == GOOD) begin
        malformed = 2'd2;
        release_count = 2'(consume) + 2'd1;
      end else if (!have_credit) begin
        malformed = 2'd1;
      end
    end else if (word_valid && state == IDLE) begin
      malformed = 2'd1;
    end
  end

  // Track the cell in progress. A header before the current cell is complete
  // drops both cells, and the new cell's words are swallowed up to the next
  // header. A cell without credit is dropped on its own, and its words 1 to 3
  // pass uncounted. GOOD and NO_CREDIT share state bit 0, which advances the
  // word index.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      word_index <= 2'd0;
    end else if (cell_start) begin
      word_index <= 2'd1;
      if (state == GOOD) begin
        state <= DROP;
      end else if (have_credit) begin
        state <= GOOD;
      end else begin
        state <= NO_CREDIT;
      end
    end else if (advance) begin
      word_index <= word_index + 2'd1;
      if (word_index == 2'd3) begin
        state <= IDLE;
      end
    end
  end

  // Assemble words 0 to 2
  always_ff @(posedge clk) begin
    if (cell_start) begin
      assembly[127:0] <= word_data;
    end
    if (store_word && word_index == 2'd1) begin
      assembly[255:128] <= word_data;
    end
    if (store_word && word_index == 2'd2) begin
      assembly[383:256] <= word_data;
    end
  end

  assign header = cell_header_t'(assembly[63:0]);
  assign cell_source = header.source;
  assign cell_class = header.class_id;
  assign cell_first = header.first;
  assign cell_last = header.last;
  assign cell_bytes = header.bytes;
  assign cell_addr = next_cell;

  // Hold the whole cell until the next slot 0
  era_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (cell_done),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    cell_write_data <= {word_data, assembly};
    cell_write_addr <= next_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_write <= 1'b0;
    end else if (cell_done) begin
      cell_write <= 1'b1;
    end else if (write_slot) begin
      cell_write <= 1'b0;
    end
  end

  // Return a credit only while every outstanding credit and every cell in
  // flight has a free cell, a slot in each descriptor queue and a walk entry
  // of its own, with one slot of each queue to spare. The spare slot belongs
  // to the sweep, which runs one check at a time and starts one only while
  // the slot is free, so a lane that holds all its credits idle cannot starve
  // it and the sweep needs no count of its own.
  assign credit_grant = (9'(reserved) < free_cells)
                      & (6'(reserved) + 6'd1 < desc_free_high)
                      & (6'(reserved) + 6'd1 < desc_free_low)
                      & (reserved + 5'd1 < 5'(walk_free))
                      & (reserved < 5'(CREDIT_MAX));
  assign sweep_permit = (6'(reserved) < desc_free_high)
                      & (6'(reserved) < desc_free_low)
                      & (reserved < 5'(walk_free));

  // Register the top's backlog flag
  always_ff @(posedge clk) begin
    if (reset) begin
      backlog <= 1'b0;
    end else begin
      backlog <= top_trim;
    end
  end

  // Compare each queue's free entries beyond the reservation with the trim
  // level. The sum takes seven bits, so that a level of up to 63 on top of a
  // full reservation does not wrap. The top's backlog flag trims a packet at
  // its last cell alone. A level of 0 turns all three terms off.
  assign trim_bound = 7'(reserved) + 7'(descriptor_watermark);
  assign trim_enabled = (descriptor_watermark != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      trim_high <= 1'b0;
      trim_low <= 1'b0;
      trim_close <= 1'b0;
    end else begin
      trim_high <= trim_enabled & (trim_bound > 7'(desc_free_high));
      trim_low <= trim_enabled & (trim_bound > 7'(desc_free_low));
      trim_close <= trim_enabled & backlog;
    end
  end

  // Count a credit as usable one cycle after the link layer has seen it, so
  // that a header can take only a credit that it was sent on. The reservation
  // counts from the grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit <= 1'b0;
      credit_seen <= 1'b0;
      credits <= 4'd0;
      reserved <= 5'd0;
    end else begin
      lane_credit <= credit_grant;
      credit_seen <= lane_credit;
      credits <= credits + 4'(credit_seen) - 4'(consume);
      reserved <= reserved + 5'(credit_grant) - 5'(cell_commit) - 5'(release_count);
    end
  end

  // Check the reservations once a reset has acted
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
      assert (!cell_done || next_cell_valid);
      assert (credits <= 4'(CREDIT_MAX));
    end
  end

endmodule
