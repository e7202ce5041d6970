// Four-state reset check of the block

`timescale 1ns/1ps

module era_four_state_tb;

  import era_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_LATENCY = 4;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_valid = '0;
  logic [3:0] lane_first = '0;
  logic [127:0] lane_data [4];
  logic [3:0] lane_credit;
  logic [3:0] lane_reset;
  logic egress_valid;
  logic egress_first;
  logic egress_last;
  logic [5:0] egress_bytes;
  logic [511:0] egress_data;
  logic egress_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [BLOCK_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BLOCK_SCAN_CHAINS-1:0] scan_out;
  int cycle = 0;
  int unknown = 0;
  int credits_seen = 0;
  int words_seen = 0;

  always #0.470588 clk = ~clk;

  era_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane0_valid  (lane_valid[0]),
    .lane0_first  (lane_first[0]),
    .lane0_data   (lane_data[0]),
    .lane0_credit (lane_credit[0]),
    .lane0_reset  (lane_reset[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_first  (lane_first[1]),
    .lane1_data   (lane_data[1]),
    .lane1_credit (lane_credit[1]),
    .lane1_reset  (lane_reset[1]),
    .lane2_valid  (lane_valid[2]),
    .lane2_first  (lane_first[2]),
    .lane2_data   (lane_data[2]),
    .lane2_credit (lane_credit[2]),
    .lane2_reset  (lane_reset[2]),
    .lane3_valid  (lane_valid[3]),
    .lane3_first  (lane_first[3]),
    .lane3_data   (lane_data[3]),
    .lane3_credit (lane_credit[3]),
    .lane3_reset  (lane_reset[3]),
    .egress_valid (egress_valid),
    .egress_first (egress_first),
    .egress_last  (egress_last),
    .egress_bytes (egress_bytes),
    .egress_data  (egress_data),
    .egress_ready (egress_ready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Build a one-cell packet's header word
  function automatic logic [127:0] header_word(input int lane, input int packet);
    cell_header_t header;
    header = '0;
    header.source = 8'(16 * lane + packet % 16);
    header.class_id = 3'(packet % 8);
    header.first = 1'b1;
    header.last = 1'b1;
    header.bytes = 6'd0;
    header.length = 14'd64;
    return {64'(packet), header};
  endfunction

  // Send one cell on a lane after each credit
  task automatic send_cells(input int lane);
    int credits;
    int packet;
    credits = 0;
    packet = 0;
    forever begin
      @(posedge clk);
      if (lane_credit[lane] === 1'b1) begin
        credits++;
      end
      lane_valid[lane] <= 1'b0;
      lane_first[lane] <= 1'b0;
      if (credits > 0 && packet < 12) begin
        credits--;
        for (int word = 0; word < 4; word++) begin
          lane_valid[lane] <= 1'b1;
          lane_first[lane] <= (word == 0);
          lane_data[lane] <= (word == 0) ? header_word(lane, packet) : {4{32'(word)}};
          @(posedge clk);
          if (lane_credit[lane] === 1'b1) begin
            credits++;
          end
        end
        lane_valid[lane] <= 1'b0;
        lane_first[lane] <= 1'b0;
        packet++;
      end
    end
  endtask

  // Check the control outputs in every cycle after the reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= RESET_LATENCY - 1 && $isunknown(lane_reset)) begin
      unknown++;
      $display("[%0d] unknown lane reset indication: %b", cycle, lane_reset);
    end
    if (cycle > RESET_CYCLES + RESET_LATENCY + 1) begin
      if ($isunknown({lane_credit, lane_reset, egress_valid})) begin
        unknown++;
        $display("[%0d] unknown control output: credit %b reset %b egress_valid %b", cycle, lane_credit, lane_reset,
                 egress_valid);
      end
      if (egress_valid === 1'b1 && $isunknown({egress_first, egress_last, egress_bytes})) begin
        unknown++;
        $display("[%0d] unknown egress flags: first %b last %b bytes %b", cycle, egress_first, egress_last, egress_bytes);
      end
      if (lane_credit !== 4'b0) begin
        credits_seen++;
      end
      if (egress_valid === 1'b1) begin
        words_seen++;
      end
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = '0;
    end
    $display("four-state: reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int index = lane;
      fork
        send_cells(index);
      join_none
    end
    repeat (RUN_CYCLES) @(posedge clk);
    $display("four-state: %0d cycles with a credit, %0d egress words, %0d unknown outputs", credits_seen, words_seen, unknown);
    if (unknown == 0 && credits_seen > 0 && words_seen > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "four-state check failed");
    end
    $finish;
  end

endmodule
