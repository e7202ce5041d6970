// Descriptor queue of one priority, with the top's credits

module slice_desc_queue
  import era_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        push,
  input  descriptor_t push_data,
  input  logic        pop,
  output descriptor_t head_data,
  output logic        ready,
  output logic [5:0]  free,

  input  logic        credit_return
);

  descriptor_t      entries [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] last_occupied;
  logic [DEPTH-1:0] first_free;
  logic [5:0]       free_next;
  logic             filled;
  logic             credit_in;
  logic [2:0]       credits;
  logic [2:0]       credits_next;
  logic             credited;

  // Mark the last occupied entry and the first free one
  assign last_occupied = occupied & ~(occupied >> 1);
  assign first_free = ~occupied & {occupied[DEPTH-2:0], 1'b1};

  // Shift the entries toward the head on a pop, so the head is always entry
  // 0 and needs no wide multiplexer. A push writes the first free entry, or
  // the last occupied one when a pop shifts in the same cycle. Each entry is
  // written on its own gated clock.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        write_push;
    descriptor_t value;

    assign write_push = push & (pop ? last_occupied[i] : first_free[i]);

    era_clock_gate u_gate (
      .clk        (clk),
      .enable     ((pop & occupied[i]) | write_push),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    if (i == DEPTH - 1) begin : gen_tail
      always_ff @(posedge entry_clk[i]) begin
        value <= push_data;
      end
    end else begin : gen_body
      always_ff @(posedge entry_clk[i]) begin
        value <= write_push ? push_data : entries[i + 1];
      end
    end

    assign entries[i] = value;
  end

  // Track the occupied entries as a thermometer from entry 0
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
    end else if (push && !pop) begin
      occupied <= {occupied[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      occupied <= occupied >> 1;
    end
  end

  assign head_data = entries[0];

  // Count the free entries for the reservation
  assign free_next = free - 6'(push) + 6'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= 6'(DEPTH);
    end else begin
      free <= free_next;
    end
  end

  // Count the top's credits
  assign credits_next = credits + 3'(credit_in) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= 3'(DESC_CREDITS_TOP);
    end else begin
      credit_in <= credit_return;
      credits <= credits_next;
    end
  end

  // Flag a sendable head one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= 1'b0;
      credited <= 1'b0;
    end else begin
      filled <= (free_next != 6'(DEPTH));
      credited <= (credits_next != 3'd0);
    end
  end

  assign ready = filled & credited;

  // Check the queue once a reset has acted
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
      assert (!(push && free == 6'd0));
      assert (!(pop && !ready));
    end
  end

endmodule
