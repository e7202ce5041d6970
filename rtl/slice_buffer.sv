// Cell buffer banks, cell links and frame counter

module slice_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic [1:0]   slice_id,
  output logic [1:0]   slot,
  output logic         write_slot,

  // cell write, slot 0
  input  logic         cell_write,
  input  logic [7:0]   cell_write_addr,
  input  logic [511:0] cell_write_data,

  // link write, slot 0
  input  logic         link_write,
  input  logic [7:0]   link_write_addr,
  input  logic [33:0]  link_write_data,

  // reads, slots 1 to 3
  input  logic         cell_read,
  input  logic [7:0]   cell_read_addr,
  input  logic         link_read,
  input  logic [7:0]   link_read_addr,
  output logic [511:0] cell_read_data,
  output logic [33:0]  link_read_data
);

  logic       bank_enable;
  logic [7:0] bank_addr;
  logic       link_enable;
  logic [7:0] link_addr;

  // Count slots, staggered by the slice number
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0 - slice_id;
      write_slot <= (slice_id == 2'd0);
    end else begin
      slot <= slot + 2'd1;
      write_slot <= (slot == 2'd3);
    end
  end

  // Select the bank and link access of the slot
  assign bank_enable = write_slot ? cell_write : cell_read;
  assign bank_addr = write_slot ? cell_write_addr : cell_read_addr;
  assign link_enable = write_slot ? link_write : link_read;
  assign link_addr = write_slot ? link_write_addr : link_read_addr;

  era_sram_256x128 u_bank0 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_slot),
    .address   (bank_addr),
    .write_data(cell_write_data[127:0]),
    .read_data (cell_read_data[127:0])
  );

  era_sram_256x128 u_bank1 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_slot),
    .address   (bank_addr),
    .write_data(cell_write_data[255:128]),
    .read_data (cell_read_data[255:128])
  );

  era_sram_256x128 u_bank2 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_slot),
    .address   (bank_addr),
    .write_data(cell_write_data[383:256]),
    .read_data (cell_read_data[383:256])
  );

  era_sram_256x128 u_bank3 (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (write_slot),
    .address   (bank_addr),
    .write_data(cell_write_data[511:384]),
    .read_data (cell_read_data[511:384])
  );

  era_sram_256x34 u_link (
    .clk       (clk),
    .enable    (link_enable),
    .write     (write_slot),
    .address   (link_addr),
    .write_data(link_write_data),
    .read_data (link_read_data)
  );

endmodule
