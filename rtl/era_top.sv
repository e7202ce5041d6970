// Chamomile-ERA block top

module era_top
  import era_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         lane0_valid,
  input  logic                         lane0_first,
  input  logic [WORD_BITS-1:0]         lane0_data,
  output logic                         lane0_credit,
  output logic                         lane0_reset,
  input  logic                         lane1_valid,
  input  logic                         lane1_first,
  input  logic [WORD_BITS-1:0]         lane1_data,
  output logic                         lane1_credit,
  output logic                         lane1_reset,
  input  logic                         lane2_valid,
  input  logic                         lane2_first,
  input  logic [WORD_BITS-1:0]         lane2_data,
  output logic                         lane2_credit,
  output logic                         lane2_reset,
  input  logic                         lane3_valid,
  input  logic                         lane3_first,
  input  logic [WORD_BITS-1:0]         lane3_data,
  output logic                         lane3_credit,
  output logic                         lane3_reset,

  output logic                         egress_valid,
  output logic                         egress_first,
  output logic                         egress_last,
  output logic [5:0]                   egress_bytes,
  output logic [CELL_BITS-1:0]         egress_data,
  input  logic                         egress_ready,

  input  logic                         scan_en,
  input  logic [BLOCK_SCAN_CHAINS-1:0] scan_in,
  output logic [BLOCK_SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic [3:0]           slice_rst_n;
  logic                 top_rst_n;
  logic [3:0]           lane_reset;

  // Descriptors
  logic [3:0]           desc_valid;
  logic [3:0]           desc_high;
  logic [DESC_BITS-1:0] desc_data [4];
  logic [3:0]           desc_credit_high;
  logic [3:0]           desc_credit_low;
  logic [3:0]           desc_trim;

  // Queues
  logic                 push_high;
  logic [DESC_BITS+1:0] push_data_high;
  logic                 full_high;
  logic                 pop_high;
  logic                 head_valid_high;
  logic [DESC_BITS+1:0] head_data_high;
  logic [6:0]           level_high;
  logic                 push_low;
  logic [DESC_BITS+1:0] push_data_low;
  logic                 full_low;
  logic                 pop_low;
  logic                 head_valid_low;
  logic [DESC_BITS+1:0] head_data_low;
  logic [6:0]           level_low;

  // Read requests and cells
  logic [3:0]           rd_valid;
  logic                 rd_start;
  logic                 rd_last;
  logic [7:0]           rd_head;
  logic [3:0]           cell_valid;
  logic [3:0]           cell_last;
  logic [CELL_BITS-1:0] cell_data [4];
  logic                 west_valid;
  logic                 west_last;
  logic [CELL_BITS-1:0] west_data;
  logic                 east_valid;
  logic                 east_last;
  logic [CELL_BITS-1:0] east_data;
  logic                 line_first;
  logic                 line_config;
  logic                 line_queue;
  logic                 line_switch;
  descriptor_t          line_info;
  logic                 credit_return;

  // Configuration
  logic [3:0]           cfg_valid;
  logic                 cfg_write;
  logic [3:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  logic [3:0]           cfg_rvalid;
  logic [31:0]          cfg_rdata [4];
  logic                 command_valid;
  logic [63:0]          command;
  logic [2:0]           command_class;
  logic                 response_write;
  logic [127:0]         response_word;
  logic [15:0]          tick_cycles;
  logic [15:0]          sweep_interval;

  // Counters and sweep
  logic                 event_valid;
  logic [7:0]           event_source;
  logic [2:0]           event_column;
  logic                 event_full;
  logic [4:0]           event_level;
  logic                 read_start;
  logic [7:0]           read_row;
  logic [2:0]           read_column;
  logic                 read_valid;
  logic [31:0]          read_data;
  logic                 sweep_strobe;
  logic [11:0]          sweep_time;

  // Tie the top chains until they are stitched
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .slice_rst_n(slice_rst_n),
    .top_rst_n  (top_rst_n),
    .lane_reset (lane_reset)
  );

  assign lane0_reset = lane_reset[0];
  assign lane1_reset = lane_reset[1];
  assign lane2_reset = lane_reset[2];
  assign lane3_reset = lane_reset[3];

  // Slices
  era_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .lane_valid      (lane0_valid),
    .lane_first      (lane0_first),
    .lane_data       (lane0_data),
    .lane_credit     (lane0_credit),
    .desc_valid      (desc_valid[0]),
    .desc_high       (desc_high[0]),
    .desc_data       (desc_data[0]),
    .desc_credit_high(desc_credit_high[0]),
    .desc_credit_low (desc_credit_low[0]),
    .desc_trim       (desc_trim[0]),
    .rd_valid        (rd_valid[0]),
    .rd_start        (rd_start),
    .rd_last         (rd_last),
    .rd_head         (rd_head),
    .cell_valid      (cell_valid[0]),
    .cell_last       (cell_last[0]),
    .cell_data       (cell_data[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .cfg_slice_id    (2'd0),
    .sweep_strobe    (sweep_strobe),
    .sweep_time      (sweep_time),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  era_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .lane_valid      (lane1_valid),
    .lane_first      (lane1_first),
    .lane_data       (lane1_data),
    .lane_credit     (lane1_credit),
    .desc_valid      (desc_valid[1]),
    .desc_high       (desc_high[1]),
    .desc_data       (desc_data[1]),
    .desc_credit_high(desc_credit_high[1]),
    .desc_credit_low (desc_credit_low[1]),
    .desc_trim       (desc_trim[1]),
    .rd_valid        (rd_valid[1]),
    .rd_start        (rd_start),
    .rd_last         (rd_last),
    .rd_head         (rd_head),
    .cell_valid      (cell_valid[1]),
    .cell_last       (cell_last[1]),
    .cell_data       (cell_data[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .cfg_slice_id    (2'd1),
    .sweep_strobe    (sweep_strobe),
    .sweep_time      (sweep_time),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  era_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .lane_valid      (lane2_valid),
    .lane_first      (lane2_first),
    .lane_data       (lane2_data),
    .lane_credit     (lane2_credit),
    .desc_valid      (desc_valid[2]),
    .desc_high       (desc_high[2]),
    .desc_data       (desc_data[2]),
    .desc_credit_high(desc_credit_high[2]),
    .desc_credit_low (desc_credit_low[2]),
    .desc_trim       (desc_trim[2]),
    .rd_valid        (rd_valid[2]),
    .rd_start        (rd_start),
    .rd_last         (rd_last),
    .rd_head         (rd_head),
    .cell_valid      (cell_valid[2]),
    .cell_last       (cell_last[2]),
    .cell_data       (cell_data[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .cfg_slice_id    (2'd2),
    .sweep_strobe    (sweep_strobe),
    .sweep_time      (sweep_time),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  era_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .lane_valid      (lane3_valid),
    .lane_first      (lane3_first),
    .lane_data       (lane3_data),
    .lane_credit     (lane3_credit),
    .desc_valid      (desc_valid[3]),
    .desc_high       (desc_high[3]),
    .desc_data       (desc_data[3]),
    .desc_credit_high(desc_credit_high[3]),
    .desc_credit_low (desc_credit_low[3]),
    .desc_trim       (desc_trim[3]),
    .rd_valid        (rd_valid[3]),
    .rd_start        (rd_start),
    .rd_last         (rd_last),
    .rd_head         (rd_head),
    .cell_valid      (cell_valid[3]),
    .cell_last       (cell_last[3]),
    .cell_data       (cell_data[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .cfg_slice_id    (2'd3),
    .sweep_strobe    (sweep_strobe),
    .sweep_time      (sweep_time),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out        (scan_out[TOP_SCAN_CHAINS + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Descriptor intake and queues
  top_desc_intake u_desc_intake (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_high       (desc_high),
    .desc_data       (desc_data),
    .desc_credit_high(desc_credit_high),
    .desc_credit_low (desc_credit_low),
    .push_high       (push_high),
    .push_data_high  (push_data_high),
    .full_high       (full_high),
    .push_low        (push_low),
    .push_data_low   (push_data_low),
    .full_low        (full_low),
    .event_valid     (event_valid),
    .event_source    (event_source),
    .event_column    (event_column),
    .event_full      (event_full)
  );

  top_desc_queue #(
    .WIDTH(DESC_BITS + 2)
  ) u_queue_high (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .push      (push_high),
    .push_data (push_data_high),
    .full      (full_high),
    .pop       (pop_high),
    .head_valid(head_valid_high),
    .head_data (head_data_high),
    .level     (level_high)
  );

  top_desc_queue #(
    .WIDTH(DESC_BITS + 2)
  ) u_queue_low (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .push      (push_low),
    .push_data (push_data_low),
    .full      (full_low),
    .pop       (pop_low),
    .head_valid(head_valid_low),
    .head_data (head_data_low),
    .level     (level_low)
  );

  // Count the backlog of both queues
  // Each descriptor counts its cells on egress plus TOP_DESC_COST, so that
  // one-cell descriptors, which egress cannot shorten, still fill it. The
  // pushes and the pop are registered first and counted a cycle later, to
  // keep the adders off the intake's and the scheduler's selects.
  logic       backlog_push_high;
  logic       backlog_push_low;
  logic       backlog_pop;
  logic [9:0] backlog_add_high;
  logic [9:0] backlog_add_low;
  logic [9:0] backlog_remove;
  logic [15:0] backlog;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      backlog_push_high <= 1'b0;
      backlog_push_low <= 1'b0;
      backlog_pop <= 1'b0;
    end else begin
      backlog_push_high <= push_high;
      backlog_push_low <= push_low;
      backlog_pop <= pop_high || pop_low;
    end
  end

  always_ff @(posedge clk) begin
    backlog_add_high <= backlog_of(push_data_high[DESC_BITS-1:0]);
    backlog_add_low <= backlog_of(push_data_low[DESC_BITS-1:0]);
    backlog_remove <= pop_high ? backlog_of(head_data_high[DESC_BITS-1:0]) : backlog_of(head_data_low[DESC_BITS-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      backlog <= 16'd0;
    end else begin
      backlog <= backlog + (backlog_push_high ? 16'(backlog_add_high) : 16'd0)
                         + (backlog_push_low ? 16'(backlog_add_low) : 16'd0)
                         - (backlog_pop ? 16'(backlog_remove) : 16'd0);
    end
  end

  // Flag a backlog to the slices. Each slice has its own register, placed
  // near its port like the credit returns.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      desc_trim <= 4'd0;
    end else begin
      desc_trim <= {4{backlog >= 16'(TOP_TRIM_BACKLOG)}};
    end
  end

  // Check the backlog once a reset has acted
  // The checks start once reset has been held for four cycles in a row, as
  // in the slices.
  logic       checking = 1'b0;
  logic [2:0] reset_history = 3'd0;
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[1:0], !top_rst_n};
    if (!top_rst_n && &reset_history) begin
      checking <= 1'b1;
    end
    if (top_rst_n && checking) begin
      assert (level_high != 7'd0 || level_low != 7'd0 || backlog_push_high || backlog_push_low || backlog_pop
              || backlog == 16'd0);
      assert (backlog <= 16'(130 * (256 + TOP_DESC_COST)));
    end
  end

  // Egress scheduling
  top_egress_sched u_egress_sched (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .head_valid_high(head_valid_high),
    .head_data_high (head_data_high),
    .pop_high       (pop_high),
    .head_valid_low (head_valid_low),
    .head_data_low  (head_data_low),
    .pop_low        (pop_low),
    .credit_return  (credit_return),
    .config_done    (response_write),
    .rd_valid       (rd_valid),
    .rd_start       (rd_start),
    .rd_last        (rd_last),
    .rd_head        (rd_head),
    .egress_first   (line_first),
    .egress_config  (line_config),
    .egress_queue   (line_queue),
    .egress_switch  (line_switch),
    .egress_info    (line_info)
  );

  // Read bus joins, outer slice first
  top_merge u_merge_west (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .outer_request   (rd_valid[0]),
    .outer_cell_valid(cell_valid[0]),
    .outer_cell_last (cell_last[0]),
    .outer_cell_data (cell_data[0]),
    .inner_cell_valid(cell_valid[1]),
    .inner_cell_last (cell_last[1]),
    .inner_cell_data (cell_data[1]),
    .merge_valid     (west_valid),
    .merge_last      (west_last),
    .merge_data      (west_data)
  );

  top_merge u_merge_east (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .outer_request   (rd_valid[3]),
    .outer_cell_valid(cell_valid[3]),
    .outer_cell_last (cell_last[3]),
    .outer_cell_data (cell_data[3]),
    .inner_cell_valid(cell_valid[2]),
    .inner_cell_last (cell_last[2]),
    .inner_cell_data (cell_data[2]),
    .merge_valid     (east_valid),
    .merge_last      (east_last),
    .merge_data      (east_data)
  );

  // Egress stage and port
  top_egress_out u_egress_out (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .west_valid    (west_valid),
    .west_last     (west_last),
    .west_data     (west_data),
    .east_valid    (east_valid),
    .east_last     (east_last),
    .east_data     (east_data),
    .cell_first    (line_first),
    .cell_config   (line_config),
    .cell_queue    (line_queue),
    .cell_switch   (line_switch),
    .cell_info     (line_info),
    .command_valid (command_valid),
    .command       (command),
    .command_class (command_class),
    .response_write(response_write),
    .response_word (response_word),
    .credit_return (credit_return),
    .egress_valid  (egress_valid),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_bytes  (egress_bytes),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready)
  );

  // Counters
  top_counters u_counters (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .event_valid (event_valid),
    .event_source(event_source),
    .event_column(event_column),
    .event_full  (event_full),
    .event_level (event_level),
    .read_start  (read_start),
    .read_row    (read_row),
    .read_column (read_column),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  // Configuration
  top_config u_config (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command       (command),
    .command_class (command_class),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .read_start    (read_start),
    .read_row      (read_row),
    .read_column   (read_column),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .level_high    (level_high),
    .level_low     (level_low),
    .event_level   (event_level),
    .tick_cycles   (tick_cycles),
    .sweep_interval(sweep_interval),
    .response_write(response_write),
    .response_word (response_word)
  );

  // Sweep, paused while the event FIFO is more than half full
  top_sweep u_sweep (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .tick_cycles   (tick_cycles),
    .sweep_interval(sweep_interval),
    .pause         (event_level > 5'd8),
    .sweep_strobe  (sweep_strobe),
    .sweep_time    (sweep_time)
  );

endmodule
