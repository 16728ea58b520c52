module resharder_tile_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [23:0] push_data,
  output logic        space,

  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [23:0] tile_data
);

  logic [3:0]       filled;
  logic [3:0][23:0] entry;
  logic             pop;
  logic [3:0]       shifted_filled;
  logic [3:0][23:0] shifted_entry;
  logic [3:0]       fill;

  assign pop = filled[0] & tile_ready;
  assign space = ~filled[3];

  always_comb begin
    shifted_filled = pop ? {1'b0, filled[3:1]} : filled;
    shifted_entry = pop ? {24'b0, entry[3:1]} : entry;
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        fill[i] = push & ~shifted_filled[i];
      end else begin
        fill[i] = push & ~shifted_filled[i] & shifted_filled[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      filled <= shifted_filled | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (fill[i]) begin
        entry[i] <= push_data;
      end else begin
        entry[i] <= shifted_entry[i];
      end
    end
  end

  assign tile_valid = filled[0] & reset_n;
  assign tile_data = entry[0];

endmodule
