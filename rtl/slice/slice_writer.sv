module slice_writer #(
  parameter int RESIDENT_BLOCKS = 4
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               port_accept,
  input  logic                               port_last,
  output logic                               port_allow,
  input  logic                               beat_valid,
  output logic                               beat_ready,
  input  logic                               beat_last,
  input  logic                               geometry_valid,
  input  logic                               geometry_drop,
  input  logic [8:0]                         geometry_length,
  input  logic [6:0]                         geometry_beats,
  input  logic [7:0]                         geometry_plane,
  output logic                               geometry_take,
  output logic [7:0]                         bank_write_enable,
  output logic [5:0]                         bank_write_address,
  output logic [7:0][1:0]                    bank_chunk_select,
  output logic                               length_error,
  output logic [RESIDENT_BLOCKS-1:0]         entry_pass,
  output logic [RESIDENT_BLOCKS-1:0]         entry_complete,
  output logic [RESIDENT_BLOCKS-1:0][5:0]    entry_base,
  output logic [$clog2(RESIDENT_BLOCKS)-1:0] write_entry,
  output logic [5:0]                         write_lines,
  input  logic                               release_valid
);

  localparam int ENTRY_BITS = $clog2(RESIDENT_BLOCKS);

  logic [1:0]      grants_q;
  logic            grant_write_q;
  logic            grant_read_q;
  logic [1:0]      grant_drop_q;
  logic [1:0][6:0] grant_beats_q;
  logic [1:0][2:0] grant_rotation_mask_q;
  logic [1:0][6:0] grant_line_period_q;
  logic [1:0]      grant_aligned_q;
  logic [1:0][4:0] grant_plane_lines_q;

  logic [ENTRY_BITS:0]               granted_q;
  logic [ENTRY_BITS:0]               released_q;
  logic [ENTRY_BITS-1:0]             write_entry_q;
  logic [5:0]                        head_q;
  logic [5:0]                        write_line_q;
  logic signed [7:0]                 room_q;
  logic                              room_open_q;
  logic [RESIDENT_BLOCKS-1:0]        entry_pass_q;
  logic [RESIDENT_BLOCKS-1:0]        entry_complete_q;
  logic [RESIDENT_BLOCKS-1:0][5:0]   entry_base_q;
  logic [RESIDENT_BLOCKS-1:0][5:0]   entry_lines_q;

  logic       port_open_q;
  logic [1:0] admissions_q;

  logic       draining_q;
  logic [5:0] beat_index_q;
  logic [2:0] rotation_q;
  logic [2:0] step_q;
  logic [1:0] turn_q;
  logic [6:0] line_count_q;
  logic [4:0] plane_line_q;

  logic                  entry_free;
  logic                  grant;
  logic                  take_lines;
  logic [5:0]            new_lines;
  logic [ENTRY_BITS-1:0] grant_entry;
  logic [ENTRY_BITS-1:0] release_entry;
  logic                  head_valid;
  logic                  head_drop;
  logic [6:0]            head_beats;
  logic                  line_open;
  logic                  accept;
  logic                  write_now;
  logic                  expected_end;
  logic                  block_end;
  logic                  head_done;
  logic [5:0]            lines_left;
  logic [5:0]            lines_taken;
  logic signed [7:0]     room_next;
  logic [2:0]            line_start;
  logic [1:0]            rotation_code;
  logic [2:0]            rotation_mask;
  logic                  plane_end;
  logic [2:0]            next_step;
  logic [1:0]            next_turn;
  logic                  first_beat;
  logic                  port_open_next;
  logic [1:0]            admissions_next;

  // grants ahead of the data
  // a block's geometry is taken once the table has an entry for it, or at once when the block is dropped;
  // the room is left to the beats
  assign entry_free = (granted_q != (released_q ^ (ENTRY_BITS + 1)'(RESIDENT_BLOCKS))) | release_valid;
  assign grant = geometry_valid & (grants_q != 2'd2) & (geometry_drop | entry_free);
  assign take_lines = grant & ~geometry_drop;
  assign geometry_take = grant;
  assign new_lines = 6'((geometry_beats + 7'd1) >> 1);
  assign grant_entry = granted_q[ENTRY_BITS-1:0];
  assign release_entry = released_q[ENTRY_BITS-1:0];

  assign head_valid = grants_q != 2'd0;
  assign head_drop = grant_drop_q[grant_read_q];
  assign head_beats = grant_beats_q[grant_read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grants_q <= 2'd0;
      grant_write_q <= 1'b0;
      grant_read_q <= 1'b0;
    end else begin
      grants_q <= grants_q + {1'b0, grant} - {1'b0, head_done};
      if (grant) begin
        grant_write_q <= ~grant_write_q;
      end
      if (head_done) begin
        grant_read_q <= ~grant_read_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_drop_q[grant_write_q] <= geometry_drop;
      grant_beats_q[grant_write_q] <= geometry_beats;
      grant_rotation_mask_q[grant_write_q] <= rotation_mask;
      grant_line_period_q[grant_write_q] <= 7'(geometry_length >> rotation_code);
      grant_aligned_q[grant_write_q] <= geometry_plane[2:0] == 3'd0;
      grant_plane_lines_q[grant_write_q] <= geometry_plane[7:3];
    end
  end

  // port admission: a block's first beat waits for its grant
  assign first_beat = port_accept & ~port_open_q;
  assign port_open_next = port_accept ? ~port_last : port_open_q;
  assign admissions_next = admissions_q + {1'b0, grant} - {1'b0, first_beat};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open_q <= 1'b0;
      admissions_q <= 2'd0;
      port_allow <= 1'b0;
    end else begin
      port_open_q <= port_open_next;
      admissions_q <= admissions_next;
      port_allow <= port_open_next | (admissions_next != 2'd0);
    end
  end

  // beats of the oldest grant, the first beat of each line only once that line is free
  assign line_open = head_drop | beat_index_q[0] | room_open_q;
  assign beat_ready = draining_q | (head_valid & line_open);
  assign accept = beat_valid & beat_ready;
  assign write_now = accept & ~draining_q & head_valid & ~head_drop;
  assign expected_end = {1'b0, beat_index_q} == head_beats - 7'd1;
  assign block_end = write_now & (beat_last | expected_end);
  assign head_done = block_end | (accept & ~draining_q & head_valid & head_drop & beat_last);

  // bank rotation, constant over each line of eight chunks
  assign line_start = {beat_index_q[0], 2'b00} + rotation_q;
  assign bank_write_address = write_line_q;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] offset;
      offset = 3'(bank) - line_start;
      bank_write_enable[bank] = write_now & ~offset[2];
      bank_chunk_select[bank] = offset[1:0];
    end
  end

  // with aligned planes the rotation restarts at each plane, 2 banks on from the last
  assign plane_end = grant_aligned_q[grant_read_q] & (plane_line_q + 5'd1 == grant_plane_lines_q[grant_read_q]);

  always_comb begin
    next_step = step_q;
    next_turn = turn_q;
    if (plane_end) begin
      next_step = 3'd0;
      next_turn = turn_q + 2'd1;
    end else if (line_count_q + 7'd1 == grant_line_period_q[grant_read_q]) begin
      next_step = (step_q + 3'd1) & grant_rotation_mask_q[grant_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining_q <= 1'b0;
      beat_index_q <= 6'd0;
      rotation_q <= 3'd0;
      step_q <= 3'd0;
      turn_q <= 2'd0;
      line_count_q <= 7'd0;
      plane_line_q <= 5'd0;
    end else if (accept) begin
      if (draining_q) begin
        draining_q <= ~beat_last;
      end else if (block_end) begin
        draining_q <= ~beat_last;
        beat_index_q <= 6'd0;
        rotation_q <= 3'd0;
        step_q <= 3'd0;
        turn_q <= 2'd0;
        line_count_q <= 7'd0;
        plane_line_q <= 5'd0;
      end else if (write_now) begin
        beat_index_q <= beat_index_q + 6'd1;
        if (beat_index_q[0]) begin
          step_q <= next_step;
          turn_q <= next_turn;
          rotation_q <= next_step + {next_turn, 1'b0};
          plane_line_q <= plane_end ? 5'd0 : plane_line_q + 5'd1;
          if (plane_end || line_count_q + 7'd1 == grant_line_period_q[grant_read_q]) begin
            line_count_q <= 7'd0;
          end else begin
            line_count_q <= line_count_q + 7'd1;
          end
        end
      end
    end
  end

  // early tlast, or beats past the block's end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error <= 1'b0;
    end else begin
      length_error <= (block_end & beat_last & ~expected_end) | (accept & draining_q);
    end
  end

  // rotation step of a block, from the trailing zeros of its row length
  always_comb begin
    casez (geometry_length[2:0])
      3'b??1: rotation_code = 2'd0;
      3'b?10: rotation_code = 2'd1;
      3'b100: rotation_code = 2'd2;
      default: rotation_code = 2'd3;
    endcase
    case (rotation_code)
      2'd0: rotation_mask = 3'd0;
      2'd1: rotation_mask = 3'd1;
      2'd2: rotation_mask = 3'd3;
      default: rotation_mask = 3'd7;
    endcase
  end

  // ring of lines
  // the block's end moves the write line to the next block's base, and a block cut short by an early tlast
  // takes the lines it did not write from the room as well, so its count may fall below zero
  assign lines_left = 6'((head_beats + 7'd1) >> 1) - {1'b0, beat_index_q[5:1]};

  always_comb begin
    if (block_end) begin
      lines_taken = lines_left - {5'd0, beat_index_q[0]};
    end else begin
      lines_taken = {5'd0, write_now & ~beat_index_q[0]};
    end
    room_next = room_q - 8'(lines_taken) + (release_valid ? 8'(entry_lines_q[release_entry]) : 8'd0);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_q <= 6'd0;
      write_line_q <= 6'd0;
      room_q <= 8'sd64;
      room_open_q <= 1'b1;
    end else begin
      room_q <= room_next;
      room_open_q <= room_next > 8'sd0;
      if (take_lines) begin
        head_q <= head_q + new_lines;
      end
      if (block_end) begin
        write_line_q <= write_line_q + lines_left;
      end else if (write_now && beat_index_q[0]) begin
        write_line_q <= write_line_q + 6'd1;
      end
    end
  end

  // resident-block table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_q <= '0;
      released_q <= '0;
      write_entry_q <= '0;
      entry_pass_q <= '0;
      entry_complete_q <= '0;
    end else begin
      if (take_lines) begin
        granted_q <= granted_q + 1'b1;
        entry_pass_q[grant_entry] <= ~entry_pass_q[grant_entry];
      end
      if (release_valid) begin
        released_q <= released_q + 1'b1;
        entry_complete_q[release_entry] <= 1'b0;
      end
      if (block_end) begin
        write_entry_q <= write_entry_q + 1'b1;
        entry_complete_q[write_entry_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_lines) begin
      entry_base_q[grant_entry] <= head_q;
      entry_lines_q[grant_entry] <= new_lines;
    end
  end

  // lines open to early reads
  // every whole line of the block being written is open to reads from the block's first line on; the count only
  // grows within a block, and the read that releases the block still waits for the whole block
  assign write_entry = write_entry_q;
  assign write_lines = beat_index_q[5:1];

  assign entry_pass = entry_pass_q;
  assign entry_complete = entry_complete_q;
  assign entry_base = entry_base_q;

endmodule
