module slice_read_rotator (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [7:0][63:0] bank_read_data,
  input  logic             op_valid,
  input  logic             op_flush,
  input  logic [7:0][2:0]  op_lane_bank,
  input  logic [5:0]       op_position,
  input  logic             op_end,
  input  logic [6:0]       op_peer,
  input  logic             op_first,
  input  logic [7:0]       op_member,
  input  logic [1:0]       op_unit,
  input  logic [3:0]       op_items,
  output logic             bank_valid,
  output logic             bank_flush,
  output logic [5:0]       bank_position,
  output logic             bank_end,
  output logic [6:0]       bank_peer,
  output logic             bank_first,
  output logic [7:0]       bank_member,
  output logic [1:0]       bank_unit,
  output logic [3:0]       bank_items,
  output logic [7:0][63:0] read_data
);

  logic [7:0][2:0] bank_lane_bank_q;
  logic            read_clk;

  // follows the op through the bank read edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_lane_bank_q <= op_lane_bank;
    bank_flush <= op_flush;
    bank_position <= op_position;
    bank_end <= op_end;
    bank_peer <= op_peer;
    bank_first <= op_first;
    bank_member <= op_member;
    bank_unit <= op_unit;
    bank_items <= op_items;
  end

  // the macro outputs go straight into this register
  clock_gate u_read_gate (
    .clk(clk),
    .enable(bank_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      read_data[lane] <= bank_read_data[bank_lane_bank_q[lane]];
    end
  end

endmodule
