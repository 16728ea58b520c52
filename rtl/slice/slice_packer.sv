module slice_packer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             merge_valid,
  input  logic [7:0][63:0] merge_data,
  input  logic [5:0]       merge_base,
  input  logic [2:0]       merge_shift,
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
  logic [ROWS-1:0][7:0]       slot_valid_q;
  logic [ROWS-1:0]            read_select_q;
  logic [2*ROWS-1:0]          read_beat_q;
  logic                       read_half_q;

  logic [2:0]       base_row;
  logic [2:0]       base_slot;
  logic [5:0]       last_position;
  logic [7:0][63:0] shifted;
  logic [7:0]       in_base_row;
  logic [7:0]       in_next_row;
  logic [ROWS-1:0][7:0] slot_write;
  logic             pop;
  logic             half_ready;
  logic             closed;
  logic [3:0]       chunks;

  assign base_row = merge_base[5:3];
  assign base_slot = merge_base[2:0];
  assign last_position = merge_base + 6'(merge_high) - 6'd1;

  // flit offset shifter
  // the reorder puts chunk c of a group in lane c modulo 8, so the data turns by the group's first position
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      logic [3:0] here;
      logic [3:0] next;
      shifted[slot] = merge_data[3'(slot) - merge_shift];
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

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      logic        slot_clk;
      logic [63:0] value_q;

      clock_gate u_gate (
        .clk(clk),
        .enable(slot_write[row][slot]),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value_q <= shifted[slot];
      end

      assign slot_q[row][slot] = value_q;
    end
  end

  // flit state
  assign pop = beat_valid & beat_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_written_q <= '0;
      closed_q <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (pop && read_half_q && read_select_q[row]) begin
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

  // written slots, so padding chunks read as zero
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        if (pop && read_half_q && read_select_q[row]) begin
          slot_valid_q[row] <= 8'd0;
        end else begin
          slot_valid_q[row] <= slot_valid_q[row] | slot_write[row];
        end
      end
    end
  end

  // output beat
  always_comb begin
    half_ready = 1'b0;
    closed = 1'b0;
    beat_peer = 7'd0;
    chunks = 4'd0;
    for (int row = 0; row < ROWS; row++) begin
      half_ready = half_ready | (read_select_q[row] & half_written_q[row]);
      closed = closed | (read_select_q[row] & closed_q[row]);
      beat_peer = beat_peer | ({7{read_select_q[row]}} & peer_q[row]);
      chunks = chunks | ({4{read_select_q[row]}} & chunks_q[row]);
    end
  end

  always_comb begin
    beat_data = '0;
    for (int beat = 0; beat < 2 * ROWS; beat++) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        logic take;
        take = read_beat_q[beat] & slot_valid_q[beat / 2][4 * (beat % 2) + chunk];
        beat_data[64 * chunk +: 64] = beat_data[64 * chunk +: 64] | ({64{take}} & slot_q[beat / 2][4 * (beat % 2) + chunk]);
      end
    end
  end

  assign beat_valid = read_half_q ? closed : (half_ready | closed);
  assign beat_bytes = read_half_q ? {chunks, 3'b000} : 7'd0;
  assign beat_last = read_half_q;
  assign beat_credits = {1'b0, read_half_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_select_q <= ROWS'(1);
      read_beat_q <= (2 * ROWS)'(1);
      read_half_q <= 1'b0;
      row_free <= 1'b0;
    end else begin
      row_free <= pop & read_half_q;
      if (pop) begin
        read_beat_q <= {read_beat_q[2*ROWS-2:0], read_beat_q[2*ROWS-1]};
        read_half_q <= ~read_half_q;
        if (read_half_q) begin
          read_select_q <= {read_select_q[ROWS-2:0], read_select_q[ROWS-1]};
        end
      end
    end
  end

endmodule
