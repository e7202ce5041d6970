// Read bus join of two slices

module top_merge
  import era_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 outer_request,

  input  logic                 outer_cell_valid,
  input  logic                 outer_cell_last,
  input  logic [CELL_BITS-1:0] outer_cell_data,
  input  logic                 inner_cell_valid,
  input  logic                 inner_cell_last,
  input  logic [CELL_BITS-1:0] inner_cell_data,

  output logic                 merge_valid,
  output logic                 merge_last,
  output logic [CELL_BITS-1:0] merge_data
);

  // The outer slice answers a request three cycles after it leaves the
  // request register. Select from this local copy rather than from the
  // slice's cell_valid, which arrives late and would drive 512 selects.
  logic [2:0] outer_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outer_pending <= 3'd0;
      merge_valid <= 1'b0;
    end else begin
      outer_pending <= {outer_pending[1:0], outer_request};
      merge_valid <= outer_cell_valid || inner_cell_valid;
    end
  end

  // Register the selected slice
  always_ff @(posedge clk) begin
    if (outer_pending[2]) begin
      merge_last <= outer_cell_last;
      merge_data <= outer_cell_data;
    end else begin
      merge_last <= inner_cell_last;
      merge_data <= inner_cell_data;
    end
  end

endmodule
