module slice_tile_intake (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        reset_n,
  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [23:0] tile_data,
  output logic        write_geometry_valid,
  output logic        write_geometry_drop,
  output logic [8:0]  write_geometry_length,
  output logic [6:0]  write_geometry_beats,
  output logic [7:0]  write_geometry_plane,
  input  logic        write_geometry_take,
  output logic        read_geometry_valid,
  output logic        read_geometry_drop,
  output logic [7:0]  read_geometry_length,
  output logic [7:0]  read_geometry_height,
  output logic [7:0]  read_geometry_plane,
  input  logic        read_geometry_take
);

  localparam int ENTRY_WIDTH = 33;

  logic        port_valid;
  logic        port_ready;
  logic [23:0] port_data;

  logic        decode_valid_q;
  logic [8:0]  decode_length_q;
  logic [7:0]  decode_height_q;
  logic [8:0]  decode_depth_q;
  logic [16:0] decode_area_q;
  logic        decode_move;
  logic        decode_load;

  logic [17:0] volume;
  logic        oversize;
  logic [6:0]  beats;
  logic [ENTRY_WIDTH-1:0] new_entry;

  logic [ENTRY_WIDTH-1:0] entries_q [4];
  logic [2:0] write_pointer_q;
  logic [2:0] writer_pointer_q;
  logic [2:0] reader_pointer_q;
  logic [2:0] writer_used;
  logic [2:0] reader_used;
  logic       queue_full;

  skid_buffer #(
    .WIDTH(24)
  ) u_port (
    .clk(clk),
    .reset_n(port_reset_n),
    .in_valid(tile_valid),
    .in_ready(tile_ready),
    .in_data(tile_data),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data(port_data)
  );

  // extents and row area
  assign decode_move = decode_valid_q & ~queue_full;
  assign decode_load = port_valid & (~decode_valid_q | decode_move);
  assign port_ready = ~decode_valid_q | decode_move;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid_q <= 1'b0;
    end else if (decode_load) begin
      decode_valid_q <= 1'b1;
    end else if (decode_move) begin
      decode_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_length_q <= {1'b0, port_data[7:0]} + 9'd1;
      decode_height_q <= port_data[15:8] + 8'd1;
      decode_depth_q <= {1'b0, port_data[23:16]} + 9'd1;
      decode_area_q <= ({9'd0, port_data[7:0]} * {9'd0, port_data[15:8]}) + {9'd0, port_data[7:0]} + {9'd0, port_data[15:8]} + 17'd1;
    end
  end

  // volume check and beat count
  assign volume = {9'd0, decode_area_q[8:0]} * {9'd0, decode_depth_q};
  assign oversize = (decode_area_q > 17'd256) | (volume > 18'd256);
  assign beats = volume[8:2] + {6'd0, volume[1] | volume[0]};
  assign new_entry = {oversize, decode_length_q, decode_height_q, decode_area_q[7:0], beats};

  // geometry queue, read once by the writer and once by the descriptor intake
  assign writer_used = write_pointer_q - writer_pointer_q;
  assign reader_used = write_pointer_q - reader_pointer_q;
  assign queue_full = writer_used[2] | reader_used[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 3'd0;
    end else if (decode_move) begin
      write_pointer_q <= write_pointer_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_move) begin
      entries_q[write_pointer_q[1:0]] <= new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writer_pointer_q <= 3'd0;
      reader_pointer_q <= 3'd0;
    end else begin
      if (write_geometry_take) begin
        writer_pointer_q <= writer_pointer_q + 3'd1;
      end
      if (read_geometry_take) begin
        reader_pointer_q <= reader_pointer_q + 3'd1;
      end
    end
  end

  assign write_geometry_valid = writer_used != 3'd0;
  assign write_geometry_drop = entries_q[writer_pointer_q[1:0]][32];
  assign write_geometry_length = entries_q[writer_pointer_q[1:0]][31:23];
  assign write_geometry_beats = entries_q[writer_pointer_q[1:0]][6:0];
  assign write_geometry_plane = entries_q[writer_pointer_q[1:0]][14:7];

  assign read_geometry_valid = reader_used != 3'd0;
  assign read_geometry_drop = entries_q[reader_pointer_q[1:0]][32];
  assign read_geometry_length = entries_q[reader_pointer_q[1:0]][30:23];
  assign read_geometry_height = entries_q[reader_pointer_q[1:0]][22:15];
  assign read_geometry_plane = entries_q[reader_pointer_q[1:0]][14:7];

endmodule
