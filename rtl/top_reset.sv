// Block reset distribution

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       top_rst_n
);

  logic rst_n_sync;
  logic top_stage;

  era_reset_sync u_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (rst_n_sync)
  );

  // One flop per slice so that each can be placed next to its slice.
  // The top gets one stage more because every slice registers rst_n again.
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n_sync}};
    top_stage <= rst_n_sync;
    top_rst_n <= top_stage;
  end

endmodule
