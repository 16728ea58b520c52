module resharder_tracker #(
  parameter int NUM_PEERS = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_slice,
  input  logic [63:0] in_descriptor,
  output logic [2:0]  held,

  input  logic        credit_valid,
  input  logic [6:0]  credit_peer,
  input  logic [3:0]  credit_count,

  input  logic [3:0]  queue_space,
  output logic [3:0]  push,
  output logic [63:0] push_descriptor,

  input  logic [6:0]  read_peer,
  output logic [7:0]  read_credits,

  output logic        overflow,
  output logic        peer_error
);

  localparam int DEPTH = 4;

  // return port register, the peer decoded ahead of it
  logic                 return_valid;
  logic [NUM_PEERS-1:0] return_select;
  logic [6:0]           return_peer;
  logic [3:0]           return_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
      return_select <= '0;
      peer_error <= 1'b0;
    end else begin
      return_valid <= credit_valid & ({1'b0, credit_peer} < 8'(NUM_PEERS));
      for (int p = 0; p < NUM_PEERS; p++) begin
        return_select[p] <= credit_valid & (credit_peer == 7'(p));
      end
      peer_error <= credit_valid & ({1'b0, credit_peer} >= 8'(NUM_PEERS));
    end
  end

  always_ff @(posedge clk) begin
    return_peer <= credit_peer;
    return_count <= credit_count;
  end

  // hold queue, entry 0 waits for credits
  logic [DEPTH-1:0]       filled;
  logic [DEPTH-1:0][65:0] entry;
  logic [7:0]             head_credits;

  logic [6:0] head_peer;
  logic       head_drop;
  logic [5:0] head_flits;
  logic [1:0] head_slice;
  logic       enough;
  logic       issue;

  assign head_peer = entry[0][54:48];
  assign head_drop = entry[0][57];
  assign head_flits = entry[0][63:58];
  assign head_slice = entry[0][65:64];

  // count >= flits, with flits stored less one
  assign enough = head_credits > {2'b0, head_flits};
  assign issue = filled[0] & queue_space[head_slice] & (head_drop | enough);

  logic [DEPTH-1:0]       shifted_filled;
  logic [DEPTH-1:0][65:0] shifted_entry;
  logic [DEPTH-1:0]       fill;

  always_comb begin
    shifted_filled = issue ? {1'b0, filled[DEPTH-1:1]} : filled;
    shifted_entry = issue ? {66'b0, entry[DEPTH-1:1]} : entry;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        fill[i] = in_valid & ~shifted_filled[i];
      end else begin
        fill[i] = in_valid & ~shifted_filled[i] & shifted_filled[i - 1];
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
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        entry[i] <= {in_slice, in_descriptor};
      end else begin
        entry[i] <= shifted_entry[i];
      end
    end
  end

  always_comb begin
    held = '0;
    for (int i = 0; i < DEPTH; i++) begin
      held = held + {2'b0, filled[i]};
    end
  end

  // credit counts
  logic [NUM_PEERS-1:0][7:0] credits;

  function automatic logic [7:0] credits_of(input logic [NUM_PEERS-1:0][7:0] table_in, input logic [6:0] peer_in);
    logic [7:0] value;
    value = '0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      if (peer_in == 7'(p)) begin
        value = value | table_in[p];
      end
    end
    return value;
  endfunction

  // value after the return now applied
  logic [7:0] return_stored;
  logic [8:0] return_sum;
  logic [7:0] return_value;

  always_comb begin
    return_stored = '0;
    for (int p = 0; p < NUM_PEERS; p++) begin
      return_stored = return_stored | ({8{return_select[p]}} & credits[p]);
    end
  end

  assign return_sum = {1'b0, return_stored} + {5'b0, return_count};
  assign return_value = return_sum[8] ? 8'hff : return_sum[7:0];

  // value after this issue, with a return to the same peer
  logic       head_returned;
  logic [8:0] issued_sum;
  logic [7:0] issued_value;

  assign head_returned = return_valid & (return_peer == head_peer);
  assign issued_sum = {1'b0, head_credits} - {3'b0, head_flits} - 9'd1 + {5'b0, head_returned ? return_count : 4'd0};
  assign issued_value = issued_sum[8] ? 8'hff : issued_sum[7:0];

  // the next head's count is read a cycle early and kept current
  logic [7:0] queued_stored;
  logic [7:0] arriving_stored;
  logic [6:0] candidate_peer;
  logic [7:0] candidate_value;
  logic       head_moves;

  assign queued_stored = credits_of(credits, entry[1][54:48]);
  assign arriving_stored = credits_of(credits, in_descriptor[54:48]);
  assign candidate_peer = filled[1] ? entry[1][54:48] : in_descriptor[54:48];
  assign head_moves = issue | ~filled[0];

  always_comb begin
    if (return_valid & (return_peer == candidate_peer)) begin
      candidate_value = return_value;
    end else if (filled[1]) begin
      candidate_value = queued_stored;
    end else begin
      candidate_value = arriving_stored;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_moves) begin
      head_credits <= head_returned ? return_value : head_credits;
    end else if (issue & ~head_drop & (candidate_peer == head_peer)) begin
      head_credits <= issued_value;
    end else begin
      head_credits <= candidate_value;
    end
  end

  for (genvar p = 0; p < NUM_PEERS; p++) begin : g_peer
    logic       issue_hit;
    logic       credit_clk;
    logic [7:0] count;

    assign issue_hit = issue & ~head_drop & (head_peer == 7'(p));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | issue_hit | return_select[p]),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!reset_n) begin
        count <= '0;
      end else if (issue_hit) begin
        count <= issued_value;
      end else begin
        count <= return_value;
      end
    end

    assign credits[p] = count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= return_valid & ((issue & ~head_drop & head_returned) ? issued_sum[8] : return_sum[8]);
    end
  end

  // issue into the descriptor queues
  for (genvar s = 0; s < 4; s++) begin : g_push
    assign push[s] = issue & (head_slice == 2'(s));
  end

  assign push_descriptor = entry[0][63:0];

  assign read_credits = credits_of(credits, read_peer);

endmodule
