// Top ECO logic

// The inputs are the inverted outputs of the configuration decoder's
// registers in the routed top, as their scan flops give them.
module top_patch (
  input  logic [2:0]  state_inverted,
  input  logic [15:0] request_inverted,
  input  logic [1:0]  result_next,
  output logic [1:0]  patched_result_next
);

  localparam logic [2:0] DECODE = 3'd1;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [3:0] TARGET_TOP = 4'd0;

  logic [2:0]  state;
  logic [15:0] request;
  logic        identifier_read;

  // Take each register's true value
  assign state = ~state_inverted;
  assign request = ~request_inverted;

  // Decode a read of the identifier
  assign identifier_read = (state == DECODE)
                         & (request[1:0] == OP_READ)
                         & (request[7:4] == TARGET_TOP)
                         & (request[15:8] == 8'd0);

  // Answer 32'h4552_4102 in place of 32'h4552_4101
  assign patched_result_next[0] = result_next[0] & ~identifier_read;
  assign patched_result_next[1] = result_next[1] | identifier_read;

endmodule
