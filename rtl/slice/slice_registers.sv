module slice_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic        reg_write_bit,
  output logic [31:0] reg_read_data,
  input  logic        length_error,
  input  logic        flit_sent
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_FLITS = 16'h0002;
  localparam logic [31:0] ID_VALUE = 32'h5253_0001;

  logic        length_error_q;
  logic [31:0] flits_q;

  // a new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error_q <= 1'b0;
    end else if (length_error) begin
      length_error_q <= 1'b1;
    end else if (reg_write && reg_address == ADDRESS_STATUS && reg_write_bit) begin
      length_error_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flits_q <= 32'd0;
    end else if (flit_sent) begin
      flits_q <= flits_q + 32'd1;
    end
  end

  always_comb begin
    case (reg_address)
      ADDRESS_ID: reg_read_data = ID_VALUE;
      ADDRESS_STATUS: reg_read_data = {31'd0, length_error_q};
      ADDRESS_FLITS: reg_read_data = flits_q;
      default: reg_read_data = 32'd0;
    endcase
  end

endmodule
