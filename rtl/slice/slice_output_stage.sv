module slice_output_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [6:0]   beat_peer,
  input  logic [6:0]   beat_bytes,
  input  logic         beat_last,
  input  logic [1:0]   beat_credits,
  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [255:0] flit_data,
  output logic [6:0]   flit_peer,
  output logic [6:0]   flit_bytes,
  output logic         flit_last,
  output logic [1:0]   flit_credits,
  output logic         flit_sent
);

  skid_buffer #(
    .WIDTH(273)
  ) u_skid (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data({beat_credits, beat_last, beat_bytes, beat_peer, beat_data}),
    .out_valid(flit_valid),
    .out_ready(flit_ready),
    .out_data({flit_credits, flit_last, flit_bytes, flit_peer, flit_data})
  );

  // counted a cycle late, which keeps flit_ready off the counter's carry chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_sent <= 1'b0;
    end else begin
      flit_sent <= flit_valid & flit_ready & flit_last;
    end
  end

endmodule
