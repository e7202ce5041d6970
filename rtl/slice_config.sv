// Slice configuration and status registers

module slice_config
  import era_pkg::*;
#(
  parameter int DESC_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // register access
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // settings
  output logic [8:0]  cell_watermark,
  output logic [8:0]  context_watermark,
  output logic [11:0] age_limit,
  output logic [7:0]  class_priority,
  output logic [5:0]  descriptor_watermark,

  // status
  input  logic        orphan_event,
  input  logic [1:0]  malformed_events,
  input  logic        discard_event,
  input  logic [8:0]  free_cells,
  input  logic [8:0]  free_contexts,
  input  logic [5:0]  desc_free_high,
  input  logic [5:0]  desc_free_low
);

  // Keep the reset level at 1 or more, so that the top's backlog can trim at
  // every queue depth
  localparam int TRIM_LEVEL = DESC_DEPTH - CREDIT_MAX >= 2 ? (DESC_DEPTH - CREDIT_MAX) / 2 : 1;

  logic        access;
  logic        write;
  logic [3:0]  addr;
  logic [11:0] wdata;
  logic [4:0]  write_enable;
  logic [4:0]  register_clk;
  logic        orphan;
  logic [1:0]  malformed;
  logic        discard;
  logic [31:0] orphan_cells;
  logic [31:0] malformed_cells;
  logic [31:0] discarded_packets;
  logic [31:0] read_value;

  // Register the access
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    addr <= cfg_addr;
    wdata <= cfg_wdata[11:0];
  end

  // Gate each setting register, open during reset to load its reset value
  assign write_enable[0] = reset | (access & write & (addr == REG_CELL_WATERMARK));
  assign write_enable[1] = reset | (access & write & (addr == REG_CONTEXT_WATERMARK));
  assign write_enable[2] = reset | (access & write & (addr == REG_AGE_LIMIT));
  assign write_enable[3] = reset | (access & write & (addr == REG_CLASS_PRIORITY));
  assign write_enable[4] = reset | (access & write & (addr == REG_DESCRIPTOR_WATERMARK));

  for (genvar i = 0; i < 5; i++) begin : gen_gate
    era_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[i]),
      .test_enable(scan_en),
      .gated_clk  (register_clk[i])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    if (reset) begin
      cell_watermark <= 9'd16;
    end else begin
      cell_watermark <= wdata[8:0];
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (reset) begin
      context_watermark <= 9'd8;
    end else begin
      context_watermark <= wdata[8:0];
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (reset) begin
      age_limit <= 12'd2048;
    end else begin
      age_limit <= wdata[11:0];
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (reset) begin
      class_priority <= 8'hF0;
    end else begin
      class_priority <= wdata[7:0];
    end
  end

  always_ff @(posedge register_clk[4]) begin
    if (reset) begin
      descriptor_watermark <= 6'(TRIM_LEVEL);
    end else begin
      descriptor_watermark <= wdata[5:0];
    end
  end

  // Count events a cycle late, wrapping
  always_ff @(posedge clk) begin
    if (reset) begin
      orphan <= 1'b0;
      malformed <= 2'd0;
      discard <= 1'b0;
      orphan_cells <= 32'd0;
      malformed_cells <= 32'd0;
      discarded_packets <= 32'd0;
    end else begin
      orphan <= orphan_event;
      malformed <= malformed_events;
      discard <= discard_event;
      orphan_cells <= orphan_cells + 32'(orphan);
      malformed_cells <= malformed_cells + 32'(malformed);
      discarded_packets <= discarded_packets + 32'(discard);
    end
  end

  // Answer every access two cycles after it arrives
  always_comb begin
    case (addr)
      REG_CELL_WATERMARK: read_value = 32'(cell_watermark);
      REG_CONTEXT_WATERMARK: read_value = 32'(context_watermark);
      REG_AGE_LIMIT: read_value = 32'(age_limit);
      REG_CLASS_PRIORITY: read_value = 32'(class_priority);
      REG_ORPHAN_CELLS: read_value = orphan_cells;
      REG_MALFORMED_CELLS: read_value = malformed_cells;
      REG_DISCARDED_PACKETS: read_value = discarded_packets;
      REG_LEVELS: read_value = {7'd0, free_contexts, 7'd0, free_cells};
      REG_DESCRIPTOR_WATERMARK: read_value = 32'(descriptor_watermark);
      REG_DESCRIPTOR_LEVELS: read_value = {10'd0, desc_free_low, 10'd0, desc_free_high};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rvalid <= access;
      cfg_rdata <= (access & ~write) ? read_value : 32'd0;
    end
  end

endmodule
