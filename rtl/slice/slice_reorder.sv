module slice_reorder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             read_valid,
  input  logic             read_narrow,
  input  logic             read_flush,
  input  logic [7:0][63:0] read_data,
  input  logic [5:0]       read_position,
  input  logic [3:0]       read_count,
  input  logic             read_end,
  input  logic [6:0]       read_peer,
  input  logic             read_first,
  input  logic [7:0]       read_member,
  input  logic             read_unit3,
  input  logic [3:0]       read_items,
  output logic             merge_valid,
  output logic [7:0][63:0] merge_data,
  output logic [5:0]       merge_base,
  output logic [2:0]       merge_low,
  output logic [3:0]       merge_high,
  output logic             merge_end,
  output logic [6:0]       merge_peer
);

  logic [7:0][2:0][63:0] held_q;
  logic [7:0]            held_valid_q;
  logic [4:0]            emitted_q;

  logic [7:0][2:0][63:0] view;
  logic [7:0]            view_valid;
  logic                  group_op;
  logic                  loading;
  logic [4:0]            emit_start;
  logic [4:0]            total;
  logic [4:0]            available;
  logic [1:0]            window;
  logic [4:0]            window_end;
  logic [4:0]            emit_stop;
  logic                  emit;
  logic [7:0][63:0]      window_data;

  assign group_op = read_valid & read_narrow;
  assign loading = group_op & ~read_flush;

  // rows or columns of the group, in place, with the newest read taken straight from the rotator
  always_comb begin
    logic [1:0] rank;
    rank = 2'd0;
    for (int item = 0; item < 8; item++) begin
      for (int part = 0; part < 3; part++) begin
        logic [2:0] lane;
        lane = read_unit3 ? 3'(3 * rank + 2'(part)) : 3'(2 * rank + 2'(part));
        if (loading && read_member[item]) begin
          view[item][part] = read_data[lane];
        end else begin
          view[item][part] = held_q[item][part];
        end
      end
      rank = rank + {1'b0, read_member[item]};
    end
    view_valid = (read_first ? 8'd0 : held_valid_q) | (loading ? read_member : 8'd0);
  end

  // longest run of chunks present, cut at the end of the current flit window
  always_comb begin
    logic [3:0] first_missing;
    first_missing = read_items;
    for (int item = 7; item >= 0; item--) begin
      if (4'(item) < read_items && !view_valid[item]) begin
        first_missing = 4'(item);
      end
    end
    total = read_unit3 ? 5'(read_items) * 5'd3 : {read_items, 1'b0};
    available = read_unit3 ? 5'(first_missing) * 5'd3 : {first_missing, 1'b0};
    emit_start = read_first ? 5'd0 : emitted_q;
    window = emit_start[4:3];
    window_end = ({window, 3'b000} + 5'd8 < total) ? {window, 3'b000} + 5'd8 : total;
    emit_stop = (available < window_end) ? available : window_end;
    emit = group_op & (emit_stop > emit_start);
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [4:0] chunk;
      logic [2:0] item;
      logic [1:0] part;
      chunk = {window, 3'b000} + 5'(lane);
      if (!read_unit3) begin
        item = chunk[3:1];
        part = {1'b0, chunk[0]};
      end else if (chunk < 5'd24) begin
        item = 3'(chunk / 5'd3);
        part = 2'(chunk % 5'd3);
      end else begin
        item = 3'd0;
        part = 2'd0;
      end
      window_data[lane] = view[item][part];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid_q <= 8'd0;
      emitted_q <= 5'd0;
    end else if (group_op) begin
      held_valid_q <= view_valid;
      emitted_q <= emit ? emit_stop : emit_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int item = 0; item < 8; item++) begin
      if (loading && read_member[item]) begin
        held_q[item] <= view[item];
      end
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= (read_valid & ~read_narrow) | emit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_narrow) begin
      merge_data <= read_data;
      merge_base <= read_position;
      merge_low <= 3'd0;
      merge_high <= read_count;
      merge_end <= read_end;
      merge_peer <= read_peer;
    end else if (emit) begin
      merge_data <= window_data;
      merge_base <= read_position + {1'b0, window, 3'b000};
      merge_low <= emit_start[2:0];
      merge_high <= 4'(emit_stop - {window, 3'b000});
      merge_end <= read_end & (emit_stop == total);
      merge_peer <= read_peer;
    end
  end

endmodule
