// Slice ECO logic

// The inputs are the inverted outputs of registers in the routed slice, as
// their scan flops give them.
module slice_patch (
  input  logic       reset_inverted,
  input  logic       access_inverted,
  input  logic       write_inverted,
  input  logic [3:0] addr_inverted,
  input  logic [5:0] wdata_inverted,
  input  logic [4:0] reserved_inverted,
  input  logic [5:0] free_high_inverted,
  input  logic [5:0] free_low_inverted,
  input  logic [5:0] level_inverted,
  input  logic [5:0] read_data_next,
  output logic       level_enable,
  output logic [5:0] level_next,
  output logic [5:0] patched_read_data_next,
  output logic       trim_high_next,
  output logic       trim_low_next
);

  logic       reset;
  logic       select;
  logic [5:0] level;
  logic [4:0] reserved;
  logic [5:0] free_high;
  logic [5:0] free_low;
  logic [6:0] bound;
  logic       enabled;

  // Take each register's true value
  assign reset = ~reset_inverted;
  assign level = ~level_inverted;
  assign reserved = ~reserved_inverted;
  assign free_high = ~free_high_inverted;
  assign free_low = ~free_low_inverted;

  // Decode address 8
  assign select = ~access_inverted & (~addr_inverted == 4'd8);

  // Load the level on a write or its reset value in reset
  assign level_enable = reset | (select & ~write_inverted);
  assign level_next = reset ? 6'd12 : ~wdata_inverted;

  // Answer a read of address 8, which read 0 before
  assign patched_read_data_next = read_data_next | ({6{~reset & select & write_inverted}} & level);

  // Compare the free entries beyond the reservation with the level
  assign bound = 7'(reserved) + 7'(level);
  assign enabled = (level != 6'd0);
  assign trim_high_next = ~reset & enabled & (bound > 7'(free_high));
  assign trim_low_next = ~reset & enabled & (bound > 7'(free_low));

endmodule
