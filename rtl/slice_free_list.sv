// Free cell and free context lists

module slice_free_list (
  input  logic         clk,
  input  logic         reset,

  // cells
  input  logic         cell_alloc,
  input  logic         cell_free_a,
  input  logic [7:0]   cell_free_a_addr,
  input  logic         cell_free_b,
  input  logic [7:0]   cell_free_b_addr,
  output logic [7:0]   next_cell,
  output logic         next_cell_valid,
  output logic [8:0]   free_cells,

  // contexts
  input  logic         context_alloc,
  input  logic [7:0]   context_alloc_id,
  input  logic         context_free_a,
  input  logic [7:0]   context_free_a_id,
  input  logic         context_free_b,
  input  logic [7:0]   context_free_b_id,
  output logic [7:0]   next_context,
  output logic         next_context_valid,
  output logic [8:0]   free_contexts,
  output logic [255:0] context_allocated
);

  logic [255:0] cell_free_map;
  logic [255:0] cell_free_map_next;
  logic [254:0] context_free_map;
  logic [254:0] context_free_map_next;
  logic [8:0]   cell_first;
  logic [8:0]   context_first;

  // Lowest set bit of 16, with a valid flag in bit 4
  function automatic logic [4:0] lowest_of_16(input logic [15:0] bits);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        result = {1'b1, 4'(i)};
      end
    end
    return result;
  endfunction

  // Lowest set bit of 256: search every group of 16 and the groups at once
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [4:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16 * g +: 16];
      group_low[g] = lowest_of_16(bits[16 * g +: 16])[3:0];
    end
    group = lowest_of_16(group_any);
    return {group[4], group[3:0], group_low[group[3:0]]};
  endfunction

  // Update the cell bitmap
  always_comb begin
    cell_free_map_next = cell_free_map;
    if (cell_alloc) begin
      cell_free_map_next[next_cell] = 1'b0;
    end
    if (cell_free_a) begin
      cell_free_map_next[cell_free_a_addr] = 1'b1;
    end
    if (cell_free_b) begin
      cell_free_map_next[cell_free_b_addr] = 1'b1;
    end
  end

  // Update the context bitmap
  always_comb begin
    context_free_map_next = context_free_map;
    if (context_alloc) begin
      context_free_map_next[context_alloc_id] = 1'b0;
    end
    if (context_free_a) begin
      context_free_map_next[context_free_a_id] = 1'b1;
    end
    if (context_free_b) begin
      context_free_map_next[context_free_b_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_free_map <= '1;
      context_free_map <= '1;
      free_cells <= 9'd256;
      free_contexts <= 9'd255;
    end else begin
      cell_free_map <= cell_free_map_next;
      context_free_map <= context_free_map_next;
      free_cells <= free_cells + 9'(cell_free_a) + 9'(cell_free_b) - 9'(cell_alloc);
      free_contexts <= free_contexts + 9'(context_free_a) + 9'(context_free_b) - 9'(context_alloc);
    end
  end

  // Find the next free entries one cycle ahead. The result trails the bitmap
  // by a cycle, so it is marked invalid for the cycle after an allocation.
  assign cell_first = lowest_set(cell_free_map);
  assign context_first = lowest_set({1'b0, context_free_map});

  always_ff @(posedge clk) begin
    if (reset) begin
      next_cell_valid <= 1'b0;
      next_context_valid <= 1'b0;
    end else begin
      next_cell_valid <= cell_first[8] & ~cell_alloc;
      next_context_valid <= context_first[8] & ~context_alloc;
    end
  end

  always_ff @(posedge clk) begin
    next_cell <= cell_first[7:0];
    next_context <= context_first[7:0];
  end

  assign context_allocated = {1'b0, ~context_free_map};

endmodule
