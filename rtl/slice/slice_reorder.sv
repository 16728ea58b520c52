module slice_reorder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             bank_valid,
  input  logic             bank_flush,
  input  logic [5:0]       bank_position,
  input  logic             bank_end,
  input  logic [6:0]       bank_peer,
  input  logic             bank_first,
  input  logic [7:0]       bank_member,
  input  logic [1:0]       bank_unit,
  input  logic [3:0]       bank_items,
  input  logic [7:0][63:0] read_data,
  output logic             merge_valid,
  output logic [7:0][63:0] merge_data,
  output logic [5:0]       merge_base,
  output logic [2:0]       merge_shift,
  output logic [3:0]       merge_high,
  output logic             merge_end,
  output logic [6:0]       merge_peer
);

  logic [7:0]      held_valid_q;
  logic [4:0]      emitted_q;
  logic            loading;
  logic [7:0]      present;
  logic [4:0]      emit_start;
  logic [4:0]      emit_stop;
  logic [4:0]      total;
  logic            emit;
  logic [7:0][1:0] rank;

  logic                  control_emit_q;
  logic [7:0]            control_load_q;
  logic [7:0]            control_single_q;
  logic [7:0][3:0]       control_pair_q;
  logic [7:0][1:0]       control_triple_q;
  logic [7:0][5:0]       control_source_q;
  logic [5:0]            control_base_q;
  logic [2:0]            control_shift_q;
  logic [3:0]            control_high_q;
  logic                  control_end_q;
  logic [6:0]            control_peer_q;

  logic [7:0][2:0][63:0] held_q;
  logic [7:0][2:0][63:0] view;
  logic [7:0][63:0]      window_data;
  logic                  merge_clk;

  // emission control, a cycle ahead of the data
  // each operation passes the longest run of chunks present, up to 8, wherever it falls in the flit rows
  assign loading = bank_valid & ~bank_flush;
  assign present = (bank_first ? 8'd0 : held_valid_q) | (loading ? bank_member : 8'd0);

  always_comb begin
    logic [3:0] first_missing;
    logic [4:0] available;
    logic [4:0] reach;
    logic [1:0] running;
    first_missing = bank_items;
    for (int item = 7; item >= 0; item--) begin
      if (4'(item) < bank_items && !present[item]) begin
        first_missing = 4'(item);
      end
    end
    total = 5'(bank_items * {2'b00, bank_unit});
    available = 5'(first_missing * {2'b00, bank_unit});
    emit_start = bank_first ? 5'd0 : emitted_q;
    reach = emit_start + 5'd8;
    emit_stop = (available < reach) ? available : reach;
    emit = bank_valid & (emit_stop > emit_start);
    running = 2'd0;
    for (int item = 0; item < 8; item++) begin
      rank[item] = running;
      running = running + {1'b0, bank_member[item]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid_q <= 8'd0;
      emitted_q <= 5'd0;
      control_emit_q <= 1'b0;
      control_load_q <= 8'd0;
      control_single_q <= '0;
      control_pair_q <= '0;
      control_triple_q <= '0;
      control_source_q <= '0;
    end else begin
      if (bank_valid) begin
        held_valid_q <= present;
        emitted_q <= emit ? emit_stop : emit_start;
      end
      control_emit_q <= emit;
      control_load_q <= loading ? bank_member : 8'd0;
      // lane of each unit in the read, its own lane for a unit of one chunk
      for (int item = 0; item < 8; item++) begin
        control_single_q[item] <= loading & bank_member[item] & (bank_unit == 2'd1);
        for (int slot = 0; slot < 4; slot++) begin
          control_pair_q[item][slot] <= loading & bank_member[item] & (bank_unit == 2'd2) & (rank[item] == 2'(slot));
        end
        for (int slot = 0; slot < 2; slot++) begin
          control_triple_q[item][slot] <= loading & bank_member[item] & (bank_unit == 2'd3) & (rank[item] == 2'(slot));
        end
      end
      // flit window of each lane: lane i takes the chunk of the run that is i modulo 8
      for (int lane = 0; lane < 8; lane++) begin
        logic [1:0] window;
        window = emit_start[4:3] + {1'b0, 3'(lane) < emit_start[2:0]};
        control_source_q[lane][0] <= (bank_unit == 2'd1) & (window == 2'd0);
        control_source_q[lane][1] <= (bank_unit == 2'd2) & (window == 2'd0);
        control_source_q[lane][2] <= (bank_unit == 2'd2) & (window == 2'd1);
        control_source_q[lane][3] <= (bank_unit == 2'd3) & (window == 2'd0);
        control_source_q[lane][4] <= (bank_unit == 2'd3) & (window == 2'd1);
        control_source_q[lane][5] <= (bank_unit == 2'd3) & (window == 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    control_peer_q <= bank_peer;
    control_base_q <= bank_position + {1'b0, emit_start};
    control_shift_q <= bank_position[2:0];
    control_high_q <= 4'(emit_stop - emit_start);
    control_end_q <= bank_end & (emit_stop == total);
  end

  // units of the group in place, the newest read taken straight from the rotator
  always_comb begin
    for (int item = 0; item < 8; item++) begin
      for (int part = 0; part < 3; part++) begin
        view[item][part] = {64{~control_load_q[item]}} & held_q[item][part];
        if (part == 0) begin
          view[item][part] = view[item][part] | ({64{control_single_q[item]}} & read_data[item]);
        end
        if (part < 2) begin
          for (int slot = 0; slot < 4; slot++) begin
            view[item][part] = view[item][part] | ({64{control_pair_q[item][slot]}} & read_data[2 * slot + part]);
          end
        end
        for (int slot = 0; slot < 2; slot++) begin
          view[item][part] = view[item][part] | ({64{control_triple_q[item][slot]}} & read_data[3 * slot + part]);
        end
      end
    end
  end

  for (genvar item = 0; item < 8; item++) begin : g_item
    logic             item_clk;
    logic [2:0][63:0] value_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(control_load_q[item]),
      .test_enable(scan_en),
      .gated_clk(item_clk)
    );

    always_ff @(posedge item_clk) begin
      value_q <= view[item];
    end

    assign held_q[item] = value_q;
  end

  // chunk c of the run in lane c modulo 8, which the packer turns into place from the group's first position
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      window_data[lane] = ({64{control_source_q[lane][0]}} & view[lane][0]) |
                          ({64{control_source_q[lane][1]}} & view[lane / 2][lane % 2]) |
                          ({64{control_source_q[lane][2]}} & view[4 + lane / 2][lane % 2]) |
                          ({64{control_source_q[lane][3]}} & view[lane / 3][lane % 3]) |
                          ({64{control_source_q[lane][4]}} & view[(8 + lane) / 3][(8 + lane) % 3]) |
                          ({64{control_source_q[lane][5]}} & view[(16 + lane) / 3][(16 + lane) % 3]);
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= control_emit_q;
    end
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(control_emit_q),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= window_data;
  end

  always_ff @(posedge clk) begin
    merge_base <= control_base_q;
    merge_shift <= control_shift_q;
    merge_high <= control_high_q;
    merge_end <= control_end_q;
    merge_peer <= control_peer_q;
  end

endmodule
