module slice_input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         act_in_tvalid,
  output logic         act_in_tready,
  input  logic [255:0] act_in_tdata,
  input  logic         act_in_tlast,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  skid_buffer #(
    .WIDTH(257)
  ) u_skid (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(act_in_tvalid),
    .in_ready(act_in_tready),
    .in_data({act_in_tlast, act_in_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_data})
  );

endmodule
