module resharder_registers #(
  parameter int NUM_PEERS = 64
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   reg_write,
  input  logic [15:0]            reg_address,
  input  logic [31:0]            reg_write_data,
  output logic [31:0]            reg_read_data,

  input  logic                   box_error,
  input  logic                   peer_error,
  input  logic                   credit_overflow,
  input  logic                   credit_peer_error,
  input  logic                   cmd_error,
  input  logic                   busy,
  input  logic [63:0]            last_base,
  output logic [6:0]             credit_peer,
  input  logic [7:0]             credit_count,

  output logic [6:0]             peer_base,
  output logic [2:0][6:0]        stride,
  output logic [2:0][4:0]        cut_count,
  output logic [2:0][15:0][15:0] cut,
  output logic [2:0][15:0][15:0] precedence
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_PEER_BASE = 16'h0002;
  localparam logic [15:0] ADDRESS_STRIDE = 16'h0003;
  localparam logic [15:0] ADDRESS_NCUT = 16'h0004;
  localparam logic [15:0] ADDRESS_BASE_LOW = 16'h0005;
  localparam logic [15:0] ADDRESS_BASE_HIGH = 16'h0006;

  // decode
  logic       cut_address;
  logic [1:0] cut_axis;
  logic [3:0] cut_index;
  logic       credit_address;

  assign cut_address = (reg_address[15:6] == 10'd0) & (reg_address[5:4] != 2'd0);
  assign cut_axis = reg_address[5:4] - 2'd1;
  assign cut_index = reg_address[3:0];
  assign credit_address = reg_address[15:7] == 9'd2;

  // status, set wins over clear
  logic [4:0] status;
  logic [4:0] status_set;
  logic [4:0] status_clear;

  assign status_set = {cmd_error, credit_peer_error, credit_overflow, peer_error, box_error};
  assign status_clear = (reg_write & (reg_address == ADDRESS_STATUS)) ? reg_write_data[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // base, strides and cut counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peer_base <= '0;
      stride <= '0;
      cut_count <= '0;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_PEER_BASE) begin
        peer_base <= reg_write_data[6:0];
      end
      if (reg_address == ADDRESS_STRIDE) begin
        stride[0] <= reg_write_data[6:0];
        stride[1] <= reg_write_data[14:8];
        stride[2] <= reg_write_data[22:16];
      end
      if (reg_address == ADDRESS_NCUT) begin
        cut_count[0] <= reg_write_data[4:0];
        cut_count[1] <= reg_write_data[12:8];
        cut_count[2] <= reg_write_data[20:16];
      end
    end
  end

  // cuts, ordered against the new value as it is written
  logic [15:0][15:0] cut_written;
  logic [15:0]       below_write;
  logic [15:0]       above_write;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (cut_axis)
        2'd0: cut_written[i] = cut[0][i];
        2'd1: cut_written[i] = cut[1][i];
        default: cut_written[i] = cut[2][i];
      endcase
      below_write[i] = cut_written[i] < reg_write_data[15:0];
      above_write[i] = cut_written[i] > reg_write_data[15:0];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_axis
    resharder_cut_bank u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_enable (reg_write & cut_address & (cut_axis == 2'(a))),
      .write_index  (cut_index),
      .write_data   (reg_write_data[15:0]),
      .below_write  (below_write),
      .above_write  (above_write),
      .cut          (cut[a]),
      .precedence   (precedence[a])
    );
  end

  logic unused_write_data;

  assign unused_write_data = ^reg_write_data[31:23];

  // read back
  assign credit_peer = reg_address[6:0];

  always_comb begin
    reg_read_data = '0;
    if (cut_address) begin
      reg_read_data[15:0] = cut_written[cut_index];
    end else if (credit_address) begin
      reg_read_data[7:0] = credit_count;
    end else begin
      case (reg_address)
        ADDRESS_ID: reg_read_data = {16'h5253, 8'h00, 8'(NUM_PEERS)};
        ADDRESS_STATUS: reg_read_data = {23'b0, busy, 3'b0, status};
        ADDRESS_PEER_BASE: reg_read_data = {25'b0, peer_base};
        ADDRESS_STRIDE: reg_read_data = {9'b0, stride[2], 1'b0, stride[1], 1'b0, stride[0]};
        ADDRESS_NCUT: reg_read_data = {11'b0, cut_count[2], 3'b0, cut_count[1], 3'b0, cut_count[0]};
        ADDRESS_BASE_LOW: reg_read_data = last_base[31:0];
        ADDRESS_BASE_HIGH: reg_read_data = last_base[63:32];
        default: reg_read_data = '0;
      endcase
    end
  end

endmodule
