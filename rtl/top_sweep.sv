// Sweep time base and strobes

module top_sweep (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tick_cycles,
  input  logic [15:0] sweep_interval,
  input  logic        pause,
  output logic        sweep_strobe,
  output logic [11:0] sweep_time
);

  localparam logic [15:0] TICK_CYCLES_RESET = 16'd256;
  localparam logic [15:0] MIN_INTERVAL = 16'd32;

  logic [15:0] tick_remaining;
  logic [15:0] interval_remaining;
  logic [15:0] tick_reload;
  logic [15:0] interval_reload;
  logic        tick_due;
  logic        sweep_due;

  // Count each period down from the register value at its start, so that
  // a write takes effect from the next tick or strobe
  assign tick_reload = (tick_cycles == 16'd0) ? 16'd0 : tick_cycles - 16'd1;
  assign interval_reload = (sweep_interval < MIN_INTERVAL) ? MIN_INTERVAL - 16'd1 : sweep_interval - 16'd1;

  // Count the time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_remaining <= TICK_CYCLES_RESET - 16'd1;
      tick_due <= 1'b0;
      sweep_time <= 12'd0;
    end else if (tick_due) begin
      tick_remaining <= tick_reload;
      tick_due <= tick_reload == 16'd0;
      sweep_time <= sweep_time + 12'd1;
    end else begin
      tick_remaining <= tick_remaining - 16'd1;
      tick_due <= tick_remaining == 16'd1;
    end
  end

  // Strobe the slices. A due strobe waits while the event FIFO holds more
  // than eight events.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_remaining <= MIN_INTERVAL - 16'd1;
      sweep_due <= 1'b0;
      sweep_strobe <= 1'b0;
    end else if (sweep_due) begin
      sweep_strobe <= !pause;
      if (!pause) begin
        interval_remaining <= interval_reload;
        sweep_due <= 1'b0;
      end
    end else begin
      sweep_strobe <= 1'b0;
      interval_remaining <= interval_remaining - 16'd1;
      sweep_due <= interval_remaining == 16'd1;
    end
  end

endmodule
