// Descriptor queue

module top_desc_queue #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [6:0]       level
);

  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [6:0]  stored;
  logic        read_enable;
  logic [63:0] array_data;

  assign full = stored[6];
  assign level = stored + {6'd0, head_valid};

  // Refill the head register as it empties
  assign read_enable = (stored != 7'd0) && (!head_valid || pop);

  era_regfile_64x64 u_array (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_pointer),
    .read_data    (array_data),
    .write_enable (push),
    .write_address(write_pointer),
    .write_data   ({{(64 - WIDTH){1'b0}}, push_data})
  );

  assign head_data = array_data[WIDTH-1:0];

  // Update pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 6'd1;
      end
      stored <= stored + {6'd0, push} - {6'd0, read_enable};
      if (read_enable) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

endmodule
