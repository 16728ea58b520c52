module resharder_tracker #(
  parameter int NUM_PEERS = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_slice,
  input  logic [63:0] in_descriptor,
  output logic [3:0][2:0] held,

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

  // hold queues, one a slice, entry 0 of each waits for credits
  logic [3:0][DEPTH-1:0]       filled;
  logic [3:0][DEPTH-1:0][63:0] entry;
  logic [3:0][7:0]             head_credits;

  logic [3:0][6:0] head_peer;
  logic [3:0]      head_drop;
  logic [3:0][5:0] head_flits;
  logic [3:0]      ready;

  for (genvar s = 0; s < 4; s++) begin : g_head
    assign head_peer[s] = entry[s][0][54:48];
    assign head_drop[s] = entry[s][0][57];
    assign head_flits[s] = entry[s][0][63:58];

    // count >= flits, with flits stored less one
    assign ready[s] = filled[s][0] & queue_space[s] & (head_drop[s] | (head_credits[s] > {2'b0, head_flits[s]}));
  end

  // one issue a cycle, the slice after the last one issued first
  logic [1:0] last_slice;
  logic [3:0] issue;
  logic [1:0] issue_slice;
  logic       issuing;

  always_comb begin
    issue = '0;
    issue_slice = last_slice;
    for (int k = 1; k <= 4; k++) begin
      if (~|issue & ready[2'(last_slice + 2'(k))]) begin
        issue[2'(last_slice + 2'(k))] = 1'b1;
        issue_slice = 2'(last_slice + 2'(k));
      end
    end
  end

  assign issuing = |ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_slice <= '0;
    end else if (issuing) begin
      last_slice <= issue_slice;
    end
  end

  logic [6:0] issue_peer;
  logic       issue_drop;
  logic [5:0] issue_flits;
  logic [7:0] issue_credits;
  logic       taken;

  assign issue_peer = head_peer[issue_slice];
  assign issue_drop = head_drop[issue_slice];
  assign issue_flits = head_flits[issue_slice];
  assign issue_credits = head_credits[issue_slice];
  assign taken = issuing & ~issue_drop;

  for (genvar s = 0; s < 4; s++) begin : g_hold
    logic [DEPTH-1:0]       shifted_filled;
    logic [DEPTH-1:0][63:0] shifted_entry;
    logic [DEPTH-1:0]       fill;
    logic                   arriving;

    assign arriving = in_valid & (in_slice == 2'(s));

    always_comb begin
      shifted_filled = issue[s] ? {1'b0, filled[s][DEPTH-1:1]} : filled[s];
      shifted_entry = issue[s] ? {64'b0, entry[s][DEPTH-1:1]} : entry[s];
      for (int i = 0; i < DEPTH; i++) begin
        if (i == 0) begin
          fill[i] = arriving & ~shifted_filled[i];
        end else begin
          fill[i] = arriving & ~shifted_filled[i] & shifted_filled[i - 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        filled[s] <= '0;
      end else begin
        filled[s] <= shifted_filled | fill;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fill[i]) begin
          entry[s][i] <= in_descriptor;
        end else begin
          entry[s][i] <= shifted_entry[i];
        end
      end
    end

    always_comb begin
      held[s] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        held[s] = held[s] + {2'b0, filled[s][i]};
      end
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
  logic       issue_returned;
  logic [8:0] issued_sum;
  logic [7:0] issued_value;

  assign issue_returned = return_valid & (return_peer == issue_peer);
  assign issued_sum = {1'b0, issue_credits} - {3'b0, issue_flits} - 9'd1 + {5'b0, issue_returned ? return_count : 4'd0};
  assign issued_value = issued_sum[8] ? 8'hff : issued_sum[7:0];

  // each next head's count is read a cycle early and kept current, also across an issue of another slice
  logic [7:0] arriving_stored;

  assign arriving_stored = credits_of(credits, in_descriptor[54:48]);

  for (genvar s = 0; s < 4; s++) begin : g_credits
    logic [7:0] queued_stored;
    logic [6:0] candidate_peer;
    logic [7:0] candidate_value;
    logic       head_moves;

    assign queued_stored = credits_of(credits, entry[s][1][54:48]);
    assign candidate_peer = filled[s][1] ? entry[s][1][54:48] : in_descriptor[54:48];
    assign head_moves = issue[s] | ~filled[s][0];

    always_comb begin
      if (taken & (candidate_peer == issue_peer)) begin
        candidate_value = issued_value;
      end else if (return_valid & (return_peer == candidate_peer)) begin
        candidate_value = return_value;
      end else if (filled[s][1]) begin
        candidate_value = queued_stored;
      end else begin
        candidate_value = arriving_stored;
      end
    end

    always_ff @(posedge clk) begin
      if (head_moves) begin
        head_credits[s] <= candidate_value;
      end else if (taken & (head_peer[s] == issue_peer)) begin
        head_credits[s] <= issued_value;
      end else if (return_valid & (return_peer == head_peer[s])) begin
        head_credits[s] <= return_value;
      end
    end
  end

  for (genvar p = 0; p < NUM_PEERS; p++) begin : g_peer
    logic       issue_hit;
    logic       credit_clk;
    logic [7:0] count;

    assign issue_hit = taken & (issue_peer == 7'(p));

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
      overflow <= return_valid & ((taken & issue_returned) ? issued_sum[8] : return_sum[8]);
    end
  end

  // issue into the descriptor queues
  assign push = issue;
  assign push_descriptor = entry[issue_slice][0];

  assign read_credits = credits_of(credits, read_peer);

endmodule
