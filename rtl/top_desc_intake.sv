// Descriptor intake from the slices

module top_desc_intake
  import era_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Slice descriptor ports
  input  logic [3:0]           desc_valid,
  input  logic [3:0]           desc_high,
  input  logic [DESC_BITS-1:0] desc_data [4],
  output logic [3:0]           desc_credit_high,
  output logic [3:0]           desc_credit_low,

  // Queues, entry = {slice, descriptor}
  output logic                 push_high,
  output logic [DESC_BITS+1:0] push_data_high,
  input  logic                 full_high,
  output logic                 push_low,
  output logic [DESC_BITS+1:0] push_data_low,
  input  logic                 full_low,

  // Counter events
  output logic                 event_valid,
  output logic [7:0]           event_source,
  output logic [2:0]           event_column,
  input  logic                 event_full
);

  // Staging, index [slice][priority][entry], priority 1 = high
  logic [DESC_BITS-1:0] staged [4][2][2];
  logic [1:0]           staged_valid [4][2];
  logic                 write_entry [4][2];
  logic                 read_entry [4][2];
  logic                 arrive [4][2];
  logic                 leave [4][2];

  descriptor_t head_high [4];
  descriptor_t head_low [4];
  logic [3:0]  ready_high;
  logic [3:0]  ready_low;
  logic [3:0]  event_high;
  logic [3:0]  event_low;
  logic [3:0]  request_high;
  logic [3:0]  request_low;
  logic [1:0]  last_high;
  logic [1:0]  last_low;
  logic        again_high;
  logic        again_low;
  logic [1:0]  first_high;
  logic [1:0]  first_low;
  logic [1:0]  winner_high;
  logic [1:0]  winner_low;
  logic        take_high;
  logic        take_low;
  logic        winner_high_event;
  logic        high_event_ready;
  descriptor_t taken_high;
  descriptor_t taken_low;

  // Find the descriptors that take half a turn
  function automatic logic one_cell(descriptor_t descriptor);
    return descriptor.single || descriptor.trimmed || descriptor.timed_out;
  endfunction

  // Find the staging heads and their counter events
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_high[s] = staged[s][1][read_entry[s][1]];
      head_low[s] = staged[s][0][read_entry[s][0]];
      ready_high[s] = staged_valid[s][1][read_entry[s][1]];
      ready_low[s] = staged_valid[s][0][read_entry[s][0]];
      event_high[s] = head_high[s].trimmed || head_high[s].timed_out;
      event_low[s] = head_low[s].trimmed || head_low[s].timed_out;
    end
  end

  // Arbitrate the high queue. A turn is worth two cells, so a slice whose
  // descriptor of one cell was taken keeps the turn for one more take. The
  // search then starts at that slice, and passes on if it does not request.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_high[s] = ready_high[s] && !full_high && !(event_high[s] && event_full);
    end
    first_high = again_high ? last_high : 2'(last_high + 2'd1);
    take_high = 1'b0;
    winner_high = first_high;
    for (int step = 0; step < 4; step++) begin
      if (!take_high && request_high[2'(first_high + 2'(step))]) begin
        take_high = 1'b1;
        winner_high = 2'(first_high + 2'(step));
      end
    end
    winner_high_event = take_high && event_high[winner_high];
    high_event_ready = |(request_high & event_high);
  end

  // Arbitrate the low queue. Only one counter event enters the FIFO per
  // cycle, so a low descriptor with an event waits while any high one with
  // an event is ready, which keeps this arbiter apart from the high one.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request_low[s] = ready_low[s] && !full_low && !(event_low[s] && (event_full || high_event_ready));
    end
    first_low = again_low ? last_low : 2'(last_low + 2'd1);
    take_low = 1'b0;
    winner_low = first_low;
    for (int step = 0; step < 4; step++) begin
      if (!take_low && request_low[2'(first_low + 2'(step))]) begin
        take_low = 1'b1;
        winner_low = 2'(first_low + 2'(step));
      end
    end
  end

  // Write the winners to the queues
  assign taken_high = head_high[winner_high];
  assign taken_low = head_low[winner_low];
  assign push_high = take_high;
  assign push_data_high = {winner_high, taken_high};
  assign push_low = take_low;
  assign push_data_low = {winner_low, taken_low};

  // Pass on the counter event of a taken descriptor
  always_comb begin
    if (winner_high_event) begin
      event_valid = 1'b1;
      event_source = taken_high.source;
      event_column = {winner_high, taken_high.timed_out};
    end else begin
      event_valid = take_low && event_low[winner_low];
      event_source = taken_low.source;
      event_column = {winner_low, taken_low.timed_out};
    end
  end

  // Track arrivals and departures
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      arrive[s][1] = desc_valid[s] && desc_high[s];
      arrive[s][0] = desc_valid[s] && !desc_high[s];
      leave[s][1] = take_high && winner_high == 2'(s);
      leave[s][0] = take_low && winner_low == 2'(s);
    end
  end

  // Stage descriptors straight from the slice ports. Each entry has its own
  // clock gate, so that desc_valid, which arrives late from the far slices,
  // drives 16 gate enables instead of 672 data selects.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar p = 0; p < 2; p++) begin : g_priority
      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic                 entry_clk;
        logic [DESC_BITS-1:0] entry;

        era_clock_gate u_gate (
          .clk        (clk),
          .enable     (arrive[s][p] && (write_entry[s][p] == e[0])),
          .test_enable(scan_en),
          .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= desc_data[s];
        end

        assign staged[s][p][e] = entry;
      end
    end
  end

  // Update staging, pointers and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          staged_valid[s][p] <= 2'b00;
          write_entry[s][p] <= 1'b0;
          read_entry[s][p] <= 1'b0;
        end
      end
      last_high <= 2'd3;
      last_low <= 2'd3;
      again_high <= 1'b0;
      again_low <= 1'b0;
      desc_credit_high <= 4'd0;
      desc_credit_low <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          if (arrive[s][p]) begin
            staged_valid[s][p][write_entry[s][p]] <= 1'b1;
            write_entry[s][p] <= !write_entry[s][p];
          end
          if (leave[s][p]) begin
            staged_valid[s][p][read_entry[s][p]] <= 1'b0;
            read_entry[s][p] <= !read_entry[s][p];
          end
        end
        desc_credit_high[s] <= leave[s][1];
        desc_credit_low[s] <= leave[s][0];
      end
      if (take_high) begin
        last_high <= winner_high;
        again_high <= one_cell(taken_high) && !(again_high && winner_high == last_high);
      end
      if (take_low) begin
        last_low <= winner_low;
        again_low <= one_cell(taken_low) && !(again_low && winner_low == last_low);
      end
    end
  end

endmodule
