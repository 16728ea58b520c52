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
  logic [1:0]       entry_valid_q;
  logic [1:0]       entry_valid_next;
  logic             write_slot_q;
  logic             read_slot_q;
  logic [WIDTH-1:0] entry_data_q [2];
  logic             in_fire;
  logic             out_fire;

  // both handshake outputs drop with the asynchronous assertion of reset_n
  assign in_ready = in_ready_q & reset_n;
  assign out_valid = out_valid_q & reset_n;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // handshake state
  // in_valid and out_ready reach these registers only, never a data enable, so a port's handshake
  // input drives a few flops whatever the width
  always_comb begin
    entry_valid_next = entry_valid_q;
    if (out_fire) begin
      entry_valid_next[read_slot_q] = 1'b0;
    end
    if (in_fire) begin
      entry_valid_next[write_slot_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= 2'b00;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      in_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= entry_valid_next;
      write_slot_q <= write_slot_q ^ in_fire;
      read_slot_q <= read_slot_q ^ out_fire;
      in_ready_q <= ~&entry_valid_next;
      out_valid_q <= |entry_valid_next;
    end
  end

  // entries
  // the free write slot samples in_data on every edge and keeps the beat once its valid bit is set,
  // so its enable comes from registers alone
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (write_slot_q == 1'(slot) && !entry_valid_q[slot]) begin
        entry_data_q[slot] <= in_data;
      end
    end
  end

  assign out_data = read_slot_q ? entry_data_q[1] : entry_data_q[0];

endmodule
