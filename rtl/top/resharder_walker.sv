module resharder_walker #(
  parameter int NUM_PEERS = 64
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   command_valid,
  output logic                   command_ready,
  input  logic [47:0]            command_low,
  input  logic [63:0]            command_high,

  input  logic [2:0][15:0][15:0] cut,
  input  logic [2:0][15:0][15:0] precedence,
  input  logic [2:0][4:0]        cut_count,
  input  logic [6:0]             peer_base,
  input  logic [2:0][6:0]        stride,

  input  logic [2:0]             held,
  output logic                   sub_valid,
  output logic [1:0]             sub_slice,
  output logic [63:0]            sub_descriptor,

  output logic                   peer_error,
  output logic                   busy
);

  // next command
  logic            next_valid;
  logic [2:0][15:0] next_low;
  logic [2:0][15:0] next_high;
  logic [1:0]      next_slice;
  logic            next_order;
  logic            next_bad;
  logic            take;

  assign command_ready = ~next_valid;
  assign take = command_valid & ~next_valid;

  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_low <= command_low;
    next_high <= command_high[47:0];
    next_slice <= command_high[49:48];
    next_order <= command_high[50];
    next_bad <= command_high[51];
  end

  // walk state
  logic             walk_valid;
  logic [2:0][15:0] walk_low;
  logic [2:0][15:0] walk_high;
  logic [1:0]       walk_slice;
  logic             walk_order;
  logic [2:0][15:0] position;
  logic [2:0][15:0] position_next;

  logic [2:0]       found;
  logic [2:0][15:0] next_cut;
  logic [2:0][15:0] passed;
  logic [2:0][15:0] range_end;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    resharder_cut_select u_select (
      .position   (position[a]),
      .high       (walk_high[a]),
      .count      (cut_count[a]),
      .cut        (cut[a]),
      .precedence (precedence[a]),
      .found      (found[a]),
      .next_cut   (next_cut[a]),
      .passed     (passed[a])
    );

    assign range_end[a] = found[a] ? next_cut[a] : walk_high[a];
  end

  // x fastest, then y, then z
  always_comb begin
    position_next = position;
    if (found[0]) begin
      position_next[0] = next_cut[0];
    end else begin
      position_next[0] = walk_low[0];
      if (found[1]) begin
        position_next[1] = next_cut[1];
      end else begin
        position_next[1] = walk_low[1];
        position_next[2] = found[2] ? next_cut[2] : walk_low[2];
      end
    end
  end

  // the tracker queue must hold everything in flight
  logic       stage1_valid;
  logic       stage2_valid;
  logic [3:0] in_flight;
  logic       advance;
  logic       last;
  logic       finish;
  logic       load;
  logic       start;

  assign in_flight = {1'b0, held} + {3'b0, stage1_valid} + {3'b0, stage2_valid};
  assign advance = walk_valid & (in_flight < 4'd4);
  assign last = ~|found;
  assign finish = advance & last;
  assign load = next_valid & (next_bad | ~walk_valid | finish);
  assign start = load & ~next_bad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (take) begin
        next_valid <= 1'b1;
      end else if (load) begin
        next_valid <= 1'b0;
      end
      if (start) begin
        walk_valid <= 1'b1;
      end else if (finish) begin
        walk_valid <= 1'b0;
      end
    end
  end

  logic walk_clk;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_low <= next_low;
    walk_high <= next_high;
    walk_slice <= next_slice;
    walk_order <= next_order;
  end

  logic position_clk;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      (start | advance),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= start ? next_low : position_next;
  end

  // stage 1: extents and shard indices
  logic [2:0][7:0] stage1_offset;
  logic [2:0][8:0] stage1_start;
  logic [2:0][8:0] stage1_end;
  logic [2:0][4:0] stage1_shard;
  logic            stage1_last;
  logic [1:0]      stage1_slice;
  logic            stage1_order;
  logic [2:0][4:0] shard;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      shard[a] = count_ones(passed[a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= advance;
    end
  end

  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int a = 0; a < 3; a++) begin
      stage1_offset[a] <= position[a][7:0] - walk_low[a][7:0];
      stage1_start[a] <= position[a][8:0];
      stage1_end[a] <= range_end[a][8:0];
    end
    stage1_shard <= shard;
    stage1_last <= last;
    stage1_slice <= walk_slice;
    stage1_order <= walk_order;
  end

  // stage 2: peer and area
  logic [2:0][8:0] extent;
  logic [8:0]      area;
  logic [6:0]      peer;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      extent[a] = stage1_end[a] - stage1_start[a];
    end
    area = extent[0] * extent[1];
    peer = peer_base;
    for (int a = 0; a < 3; a++) begin
      for (int k = 0; k < 5; k++) begin
        peer = peer + (stage1_shard[a][k] ? 7'(stride[a] << k) : 7'd0);
      end
    end
  end

  logic [2:0][7:0] stage2_offset;
  logic [2:0][7:0] stage2_size;
  logic [8:0]      stage2_depth;
  logic [8:0]      stage2_area;
  logic [6:0]      stage2_peer;
  logic            stage2_last;
  logic [1:0]      stage2_slice;
  logic            stage2_order;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_offset <= stage1_offset;
    for (int a = 0; a < 3; a++) begin
      stage2_size[a] <= extent[a][7:0] - 8'd1;
    end
    stage2_depth <= extent[2];
    stage2_area <= area;
    stage2_peer <= peer;
    stage2_last <= stage1_last;
    stage2_slice <= stage1_slice;
    stage2_order <= stage1_order;
  end

  // descriptor
  logic [7:0] volume;
  logic [4:0] flits_less_one;
  logic       drop;

  // a full tile of 256 chunks wraps to 0 here and still gives 31
  assign volume = 8'(stage2_area * stage2_depth);
  assign flits_less_one = 5'((volume - 8'd1) >> 3);
  assign drop = {1'b0, stage2_peer} >= 8'(NUM_PEERS);

  assign sub_valid = stage2_valid;
  assign sub_slice = stage2_slice;
  assign sub_descriptor = {
    {1'b0, flits_less_one},
    drop,
    stage2_last,
    stage2_order,
    stage2_peer,
    stage2_size[2],
    stage2_size[1],
    stage2_size[0],
    stage2_offset[2],
    stage2_offset[1],
    stage2_offset[0]
  };

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      peer_error <= 1'b0;
    end else begin
      peer_error <= stage2_valid & drop;
    end
  end

  assign busy = walk_valid | next_valid;

endmodule
