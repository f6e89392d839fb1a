// Selection table

module selection_table
  import borax_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // bus access, word address {bank, row}
  input  logic                 bus_enable,
  input  logic                 bus_write,
  input  logic [8:0]           bus_address,
  input  logic [63:0]          bus_write_data,

  // insert engine read
  input  logic                 insert_read,
  input  logic [SLOT_BITS-1:0] insert_slot,
  output logic                 insert_grant,

  // word read in the previous cycle
  output logic [63:0]          read_data
);

  logic        bank;
  logic [7:0]  row;
  logic [1:0]  bank_enable;
  logic [63:0] bank_read_data [2];
  logic        read_bank_q;

  // Serve the bus first
  assign insert_grant = insert_read && !bus_enable;
  assign bank         = bus_enable ? bus_address[8]   : insert_slot[SLOT_BITS-1];
  assign row          = bus_enable ? bus_address[7:0] : insert_slot[9:2];

  for (genvar index = 0; index < 2; index++) begin : g_bank
    assign bank_enable[index] = (bus_enable || insert_grant) && (bank == 1'(index));

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[index]),
      .write      (bus_enable && bus_write),
      .address    (row),
      .write_data (bus_write_data),
      .read_data  (bank_read_data[index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_q <= 1'b0;
    end else if (bus_enable || insert_grant) begin
      read_bank_q <= bank;
    end
  end

  assign read_data = bank_read_data[read_bank_q];

endmodule
