module slice_write_rotator (
  input  logic [255:0]     beat_data,
  input  logic [7:0][1:0]  bank_chunk_select,
  output logic [7:0][63:0] bank_write_data
);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_write_data[bank] = beat_data[64 * bank_chunk_select[bank] +: 64];
    end
  end

endmodule
