// Cell view of one bit of the block's identifier, for synthesis
//
// The bit's net is driven by the tie cell that gives VALUE; the other tie
// cell stands beside it with its output open. A change to the metal layers
// alone moves the net from one to the other. Both cells, and the net, are
// kept through synthesis, and the layout keeps them by name (u_high, u_low).
// rtl/era_id_bit.sv is the same function for simulation.

module era_id_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  (* dont_touch = "true" *) logic high;
  (* dont_touch = "true" *) logic low;

  (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_low (.L(low));

  assign value = VALUE ? high : low;

endmodule
