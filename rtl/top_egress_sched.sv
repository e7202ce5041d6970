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
  output descriptor_t          egress_info
);

  localparam int EGRESS_CREDITS = 8;
  localparam int LINE_STAGES = 5;

  logic [1:0]           frame;
  logic [3:0]           credits;
  logic                 config_wait;

  logic                 current_valid;
  logic [1:0]           current_slice;
  descriptor_t          current_desc;
  logic                 current_first;
  logic                 current_config;
  logic [7:0]           current_remaining;

  logic [DESC_BITS+1:0] next_entry;
  descriptor_t          next_desc;
  logic                 next_one_cell;
  logic [13:0]          next_length_less_one;

  logic                 slot_open;
  logic                 credit_open;
  logic                 hold;
  logic                 grant;
  logic                 grant_last;
  logic                 take_credit;
  logic                 load;

  logic [LINE_STAGES-1:0] line_first;
  logic [LINE_STAGES-1:0] line_config;
  logic [DESC_BITS-9:0]   line_info [LINE_STAGES];

  // Pick the next packet, high queue first
  assign next_entry = head_valid_high ? head_data_high : head_data_low;
  assign next_desc = next_entry[DESC_BITS-1:0];
  assign next_one_cell = next_desc.single || next_desc.trimmed || next_desc.timed_out;
  assign next_length_less_one = next_desc.length - 14'd1;

  // Slice N reads in slot frame - N, and slot 0 is its write slot.
  // A grant in cycle g reaches the slice SRAM in g + 2.
  assign slot_open = frame != (current_slice + 2'd2);

  // A configuration packet takes one credit, for its response
  assign credit_open = (credits != 4'd0) || (current_config && !current_first);

  // Start no packet while a configuration response is pending
  assign hold = config_wait && !config_done;

  // Grant one cell of the current packet
  assign grant = current_valid && slot_open && credit_open && !(hold && current_first);
  assign grant_last = grant && (current_remaining == 8'd0);
  assign take_credit = grant && (current_first || !current_config);

  // Load the next packet as the last cell is granted
  assign load = (!current_valid || grant_last) && (head_valid_high || head_valid_low);
  assign pop_high = load && head_valid_high;
  assign pop_low = load && !head_valid_high;

  // Count frame, credits and configuration hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= 2'd0;
      credits <= 4'(EGRESS_CREDITS);
      config_wait <= 1'b0;
    end else begin
      frame <= frame + 2'd1;
      credits <= credits + {3'd0, credit_return} - {3'd0, take_credit};
      if (grant && current_config && current_first) begin
        config_wait <= 1'b1;
      end else if (config_done) begin
        config_wait <= 1'b0;
      end
    end
  end

  // Track the current packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= 1'b1;
    end else if (grant_last) begin
      current_valid <= 1'b0;
    end
  end

  // Load or advance the current packet
  always_ff @(posedge clk) begin
    if (load) begin
      current_slice <= next_entry[DESC_BITS+1:DESC_BITS];
      current_desc <= next_desc;
      current_first <= 1'b1;
      current_config <= next_desc.source == CONFIG_SOURCE;
      current_remaining <= next_one_cell ? 8'd0 : next_length_less_one[13:6];
    end else if (grant) begin
      current_first <= 1'b0;
      current_remaining <= current_remaining - 8'd1;
    end
  end

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rd_valid[s] <= grant && (current_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_start <= current_first;
    rd_last <= current_remaining == 8'd0;
    rd_head <= current_desc.head;
  end

  // Carry cell attributes, all but the head, to the egress stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_first <= '0;
      line_config <= '0;
    end else begin
      line_first <= {line_first[LINE_STAGES-2:0], grant && current_first};
      line_config <= {line_config[LINE_STAGES-2:0], grant && current_config};
    end
  end

  always_ff @(posedge clk) begin
    line_info[0] <= current_desc[DESC_BITS-1:8];
    for (int k = 1; k < LINE_STAGES; k++) begin
      line_info[k] <= line_info[k-1];
    end
  end

  assign egress_first = line_first[LINE_STAGES-1];
  assign egress_config = line_config[LINE_STAGES-1];
  assign egress_info = {line_info[LINE_STAGES-1], 8'd0};

endmodule
