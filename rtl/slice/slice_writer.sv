module slice_writer (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            beat_valid,
  output logic            beat_ready,
  input  logic            beat_last,
  input  logic            geometry_valid,
  input  logic            geometry_drop,
  input  logic [8:0]      geometry_length,
  input  logic [2:0]      geometry_height,
  input  logic [7:0]      geometry_plane,
  input  logic [6:0]      geometry_beats,
  output logic            geometry_take,
  output logic [7:0]      bank_write_enable,
  output logic [5:0]      bank_write_address,
  output logic [7:0][1:0] bank_chunk_select,
  output logic            length_error,
  output logic [1:0]      tile_complete,
  output logic [1:0][7:0] tile_length,
  output logic [1:0][7:0] tile_times3,
  output logic [1:0][7:0] tile_times5,
  output logic [1:0][7:0] tile_times7,
  output logic [1:0][7:0] tile_plane,
  output logic [1:0][2:0] tile_height,
  input  logic            release_valid,
  input  logic            release_tile
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    DRAIN
  } state_t;

  state_t     state_q;
  logic       write_tile_q;
  logic [5:0] beat_index_q;
  logic [6:0] beats_total_q;
  logic [2:0] rotation_q;
  logic [2:0] rotation_mask_q;
  logic [6:0] line_count_q;
  logic [6:0] line_period_q;
  logic       drain_error_q;
  logic [1:0] tile_bound_q;
  logic [1:0] tile_complete_q;

  logic       accept;
  logic       start;
  logic       write_now;
  logic [5:0] beat_index;
  logic [6:0] beats_total;
  logic       expected_end;
  logic       block_end;
  logic [2:0] line_start;
  logic [1:0] rotation_code;
  logic [2:0] rotation_mask;
  logic [6:0] line_period;

  // handshake
  always_comb begin
    case (state_q)
      IDLE: beat_ready = geometry_valid & (geometry_drop | ~tile_bound_q[write_tile_q]);
      default: beat_ready = 1'b1;
    endcase
  end

  assign accept = beat_valid & beat_ready;
  assign start = accept & (state_q == IDLE);
  assign geometry_take = start;
  assign write_now = accept & ((state_q == WRITE) | ((state_q == IDLE) & ~geometry_drop));

  assign beat_index = (state_q == WRITE) ? beat_index_q : 6'd0;
  assign beats_total = (state_q == WRITE) ? beats_total_q : geometry_beats;
  assign expected_end = {1'b0, beat_index} == beats_total - 7'd1;
  assign block_end = write_now & (beat_last | expected_end);

  // bank rotation, constant over each line of eight chunks
  assign line_start = {beat_index[0], 2'b00} + ((state_q == WRITE) ? rotation_q : 3'd0);
  assign bank_write_address = {write_tile_q, beat_index[5:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] offset;
      offset = 3'(bank) - line_start;
      bank_write_enable[bank] = write_now & ~offset[2];
      bank_chunk_select[bank] = offset[1:0];
    end
  end

  // rotation step of the new block, from the trailing zeros of its row length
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
    line_period = 7'(geometry_length >> rotation_code);
  end

  // block state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      write_tile_q <= 1'b0;
      beat_index_q <= 6'd0;
      beats_total_q <= 7'd0;
      rotation_q <= 3'd0;
      rotation_mask_q <= 3'd0;
      line_count_q <= 7'd0;
      line_period_q <= 7'd0;
      drain_error_q <= 1'b0;
    end else if (accept) begin
      if (start) begin
        beats_total_q <= geometry_beats;
        rotation_mask_q <= rotation_mask;
        line_period_q <= line_period;
      end
      if (state_q == DRAIN) begin
        if (beat_last) begin
          state_q <= IDLE;
        end
      end else if (start && geometry_drop) begin
        drain_error_q <= 1'b0;
        if (!beat_last) begin
          state_q <= DRAIN;
        end
      end else if (block_end) begin
        write_tile_q <= ~write_tile_q;
        beat_index_q <= 6'd0;
        rotation_q <= 3'd0;
        line_count_q <= 7'd0;
        drain_error_q <= 1'b1;
        state_q <= beat_last ? IDLE : DRAIN;
      end else begin
        state_q <= WRITE;
        beat_index_q <= beat_index + 6'd1;
        if (beat_index[0]) begin
          if (line_count_q + 7'd1 == line_period_q) begin
            line_count_q <= 7'd0;
            rotation_q <= (rotation_q + 3'd1) & rotation_mask_q;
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
      length_error <= (block_end & beat_last & ~expected_end) | (accept & (state_q == DRAIN) & drain_error_q);
    end
  end

  // tile table
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_bound_q <= 2'b00;
      tile_complete_q <= 2'b00;
    end else begin
      for (int tile = 0; tile < 2; tile++) begin
        if (release_valid && release_tile == 1'(tile)) begin
          tile_bound_q[tile] <= 1'b0;
          tile_complete_q[tile] <= 1'b0;
        end
        if (write_now && write_tile_q == 1'(tile)) begin
          tile_bound_q[tile] <= 1'b1;
          tile_complete_q[tile] <= block_end;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (start && !geometry_drop && write_tile_q == 1'(tile)) begin
        tile_length[tile] <= geometry_length[7:0];
        tile_times3[tile] <= geometry_length[7:0] + {geometry_length[6:0], 1'b0};
        tile_times5[tile] <= geometry_length[7:0] + {geometry_length[5:0], 2'b00};
        tile_times7[tile] <= {geometry_length[4:0], 3'b000} - geometry_length[7:0];
        tile_plane[tile] <= geometry_plane;
        tile_height[tile] <= geometry_height;
      end
    end
  end

  assign tile_complete = tile_complete_q;

endmodule
