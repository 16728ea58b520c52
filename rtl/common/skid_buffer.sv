module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_q;
  logic             out_valid_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_fire;
  logic             out_free;

  // both handshake outputs drop with the asynchronous assertion of reset_n
  assign in_ready = in_ready_q & reset_n;
  assign out_valid = out_valid_q & reset_n;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid_q | out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | in_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_data <= skid_data_q;
      end else if (in_fire) begin
        out_data <= in_data;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else if (out_free) begin
      skid_valid_q <= 1'b0;
      in_ready_q <= 1'b1;
    end else if (in_fire) begin
      skid_valid_q <= 1'b1;
      in_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && !out_free) begin
      skid_data_q <= in_data;
    end
  end

endmodule
