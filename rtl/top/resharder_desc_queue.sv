module resharder_desc_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_descriptor,
  output logic        space,

  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data
);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  stored;
  logic        fetched;
  logic        out_valid;
  logic [63:0] read_data;
  logic        forward;
  logic        read;

  // the macro output holds one word ahead of the port register
  assign forward = fetched & (~out_valid | desc_ready);
  assign read = (stored != 8'd0) & (~fetched | forward);
  assign space = ~stored[7];

  regfile_128x64 u_queue (
    .clk           (clk),
    .read_enable   (read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_descriptor)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      fetched <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'b0, push};
      read_pointer <= read_pointer + {6'b0, read};
      stored <= stored + {7'b0, push} - {7'b0, read};
      fetched <= read | (fetched & ~forward);
      out_valid <= forward | (out_valid & ~desc_ready);
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    desc_data <= read_data;
  end

  assign desc_valid = out_valid & reset_n;

endmodule
