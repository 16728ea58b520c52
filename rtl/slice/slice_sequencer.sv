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
  input  logic [7:0]      descriptor_length,
  input  logic [7:0]      descriptor_plane,
  input  logic [2:0]      descriptor_plane_rows,
  input  logic [1:0]      descriptor_turn,
  input  logic            descriptor_aligned,
  input  logic [1:0]      tile_parity,
  input  logic [1:0]      tile_complete,
  input  logic            write_tile,
  input  logic [5:0]      write_lines,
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

  function automatic logic [1:0] rotation_code(input logic [2:0] length);
    casez (length)
      3'b??1: rotation_code = 2'd0;
      3'b?10: rotation_code = 2'd1;
      3'b100: rotation_code = 2'd2;
      default: rotation_code = 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] rotation(input logic [2:0] row, input logic [1:0] code);
    case (code)
      2'd0: rotation = 3'd0;
      2'd1: rotation = {2'b00, row[2]};
      2'd2: rotation = {1'b0, row[2:1]};
      default: rotation = row;
    endcase
  endfunction

  // read classes of a narrow group
  function automatic logic [7:0][1:0] read_classes(input logic [2:0] chunk, input logic [2:0] row,
                                                     input logic [2:0] length, input logic unit3,
                                                     input logic columns);
    logic [7:0][2:0] bank;
    logic [2:0]      delta01;
    logic [2:0]      delta02;
    logic [2:0]      delta12;
    logic [3:1]      hit;
    for (int item = 0; item < 8; item++) begin
      bank[item] = chunk + 3'(item * length) + rotation(row + 3'(item), rotation_code(length));
    end
    delta01 = bank[1] - bank[0];
    delta02 = bank[2] - bank[0];
    delta12 = bank[2] - bank[1];
    for (int distance = 1; distance <= 3; distance++) begin
      hit[distance] = (delta01 == 3'(distance)) | (delta01 == 3'(8 - distance)) |
                      (delta02 == 3'(distance)) | (delta02 == 3'(8 - distance)) |
                      (delta12 == 3'(distance)) | (delta12 == 3'(8 - distance));
    end
    for (int item = 0; item < 8; item++) begin
      logic [2:0] index;
      logic [1:0] spread;
      index = 3'(item);
      spread = 2'((3 * item) % 8 / 2);
      if (!columns) begin
        read_classes[item] = unit3 ? bank[item][1:0] : {1'b0, bank[item][0]};
      end else if (!unit3) begin
        if (delta01[0]) begin
          read_classes[item] = {1'b0, index[0]};
        end else if (delta01[1]) begin
          read_classes[item] = {1'b0, index[1]};
        end else begin
          read_classes[item] = {1'b0, index[2]};
        end
      end else if (!hit[1]) begin
        read_classes[item] = index[2:1];
      end else if (!hit[2]) begin
        read_classes[item] = {index[2], index[0]};
      end else if (!hit[3]) begin
        read_classes[item] = spread;
      end else begin
        read_classes[item] = index[1:0];
      end
    end
  endfunction

  // walk state
  logic       walk_valid_q;
  logic       walk_drop_q;
  logic       walk_last_q;
  logic [6:0] walk_peer_q;
  logic [7:0] walk_length_q;
  logic [7:0] walk_times3_q;
  logic [7:0] walk_times5_q;
  logic [7:0] walk_times7_q;
  logic [7:0] walk_plane_q;
  logic [2:0] walk_plane_rows_q;
  logic [1:0] mode_q;
  logic       unit3_q;
  logic [8:0] inner_total_q;
  logic [8:0] outer_total_q;
  logic [8:0] inner_remaining_q;
  logic [8:0] outer_remaining_q;
  logic [8:0] plane_remaining_q;
  logic [7:0] plane_chunk_q;
  logic [2:0] plane_row_q;
  logic [1:0] plane_turn_q;
  logic       walk_aligned_q;
  logic [7:0] outer_chunk_q;
  logic [2:0] outer_row_q;
  logic [7:0] segment_chunk_q;
  logic [7:0] covered_q;
  logic       flushing_q;
  logic       walk_tile_q;
  logic [1:0] walk_parity_q;
  logic [5:0] position_q;

  logic       narrow;
  logic [3:0] count;
  logic [3:0] items;
  logic [7:0] item_mask;
  logic [4:0] group_chunks;
  logic       last_inner;
  logic       last_outer;
  logic       last_plane;
  logic [7:0][1:0] class_id_q;
  logic [2:0] first_open;
  logic [7:0] member;
  logic       last_read;
  logic       group_done;
  logic [2:0] offset;
  logic [1:0] need;
  logic       final_op;
  logic [5:0] position_after;
  logic [7:0] read_end_rows;
  logic [2:0] read_end_columns;
  logic       make_read;
  logic       make_release;
  logic       op_load;
  logic       step;
  logic       finish;
  logic [7:0][2:0] lane_a;
  logic [7:0][2:0] lane_b;
  logic [7:0]      lane_used;

  // op register
  logic       op_valid_q;
  logic       op_release_q;
  logic       op_forward_q;
  logic       op_tile_q;
  logic       op_parity_q;
  logic [7:0] op_end_rows_q;
  logic [2:0] op_end_columns_q;
  logic [4:0] op_end_line;
  logic       op_narrow_q;
  logic [7:0] op_length_q;
  logic [7:0] op_times3_q;
  logic [7:0] op_times5_q;
  logic [7:0] op_times7_q;
  logic [7:0][2:0] op_lane_a_q;
  logic [7:0][2:0] op_lane_b_q;
  logic [7:0] op_lane_used_q;
  logic       op_flush_q;
  logic       op_unit3_q;
  logic [7:0] op_chunk_q;
  logic [2:0] op_row_q;
  logic [1:0] op_turn_q;
  logic [3:0] op_count_q;
  logic [7:0] op_member_q;
  logic [1:0] op_need_q;
  logic [5:0] op_position_q;
  logic       op_end_q;
  logic [6:0] op_peer_q;
  logic       op_first_q;
  logic [3:0] op_items_q;
  logic       op_free;

  // lane register
  logic            lane_valid_q;
  logic            lane_release_q;
  logic            lane_forward_q;
  logic            lane_tile_q;
  logic            lane_parity_q;
  logic [4:0]      lane_end_line_q;
  logic [1:0]      lane_need_q;
  logic [7:0]      lane_enable_q;
  logic [7:0][2:0] lane_bank_q;
  logic [7:0][4:0] lane_address_q;
  logic            lane_narrow_q;
  logic            lane_flush_q;
  logic [5:0]      lane_position_q;
  logic [3:0]      lane_count_q;
  logic            lane_end_q;
  logic [6:0]      lane_peer_q;
  logic            lane_first_q;
  logic [7:0]      lane_member_q;
  logic            lane_unit3_q;
  logic [3:0]      lane_items_q;
  logic            lane_load;

  logic            issue;
  logic            op_lines_ready;
  logic            lane_lines_ready;
  logic            lines_ready_q;
  logic [3:0]      free_rows_q;

  // loop bounds
  assign narrow = mode_q[1];
  assign count = (inner_remaining_q > 9'd8) ? 4'd8 : inner_remaining_q[3:0];
  assign items = (outer_remaining_q > 9'd8) ? 4'd8 : outer_remaining_q[3:0];
  assign item_mask = 8'((9'd1 << items) - 9'd1);
  assign group_chunks = unit3_q ? 5'(items) * 5'd3 : {items, 1'b0};
  assign last_inner = inner_remaining_q <= 9'd8;
  assign last_outer = narrow ? (outer_remaining_q <= 9'd8) : (outer_remaining_q == 9'd1);
  assign last_plane = plane_remaining_q == 9'd1;

  // the class of the first row or column not yet read goes next
  always_comb begin
    first_open = 3'd0;
    for (int item = 7; item >= 0; item--) begin
      if (item_mask[item] && !covered_q[item]) begin
        first_open = 3'(item);
      end
    end
    for (int item = 0; item < 8; item++) begin
      member[item] = item_mask[item] & (class_id_q[item] == class_id_q[first_open]);
    end
  end

  assign last_read = (covered_q | member) == item_mask;

  // a group that fits one flit window is emitted by its last read, a longer one needs a flush cycle
  assign group_done = flushing_q | (last_read & (group_chunks <= 5'd8));

  // flit rows to reserve ahead of the packer
  assign offset = position_q[2:0];

  always_comb begin
    logic [2:0] rows;
    rows = 3'((6'(offset) + 6'(group_chunks) + 6'd7) >> 3);
    if (!narrow) begin
      need = {1'b0, (offset == 3'd0) | (4'(offset) + count > 4'd8)};
    end else if (!flushing_q && covered_q == 8'd0) begin
      need = 2'(rows - {2'b00, offset != 3'd0});
    end else begin
      need = 2'd0;
    end
  end

  assign final_op = narrow ? (group_done & last_outer & last_plane) : (last_inner & last_outer & last_plane);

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

  // last chunk of the read, or of its group for a narrow read, as offsets from its first
  always_comb begin
    logic [2:0] rows;
    logic [2:0] columns;
    logic [2:0] width_end;
    width_end = unit3_q ? 3'd2 : 3'd1;
    case (mode_q)
      SEGMENT_X: begin
        rows = 3'd0;
        columns = 3'(count - 4'd1);
      end
      SEGMENT_Y: begin
        rows = 3'(count - 4'd1);
        columns = 3'd0;
      end
      NARROW_ROW: begin
        rows = 3'(items - 4'd1);
        columns = width_end;
      end
      default: begin
        rows = width_end;
        columns = 3'(items - 4'd1);
      end
    endcase
    case (rows)
      3'd0: read_end_rows = 8'd0;
      3'd1: read_end_rows = walk_length_q;
      3'd2: read_end_rows = {walk_length_q[6:0], 1'b0};
      3'd3: read_end_rows = walk_times3_q;
      3'd4: read_end_rows = {walk_length_q[5:0], 2'b00};
      3'd5: read_end_rows = walk_times5_q;
      3'd6: read_end_rows = {walk_times3_q[6:0], 1'b0};
      default: read_end_rows = walk_times7_q;
    endcase
    read_end_columns = columns;
  end

  // walk handshake
  assign make_read = walk_valid_q & ~walk_drop_q;
  assign make_release = walk_valid_q & walk_drop_q & walk_last_q;
  assign op_load = (make_read | make_release) & op_free;
  assign step = op_load & make_read;
  assign finish = (op_load & (make_release | final_op)) | (walk_valid_q & walk_drop_q & ~walk_last_q);
  assign descriptor_take = ~walk_valid_q | finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid_q <= 1'b0;
      walk_tile_q <= 1'b0;
      walk_parity_q <= 2'b00;
      position_q <= 6'd0;
      flushing_q <= 1'b0;
      covered_q <= 8'd0;
    end else begin
      if (finish && walk_last_q) begin
        walk_tile_q <= ~walk_tile_q;
        walk_parity_q[walk_tile_q] <= ~walk_parity_q[walk_tile_q];
      end
      if (step) begin
        position_q <= position_after;
      end
      if (descriptor_take) begin
        walk_valid_q <= descriptor_valid;
      end
      if (descriptor_take && descriptor_valid) begin
        covered_q <= 8'd0;
        flushing_q <= 1'b0;
      end else if (step && narrow) begin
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
      logic       inner_x;
      logic       outer_y;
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
      inner_x = (new_mode == SEGMENT_X) | (new_mode == NARROW_COLUMN);
      outer_y = (new_mode == SEGMENT_X) | (new_mode == NARROW_ROW);
      mode_q <= new_mode;
      unit3_q <= descriptor_order ? (descriptor_height == 8'd2) : (descriptor_width == 8'd2);
      walk_drop_q <= descriptor_drop;
      walk_last_q <= descriptor_last;
      walk_peer_q <= descriptor_peer;
      walk_length_q <= descriptor_length;
      class_id_q <= read_classes(descriptor_chunk[2:0], descriptor_row, descriptor_length[2:0],
                                 descriptor_order ? (descriptor_height == 8'd2) : (descriptor_width == 8'd2),
                                 descriptor_order);
      walk_times3_q <= descriptor_length + {descriptor_length[6:0], 1'b0};
      walk_times5_q <= descriptor_length + {descriptor_length[5:0], 2'b00};
      walk_times7_q <= {descriptor_length[4:0], 3'b000} - descriptor_length;
      walk_plane_q <= descriptor_plane;
      walk_plane_rows_q <= descriptor_plane_rows;
      inner_total_q <= inner_x ? width : height;
      outer_total_q <= outer_y ? height : width;
      inner_remaining_q <= inner_x ? width : height;
      outer_remaining_q <= outer_y ? height : width;
      plane_remaining_q <= {1'b0, descriptor_depth} + 9'd1;
      plane_chunk_q <= descriptor_chunk;
      plane_row_q <= descriptor_row;
      plane_turn_q <= descriptor_turn;
      walk_aligned_q <= descriptor_aligned;
      outer_chunk_q <= descriptor_chunk;
      outer_row_q <= descriptor_row;
      segment_chunk_q <= descriptor_chunk;
    end else if (step && (!narrow || group_done)) begin
      if (!narrow && !last_inner) begin
        inner_remaining_q <= inner_remaining_q - 9'd8;
        segment_chunk_q <= segment_chunk_q + ((mode_q == SEGMENT_X) ? 8'd8 : {walk_length_q[4:0], 3'b000});
      end else if (!last_outer) begin
        logic [7:0] next_outer;
        case (mode_q)
          SEGMENT_X: next_outer = outer_chunk_q + walk_length_q;
          SEGMENT_Y: next_outer = outer_chunk_q + 8'd1;
          NARROW_ROW: next_outer = outer_chunk_q + {walk_length_q[4:0], 3'b000};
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
        next_plane = plane_chunk_q + walk_plane_q;
        next_row = plane_row_q + walk_plane_rows_q;
        class_id_q <= read_classes(plane_chunk_q[2:0] + walk_plane_q[2:0], next_row, walk_length_q[2:0], unit3_q,
                                   mode_q == NARROW_COLUMN);
        inner_remaining_q <= inner_total_q;
        outer_remaining_q <= outer_total_q;
        plane_remaining_q <= plane_remaining_q - 9'd1;
        plane_chunk_q <= next_plane;
        plane_row_q <= next_row;
        plane_turn_q <= plane_turn_q + {1'b0, walk_aligned_q};
        outer_chunk_q <= next_plane;
        outer_row_q <= next_row;
        segment_chunk_q <= next_plane;
      end
    end
  end

  // lane offsets in rows and chunks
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
          lane_used[lane] = 4'(lane) < count;
        end
        SEGMENT_Y: begin
          lane_a[lane] = 3'(lane);
          lane_b[lane] = 3'd0;
          lane_used[lane] = 4'(lane) < count;
        end
        NARROW_ROW: begin
          lane_a[lane] = item_of_rank[slot];
          lane_b[lane] = {1'b0, part};
          lane_used[lane] = rank_used[slot] & ~flushing_q & (!unit3_q || lane < 6);
        end
        NARROW_COLUMN: begin
          lane_a[lane] = {1'b0, part};
          lane_b[lane] = item_of_rank[slot];
          lane_used[lane] = rank_used[slot] & ~flushing_q & (!unit3_q || lane < 6);
        end
      endcase
    end
  end

  // op register
  assign op_free = ~op_valid_q | lane_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
    end else if (op_free) begin
      op_valid_q <= op_load;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_release_q <= make_release | (walk_last_q & final_op);
      op_forward_q <= ~make_release;
      op_tile_q <= walk_tile_q;
      op_parity_q <= walk_parity_q[walk_tile_q];
      op_end_rows_q <= read_end_rows;
      op_end_columns_q <= read_end_columns;
      op_narrow_q <= narrow;
      op_length_q <= walk_length_q;
      op_times3_q <= walk_times3_q;
      op_times5_q <= walk_times5_q;
      op_times7_q <= walk_times7_q;
      op_lane_a_q <= lane_a;
      op_lane_b_q <= lane_b;
      op_lane_used_q <= make_release ? 8'd0 : lane_used;
      op_flush_q <= narrow & flushing_q;
      op_unit3_q <= unit3_q;
      op_chunk_q <= segment_chunk_q;
      op_row_q <= outer_row_q;
      op_turn_q <= plane_turn_q;
      op_count_q <= make_release ? 4'd0 : count;
      op_member_q <= make_release ? 8'd0 : member;
      op_need_q <= make_release ? 2'd0 : need;
      op_position_q <= position_q;
      op_end_q <= narrow ? (last_outer & last_plane) : final_op;
      op_peer_q <= walk_peer_q;
      op_first_q <= covered_q == 8'd0;
      op_items_q <= items;
    end
  end

  // bank, address and rotation of each lane
  assign lane_load = op_valid_q & (~lane_valid_q | issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= 1'b0;
    end else if (~lane_valid_q | issue) begin
      lane_valid_q <= op_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      logic [7:0][7:0] multiple;
      logic [1:0]      code;
      code = rotation_code(op_length_q[2:0]);
      multiple[0] = 8'd0;
      multiple[1] = op_length_q;
      multiple[2] = {op_length_q[6:0], 1'b0};
      multiple[3] = op_times3_q;
      multiple[4] = {op_length_q[5:0], 2'b00};
      multiple[5] = op_times5_q;
      multiple[6] = {op_times3_q[6:0], 1'b0};
      multiple[7] = op_times7_q;
      for (int lane = 0; lane < 8; lane++) begin
        logic [7:0] chunk;
        chunk = op_chunk_q + multiple[op_lane_a_q[lane]] + {5'd0, op_lane_b_q[lane]};
        lane_enable_q[lane] <= op_lane_used_q[lane];
        lane_bank_q[lane] <= chunk[2:0] + rotation(op_row_q + op_lane_a_q[lane], code) + {op_turn_q, 1'b0};
        lane_address_q[lane] <= chunk[7:3];
      end
      lane_release_q <= op_release_q;
      lane_forward_q <= op_forward_q;
      lane_tile_q <= op_tile_q;
      lane_parity_q <= op_parity_q;
      lane_end_line_q <= op_end_line;
      lane_need_q <= op_need_q;
      lane_narrow_q <= op_narrow_q;
      lane_flush_q <= op_flush_q;
      lane_position_q <= op_position_q;
      lane_count_q <= op_count_q;
      lane_end_q <= op_end_q;
      lane_peer_q <= op_peer_q;
      lane_first_q <= op_first_q;
      lane_member_q <= op_member_q;
      lane_unit3_q <= op_unit3_q;
      lane_items_q <= op_items_q;
    end
  end

  // lines written ahead of completion
  // the check is registered, which is safe because the lines of the block bound to a tile only grow
  // the releasing read always waits for the whole block, since a narrow read need not hold the block's last line
  // the sum is formed here rather than in the walk, whose path into the op register is long
  always_comb begin
    logic [7:0] end_chunk;
    end_chunk = op_chunk_q + op_end_rows_q + {5'd0, op_end_columns_q};
    op_end_line = end_chunk[7:3];
  end

  assign op_lines_ready = ~op_release_q & (op_tile_q == write_tile) & (tile_parity[op_tile_q] != op_parity_q) &
                          ({1'b0, op_end_line} < write_lines);
  assign lane_lines_ready = ~lane_release_q & (lane_tile_q == write_tile) & (tile_parity[lane_tile_q] != lane_parity_q) &
                            ({1'b0, lane_end_line_q} < write_lines);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_ready_q <= 1'b0;
    end else begin
      lines_ready_q <= lane_load ? op_lines_ready : lane_lines_ready;
    end
  end

  // issue
  // the parity tells this block from the one that used the tile before, whose release takes a cycle to land
  assign issue = lane_valid_q & (tile_complete[lane_tile_q] | lines_ready_q) &
                 (tile_parity[lane_tile_q] != lane_parity_q) & ({2'b00, lane_need_q} <= free_rows_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_rows_q <= 4'(ROWS);
    end else begin
      free_rows_q <= free_rows_q - (issue ? {2'b00, lane_need_q} : 4'd0) + {3'd0, row_free};
    end
  end

  // release one cycle after the last read, so the writer never meets a read of the same tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_tile <= 1'b0;
    end else begin
      release_valid <= issue & lane_release_q;
      release_tile <= lane_tile_q;
    end
  end

  // bank ports and lane selects
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_read_enable <= 8'd0;
      op_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic hit;
        hit = 1'b0;
        for (int lane = 0; lane < 8; lane++) begin
          hit = hit | (lane_enable_q[lane] & (lane_bank_q[lane] == 3'(bank)));
        end
        bank_read_enable[bank] <= issue & hit;
      end
      op_valid <= issue & lane_forward_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [4:0] address;
      address = 5'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_enable_q[lane] && lane_bank_q[lane] == 3'(bank)) begin
          address = address | lane_address_q[lane];
        end
      end
      bank_read_address[bank] <= {lane_tile_q, address};
    end
    op_lane_bank <= lane_bank_q;
    op_narrow <= lane_narrow_q;
    op_flush <= lane_flush_q;
    op_position <= lane_position_q;
    op_count <= lane_count_q;
    op_end <= lane_end_q;
    op_peer <= lane_peer_q;
    op_first <= lane_first_q;
    op_member <= lane_member_q;
    op_unit3 <= lane_unit3_q;
    op_items <= lane_items_q;
  end

endmodule
