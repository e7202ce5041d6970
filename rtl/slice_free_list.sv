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
  logic [15:0]  cell_group_any;
  logic [63:0]  cell_group_low;
  logic [15:0]  context_group_any;
  logic [63:0]  context_group_low;
  logic [8:0]   cell_first;
  logic [8:0]   context_first;
  logic         cell_alloc_d1;
  logic         context_alloc_d1;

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

  // Lowest set bit of every group of 16, four bits per group
  function automatic logic [63:0] group_lowest(input logic [255:0] bits);
    logic [63:0] result;
    for (int g = 0; g < 16; g++) begin
      result[4 * g +: 4] = lowest_of_16(bits[16 * g +: 16])[3:0];
    end
    return result;
  endfunction

  // Groups that hold a set bit
  function automatic logic [15:0] group_any(input logic [255:0] bits);
    logic [15:0] result;
    for (int g = 0; g < 16; g++) begin
      result[g] = |bits[16 * g +: 16];
    end
    return result;
  endfunction

  // Lowest set bit of 256 from the group results, with a valid flag in bit 8
  function automatic logic [8:0] lowest_set(input logic [15:0] any, input logic [63:0] low);
    logic [4:0] group;
    group = lowest_of_16(any);
    return {group[4], group[3:0], low[4 * group[3:0] +: 4]};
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

  // Find the next free entries in two steps, groups first. The result trails
  // the bitmap by two cycles, so it is marked invalid for the two cycles after
  // an allocation. Allocations of either kind are at least four cycles apart.
  always_ff @(posedge clk) begin
    cell_group_any <= group_any(cell_free_map);
    cell_group_low <= group_lowest(cell_free_map);
    context_group_any <= group_any({1'b0, context_free_map});
    context_group_low <= group_lowest({1'b0, context_free_map});
  end

  assign cell_first = lowest_set(cell_group_any, cell_group_low);
  assign context_first = lowest_set(context_group_any, context_group_low);

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_alloc_d1 <= 1'b0;
      context_alloc_d1 <= 1'b0;
      next_cell_valid <= 1'b0;
      next_context_valid <= 1'b0;
    end else begin
      cell_alloc_d1 <= cell_alloc;
      context_alloc_d1 <= context_alloc;
      next_cell_valid <= cell_first[8] & ~cell_alloc & ~cell_alloc_d1;
      next_context_valid <= context_first[8] & ~context_alloc & ~context_alloc_d1;
    end
  end

  always_ff @(posedge clk) begin
    next_cell <= cell_first[7:0];
    next_context <= context_first[7:0];
  end

  assign context_allocated = {1'b0, ~context_free_map};

  // Check that nothing is freed twice or taken while in use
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
      assert (!cell_alloc || cell_free_map[next_cell]);
      assert (!cell_free_a || !cell_free_map[cell_free_a_addr]);
      assert (!cell_free_b || !cell_free_map[cell_free_b_addr]);
      assert (!(cell_free_a && cell_free_b && cell_free_a_addr == cell_free_b_addr));
      assert (!context_alloc || context_free_map[context_alloc_id]);
      assert (!context_free_a || !context_free_map[context_free_a_id]);
      assert (!context_free_b || !context_free_map[context_free_b_id]);
      assert (!(context_free_a && context_free_b && context_free_a_id == context_free_b_id));
    end
  end

endmodule
