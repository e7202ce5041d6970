// One bit of the block's identifier
//
// Synthesis takes the cell view of this module (flow/common/era_id_bit_cells.sv),
// which gives each bit a tie cell of each polarity, so that a change to the
// metal layers alone can give the bit the other value. This view is the same
// function, for simulation.

module era_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
