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

  // Pointer width for the accepted depths of 8 to 32
  localparam int POINTER_BITS = (DEPTH > 16) ? 5 : ((DEPTH > 8) ? 4 : 3);

  descriptor_t             entries [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_ptr;
  logic [DEPTH-1:0]        read_select;
  logic [5:0]              free_next;
  logic                    filled;
  logic                    credit_in;
  logic [2:0]              credits;
  logic [2:0]              credits_next;
  logic                    credited;

  // Write each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    era_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_ptr == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    descriptor_t value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_select <= DEPTH'(1);
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == POINTER_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Select the head with a one-hot read pointer, which keeps the wide
  // multiplexer shallow
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (read_select[i] ? entries[i] : '0);
    end
  end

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

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && free == 6'd0));
      assert (!(pop && !ready));
    end
  end

endmodule
