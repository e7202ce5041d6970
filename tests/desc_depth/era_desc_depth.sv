// Descriptor queue depth of the bench's slices

module era_desc_depth;

  // Set the depth of every slice of the block under test
  defparam era_tb.dut.u_slice0.DESC_DEPTH = `ERA_DESC_DEPTH;
  defparam era_tb.dut.u_slice1.DESC_DEPTH = `ERA_DESC_DEPTH;
  defparam era_tb.dut.u_slice2.DESC_DEPTH = `ERA_DESC_DEPTH;
  defparam era_tb.dut.u_slice3.DESC_DEPTH = `ERA_DESC_DEPTH;

endmodule
