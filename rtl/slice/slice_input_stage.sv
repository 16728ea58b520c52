module slice_input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         act_in_tvalid,
  output logic         act_in_tready,
  input  logic [255:0] act_in_tdata,
  input  logic         act_in_tlast,
  input  logic         port_allow,
  output logic         port_accept,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic         beat_last
);

  logic skid_ready;

  // a block's first beat is held off until the writer has its grant
  assign act_in_tready = skid_ready & port_allow;
  assign port_accept = act_in_tvalid & act_in_tready;

  skid_buffer #(
    .WIDTH(257)
  ) u_skid (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(act_in_tvalid & port_allow),
    .in_ready(skid_ready),
    .in_data({act_in_tlast, act_in_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data({beat_last, beat_data})
  );

endmodule
