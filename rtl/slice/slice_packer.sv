module slice_packer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             merge_valid,
  input  logic [7:0][63:0] merge_data,
  input  logic [5:0]       merge_base,
  input  logic [2:0]       merge_low,
  input  logic [3:0]       merge_high,
  input  logic             merge_end,
  input  logic [6:0]       merge_peer,
  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [255:0]     beat_data,
  output logic [6:0]       beat_peer,
  output logic [6:0]       beat_bytes,
  output logic             beat_last,
  output logic [1:0]       beat_credits,
  output logic             row_free
);

  localparam int ROWS = 8;

  logic [ROWS-1:0][7:0][63:0] slot_q;
  logic [ROWS-1:0]            half_written_q;
  logic [ROWS-1:0]            closed_q;
  logic [ROWS-1:0][3:0]       chunks_q;
  logic [ROWS-1:0][6:0]       peer_q;
  logic [2:0]                 read_row_q;
  logic                       read_half_q;

  logic [2:0]       base_row;
  logic [2:0]       base_slot;
  logic [5:0]       last_position;
  logic [7:0][63:0] shifted;
  logic [7:0]       in_base_row;
  logic [7:0]       in_next_row;
  logic [ROWS-1:0][7:0] slot_write;
  logic             pop;

  assign base_row = merge_base[5:3];
  assign base_slot = merge_base[2:0];
  assign last_position = merge_base + 6'(merge_high) - 6'd1;

  // flit offset shifter
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [3:0] here;
      logic [3:0] next;
      shifted[slot] = merge_data[3'(slot) - base_slot];
      here = 4'(slot) - {1'b0, base_slot};
      next = 4'(slot) + 4'd8 - {1'b0, base_slot};
      in_base_row[slot] = (3'(slot) >= base_slot) & (here >= {1'b0, merge_low}) & (here < merge_high);
      in_next_row[slot] = (3'(slot) < base_slot) & (next >= {1'b0, merge_low}) & (next < merge_high);
    end
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_write[row][slot] = merge_valid &
          (((3'(row) == base_row) & in_base_row[slot]) | ((3'(row) == base_row + 3'd1) & in_next_row[slot]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_write[row][slot]) begin
          slot_q[row][slot] <= shifted[slot];
        end
      end
    end
  end

  // flit state: first beat complete, flit closed, chunk count and peer
  assign pop = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_written_q <= '0;
      closed_q <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (pop && read_half_q && read_row_q == 3'(row)) begin
          half_written_q[row] <= 1'b0;
          closed_q[row] <= 1'b0;
        end
        if (slot_write[row][3]) begin
          half_written_q[row] <= 1'b1;
        end
        if (slot_write[row][7] || (merge_valid && merge_end && last_position[5:3] == 3'(row))) begin
          closed_q[row] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (slot_write[row] != 8'd0) begin
        peer_q[row] <= merge_peer;
      end
      if (merge_valid && merge_end && last_position[5:3] == 3'(row)) begin
        chunks_q[row] <= {1'b0, last_position[2:0]} + 4'd1;
      end else if (slot_write[row][7]) begin
        chunks_q[row] <= 4'd8;
      end
    end
  end

  // output beat, padding chunks read as zero
  assign beat_valid = read_half_q ? closed_q[read_row_q] : (half_written_q[read_row_q] | closed_q[read_row_q]);
  assign beat_peer = peer_q[read_row_q];
  assign beat_last = read_half_q;
  assign beat_bytes = read_half_q ? {chunks_q[read_row_q], 3'b000} : 7'd0;
  assign beat_credits = {1'b0, read_half_q};

  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      logic [3:0] index;
      logic       present;
      index = {1'b0, read_half_q, 2'(chunk)};
      present = ~closed_q[read_row_q] | (index < chunks_q[read_row_q]);
      beat_data[64 * chunk +: 64] = present ? slot_q[read_row_q][index[2:0]] : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_row_q <= 3'd0;
      read_half_q <= 1'b0;
      row_free <= 1'b0;
    end else begin
      row_free <= pop & read_half_q;
      if (pop) begin
        read_half_q <= ~read_half_q;
        if (read_half_q) begin
          read_row_q <= read_row_q + 3'd1;
        end
      end
    end
  end

endmodule
