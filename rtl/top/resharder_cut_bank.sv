module resharder_cut_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic [3:0]        write_index,
  input  logic [15:0]       write_data,
  input  logic [15:0]       below_write,
  input  logic [15:0]       above_write,
  output logic [15:0][15:0] cut,
  output logic [15:0][15:0] precedence
);

  // cut positions, one gated clock each
  for (genvar k = 0; k < 16; k++) begin : g_cut
    logic        load;
    logic        cut_clk;
    logic [15:0] position;

    assign load = ~reset_n | (write_enable & (write_index == 4'(k)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (cut_clk)
    );

    always_ff @(posedge cut_clk) begin
      if (!reset_n) begin
        position <= '0;
      end else begin
        position <= write_data;
      end
    end

    assign cut[k] = position;
  end

  // pairwise order, ties going to the lower index
  logic order_clk;

  clock_gate u_order_gate (
    .clk         (clk),
    .enable      (~reset_n | write_enable),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      if (j < i) begin : g_pair
        logic lower_first;

        always_ff @(posedge order_clk) begin
          if (!reset_n) begin
            lower_first <= 1'b1;
          end else if (write_index == 4'(j)) begin
            lower_first <= ~below_write[i];
          end else if (write_index == 4'(i)) begin
            lower_first <= ~above_write[j];
          end
        end

        assign precedence[i][j] = lower_first;
        assign precedence[j][i] = ~lower_first;
      end else if (j == i) begin : g_self
        assign precedence[i][j] = 1'b0;
      end
    end
  end

  logic unused_compare;

  assign unused_compare = below_write[0] ^ above_write[15];

endmodule
