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

  input  logic [3:0]       queue_load,
  input  logic [3:0][6:0]  queue_load_peer,
  input  logic [3:0]       queue_waiting,
  input  logic [3:0][63:0] queue_head,
  output logic [3:0]       grant,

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

  // hold queue, entry 0 waits for room in its slice's descriptor queue
  logic [DEPTH-1:0]       filled;
  logic [DEPTH-1:0][65:0] entry;
  logic [1:0]             head_slice;
  logic                   issue;

  assign head_slice = entry[0][65:64];
  assign issue = filled[0] & queue_space[head_slice];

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

  // credits are taken as a slice's descriptor waits in its queue's port register, one slice a cycle
  logic [3:0][7:0] port_credits;
  logic [3:0][6:0] port_peer;
  logic [3:0]      port_drop;
  logic [3:0][5:0] port_flits;
  logic [3:0]      request;

  for (genvar s = 0; s < 4; s++) begin : g_request
    assign port_peer[s] = queue_head[s][54:48];
    assign port_drop[s] = queue_head[s][57];
    assign port_flits[s] = queue_head[s][63:58];

    // count >= flits, with flits stored less one
    assign request[s] = queue_waiting[s] & (port_drop[s] | (port_credits[s] > {2'b0, port_flits[s]}));
  end

  // the slice after the last one granted goes first
  logic [1:0] last_slice;
  logic [1:0] grant_slice;
  logic       granting;

  always_comb begin
    grant = '0;
    grant_slice = last_slice;
    for (int k = 1; k <= 4; k++) begin
      if (~|grant & request[2'(last_slice + 2'(k))]) begin
        grant[2'(last_slice + 2'(k))] = 1'b1;
        grant_slice = 2'(last_slice + 2'(k));
      end
    end
  end

  assign granting = |request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_slice <= '0;
    end else if (granting) begin
      last_slice <= grant_slice;
    end
  end

  logic [6:0] take_peer;
  logic [5:0] take_flits;
  logic [7:0] take_credits;
  logic       take;

  assign take_peer = port_peer[grant_slice];
  assign take_flits = port_flits[grant_slice];
  assign take_credits = port_credits[grant_slice];
  assign take = granting & ~port_drop[grant_slice];

  // value after this take, with a return to the same peer
  logic       take_returned;
  logic [8:0] taken_sum;
  logic [7:0] taken_value;

  assign take_returned = return_valid & (return_peer == take_peer);
  assign taken_sum = {1'b0, take_credits} - {3'b0, take_flits} - 9'd1 + {5'b0, take_returned ? return_count : 4'd0};
  assign taken_value = taken_sum[8] ? 8'hff : taken_sum[7:0];

  // a port's count is read as its descriptor is loaded and kept current after
  for (genvar s = 0; s < 4; s++) begin : g_port
    logic [7:0] loaded_stored;

    assign loaded_stored = credits_of(credits, queue_load_peer[s]);

    always_ff @(posedge clk) begin
      if (queue_load[s]) begin
        if (take & (queue_load_peer[s] == take_peer)) begin
          port_credits[s] <= taken_value;
        end else if (return_valid & (return_peer == queue_load_peer[s])) begin
          port_credits[s] <= return_value;
        end else begin
          port_credits[s] <= loaded_stored;
        end
      end else if (take & (port_peer[s] == take_peer)) begin
        port_credits[s] <= taken_value;
      end else if (return_valid & (return_peer == port_peer[s])) begin
        port_credits[s] <= return_value;
      end
    end
  end

  for (genvar p = 0; p < NUM_PEERS; p++) begin : g_peer
    logic       take_hit;
    logic       credit_clk;
    logic [7:0] count;

    assign take_hit = take & (take_peer == 7'(p));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | take_hit | return_select[p]),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!reset_n) begin
        count <= '0;
      end else if (take_hit) begin
        count <= taken_value;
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
      overflow <= return_valid & ((take & take_returned) ? taken_sum[8] : return_sum[8]);
    end
  end

  // issue into the descriptor queues
  for (genvar s = 0; s < 4; s++) begin : g_push
    assign push[s] = issue & (head_slice == 2'(s));
  end

  assign push_descriptor = entry[0][63:0];

  assign read_credits = credits_of(credits, read_peer);

endmodule
