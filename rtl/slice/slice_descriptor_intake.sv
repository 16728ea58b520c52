module slice_descriptor_intake (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        reset_n,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        geometry_valid,
  input  logic        geometry_drop,
  input  logic [7:0]  geometry_length,
  input  logic [7:0]  geometry_height,
  input  logic [7:0]  geometry_plane,
  output logic        geometry_take,
  output logic        descriptor_valid,
  input  logic        descriptor_take,
  output logic [7:0]  descriptor_chunk,
  output logic [2:0]  descriptor_row,
  output logic [7:0]  descriptor_width,
  output logic [7:0]  descriptor_height,
  output logic [7:0]  descriptor_depth,
  output logic [6:0]  descriptor_peer,
  output logic        descriptor_order,
  output logic        descriptor_last,
  output logic        descriptor_drop,
  output logic [7:0]  descriptor_length,
  output logic [7:0]  descriptor_plane,
  output logic [2:0]  descriptor_plane_rows,
  output logic [1:0]  descriptor_turn,
  output logic        descriptor_aligned
);

  logic        port_valid;
  logic        port_ready;
  logic [63:0] port_data;
  logic [5:0]  unused_flits;

  logic        row_valid_q;
  logic [33:0] row_fields_q;
  logic [7:0]  row_x_q;
  logic [7:0]  row_q;
  logic [7:0]  row_length_q;
  logic [7:0]  row_plane_q;
  logic [2:0]  row_plane_rows_q;
  logic [7:0]  row_height_q;
  logic        row_full_height_q;
  logic        row_aligned_q;
  logic [2:0]  row_plane_y_q;
  logic [1:0]  row_turn_q;
  logic        aligned;
  logic        row_load;
  logic        row_move;

  logic        chunk_valid_q;
  logic [33:0] chunk_fields_q;
  logic [7:0]  chunk_q;
  logic [2:0]  chunk_row_q;
  logic [7:0]  chunk_length_q;
  logic [7:0]  chunk_plane_q;
  logic [2:0]  chunk_plane_rows_q;
  logic [1:0]  chunk_turn_q;
  logic        chunk_aligned_q;
  logic        chunk_free;
  logic        hold_ready;

  skid_buffer #(
    .WIDTH(64)
  ) u_port (
    .clk(clk),
    .reset_n(port_reset_n),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_data(desc_data),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data(port_data)
  );

  assign unused_flits = port_data[63:58];

  // a dropped block's geometry is skipped, and each other one is left after its block's last descriptor
  assign chunk_free = ~chunk_valid_q | hold_ready;
  assign row_move = row_valid_q & chunk_free;
  assign port_ready = (~row_valid_q | row_move) & geometry_valid & ~geometry_drop;
  assign row_load = port_valid & port_ready;
  assign geometry_take = (geometry_valid & geometry_drop) | (row_load & port_data[56]);

  // flattened row of the low corner, or its row and plane where the planes are aligned
  assign aligned = geometry_plane[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid_q <= 1'b0;
    end else if (row_load) begin
      row_valid_q <= 1'b1;
    end else if (row_move) begin
      row_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_fields_q <= port_data[57:24];
      row_x_q <= port_data[7:0];
      row_q <= 8'(port_data[23:16] * geometry_height) + port_data[15:8];
      row_length_q <= geometry_length;
      row_plane_q <= geometry_plane;
      row_plane_rows_q <= aligned ? 3'd0 : geometry_height[2:0];
      row_height_q <= geometry_height;
      row_full_height_q <= ~aligned & (8'(port_data[39:32] + 8'd1) == geometry_height) &
                           (~port_data[55] | (port_data[31:24] == 8'd0));
      row_aligned_q <= aligned;
      row_plane_y_q <= port_data[10:8];
      row_turn_q <= aligned ? port_data[17:16] : 2'd0;
    end
  end

  // chunk index of the low corner
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chunk_valid_q <= 1'b0;
    end else if (row_move) begin
      chunk_valid_q <= 1'b1;
    end else if (hold_ready) begin
      chunk_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_move) begin
      // a sub-block as high as its planes reads them as one plane, which keeps the output order in row
      // order and, for one column, in column order, because its rows are consecutive flattened rows
      // and, without aligned planes, one rotation runs over them
      if (row_full_height_q) begin
        chunk_fields_q <= {row_fields_q[33:24], 8'd0, 8'(row_fields_q[23:16] * row_height_q) + row_fields_q[15:8],
                           row_fields_q[7:0]};
      end else begin
        chunk_fields_q <= row_fields_q;
      end
      chunk_q <= 8'(row_q * row_length_q) + row_x_q;
      chunk_row_q <= row_aligned_q ? row_plane_y_q : row_q[2:0];
      chunk_length_q <= row_length_q;
      chunk_plane_q <= row_plane_q;
      chunk_plane_rows_q <= row_plane_rows_q;
      chunk_turn_q <= row_turn_q;
      chunk_aligned_q <= row_aligned_q;
    end
  end

  // the walker's take reaches no further back than this register
  skid_buffer #(
    .WIDTH(67)
  ) u_hold (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(chunk_valid_q),
    .in_ready(hold_ready),
    .in_data({chunk_aligned_q, chunk_turn_q, chunk_plane_rows_q, chunk_plane_q, chunk_length_q, chunk_fields_q, chunk_row_q,
              chunk_q}),
    .out_valid(descriptor_valid),
    .out_ready(descriptor_take),
    .out_data({descriptor_aligned, descriptor_turn, descriptor_plane_rows, descriptor_plane, descriptor_length, descriptor_drop,
               descriptor_last, descriptor_order, descriptor_peer, descriptor_depth, descriptor_height, descriptor_width,
               descriptor_row, descriptor_chunk})
  );

endmodule
