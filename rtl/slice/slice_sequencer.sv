module slice_sequencer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            descriptor_valid,
  output logic            descriptor_take,
  input  logic [7:0]      descriptor_chunk,
  input  logic [2:0]      descriptor_row,
  input  logic [7:0]      descriptor_width,
  input  logic [7:0]      descriptor_height,
  input  logic [7:0]      descriptor_depth,
  input  logic [6:0]      descriptor_peer,
  input  logic            descriptor_order,
  input  logic            descriptor_last,
  input  logic            descriptor_drop,
  input  logic [1:0]      tile_complete,
  input  logic [1:0][7:0] tile_length,
  input  logic [1:0][7:0] tile_times3,
  input  logic [1:0][7:0] tile_times5,
  input  logic [1:0][7:0] tile_times7,
  input  logic [1:0][7:0] tile_plane,
  input  logic [1:0][2:0] tile_height,
  output logic            release_valid,
  output logic            release_tile,
  input  logic            row_free,
  output logic [7:0]      bank_read_enable,
  output logic [7:0][5:0] bank_read_address,
  output logic            op_valid,
  output logic            op_narrow,
  output logic            op_flush,
  output logic [7:0][2:0] op_lane_bank,
  output logic [5:0]      op_position,
  output logic [3:0]      op_count,
  output logic            op_end,
  output logic [6:0]      op_peer,
  output logic            op_first,
  output logic [7:0]      op_member,
  output logic            op_unit3,
  output logic [3:0]      op_items
);

  localparam int ROWS = 8;

  localparam logic [1:0] SEGMENT_X = 2'd0;
  localparam logic [1:0] SEGMENT_Y = 2'd1;
  localparam logic [1:0] NARROW_ROW = 2'd2;
  localparam logic [1:0] NARROW_COLUMN = 2'd3;

  logic       walk_valid_q;
  logic       walk_drop_q;
  logic       walk_last_q;
  logic [6:0] walk_peer_q;
  logic [1:0] mode_q;
  logic       unit3_q;
  logic [8:0] inner_total_q;
  logic [8:0] outer_total_q;
  logic [8:0] inner_remaining_q;
  logic [8:0] outer_remaining_q;
  logic [8:0] plane_remaining_q;
  logic [7:0] plane_chunk_q;
  logic [2:0] plane_row_q;
  logic [7:0] outer_chunk_q;
  logic [2:0] outer_row_q;
  logic [7:0] segment_chunk_q;
  logic [7:0] covered_q;
  logic       flushing_q;
  logic       read_tile_q;
  logic [5:0] position_q;
  logic [3:0] free_rows_q;

  logic       narrow;
  logic [7:0] length;
  logic [1:0] rotation_code;
  logic [7:0][7:0] multiple;
  logic [3:0] count;
  logic [3:0] items;
  logic [7:0] item_mask;
  logic [4:0] group_chunks;
  logic       last_inner;
  logic       last_outer;
  logic       last_plane;

  logic [7:0][2:0] item_bank;
  logic [7:0][1:0] class_id;
  logic [2:0] first_open;
  logic [7:0] member;
  logic       last_read;
  logic       group_done;

  logic [2:0] offset;
  logic [2:0] need;
  logic       ready_to_read;
  logic       issue;
  logic       final_op;
  logic       drop_done;
  logic       finish;
  logic [5:0] position_after;

  logic [7:0][2:0] lane_a;
  logic [7:0][2:0] lane_b;
  logic [7:0]      lane_valid;
  logic [7:0][2:0] lane_bank;
  logic [7:0][4:0] lane_address;

  function automatic logic [2:0] rotation(input logic [2:0] row, input logic [1:0] code);
    case (code)
      2'd0: rotation = 3'd0;
      2'd1: rotation = {2'b00, row[2]};
      2'd2: rotation = {1'b0, row[2:1]};
      default: rotation = row;
    endcase
  endfunction

  // geometry of the tile being read
  assign length = tile_length[read_tile_q];
  assign multiple[0] = 8'd0;
  assign multiple[1] = length;
  assign multiple[2] = {length[6:0], 1'b0};
  assign multiple[3] = tile_times3[read_tile_q];
  assign multiple[4] = {length[5:0], 2'b00};
  assign multiple[5] = tile_times5[read_tile_q];
  assign multiple[6] = {tile_times3[read_tile_q][6:0], 1'b0};
  assign multiple[7] = tile_times7[read_tile_q];

  always_comb begin
    casez (length[2:0])
      3'b??1: rotation_code = 2'd0;
      3'b?10: rotation_code = 2'd1;
      3'b100: rotation_code = 2'd2;
      default: rotation_code = 2'd3;
    endcase
  end

  // loop state
  assign narrow = mode_q[1];
  assign count = (inner_remaining_q > 9'd8) ? 4'd8 : inner_remaining_q[3:0];
  assign items = (outer_remaining_q > 9'd8) ? 4'd8 : outer_remaining_q[3:0];
  assign item_mask = 8'((9'd1 << items) - 9'd1);
  assign group_chunks = unit3_q ? 5'(items) * 5'd3 : {items, 1'b0};
  assign last_inner = inner_remaining_q <= 9'd8;
  assign last_outer = narrow ? (outer_remaining_q <= 9'd8) : (outer_remaining_q == 9'd1);
  assign last_plane = plane_remaining_q == 9'd1;

  // read classes of a narrow group
  always_comb begin
    logic [2:0] delta01;
    logic [2:0] delta02;
    logic [2:0] delta12;
    logic [3:1] hit;
    for (int item = 0; item < 8; item++) begin
      item_bank[item] = segment_chunk_q[2:0] + multiple[item][2:0] + rotation(outer_row_q + 3'(item), rotation_code);
    end
    delta01 = item_bank[1] - item_bank[0];
    delta02 = item_bank[2] - item_bank[0];
    delta12 = item_bank[2] - item_bank[1];
    for (int step = 1; step <= 3; step++) begin
      hit[step] = (delta01 == 3'(step)) | (delta01 == 3'(8 - step)) |
                  (delta02 == 3'(step)) | (delta02 == 3'(8 - step)) |
                  (unit3_q & ((delta12 == 3'(step)) | (delta12 == 3'(8 - step))));
    end
    for (int item = 0; item < 8; item++) begin
      logic [2:0] index;
      logic [1:0] spread;
      index = 3'(item);
      spread = 2'((3 * item) % 8 / 2);
      if (mode_q == NARROW_ROW) begin
        class_id[item] = unit3_q ? item_bank[item][1:0] : {1'b0, item_bank[item][0]};
      end else if (!unit3_q) begin
        if (delta01[0]) begin
          class_id[item] = {1'b0, index[0]};
        end else if (delta01[1]) begin
          class_id[item] = {1'b0, index[1]};
        end else begin
          class_id[item] = {1'b0, index[2]};
        end
      end else if (!hit[1]) begin
        class_id[item] = index[2:1];
      end else if (!hit[2]) begin
        class_id[item] = {index[2], index[0]};
      end else if (!hit[3]) begin
        class_id[item] = spread;
      end else begin
        class_id[item] = index[1:0];
      end
    end
  end

  always_comb begin
    first_open = 3'd0;
    for (int item = 7; item >= 0; item--) begin
      if (item_mask[item] && !covered_q[item]) begin
        first_open = 3'(item);
      end
    end
    for (int item = 0; item < 8; item++) begin
      member[item] = item_mask[item] & (class_id[item] == class_id[first_open]);
    end
  end

  assign last_read = (covered_q | member) == item_mask;

  // a group that fits one flit window is emitted by its last read, a longer one needs a flush cycle
  assign group_done = flushing_q | (last_read & (group_chunks <= 5'd8));

  // flit rows reserved ahead of the packer
  assign offset = position_q[2:0];

  always_comb begin
    logic [2:0] rows;
    rows = 3'((6'(offset) + 6'(group_chunks) + 6'd7) >> 3);
    if (!narrow) begin
      need = {2'b00, (offset == 3'd0) | (4'(offset) + count > 4'd8)};
    end else if (!flushing_q && covered_q == 8'd0) begin
      need = rows - {2'b00, offset != 3'd0};
    end else begin
      need = 3'd0;
    end
  end

  assign ready_to_read = walk_valid_q & ~walk_drop_q & tile_complete[read_tile_q];
  assign issue = ready_to_read & ({1'b0, need} <= free_rows_q);
  assign final_op = narrow ? (group_done & last_outer & last_plane) : (last_inner & last_outer & last_plane);
  assign drop_done = walk_valid_q & walk_drop_q & (~walk_last_q | tile_complete[read_tile_q]);
  assign finish = (issue & final_op) | drop_done;
  assign descriptor_take = ~walk_valid_q | finish;

  always_comb begin
    logic [5:0] advanced;
    if (!narrow) begin
      advanced = position_q + 6'(count);
    end else if (group_done) begin
      advanced = position_q + 6'(group_chunks);
    end else begin
      advanced = position_q;
    end
    if (final_op) begin
      position_after = {advanced[5:3] + {2'b00, advanced[2:0] != 3'd0}, 3'b000};
    end else begin
      position_after = advanced;
    end
  end

  // walk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid_q <= 1'b0;
      read_tile_q <= 1'b0;
      position_q <= 6'd0;
      flushing_q <= 1'b0;
      covered_q <= 8'd0;
    end else begin
      if (finish && walk_last_q) begin
        read_tile_q <= ~read_tile_q;
      end
      if (issue) begin
        position_q <= position_after;
      end
      if (descriptor_take) begin
        walk_valid_q <= descriptor_valid;
      end
      if (descriptor_take && descriptor_valid) begin
        covered_q <= 8'd0;
        flushing_q <= 1'b0;
      end else if (issue && narrow) begin
        if (group_done) begin
          covered_q <= 8'd0;
          flushing_q <= 1'b0;
        end else begin
          covered_q <= covered_q | member;
          flushing_q <= last_read;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_take && descriptor_valid) begin
      logic [1:0] new_mode;
      logic [8:0] width;
      logic [8:0] height;
      width = {1'b0, descriptor_width} + 9'd1;
      height = {1'b0, descriptor_height} + 9'd1;
      if (!descriptor_order) begin
        if (descriptor_width == 8'd0) begin
          new_mode = SEGMENT_Y;
        end else if (descriptor_width <= 8'd2) begin
          new_mode = NARROW_ROW;
        end else begin
          new_mode = SEGMENT_X;
        end
      end else begin
        if (descriptor_height == 8'd0) begin
          new_mode = SEGMENT_X;
        end else if (descriptor_height <= 8'd2) begin
          new_mode = NARROW_COLUMN;
        end else begin
          new_mode = SEGMENT_Y;
        end
      end
      mode_q <= new_mode;
      unit3_q <= descriptor_order ? (descriptor_height == 8'd2) : (descriptor_width == 8'd2);
      walk_drop_q <= descriptor_drop;
      walk_last_q <= descriptor_last;
      walk_peer_q <= descriptor_peer;
      inner_total_q <= (new_mode == SEGMENT_X || new_mode == NARROW_COLUMN) ? width : height;
      outer_total_q <= (new_mode == SEGMENT_X || new_mode == NARROW_ROW) ? height : width;
      inner_remaining_q <= (new_mode == SEGMENT_X || new_mode == NARROW_COLUMN) ? width : height;
      outer_remaining_q <= (new_mode == SEGMENT_X || new_mode == NARROW_ROW) ? height : width;
      plane_remaining_q <= {1'b0, descriptor_depth} + 9'd1;
      plane_chunk_q <= descriptor_chunk;
      plane_row_q <= descriptor_row;
      outer_chunk_q <= descriptor_chunk;
      outer_row_q <= descriptor_row;
      segment_chunk_q <= descriptor_chunk;
    end else if (issue && (!narrow || group_done)) begin
      if (!narrow && !last_inner) begin
        inner_remaining_q <= inner_remaining_q - 9'd8;
        segment_chunk_q <= segment_chunk_q + ((mode_q == SEGMENT_X) ? 8'd8 : {length[4:0], 3'b000});
      end else if (!last_outer) begin
        logic [7:0] next_outer;
        case (mode_q)
          SEGMENT_X: next_outer = outer_chunk_q + length;
          SEGMENT_Y: next_outer = outer_chunk_q + 8'd1;
          NARROW_ROW: next_outer = outer_chunk_q + {length[4:0], 3'b000};
          default: next_outer = outer_chunk_q + 8'd8;
        endcase
        inner_remaining_q <= inner_total_q;
        outer_remaining_q <= outer_remaining_q - (narrow ? 9'd8 : 9'd1);
        outer_chunk_q <= next_outer;
        segment_chunk_q <= next_outer;
        outer_row_q <= outer_row_q + {2'b00, mode_q == SEGMENT_X};
      end else if (!last_plane) begin
        logic [7:0] next_plane;
        logic [2:0] next_row;
        next_plane = plane_chunk_q + tile_plane[read_tile_q];
        next_row = plane_row_q + tile_height[read_tile_q];
        inner_remaining_q <= inner_total_q;
        outer_remaining_q <= outer_total_q;
        plane_remaining_q <= plane_remaining_q - 9'd1;
        plane_chunk_q <= next_plane;
        plane_row_q <= next_row;
        outer_chunk_q <= next_plane;
        outer_row_q <= next_row;
        segment_chunk_q <= next_plane;
      end
    end
  end

  // packer rows: reserved at issue, returned as flits leave
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_rows_q <= 4'(ROWS);
    end else begin
      free_rows_q <= free_rows_q - (issue ? {1'b0, need} : 4'd0) + {3'd0, row_free};
    end
  end

  // release one cycle after the last read, so the writer never meets a read of the same tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_tile <= 1'b0;
    end else begin
      release_valid <= finish & walk_last_q;
      release_tile <= read_tile_q;
    end
  end

  // lanes of the read: chunk = start + multiple[a] + b, row = start row + a
  always_comb begin
    logic [7:0][1:0] rank;
    logic [3:0][2:0] item_of_rank;
    logic [3:0]      rank_used;
    logic [1:0]      running;
    running = 2'd0;
    for (int item = 0; item < 8; item++) begin
      rank[item] = running;
      running = running + {1'b0, member[item]};
    end
    for (int slot = 0; slot < 4; slot++) begin
      item_of_rank[slot] = 3'd0;
      rank_used[slot] = 1'b0;
      for (int item = 0; item < 8; item++) begin
        if (member[item] && rank[item] == 2'(slot)) begin
          item_of_rank[slot] = 3'(item);
          rank_used[slot] = 1'b1;
        end
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      logic [1:0] slot;
      logic [1:0] part;
      if (unit3_q) begin
        slot = (lane >= 3) ? 2'd1 : 2'd0;
        part = 2'(lane % 3);
      end else begin
        slot = 2'(lane / 2);
        part = 2'(lane % 2);
      end
      case (mode_q)
        SEGMENT_X: begin
          lane_a[lane] = 3'd0;
          lane_b[lane] = 3'(lane);
          lane_valid[lane] = 4'(lane) < count;
        end
        SEGMENT_Y: begin
          lane_a[lane] = 3'(lane);
          lane_b[lane] = 3'd0;
          lane_valid[lane] = 4'(lane) < count;
        end
        NARROW_ROW: begin
          lane_a[lane] = item_of_rank[slot];
          lane_b[lane] = {1'b0, part};
          lane_valid[lane] = rank_used[slot] & ~flushing_q & (!unit3_q || lane < 6);
        end
        default: begin
          lane_a[lane] = {1'b0, part};
          lane_b[lane] = item_of_rank[slot];
          lane_valid[lane] = rank_used[slot] & ~flushing_q & (!unit3_q || lane < 6);
        end
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] chunk;
      chunk = segment_chunk_q + multiple[lane_a[lane]] + {5'd0, lane_b[lane]};
      lane_bank[lane] = chunk[2:0] + rotation(outer_row_q + lane_a[lane], rotation_code);
      lane_address[lane] = chunk[7:3];
    end
  end

  // bank ports and lane selects, registered at issue
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read_enable <= 8'd0;
      op_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic hit;
        hit = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          hit = hit | (lane_valid[lane] & (lane_bank[lane] == 3'(bank)));
        end
        bank_read_enable[bank] <= issue & hit;
      end
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int bank = 0; bank < 8; bank++) begin
        logic [4:0] address;
        address = 5'd0;
        for (int lane = 0; lane < 8; lane++) begin
          if (lane_valid[lane] && lane_bank[lane] == 3'(bank)) begin
            address = address | lane_address[lane];
          end
        end
        bank_read_address[bank] <= {read_tile_q, address};
      end
      op_lane_bank <= lane_bank;
      op_narrow <= narrow;
      op_flush <= narrow & flushing_q;
      op_position <= position_q;
      op_count <= count;
      op_end <= narrow ? (last_outer & last_plane) : final_op;
      op_peer <= walk_peer_q;
      op_first <= covered_q == 8'd0;
      op_member <= member;
      op_unit3 <= unit3_q;
      op_items <= items;
    end
  end

endmodule
