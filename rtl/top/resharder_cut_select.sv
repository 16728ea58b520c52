module resharder_cut_select (
  input  logic [15:0]       position,
  input  logic [15:0]       high,
  input  logic [4:0]        count,
  input  logic [15:0][15:0] cut,
  input  logic [15:0][15:0] precedence,
  output logic              found,
  output logic [15:0]       next_cut,
  output logic [15:0]       passed
);

  logic [15:0] used;
  logic [15:0] greater;
  logic [15:0] below_high;
  logic [15:0] candidate;
  logic [15:0] chosen;

  for (genvar i = 0; i < 16; i++) begin : g_compare
    assign used[i] = count > 5'(i);
    assign greater[i] = cut[i] > position;
    assign below_high[i] = cut[i] < high;
    assign candidate[i] = used[i] & greater[i] & below_high[i];
  end

  // least candidate, one-hot from the stored order
  for (genvar i = 0; i < 16; i++) begin : g_choose
    assign chosen[i] = candidate[i] & ~|(candidate & precedence[i]);
  end

  always_comb begin
    next_cut = '0;
    for (int i = 0; i < 16; i++) begin
      next_cut = next_cut | ({16{chosen[i]}} & cut[i]);
    end
  end

  assign found = |candidate;
  assign passed = used & ~greater;

endmodule
