module resharder_slice #(
  parameter int RESIDENT_BLOCKS = 4
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         act_in_tvalid,
  output logic         act_in_tready,
  input  logic [255:0] act_in_tdata,
  input  logic         act_in_tlast,
  output logic         flit_valid,
  input  logic         flit_ready,
  output logic [255:0] flit_data,
  output logic [6:0]   flit_peer,
  output logic [6:0]   flit_bytes,
  output logic         flit_last,
  output logic [1:0]   flit_credits,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [23:0]  tile_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic core_reset_n;
  logic logic_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;
  logic core_ring_reset_n;

  logic        reg_write;
  logic        unused_reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        node_out_valid;

  logic         port_allow;
  logic         port_accept;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;

  logic        write_geometry_valid;
  logic        write_geometry_drop;
  logic [8:0]  write_geometry_length;
  logic [6:0]  write_geometry_beats;
  logic [7:0]  write_geometry_plane;
  logic        write_geometry_take;
  logic        read_geometry_valid;
  logic        read_geometry_drop;
  logic [7:0]  read_geometry_length;
  logic [7:0]  read_geometry_height;
  logic [7:0]  read_geometry_plane;
  logic        read_geometry_take;

  logic [7:0]       bank_write_enable;
  logic [5:0]       bank_write_address;
  logic [7:0][1:0]  bank_chunk_select;
  logic [7:0][63:0] bank_write_data;
  logic [7:0]       bank_read_enable;
  logic [7:0][5:0]  bank_read_address;
  logic [7:0][63:0] bank_read_data;

  logic                                 length_error;
  logic [RESIDENT_BLOCKS-1:0]           entry_pass;
  logic [RESIDENT_BLOCKS-1:0]           entry_complete;
  logic [RESIDENT_BLOCKS-1:0][5:0]      entry_base;
  logic [$clog2(RESIDENT_BLOCKS)-1:0]   write_entry;
  logic [5:0]                           write_lines;
  logic                                 release_valid;

  logic       descriptor_valid;
  logic       descriptor_take;
  logic [7:0] descriptor_chunk;
  logic [2:0] descriptor_row;
  logic [7:0] descriptor_width;
  logic [7:0] descriptor_height;
  logic [7:0] descriptor_depth;
  logic [6:0] descriptor_peer;
  logic       descriptor_order;
  logic       descriptor_last;
  logic       descriptor_drop;
  logic [7:0] descriptor_length;
  logic [7:0] descriptor_plane;
  logic [2:0] descriptor_plane_rows;
  logic [1:0] descriptor_turn;
  logic       descriptor_aligned;

  logic            op_valid;
  logic            op_flush;
  logic [7:0][2:0] op_lane_bank;
  logic [5:0]      op_position;
  logic            op_end;
  logic [6:0]      op_peer;
  logic            op_first;
  logic [7:0]      op_member;
  logic [1:0]      op_unit;
  logic [3:0]      op_items;

  logic             bank_valid;
  logic             bank_flush;
  logic [5:0]       bank_position;
  logic             bank_end;
  logic [6:0]       bank_peer;
  logic             bank_first;
  logic [7:0]       bank_member;
  logic [1:0]       bank_unit;
  logic [3:0]       bank_items;
  logic [7:0][63:0] read_data;

  logic             merge_valid;
  logic [7:0][63:0] merge_data;
  logic [5:0]       merge_base;
  logic [2:0]       merge_shift;
  logic [3:0]       merge_high;
  logic             merge_end;
  logic [6:0]       merge_peer;

  logic         row_free;
  logic         out_beat_valid;
  logic         out_beat_ready;
  logic [255:0] out_beat_data;
  logic [6:0]   out_beat_peer;
  logic [6:0]   out_beat_bytes;
  logic         out_beat_last;
  logic [1:0]   out_beat_credits;
  logic         flit_sent;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(ring_reset_n)
  );

  reset_sync u_ring_core_reset_sync (
    .clk(ring_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(ring_core_reset_n)
  );

  reset_sync u_core_ring_reset_sync (
    .clk(core_clk),
    .reset_in_n(ring_rst_n),
    .reset_out_n(core_ring_reset_n)
  );

  // the data path takes the core reset one edge later, which keeps its wide fan-out off the port gating
  always_ff @(posedge core_clk) begin
    logic_reset_n <= core_reset_n;
  end

  // configuration ring
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset_n(ring_reset_n),
    .ring_core_reset_n(ring_core_reset_n),
    .core_clk(core_clk),
    .core_reset_n(logic_reset_n),
    .core_ring_reset_n(core_ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(node_out_valid),
    .ring_out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_read(unused_reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  assign ring_out_valid = node_out_valid & ring_reset_n;

  slice_registers u_registers (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_bit(reg_write_data[0]),
    .reg_read_data(reg_read_data),
    .length_error(length_error),
    .flit_sent(flit_sent)
  );

  // write side
  slice_tile_intake u_tile_intake (
    .clk(core_clk),
    .port_reset_n(core_reset_n),
    .reset_n(logic_reset_n),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_data(tile_data),
    .write_geometry_valid(write_geometry_valid),
    .write_geometry_drop(write_geometry_drop),
    .write_geometry_length(write_geometry_length),
    .write_geometry_beats(write_geometry_beats),
    .write_geometry_plane(write_geometry_plane),
    .write_geometry_take(write_geometry_take),
    .read_geometry_valid(read_geometry_valid),
    .read_geometry_drop(read_geometry_drop),
    .read_geometry_length(read_geometry_length),
    .read_geometry_height(read_geometry_height),
    .read_geometry_plane(read_geometry_plane),
    .read_geometry_take(read_geometry_take)
  );

  slice_input_stage u_input_stage (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .act_in_tvalid(act_in_tvalid),
    .act_in_tready(act_in_tready),
    .act_in_tdata(act_in_tdata),
    .act_in_tlast(act_in_tlast),
    .port_allow(port_allow),
    .port_accept(port_accept),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last)
  );

  slice_writer #(
    .RESIDENT_BLOCKS(RESIDENT_BLOCKS)
  ) u_writer (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .port_accept(port_accept),
    .port_last(act_in_tlast),
    .port_allow(port_allow),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_last(beat_last),
    .geometry_valid(write_geometry_valid),
    .geometry_drop(write_geometry_drop),
    .geometry_length(write_geometry_length),
    .geometry_beats(write_geometry_beats),
    .geometry_plane(write_geometry_plane),
    .geometry_take(write_geometry_take),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_chunk_select(bank_chunk_select),
    .length_error(length_error),
    .entry_pass(entry_pass),
    .entry_complete(entry_complete),
    .entry_base(entry_base),
    .write_entry(write_entry),
    .write_lines(write_lines),
    .release_valid(release_valid)
  );

  slice_write_rotator u_write_rotator (
    .beat_data(beat_data),
    .bank_chunk_select(bank_chunk_select),
    .bank_write_data(bank_write_data)
  );

  slice_tile_buffer u_tile_buffer (
    .clk(core_clk),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .bank_write_data(bank_write_data),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .bank_read_data(bank_read_data)
  );

  // read side
  slice_descriptor_intake u_descriptor_intake (
    .clk(core_clk),
    .port_reset_n(core_reset_n),
    .reset_n(logic_reset_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .geometry_valid(read_geometry_valid),
    .geometry_drop(read_geometry_drop),
    .geometry_length(read_geometry_length),
    .geometry_height(read_geometry_height),
    .geometry_plane(read_geometry_plane),
    .geometry_take(read_geometry_take),
    .descriptor_valid(descriptor_valid),
    .descriptor_take(descriptor_take),
    .descriptor_chunk(descriptor_chunk),
    .descriptor_row(descriptor_row),
    .descriptor_width(descriptor_width),
    .descriptor_height(descriptor_height),
    .descriptor_depth(descriptor_depth),
    .descriptor_peer(descriptor_peer),
    .descriptor_order(descriptor_order),
    .descriptor_last(descriptor_last),
    .descriptor_drop(descriptor_drop),
    .descriptor_length(descriptor_length),
    .descriptor_plane(descriptor_plane),
    .descriptor_plane_rows(descriptor_plane_rows),
    .descriptor_turn(descriptor_turn),
    .descriptor_aligned(descriptor_aligned)
  );

  slice_sequencer #(
    .RESIDENT_BLOCKS(RESIDENT_BLOCKS)
  ) u_sequencer (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .descriptor_valid(descriptor_valid),
    .descriptor_take(descriptor_take),
    .descriptor_chunk(descriptor_chunk),
    .descriptor_row(descriptor_row),
    .descriptor_width(descriptor_width),
    .descriptor_height(descriptor_height),
    .descriptor_depth(descriptor_depth),
    .descriptor_peer(descriptor_peer),
    .descriptor_order(descriptor_order),
    .descriptor_last(descriptor_last),
    .descriptor_drop(descriptor_drop),
    .descriptor_length(descriptor_length),
    .descriptor_plane(descriptor_plane),
    .descriptor_plane_rows(descriptor_plane_rows),
    .descriptor_turn(descriptor_turn),
    .descriptor_aligned(descriptor_aligned),
    .entry_pass(entry_pass),
    .entry_complete(entry_complete),
    .entry_base(entry_base),
    .write_entry(write_entry),
    .write_lines(write_lines),
    .release_valid(release_valid),
    .row_free(row_free),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_lane_bank(op_lane_bank),
    .op_position(op_position),
    .op_end(op_end),
    .op_peer(op_peer),
    .op_first(op_first),
    .op_member(op_member),
    .op_unit(op_unit),
    .op_items(op_items)
  );

  slice_read_rotator u_read_rotator (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .bank_read_data(bank_read_data),
    .op_valid(op_valid),
    .op_flush(op_flush),
    .op_lane_bank(op_lane_bank),
    .op_position(op_position),
    .op_end(op_end),
    .op_peer(op_peer),
    .op_first(op_first),
    .op_member(op_member),
    .op_unit(op_unit),
    .op_items(op_items),
    .bank_valid(bank_valid),
    .bank_flush(bank_flush),
    .bank_position(bank_position),
    .bank_end(bank_end),
    .bank_peer(bank_peer),
    .bank_first(bank_first),
    .bank_member(bank_member),
    .bank_unit(bank_unit),
    .bank_items(bank_items),
    .read_data(read_data)
  );

  slice_reorder u_reorder (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .bank_valid(bank_valid),
    .bank_flush(bank_flush),
    .bank_position(bank_position),
    .bank_end(bank_end),
    .bank_peer(bank_peer),
    .bank_first(bank_first),
    .bank_member(bank_member),
    .bank_unit(bank_unit),
    .bank_items(bank_items),
    .read_data(read_data),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .merge_base(merge_base),
    .merge_shift(merge_shift),
    .merge_high(merge_high),
    .merge_end(merge_end),
    .merge_peer(merge_peer)
  );

  slice_packer u_packer (
    .clk(core_clk),
    .reset_n(logic_reset_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_data(merge_data),
    .merge_base(merge_base),
    .merge_shift(merge_shift),
    .merge_low(3'd0),
    .merge_high(merge_high),
    .merge_end(merge_end),
    .merge_peer(merge_peer),
    .beat_valid(out_beat_valid),
    .beat_ready(out_beat_ready),
    .beat_data(out_beat_data),
    .beat_peer(out_beat_peer),
    .beat_bytes(out_beat_bytes),
    .beat_last(out_beat_last),
    .beat_credits(out_beat_credits),
    .row_free(row_free)
  );

  slice_output_stage u_output_stage (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .beat_valid(out_beat_valid),
    .beat_ready(out_beat_ready),
    .beat_data(out_beat_data),
    .beat_peer(out_beat_peer),
    .beat_bytes(out_beat_bytes),
    .beat_last(out_beat_last),
    .beat_credits(out_beat_credits),
    .flit_valid(flit_valid),
    .flit_ready(flit_ready),
    .flit_data(flit_data),
    .flit_peer(flit_peer),
    .flit_bytes(flit_bytes),
    .flit_last(flit_last),
    .flit_credits(flit_credits),
    .flit_sent(flit_sent)
  );

  // chains are stitched after synthesis
  logic [4:0]  unused_scan_in;
  logic [30:0] unused_write_data;

  assign unused_scan_in = scan_in;
  assign unused_write_data = reg_write_data[31:1];
  assign scan_out = 5'd0;

endmodule
