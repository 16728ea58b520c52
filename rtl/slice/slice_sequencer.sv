module slice_sequencer #(
  parameter int RESIDENT_BLOCKS = 4
) (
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
  input  logic [RESIDENT_BLOCKS-1:0] entry_pass,
  input  logic [RESIDENT_BLOCKS-1:0] entry_complete,
  input  logic [RESIDENT_BLOCKS-1:0][5:0] entry_base,
  input  logic [$clog2(RESIDENT_BLOCKS)-1:0] write_entry,
  input  logic [5:0]      write_lines,
  output logic            release_valid,
  input  logic            row_free,
  output logic [7:0]      bank_read_enable,
  output logic [7:0][5:0] bank_read_address,
  output logic            op_valid,
  output logic            op_flush,
  output logic [7:0][2:0] op_lane_bank,
  output logic [5:0]      op_position,
  output logic            op_end,
  output logic [6:0]      op_peer,
  output logic            op_first,
  output logic [7:0]      op_member,
  output logic [1:0]      op_unit,
  output logic [3:0]      op_items
);

  localparam int ROWS = 8;
  localparam int ENTRY_BITS = $clog2(RESIDENT_BLOCKS);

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

  function automatic logic [7:0] multiple(input logic [2:0] factor, input logic [7:0] one, input logic [7:0] three,
                                          input logic [7:0] five, input logic [7:0] seven);
    case (factor)
      3'd0: multiple = 8'd0;
      3'd1: multiple = one;
      3'd2: multiple = {one[6:0], 1'b0};
      3'd3: multiple = three;
      3'd4: multiple = {one[5:0], 2'b00};
      3'd5: multiple = five;
      3'd6: multiple = {three[6:0], 1'b0};
      default: multiple = seven;
    endcase
  endfunction

  // plane and index of unit k in a group of whole planes of n units
  function automatic logic [5:0] unit_place(input int unit, input logic [2:0] count);
    unit_place = {3'd0, 3'(unit)};
    for (int units = 1; units < 8; units++) begin
      if (count == 3'(units)) begin
        unit_place = {3'(unit / units), 3'(unit % units)};
      end
    end
  endfunction

  // index of the pair (a, b), a < b, among the 28 pairs of units
  function automatic int pair_index(input int a, input int b);
    pair_index = a * (15 - a) / 2 + b - a - 1;
  endfunction

  // column class of a full group of one plane, from the banks of its rows at the first column
  function automatic logic [1:0] column_class(input int column, input logic [2:0][2:0] row_bank, input logic unit3);
    logic [2:0] delta01;
    logic [2:0] delta02;
    logic [2:0] delta12;
    logic [3:1] hit;
    logic [2:0] index;
    logic [1:0] spread;
    delta01 = row_bank[1] - row_bank[0];
    delta02 = row_bank[2] - row_bank[0];
    delta12 = row_bank[2] - row_bank[1];
    for (int distance = 1; distance <= 3; distance++) begin
      hit[distance] = (delta01 == 3'(distance)) | (delta01 == 3'(8 - distance)) |
                      (delta02 == 3'(distance)) | (delta02 == 3'(8 - distance)) |
                      (delta12 == 3'(distance)) | (delta12 == 3'(8 - distance));
    end
    index = 3'(column);
    spread = 2'((3 * column) % 8 / 2);
    if (!unit3) begin
      if (delta01[0]) begin
        column_class = {1'b0, index[0]};
      end else if (delta01[1]) begin
        column_class = {1'b0, index[1]};
      end else begin
        column_class = {1'b0, index[2]};
      end
    end else if (!hit[1]) begin
      column_class = index[2:1];
    end else if (!hit[2]) begin
      column_class = {index[2], index[0]};
    end else if (!hit[3]) begin
      column_class = spread;
    end else begin
      column_class = index[1:0];
    end
  endfunction

  // units of one read: the first unread unit, then in order each unread one that conflicts with none taken
  // a unit of another class than the first conflicts with it, so the class needs no test of its own
  function automatic logic [7:0] read_members(input logic [7:0] unread, input logic [27:0] conflicts);
    logic [7:0] taken;
    for (int unit = 0; unit < 8; unit++) begin
      logic blocked;
      blocked = 1'b0;
      for (int other = 0; other < unit; other++) begin
        blocked = blocked | (taken[other] & conflicts[pair_index(other, unit)]);
      end
      taken[unit] = unread[unit] & ~blocked;
    end
    read_members = taken;
  endfunction

  // units present from the group's first one
  function automatic logic [3:0] first_missing(input logic [7:0] present, input logic [3:0] items);
    first_missing = items;
    for (int unit = 7; unit >= 0; unit--) begin
      if (4'(unit) < items && !present[unit]) begin
        first_missing = 4'(unit);
      end
    end
  endfunction

  // walk state
  logic       walk_valid_q;
  logic       walk_drop_q;
  logic       walk_last_q;
  logic [6:0] walk_peer_q;
  logic [7:0] walk_length_q;
  logic [1:0] mode_q;
  logic [1:0] unit_q;
  logic       across_q;
  logic       planar_q;
  logic [3:0] span_q;
  logic [3:0] full_items_q;
  logic [3:0] last_items_q;
  logic [7:0][7:0] unit_offset_q;
  logic [7:0][2:0] unit_row_q;
  logic [7:0][1:0] unit_turn_q;
  logic [7:0] span_chunk_q;
  logic [2:0] span_rows_q;
  logic [1:0] span_turn_q;
  logic [8:0] inner_total_q;
  logic [8:0] outer_total_q;
  logic [8:0] inner_remaining_q;
  logic [8:0] outer_remaining_q;
  logic [8:0] plane_remaining_q;
  logic [7:0] plane_chunk_q;
  logic [2:0] plane_row_q;
  logic [1:0] plane_turn_q;
  logic [7:0] outer_chunk_q;
  logic [2:0] outer_row_q;
  logic [7:0] segment_chunk_q;
  logic [ENTRY_BITS:0] walk_block_q;

  logic       narrow;
  logic [3:0] items;
  logic       last_inner;
  logic       last_outer;
  logic       last_plane;
  logic       final_item;
  logic       make_read;
  logic       make_release;
  logic       emit;
  logic       finish;

  // group plan
  logic [7:0][7:0]      unit_chunk;
  logic [7:0][2:0][2:0] unit_bank;
  logic [7:0][7:0]      unit_mask;
  logic [27:0]          unit_conflict;
  logic [7:0][1:0]      unit_class;
  logic [4:0]           total;
  logic                 classed;

  logic                 plan_valid_q;
  logic [7:0][7:0]      plan_chunk_q;
  logic [7:0][2:0][2:0] plan_bank_q;
  logic [27:0]          plan_conflict_q;
  logic [3:0]           plan_items_q;
  logic [1:0]           plan_unit_q;
  logic                 plan_across_q;
  logic [7:0]           plan_length_q;
  logic [4:0]           plan_total_q;
  logic                 plan_end_q;
  logic                 plan_release_q;
  logic                 plan_forward_q;
  logic [ENTRY_BITS:0]  plan_block_q;
  logic [6:0]           plan_peer_q;
  logic                 plan_free;
  logic [7:0]           plan_mask;
  logic [4:0]           end_line;
  logic [7:0]           plan_members;

  // group being read
  logic                 group_valid_q;
  logic [7:0][7:0]      group_chunk_q;
  logic [7:0][2:0][2:0] group_bank_q;
  logic [27:0]          group_conflict_q;
  logic [3:0]           group_items_q;
  logic [1:0]           group_unit_q;
  logic                 group_across_q;
  logic [7:0]           group_length_q;
  logic [4:0]           group_end_line_q;
  logic [4:0]           group_total_q;
  logic                 group_end_q;
  logic                 group_release_q;
  logic                 group_forward_q;
  logic [ENTRY_BITS:0]  group_block_q;
  logic [6:0]           group_peer_q;
  logic [7:0]           covered_q;
  logic [7:0]           member_q;
  logic                 last_read_q;
  logic                 flushing_q;
  logic [4:0]           passed_q;
  logic                 near_end_q;
  logic                 first_q;
  logic [5:0]           position_q;

  logic                 group_take;
  logic                 step;
  logic                 group_done;
  logic [7:0]           group_mask;
  logic [7:0]           present;
  logic [7:0]           next_members;
  logic [4:0]           passed_next;
  logic [2:0]           offset;
  logic [1:0]           need;
  logic [5:0]           position_after;
  logic [7:0][4:0]      lane_line;
  logic [7:0][2:0]      lane_bank;
  logic [7:0]           lane_used;

  // op register
  logic                 op_valid_q;
  logic                 op_release_q;
  logic                 op_forward_q;
  logic [ENTRY_BITS:0]  op_block_q;
  logic                 op_resident_q;
  logic [4:0]           op_end_line_q;
  logic [7:0][4:0]      op_lane_line_q;
  logic [7:0][2:0]      op_lane_bank_q;
  logic [7:0]           op_lane_used_q;
  logic                 op_flush_q;
  logic [1:0]           op_need_q;
  logic [5:0]           op_position_q;
  logic                 op_end_q;
  logic [6:0]           op_peer_q;
  logic                 op_first_q;
  logic [7:0]           op_member_q;
  logic [1:0]           op_unit_q;
  logic [3:0]           op_items_q;
  logic                 op_free;

  // lane register
  logic            lane_valid_q;
  logic            lane_release_q;
  logic            lane_forward_q;
  logic [ENTRY_BITS-1:0] lane_entry_q;
  logic [4:0]      lane_end_line_q;
  logic [1:0]      lane_need_q;
  logic [7:0]      lane_enable_q;
  logic [7:0][2:0] lane_bank_q;
  logic [7:0][5:0] lane_address_q;
  logic            lane_flush_q;
  logic [5:0]      lane_position_q;
  logic            lane_end_q;
  logic [6:0]      lane_peer_q;
  logic            lane_first_q;
  logic [7:0]      lane_member_q;
  logic [1:0]      lane_unit_q;
  logic [3:0]      lane_items_q;
  logic            lane_load;
  logic [ENTRY_BITS-1:0] group_entry;
  logic [ENTRY_BITS-1:0] op_entry;

  logic            issue;
  logic            op_lines_ready;
  logic            lane_lines_ready;
  logic            lines_ready_q;
  logic [3:0]      free_rows_q;

  // loop bounds
  assign narrow = mode_q[1];
  assign last_inner = inner_remaining_q <= 9'd8;
  assign last_outer = narrow ? (outer_remaining_q <= 9'd8) : (outer_remaining_q == 9'd1);
  assign last_plane = plane_remaining_q <= {5'd0, span_q};
  assign final_item = (narrow | last_inner) & last_outer & last_plane;

  always_comb begin
    if (!narrow) begin
      items = last_inner ? inner_remaining_q[3:0] : 4'd8;
    end else if (planar_q) begin
      items = last_plane ? last_items_q : full_items_q;
    end else begin
      items = last_outer ? outer_remaining_q[3:0] : 4'd8;
    end
  end

  // walk handshake, one group or segment read to the plan register a cycle
  assign make_read = walk_valid_q & ~walk_drop_q;
  assign make_release = walk_valid_q & walk_drop_q & walk_last_q;
  assign emit = (make_read | make_release) & plan_free;
  assign finish = (emit & (make_release | final_item)) | (walk_valid_q & walk_drop_q & ~walk_last_q);
  assign descriptor_take = ~walk_valid_q | finish;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_valid_q <= 1'b0;
      walk_block_q <= '0;
    end else begin
      if (finish && walk_last_q) begin
        walk_block_q <= walk_block_q + 1'b1;
      end
      if (descriptor_take) begin
        walk_valid_q <= descriptor_valid;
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
      logic [7:0] units;
      logic [1:0] shift;
      logic       planar;
      logic       across;
      logic [3:0] span;
      logic [3:0] tail;
      logic [7:0] length3;
      logic [7:0] length5;
      logic [7:0] length7;
      logic [7:0] plane3;
      logic [7:0] plane5;
      logic [7:0] plane7;
      width = {1'b0, descriptor_width} + 9'd1;
      height = {1'b0, descriptor_height} + 9'd1;
      if (!descriptor_order) begin
        if (descriptor_width == 8'd0 && descriptor_height >= 8'd7) begin
          new_mode = SEGMENT_Y;
        end else if (descriptor_width <= 8'd2) begin
          new_mode = NARROW_ROW;
        end else begin
          new_mode = SEGMENT_X;
        end
      end else begin
        if (descriptor_height == 8'd0 && descriptor_width >= 8'd7) begin
          new_mode = SEGMENT_X;
        end else if (descriptor_height <= 8'd2) begin
          new_mode = NARROW_COLUMN;
        end else begin
          new_mode = SEGMENT_Y;
        end
      end
      inner_x = (new_mode == SEGMENT_X) | (new_mode == NARROW_COLUMN);
      outer_y = (new_mode == SEGMENT_X) | (new_mode == NARROW_ROW);
      units = descriptor_order ? descriptor_width : descriptor_height;
      // a group of whole planes takes floor(8/n) of them, a power of two for n below 8
      case (units[2:0])
        3'd0: shift = 2'd3;
        3'd1: shift = 2'd2;
        3'd2: shift = 2'd1;
        3'd3: shift = 2'd1;
        default: shift = 2'd0;
      endcase
      if (!new_mode[1] || units > 8'd6) begin
        shift = 2'd0;
      end
      planar = new_mode[1] & (units <= 8'd6);
      across = (new_mode == SEGMENT_Y) | (new_mode == NARROW_ROW);
      span = 4'd1 << shift;
      tail = 4'(descriptor_depth + 8'd1) & (span - 4'd1);
      // offsets of the units from the group's first chunk, the same for every group of the sub-block
      length3 = descriptor_length + {descriptor_length[6:0], 1'b0};
      length5 = descriptor_length + {descriptor_length[5:0], 2'b00};
      length7 = {descriptor_length[4:0], 3'b000} - descriptor_length;
      plane3 = descriptor_plane + {descriptor_plane[6:0], 1'b0};
      plane5 = descriptor_plane + {descriptor_plane[5:0], 2'b00};
      plane7 = {descriptor_plane[4:0], 3'b000} - descriptor_plane;
      for (int unit = 0; unit < 8; unit++) begin
        logic [5:0] place;
        logic [2:0] plane;
        logic [2:0] index;
        logic [7:0] along;
        place = planar ? unit_place(unit, 3'(units[2:0] + 3'd1)) : {3'd0, 3'(unit)};
        plane = place[5:3];
        index = place[2:0];
        along = across ? multiple(index, descriptor_length, length3, length5, length7) : {5'd0, index};
        unit_offset_q[unit] <= multiple(plane, descriptor_plane, plane3, plane5, plane7) + along;
        unit_row_q[unit] <= 3'(plane * descriptor_plane_rows) + (across ? index : 3'd0);
        unit_turn_q[unit] <= descriptor_aligned ? plane[1:0] : 2'd0;
      end
      full_items_q <= 4'(span * 4'(units[2:0] + 3'd1));
      last_items_q <= 4'(((tail == 4'd0) ? span : tail) * 4'(units[2:0] + 3'd1));
      mode_q <= new_mode;
      unit_q <= new_mode[1] ? 2'((descriptor_order ? descriptor_height[1:0] : descriptor_width[1:0]) + 2'd1) : 2'd1;
      across_q <= across;
      planar_q <= planar;
      span_q <= span;
      span_chunk_q <= descriptor_plane << shift;
      span_rows_q <= 3'(descriptor_plane_rows << shift);
      span_turn_q <= descriptor_aligned ? 2'(3'd1 << shift) : 2'd0;
      walk_drop_q <= descriptor_drop;
      walk_last_q <= descriptor_last;
      walk_peer_q <= descriptor_peer;
      walk_length_q <= descriptor_length;
      inner_total_q <= inner_x ? width : height;
      outer_total_q <= outer_y ? height : width;
      inner_remaining_q <= inner_x ? width : height;
      outer_remaining_q <= outer_y ? height : width;
      plane_remaining_q <= {1'b0, descriptor_depth} + 9'd1;
      plane_chunk_q <= descriptor_chunk;
      plane_row_q <= descriptor_row;
      plane_turn_q <= descriptor_turn;
      outer_chunk_q <= descriptor_chunk;
      outer_row_q <= descriptor_row;
      segment_chunk_q <= descriptor_chunk;
    end else if (emit && make_read) begin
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
        next_plane = plane_chunk_q + span_chunk_q;
        next_row = plane_row_q + span_rows_q;
        inner_remaining_q <= inner_total_q;
        outer_remaining_q <= outer_total_q;
        plane_remaining_q <= plane_remaining_q - {5'd0, span_q};
        plane_chunk_q <= next_plane;
        plane_row_q <= next_row;
        plane_turn_q <= plane_turn_q + span_turn_q;
        outer_chunk_q <= next_plane;
        outer_row_q <= next_row;
        segment_chunk_q <= next_plane;
      end
    end
  end

  // units of the group: first chunk, banks of its chunks and overlaps
  // a segment read is planned as a group of single chunks, all of which one read takes
  always_comb begin
    logic [1:0] code;
    code = rotation_code(walk_length_q[2:0]);
    for (int unit = 0; unit < 8; unit++) begin
      logic [2:0] low;
      logic [2:0] row;
      logic [1:0] turn;
      unit_chunk[unit] = segment_chunk_q + unit_offset_q[unit];
      low = unit_chunk[unit][2:0];
      row = outer_row_q + unit_row_q[unit];
      turn = plane_turn_q + unit_turn_q[unit];
      unit_mask[unit] = 8'd0;
      for (int part = 0; part < 3; part++) begin
        logic [2:0] part_chunk;
        logic [2:0] part_row;
        part_chunk = across_q ? 3'(part) : 3'(part * walk_length_q[2:0]);
        part_row = across_q ? 3'd0 : 3'(part);
        unit_bank[unit][part] = low + part_chunk + rotation(row + part_row, code) + {turn, 1'b0};
        if (unit < items && part < unit_q) begin
          unit_mask[unit] = unit_mask[unit] | (8'd1 << unit_bank[unit][part]);
        end
      end
    end
  end

  // classes only in a full group of 8 units of one plane, where they give the proved reads
  assign classed = narrow & ~planar_q & (items == 4'd8) & (unit_q != 2'd1);

  always_comb begin
    for (int unit = 0; unit < 8; unit++) begin
      if (!classed) begin
        unit_class[unit] = 2'd0;
      end else if (across_q) begin
        unit_class[unit] = (unit_q == 2'd3) ? unit_bank[unit][0][1:0] : {1'b0, unit_bank[unit][0][0]};
      end else begin
        unit_class[unit] = column_class(unit, unit_bank[0], unit_q == 2'd3);
      end
    end
  end

  // pairs of units that one read cannot carry: overlapping masks or different classes
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        unit_conflict[pair_index(a, b)] = ((unit_mask[a] & unit_mask[b]) != 8'd0) | (unit_class[a] != unit_class[b]);
      end
    end
  end

  assign total = 5'(items * {2'b00, unit_q});

  // plan register
  assign plan_free = ~plan_valid_q | group_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plan_valid_q <= 1'b0;
    end else if (plan_free) begin
      plan_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      plan_chunk_q <= unit_chunk;
      plan_bank_q <= unit_bank;
      plan_conflict_q <= unit_conflict;
      plan_items_q <= make_release ? 4'd0 : items;
      plan_unit_q <= unit_q;
      plan_across_q <= across_q;
      plan_length_q <= walk_length_q;
      plan_total_q <= make_release ? 5'd0 : total;
      plan_end_q <= make_read & final_item;
      plan_release_q <= make_release | (walk_last_q & final_item);
      plan_forward_q <= make_read;
      plan_block_q <= walk_block_q;
      plan_peer_q <= walk_peer_q;
    end
  end

  // last chunk of the group, which early reads wait for
  always_comb begin
    logic [2:0] last;
    logic [7:0] part_end;
    last = 3'(plan_items_q - 4'd1);
    case (plan_unit_q)
      2'd2: part_end = plan_across_q ? 8'd1 : plan_length_q;
      2'd3: part_end = plan_across_q ? 8'd2 : {plan_length_q[6:0], 1'b0};
      default: part_end = 8'd0;
    endcase
    end_line = 5'((plan_chunk_q[last] + part_end) >> 3);
  end

  // reads of the group
  // each register holds the next operation's units, so the overlap chain never meets the op register's inputs
  assign plan_mask = 8'((9'd1 << plan_items_q) - 9'd1);
  assign plan_members = read_members(plan_mask, plan_conflict_q);
  assign group_mask = 8'((9'd1 << group_items_q) - 9'd1);
  assign present = covered_q | member_q;
  assign next_members = read_members(group_mask & ~present, group_conflict_q);

  // the reorder passes the longest run present, up to 8 chunks, so at most one flush follows the last read
  always_comb begin
    logic [3:0] run_units;
    logic [4:0] run_chunks;
    logic [4:0] reach;
    run_units = first_missing(present, group_items_q);
    run_chunks = 5'(run_units * {2'b00, group_unit_q});
    reach = passed_q + 5'd8;
    passed_next = (reach < run_chunks) ? reach : run_chunks;
  end

  assign group_done = (flushing_q | last_read_q) & near_end_q;
  assign step = group_valid_q & op_free;
  assign group_take = plan_valid_q & (~group_valid_q | (step & group_done));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_valid_q <= 1'b0;
      covered_q <= 8'd0;
      member_q <= 8'd0;
      last_read_q <= 1'b0;
      flushing_q <= 1'b0;
      passed_q <= 5'd0;
      near_end_q <= 1'b0;
      first_q <= 1'b0;
      position_q <= 6'd0;
    end else begin
      if (step && group_done) begin
        position_q <= position_after;
      end
      if (group_take) begin
        group_valid_q <= 1'b1;
        covered_q <= 8'd0;
        member_q <= plan_members;
        last_read_q <= plan_members == plan_mask;
        flushing_q <= 1'b0;
        passed_q <= 5'd0;
        near_end_q <= plan_total_q <= 5'd8;
        first_q <= 1'b1;
      end else if (step) begin
        group_valid_q <= ~group_done;
        covered_q <= present;
        member_q <= next_members;
        last_read_q <= (present | next_members) == group_mask;
        flushing_q <= flushing_q | last_read_q;
        passed_q <= passed_next;
        near_end_q <= 6'(passed_next) + 6'd8 >= {1'b0, group_total_q};
        first_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      group_chunk_q <= plan_chunk_q;
      group_bank_q <= plan_bank_q;
      group_conflict_q <= plan_conflict_q;
      group_items_q <= plan_items_q;
      group_unit_q <= plan_unit_q;
      group_across_q <= plan_across_q;
      group_length_q <= plan_length_q;
      group_end_line_q <= end_line;
      group_total_q <= plan_total_q;
      group_end_q <= plan_end_q;
      group_release_q <= plan_release_q;
      group_forward_q <= plan_forward_q;
      group_block_q <= plan_block_q;
      group_peer_q <= plan_peer_q;
    end
  end

  // flit rows to reserve ahead of the packer, all of the group's at its first operation
  assign offset = position_q[2:0];

  always_comb begin
    logic [2:0] rows;
    rows = 3'((6'(offset) + 6'(group_total_q) + 6'd7) >> 3);
    need = first_q ? 2'(rows - {2'b00, offset != 3'd0}) : 2'd0;
  end

  // the next sub-block starts a new flit row
  always_comb begin
    logic [5:0] advanced;
    advanced = position_q + 6'(group_total_q);
    if (group_end_q) begin
      position_after = {advanced[5:3] + {2'b00, advanced[2:0] != 3'd0}, 3'b000};
    end else begin
      position_after = advanced;
    end
  end

  // lanes of the read: a unit of one chunk keeps its own lane, wider units follow in run order
  always_comb begin
    logic [7:0][1:0] rank;
    logic [3:0][7:0] unit_of_slot;
    logic [1:0]      running;
    running = 2'd0;
    for (int unit = 0; unit < 8; unit++) begin
      rank[unit] = running;
      running = running + {1'b0, member_q[unit]};
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int unit = 0; unit < 8; unit++) begin
        unit_of_slot[slot][unit] = member_q[unit] & (rank[unit] == 2'(slot));
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] source;
      logic [7:0] chunk;
      logic [7:0] part_offset;
      int part;
      case (group_unit_q)
        2'd2: begin
          source = unit_of_slot[lane / 2];
          part = lane % 2;
        end
        2'd3: begin
          source = unit_of_slot[lane / 3];
          part = lane % 3;
        end
        default: begin
          source = member_q & (8'd1 << lane);
          part = 0;
        end
      endcase
      chunk = 8'd0;
      lane_bank[lane] = 3'd0;
      for (int unit = 0; unit < 8; unit++) begin
        chunk = chunk | ({8{source[unit]}} & group_chunk_q[unit]);
        lane_bank[lane] = lane_bank[lane] | ({3{source[unit]}} & group_bank_q[unit][part]);
      end
      case (part)
        1: part_offset = group_across_q ? 8'd1 : group_length_q;
        2: part_offset = group_across_q ? 8'd2 : {group_length_q[6:0], 1'b0};
        default: part_offset = 8'd0;
      endcase
      lane_line[lane] = 5'((chunk + part_offset) >> 3);
      lane_used[lane] = source != 8'd0;
    end
  end

  // op register
  assign op_free = ~op_valid_q | lane_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
    end else if (op_free) begin
      op_valid_q <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      op_release_q <= group_release_q & group_done;
      op_forward_q <= group_forward_q;
      op_block_q <= group_block_q;
      op_end_line_q <= group_end_line_q;
      op_lane_line_q <= lane_line;
      op_lane_bank_q <= lane_bank;
      op_lane_used_q <= lane_used;
      op_flush_q <= flushing_q;
      op_need_q <= need;
      op_position_q <= position_q;
      op_end_q <= group_end_q;
      op_peer_q <= group_peer_q;
      op_first_q <= first_q;
      op_member_q <= member_q;
      op_unit_q <= group_unit_q;
      op_items_q <= group_items_q;
    end
  end

  // residency of the op register's block, from its entry's pass bit
  // the bit is registered and loaded again while the read waits, so the lane register's load sees no select
  assign group_entry = group_block_q[ENTRY_BITS-1:0];
  assign op_entry = op_block_q[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_resident_q <= 1'b0;
    end else if (op_free) begin
      op_resident_q <= entry_pass[group_entry] != group_block_q[ENTRY_BITS];
    end else begin
      op_resident_q <= entry_pass[op_entry] != op_block_q[ENTRY_BITS];
    end
  end

  // address of each lane, its line in the block plus the block's base
  assign lane_load = op_valid_q & op_resident_q & (~lane_valid_q | issue);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= 1'b0;
    end else if (~lane_valid_q | issue) begin
      lane_valid_q <= op_valid_q & op_resident_q;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_enable_q <= op_lane_used_q;
      for (int lane = 0; lane < 8; lane++) begin
        lane_address_q[lane] <= {1'b0, op_lane_line_q[lane]} + entry_base[op_entry];
      end
      lane_bank_q <= op_lane_bank_q;
      lane_release_q <= op_release_q;
      lane_forward_q <= op_forward_q;
      lane_entry_q <= op_entry;
      lane_end_line_q <= op_end_line_q;
      lane_need_q <= op_need_q;
      lane_flush_q <= op_flush_q;
      lane_position_q <= op_position_q;
      lane_end_q <= op_end_q;
      lane_peer_q <= op_peer_q;
      lane_first_q <= op_first_q;
      lane_member_q <= op_member_q;
      lane_unit_q <= op_unit_q;
      lane_items_q <= op_items_q;
    end
  end

  // lines written ahead of completion
  // both reads are of resident blocks, so an entry that matches the writer's holds the block being written
  // the check is registered, which is safe because the written lines of a resident block only grow
  // the releasing read always waits for the whole block, since a narrow read need not hold the block's last line
  assign op_lines_ready = ~op_release_q & (op_entry == write_entry) & ({1'b0, op_end_line_q} < write_lines);
  assign lane_lines_ready = ~lane_release_q & (lane_entry_q == write_entry) & ({1'b0, lane_end_line_q} < write_lines);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lines_ready_q <= 1'b0;
    end else begin
      lines_ready_q <= lane_load ? op_lines_ready : lane_lines_ready;
    end
  end

  // issue
  assign issue = lane_valid_q & (entry_complete[lane_entry_q] | lines_ready_q) & ({2'b00, lane_need_q} <= free_rows_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_rows_q <= 4'(ROWS);
    end else begin
      free_rows_q <= free_rows_q - (issue ? {2'b00, lane_need_q} : 4'd0) + {3'd0, row_free};
    end
  end

  // release one cycle after the last read, so the writer never writes a line at the edge that reads it
  // blocks are released in order, so the writer's release count names the block
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue & lane_release_q;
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
      logic [5:0] address;
      address = 6'd0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_enable_q[lane] && lane_bank_q[lane] == 3'(bank)) begin
          address = address | lane_address_q[lane];
        end
      end
      bank_read_address[bank] <= address;
    end
    op_lane_bank <= lane_bank_q;
    op_flush <= lane_flush_q;
    op_position <= lane_position_q;
    op_end <= lane_end_q;
    op_peer <= lane_peer_q;
    op_first <= lane_first_q;
    op_member <= lane_member_q;
    op_unit <= lane_unit_q;
    op_items <= lane_items_q;
  end

endmodule
