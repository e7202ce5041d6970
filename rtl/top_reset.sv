// Block reset distribution

module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       top_rst_n,
  output logic [3:0] lane_reset
);

  logic       rst_n_sync;
  logic       top_stage;
  logic [3:0] lane_release;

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

  // Tell each link layer of its slice's reset. The indication rises with the
  // slice's pipeline stage, in the first cycle in which the slice ignores
  // lane words, and falls two cycles after that stage releases, in the first
  // cycle in which the slice can give a credit.
  always_ff @(posedge clk) begin
    lane_release <= slice_rst_n;
    lane_reset <= ~({4{rst_n_sync}} & slice_rst_n & lane_release);
  end

endmodule
