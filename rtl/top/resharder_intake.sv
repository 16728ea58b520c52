module resharder_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  output logic        command_valid,
  input  logic        command_ready,
  output logic [47:0] command_low,
  output logic [63:0] command_high,

  input  logic [3:0]  tile_space,
  output logic [3:0]  tile_push,
  output logic [23:0] tile_data,

  output logic [63:0] last_base,
  output logic        frame_error,
  output logic        box_error
);

  // framing
  logic [1:0] beat_index;
  logic       discarding;
  logic       accept;
  logic       take_low;
  logic       take_high;
  logic       take_base;
  logic       queue_full;
  logic       geometry_hold;

  // a held geometry stops the next command at its base beat, the one that would load the next geometry
  assign beat_ready = discarding | ((beat_index == 2'd0) ? ~queue_full : ~((beat_index == 2'd2) & geometry_hold));
  assign accept = beat_valid & beat_ready & ~discarding;
  assign take_low = accept & (beat_index == 2'd0) & ~beat_last;
  assign take_high = accept & (beat_index == 2'd1) & ~beat_last;
  assign take_base = accept & (beat_index == 2'd2) & beat_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
      discarding <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= accept & ((beat_index == 2'd2) ? ~beat_last : beat_last);
      if (discarding) begin
        discarding <= ~(beat_valid & beat_last);
      end else if (accept) begin
        if (beat_last | (beat_index == 2'd2)) begin
          beat_index <= 2'd0;
        end else begin
          beat_index <= beat_index + 2'd1;
        end
        discarding <= (beat_index == 2'd2) & ~beat_last;
      end
    end
  end

  // box and extents
  logic [47:0]      low;
  logic [47:0]      high;
  logic [1:0]       slice;
  logic             order;
  logic [2:0][8:0]  extent;
  logic [2:0]       wide;
  logic             extent_bad;
  logic [2:0]       axis_bad;
  logic [2:0][16:0] difference;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      difference[a] = {1'b0, beat_data[16*a +: 16]} - {1'b0, low[16*a +: 16]};
      axis_bad[a] = difference[a][16] | (difference[a][15:0] == 16'd0) | (difference[a][15:0] > 16'd256);
    end
  end

  logic low_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (take_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= beat_data[47:0];
  end

  logic high_clk;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (take_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high <= beat_data[47:0];
    slice <= beat_data[49:48];
    order <= beat_data[50];
    extent_bad <= |axis_bad;
    for (int a = 0; a < 3; a++) begin
      extent[a] <= difference[a][8:0];
      wide[a] <= difference[a][15:0] > 16'd16;
    end
  end

  // the volume is checked without a full 9x9 product, because at most one
  // extent of a legal box is above 16 and the other two then multiply to 15 or less
  logic [2:0][9:0] pair;
  logic            several_wide;
  logic            any_wide;
  logic [8:0]      long_side;
  logic [9:0]      rest;
  logic [8:0]      factor;
  logic [4:0]      multiplier;
  logic            factor_bad;
  logic [13:0]     volume;
  logic            box_bad;

  assign pair[0] = extent[1][4:0] * extent[2][4:0];
  assign pair[1] = extent[0][4:0] * extent[2][4:0];
  assign pair[2] = extent[0][4:0] * extent[1][4:0];
  assign several_wide = (wide[0] & wide[1]) | (wide[0] & wide[2]) | (wide[1] & wide[2]);
  assign any_wide = |wide;

  always_comb begin
    if (wide[0]) begin
      long_side = extent[0];
      rest = pair[0];
    end else if (wide[1]) begin
      long_side = extent[1];
      rest = pair[1];
    end else begin
      long_side = extent[2];
      rest = pair[2];
    end
  end

  always_ff @(posedge clk) begin
    factor <= any_wide ? long_side : rest[8:0];
    multiplier <= any_wide ? {1'b0, rest[3:0]} : long_side[4:0];
    factor_bad <= several_wide | (any_wide & (rest > 10'd15));
  end

  assign volume = factor * multiplier;
  assign box_bad = extent_bad | factor_bad | (volume > 14'd256);

  // base of the last command
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (~reset_n | take_base),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!reset_n) begin
      last_base <= '0;
    end else begin
      last_base <= beat_data;
    end
  end

  // queue writes lag the beats by one cycle
  logic       write_low;
  logic       write_high;
  logic [5:0] write_pointer;
  logic [6:0] stored;
  logic       pop;

  logic [6:0] stored_next;

  assign stored_next = stored + {6'b0, write_high} - {6'b0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
      box_error <= 1'b0;
      write_pointer <= '0;
      stored <= '0;
      queue_full <= 1'b0;
    end else begin
      write_low <= take_low;
      write_high <= take_base;
      box_error <= write_high & box_bad;
      write_pointer <= write_pointer + {5'b0, write_high};
      stored <= stored_next;
      queue_full <= stored_next[6] | ((stored_next == 7'd63) & take_base);
    end
  end

  // geometry for the slice's tile fifo
  logic        geometry_valid;
  logic [1:0]  geometry_slice;
  logic [23:0] geometry;
  logic        geometry_push;

  assign geometry_push = geometry_valid & tile_space[geometry_slice];
  assign geometry_hold = geometry_valid & ~geometry_push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      geometry_valid <= 1'b0;
    end else if (write_high) begin
      geometry_valid <= 1'b1;
    end else if (geometry_push) begin
      geometry_valid <= 1'b0;
    end
  end

  logic geometry_clk;

  clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (write_high),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    geometry_slice <= slice;
    for (int a = 0; a < 3; a++) begin
      geometry[8*a +: 8] <= box_bad ? 8'hff : extent[a][7:0] - 8'd1;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_tile
    assign tile_push[s] = geometry_push & (geometry_slice == 2'(s));
  end

  assign tile_data = geometry;

  // reads, two words a command
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_HIGH,
    FETCH_DONE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [5:0]   read_pointer;
  logic         read;
  logic [63:0]  read_data;
  logic         available;

  assign available = stored != 7'd0;
  assign pop = fetch_state == FETCH_HIGH;
  assign read = ((fetch_state == FETCH_IDLE) & available) | pop | ((fetch_state == FETCH_DONE) & command_ready & available);

  regfile_128x64 u_queue (
    .clk           (clk),
    .read_enable   (read),
    .read_address  ({read_pointer, pop}),
    .read_data     (read_data),
    .write_enable  (write_low | write_high),
    .write_address ({write_pointer, write_high}),
    .write_data    (write_high ? {12'b0, box_bad, order, slice, high} : {16'b0, low})
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_state <= FETCH_IDLE;
      read_pointer <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (available) begin
            fetch_state <= FETCH_HIGH;
          end
        end
        FETCH_HIGH: begin
          fetch_state <= FETCH_DONE;
          read_pointer <= read_pointer + 6'd1;
        end
        default: begin
          if (command_ready) begin
            fetch_state <= available ? FETCH_HIGH : FETCH_IDLE;
          end
        end
      endcase
    end
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    command_low <= read_data[47:0];
  end

  assign command_valid = fetch_state == FETCH_DONE;
  assign command_high = read_data;

endmodule
