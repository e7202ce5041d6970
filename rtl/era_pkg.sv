// Chamomile-ERA shared definitions

package era_pkg;

  // Sizes
  localparam int WORD_BITS = 128;
  localparam int CELL_BITS = 512;
  localparam int CELL_ADDR_BITS = 8;
  localparam int CELLS = 256;
  localparam int CONTEXTS = 255;
  localparam int CONTEXT_BITS = 8;
  localparam logic [7:0] NO_CONTEXT = 8'hFF;
  localparam int PAIR_BITS = 11;
  localparam int TIME_BITS = 12;
  localparam int CREDIT_MAX = 8;
  localparam int DESC_CREDITS_TOP = 2;
  localparam int TOP_TRIM_BACKLOG = 256;
  localparam int TOP_DESC_COST = 8;
  localparam int FETCH_CREDITS = 2;
  localparam int FETCH_LIMIT = 2;
  localparam logic [7:0] CONFIG_SOURCE = 8'hFF;

  // Scan chains, set from the first synthesis
  localparam int SLICE_SCAN_CHAINS = 26;
  localparam int TOP_SCAN_CHAINS = 40;
  localparam int BLOCK_SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS;

  // Cell header, bits [63:0] of word 0
  localparam int HDR_SOURCE_LSB = 0;
  localparam int HDR_CLASS_LSB = 8;
  localparam int HDR_FIRST = 11;
  localparam int HDR_LAST = 12;
  localparam int HDR_BYTES_LSB = 13;
  localparam int HDR_LENGTH_LSB = 19;
  localparam int HDR_TRIMMED = 33;
  localparam int HDR_TIMED_OUT = 34;

  typedef struct packed {
    logic [28:0] reserved;
    logic timed_out;
    logic trimmed;
    logic [13:0] length;
    logic [5:0] bytes;
    logic last;
    logic first;
    logic [2:0] class_id;
    logic [7:0] source;
  } cell_header_t;

  // Slice descriptor
  localparam int DESC_BITS = 42;

  typedef struct packed {
    logic timed_out;
    logic trimmed;
    logic single;
    logic [5:0] head_bytes;
    logic [7:0] source;
    logic [2:0] class_id;
    logic [13:0] length;
    logic [7:0] head;
  } descriptor_t;

  // Link entry, 34-bit macro word
  typedef struct packed {
    logic [18:0] unused;
    logic next_last;
    logic [5:0] next_bytes;
    logic [7:0] next;
  } link_entry_t;

  // Context table row, 64-bit macro word
  typedef struct packed {
    logic [2:0] unused;
    logic [10:0] pair;
    logic [11:0] start;
    logic [13:0] length;
    logic [7:0] second;
    logic [7:0] tail;
    logic [7:0] head;
  } context_entry_t;

  // Configuration command, bits [127:64] of word 0
  localparam logic [1:0] CFG_OP_READ = 2'd1;
  localparam logic [1:0] CFG_OP_WRITE = 2'd2;
  localparam logic [3:0] CFG_TARGET_TOP = 4'd0;
  localparam logic [3:0] CFG_TARGET_COUNTERS = 4'd5;

  typedef struct packed {
    logic [31:0] data;
    logic [12:0] reserved;
    logic [2:0] column;
    logic [7:0] address;
    logic [3:0] target;
    logic reserved_op;
    logic error;
    logic [1:0] op;
  } config_command_t;

  // Slice registers
  localparam logic [3:0] REG_CELL_WATERMARK = 4'd0;
  localparam logic [3:0] REG_CONTEXT_WATERMARK = 4'd1;
  localparam logic [3:0] REG_AGE_LIMIT = 4'd2;
  localparam logic [3:0] REG_CLASS_PRIORITY = 4'd3;
  localparam logic [3:0] REG_ORPHAN_CELLS = 4'd4;
  localparam logic [3:0] REG_MALFORMED_CELLS = 4'd5;
  localparam logic [3:0] REG_DISCARDED_PACKETS = 4'd6;
  localparam logic [3:0] REG_LEVELS = 4'd7;
  localparam logic [3:0] REG_DESCRIPTOR_WATERMARK = 4'd8;
  localparam logic [3:0] REG_DESCRIPTOR_LEVELS = 4'd9;

  // Top registers
  localparam logic [31:0] TOP_ID = 32'h4552_4106;
  localparam logic [7:0] TOP_REG_ID = 8'd0;
  localparam logic [7:0] TOP_REG_TICK_CYCLES = 8'd1;
  localparam logic [7:0] TOP_REG_SWEEP_INTERVAL = 8'd2;
  localparam logic [7:0] TOP_REG_STATUS = 8'd3;

  // Cells of a packet from its length
  function automatic logic [8:0] cells_of_length(input logic [13:0] length);
    logic [14:0] rounded;
    rounded = {1'b0, length} + 15'd63;
    return rounded[14:6];
  endfunction

  // Backlog that a queued descriptor adds: its cells on egress and a fixed cost
  function automatic logic [9:0] backlog_of(input descriptor_t descriptor);
    logic [8:0] cells;
    cells = (descriptor.single || descriptor.trimmed || descriptor.timed_out) ? 9'd1 : cells_of_length(descriptor.length);
    return {1'b0, cells} + 10'(TOP_DESC_COST);
  endfunction

endpackage
