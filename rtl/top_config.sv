// Configuration packet decoder and top registers

module top_config
  import era_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Command from the egress stage
  input  logic         command_valid,
  input  logic [63:0]  command,
  input  logic [2:0]   command_class,

  // Slice register access
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [31:0]  cfg_rdata [4],

  // Counter reads
  output logic         read_start,
  output logic [7:0]   read_row,
  output logic [2:0]   read_column,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  // Status and top registers
  input  logic [6:0]   level_high,
  input  logic [6:0]   level_low,
  input  logic [4:0]   event_level,
  output logic [15:0]  tick_cycles,
  output logic [15:0]  sweep_interval,

  // Response cell, word 0
  output logic         response_write,
  output logic [127:0] response_word
);

  localparam logic [15:0] TICK_CYCLES_RESET = 16'd256;
  localparam logic [15:0] SWEEP_INTERVAL_RESET = 16'd32;
  localparam logic [13:0] RESPONSE_LENGTH = 14'd16;
  localparam logic [5:0]  RESPONSE_BYTES = 6'd16;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    COUNTER_WAIT,
    RESPOND
  } state_t;

  state_t          state;
  config_command_t request;
  logic [2:0]      request_class;
  logic [31:0]     result;
  logic            error;

  logic            op_read;
  logic            op_write;
  logic            target_top;
  logic            target_slice;
  logic            target_counters;
  logic            refused;
  logic [1:0]      slice_index;
  logic [31:0]     top_read_data;
  logic [31:0]     identifier;
  logic            write_tick_cycles;
  logic            write_sweep_interval;
  logic            tick_cycles_clk;
  logic            sweep_interval_clk;

  logic [3:0]      slice_rvalid;
  logic [31:0]     slice_rdata;
  cell_header_t    response_header;

  // Decode the held command
  assign op_read = request.op == CFG_OP_READ;
  assign op_write = request.op == CFG_OP_WRITE;
  assign target_top = request.target == CFG_TARGET_TOP;
  assign target_slice = (request.target >= 4'd1) && (request.target <= 4'd4);
  assign target_counters = request.target == CFG_TARGET_COUNTERS;
  assign slice_index = 2'(request.target - 4'd1);

  // Refuse unknown operations and targets and slice addresses above 15
  assign refused = !(op_read || op_write)
                || !(target_top || target_slice || target_counters)
                || (target_slice && (request.address[7:4] != 4'd0));

  // The identifier, a pair of tie cells for each bit, so that a change to
  // the metal layers alone can give it a new value
  for (genvar i = 0; i < 32; i++) begin : gen_id
    era_id_bit #(
      .VALUE(TOP_ID[i])
    ) u_bit (
      .value(identifier[i])
    );
  end

  // Read the top registers
  always_comb begin
    case (request.address)
      TOP_REG_ID: top_read_data = identifier;
      TOP_REG_TICK_CYCLES: top_read_data = {16'd0, tick_cycles};
      TOP_REG_SWEEP_INTERVAL: top_read_data = {16'd0, sweep_interval};
      TOP_REG_STATUS: top_read_data = {11'd0, event_level, 1'b0, level_low, 1'b0, level_high};
      default: top_read_data = 32'd0;
    endcase
  end

  // Write the top registers. Each gate also opens in reset, so that the
  // registers take their reset values.
  assign write_tick_cycles = (state == DECODE) && !refused && target_top && op_write && (request.address == TOP_REG_TICK_CYCLES);
  assign write_sweep_interval = (state == DECODE) && !refused && target_top && op_write && (request.address == TOP_REG_SWEEP_INTERVAL);

  era_clock_gate u_tick_cycles_gate (
    .clk        (clk),
    .enable     (write_tick_cycles || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tick_cycles_clk)
  );

  era_clock_gate u_sweep_interval_gate (
    .clk        (clk),
    .enable     (write_sweep_interval || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (sweep_interval_clk)
  );

  always_ff @(posedge tick_cycles_clk) begin
    if (!rst_n) begin
      tick_cycles <= TICK_CYCLES_RESET;
    end else begin
      tick_cycles <= request.data[15:0];
    end
  end

  always_ff @(posedge sweep_interval_clk) begin
    if (!rst_n) begin
      sweep_interval <= SWEEP_INTERVAL_RESET;
    end else begin
      sweep_interval <= request.data[15:0];
    end
  end

  // Step through the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused || target_top || (target_counters && op_write)) begin
            state <= RESPOND;
          end else if (target_slice) begin
            state <= SLICE_WAIT;
          end else begin
            state <= COUNTER_WAIT;
          end
        end
        SLICE_WAIT: begin
          if (slice_rvalid[slice_index]) begin
            state <= RESPOND;
          end
        end
        COUNTER_WAIT: begin
          if (read_valid) begin
            state <= RESPOND;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the command and its result
  always_ff @(posedge clk) begin
    if ((state == IDLE) && command_valid) begin
      request <= command;
      request_class <= command_class;
    end
    if (state == DECODE) begin
      error <= refused;
      result <= (target_top && op_read && !refused) ? top_read_data : request.data;
    end
    if ((state == SLICE_WAIT) && op_read) begin
      result <= slice_rdata;
    end
    if (state == COUNTER_WAIT) begin
      result <= read_data;
    end
  end

  // Drive the slice register port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
      slice_rvalid <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        cfg_valid[s] <= (state == DECODE) && !refused && target_slice && (slice_index == 2'(s));
      end
      slice_rvalid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= op_write;
    cfg_addr <= request.address[3:0];
    cfg_wdata <= request.data;
    slice_rdata <= cfg_rdata[slice_index];
  end

  // Start a counter read. A write to the array is ignored.
  assign read_start = (state == DECODE) && !refused && target_counters && op_read;
  assign read_row = request.address;
  assign read_column = request.column;

  // Build the response cell
  always_comb begin
    response_header = '0;
    response_header.source = CONFIG_SOURCE;
    response_header.class_id = request_class;
    response_header.first = 1'b1;
    response_header.last = 1'b1;
    response_header.bytes = RESPONSE_BYTES;
    response_header.length = RESPONSE_LENGTH;
  end

  assign response_write = state == RESPOND;
  assign response_word = {result, request.reserved, request.column, request.address, request.target, request.reserved_op, error, request.op, response_header};

endmodule
