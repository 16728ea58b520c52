module slice_read_rotator (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0][63:0] bank_read_data,
  input  logic             op_valid,
  input  logic             op_narrow,
  input  logic             op_flush,
  input  logic [7:0][2:0]  op_lane_bank,
  input  logic [5:0]       op_position,
  input  logic [3:0]       op_count,
  input  logic             op_end,
  input  logic [6:0]       op_peer,
  input  logic             op_first,
  input  logic [7:0]       op_member,
  input  logic             op_unit3,
  input  logic [3:0]       op_items,
  output logic             read_valid,
  output logic             read_narrow,
  output logic             read_flush,
  output logic [7:0][63:0] read_data,
  output logic [5:0]       read_position,
  output logic [3:0]       read_count,
  output logic             read_end,
  output logic [6:0]       read_peer,
  output logic             read_first,
  output logic [7:0]       read_member,
  output logic             read_unit3,
  output logic [3:0]       read_items
);

  localparam int INFO_WIDTH = 34;

  logic                  bank_valid_q;
  logic [7:0][2:0]       bank_lane_bank_q;
  logic [INFO_WIDTH-1:0] bank_info_q;
  logic [INFO_WIDTH-1:0] read_info_q;

  // follows the bank read edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      bank_valid_q <= op_valid;
      read_valid <= bank_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      bank_lane_bank_q <= op_lane_bank;
      bank_info_q <= {op_narrow, op_flush, op_position, op_count, op_end, op_peer, op_first, op_member, op_unit3, op_items};
    end
  end

  always_ff @(posedge clk) begin
    if (bank_valid_q) begin
      read_info_q <= bank_info_q;
    end
  end

  // the macro outputs go straight into this register
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      read_data[lane] <= bank_read_data[bank_lane_bank_q[lane]];
    end
  end

  assign {read_narrow, read_flush, read_position, read_count, read_end, read_peer, read_first, read_member, read_unit3, read_items} = read_info_q;

endmodule
