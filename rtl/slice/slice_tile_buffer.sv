module slice_tile_buffer (
  input  logic             clk,
  input  logic [7:0]       bank_write_enable,
  input  logic [5:0]       bank_write_address,
  input  logic [7:0][63:0] bank_write_data,
  input  logic [7:0]       bank_read_enable,
  input  logic [7:0][5:0]  bank_read_address,
  output logic [7:0][63:0] bank_read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    regfile_64x64 u_bank (
      .clk(clk),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address),
      .write_data(bank_write_data[bank])
    );
  end

endmodule
