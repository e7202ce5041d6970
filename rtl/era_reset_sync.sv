// Reset synchronizer wrapper, two flip-flops

module era_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;

  // Sample the pin twice; scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    rst_n_sync <= first_stage;
  end

endmodule
