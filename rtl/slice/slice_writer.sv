module slice_writer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            port_accept,
  input  logic            port_last,
  output logic            port_allow,
  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic            beat_last,
  input  logic            geometry_valid,
  input  logic            geometry_drop,
  input  logic [8:0]      geometry_length,
  input  logic [6:0]      geometry_beats,
  input  logic [7:0]      geometry_plane,
  output logic            geometry_take,
  output logic [7:0]      bank_write_enable,
  output logic [5:0]      bank_write_address,
  output logic [7:0][1:0] bank_chunk_select,
  output logic            length_error,
  output logic [1:0]      tile_parity,
  output logic [1:0]      tile_complete,
  output logic            write_tile,
  output logic [5:0]      write_lines,
  input  logic            release_valid,
  input  logic            release_tile
);

  logic [1:0] grants_q;
  logic [1:0] grant_drop_q;
  logic [1:0] grant_tile_q;
  logic       grant_write_q;
  logic       grant_read_q;
  logic       bind_tile_q;
  logic [1:0] tile_bound_q;
  logic [1:0] tile_parity_q;
  logic [1:0] tile_complete_q;
  logic [1:0][6:0] tile_beats_q;
  logic [1:0][2:0] tile_rotation_mask_q;
  logic [1:0][6:0] tile_line_period_q;
  logic [1:0]      tile_aligned_q;
  logic [1:0][4:0] tile_plane_lines_q;

  logic       port_open_q;
  logic [1:0] admissions_q;

  logic       draining_q;
  logic [5:0] beat_index_q;
  logic [2:0] rotation_q;
  logic [2:0] step_q;
  logic [1:0] turn_q;
  logic [6:0] line_count_q;
  logic [4:0] plane_line_q;
  logic       closing_q;

  logic       tile_free;
  logic       grant;
  logic       bind_now;
  logic       head_valid;
  logic       head_drop;
  logic       head_tile;
  logic       accept;
  logic       write_now;
  logic       expected_end;
  logic       block_end;
  logic       head_done;
  logic [2:0] line_start;
  logic [1:0] rotation_code;
  logic [2:0] rotation_mask;
  logic       plane_end;
  logic [2:0] next_step;
  logic [1:0] next_turn;
  logic       first_beat;
  logic       closing;
  logic       port_open_next;
  logic [1:0] admissions_next;

  // grants ahead of the data
  // a block's geometry is taken and, unless the block is dropped, a free tile is bound to it
  assign tile_free = ~tile_bound_q[bind_tile_q] | (release_valid & (release_tile == bind_tile_q));
  assign grant = geometry_valid & (grants_q != 2'd2) & (geometry_drop | tile_free);
  assign bind_now = grant & ~geometry_drop;
  assign geometry_take = grant;

  assign head_valid = grants_q != 2'd0;
  assign head_drop = grant_drop_q[grant_read_q];
  assign head_tile = grant_tile_q[grant_read_q];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grants_q <= 2'd0;
      grant_write_q <= 1'b0;
      grant_read_q <= 1'b0;
      bind_tile_q <= 1'b0;
    end else begin
      grants_q <= grants_q + {1'b0, grant} - {1'b0, head_done};
      if (grant) begin
        grant_write_q <= ~grant_write_q;
      end
      if (head_done) begin
        grant_read_q <= ~grant_read_q;
      end
      if (bind_now) begin
        bind_tile_q <= ~bind_tile_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      grant_drop_q[grant_write_q] <= geometry_drop;
      grant_tile_q[grant_write_q] <= bind_tile_q;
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

  // beats of the oldest grant
  assign beat_ready = draining_q | head_valid;
  assign accept = beat_valid & beat_ready;
  assign write_now = accept & ~draining_q & head_valid & ~head_drop;
  assign expected_end = {1'b0, beat_index_q} == tile_beats_q[head_tile] - 7'd1;
  assign block_end = write_now & (beat_last | expected_end);
  assign head_done = block_end | (accept & ~draining_q & head_valid & head_drop & beat_last);

  // bank rotation, constant over each line of eight chunks
  assign line_start = {beat_index_q[0], 2'b00} + rotation_q;
  assign bank_write_address = {head_tile, beat_index_q[5:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] offset;
      offset = 3'(bank) - line_start;
      bank_write_enable[bank] = write_now & ~offset[2];
      bank_chunk_select[bank] = offset[1:0];
    end
  end

  // with aligned planes the rotation restarts at each plane, 2 banks on from the last
  assign plane_end = tile_aligned_q[head_tile] & (plane_line_q + 5'd1 == tile_plane_lines_q[head_tile]);

  always_comb begin
    next_step = step_q;
    next_turn = turn_q;
    if (plane_end) begin
      next_step = 3'd0;
      next_turn = turn_q + 2'd1;
    end else if (line_count_q + 7'd1 == tile_line_period_q[head_tile]) begin
      next_step = (step_q + 3'd1) & tile_rotation_mask_q[head_tile];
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
          if (plane_end || line_count_q + 7'd1 == tile_line_period_q[head_tile]) begin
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

  // tile table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_bound_q <= 2'b00;
      tile_parity_q <= 2'b00;
      tile_complete_q <= 2'b00;
    end else begin
      for (int tile = 0; tile < 2; tile++) begin
        if (release_valid && release_tile == 1'(tile)) begin
          tile_bound_q[tile] <= 1'b0;
          tile_complete_q[tile] <= 1'b0;
        end
        if (bind_now && bind_tile_q == 1'(tile)) begin
          tile_bound_q[tile] <= 1'b1;
          tile_parity_q[tile] <= ~tile_parity_q[tile];
        end
        if (block_end && head_tile == 1'(tile)) begin
          tile_complete_q[tile] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (bind_now && bind_tile_q == 1'(tile)) begin
        tile_beats_q[tile] <= geometry_beats;
        tile_rotation_mask_q[tile] <= rotation_mask;
        tile_line_period_q[tile] <= 7'(geometry_length >> rotation_code);
        tile_aligned_q[tile] <= geometry_plane[2:0] == 3'd0;
        tile_plane_lines_q[tile] <= geometry_plane[7:3];
      end
    end
  end

  // lines open to early reads
  // reads may start in the block's last three lines, soon enough to release the tile before the block
  // after next needs it, and late enough that a streaming block's first flit leaves after its last beat
  assign closing = {1'b0, beat_index_q} + 7'd7 >= tile_beats_q[head_tile];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      closing_q <= 1'b0;
    end else if (block_end) begin
      closing_q <= 1'b0;
    end else if (write_now && closing) begin
      closing_q <= 1'b1;
    end
  end

  assign write_tile = head_tile;
  assign write_lines = closing_q ? {1'b0, beat_index_q[5:1]} : 6'd0;

  assign tile_parity = tile_parity_q;
  assign tile_complete = tile_complete_q;

endmodule
