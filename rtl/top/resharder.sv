module resharder #(
  parameter int NUM_PEERS = 64
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         cmd_tvalid,
  output logic         cmd_tready,
  input  logic         cmd_tlast,
  input  logic [63:0]  cmd_tdata,

  input  logic         act_in0_tvalid,
  output logic         act_in0_tready,
  input  logic         act_in0_tlast,
  input  logic [255:0] act_in0_tdata,

  input  logic         act_in1_tvalid,
  output logic         act_in1_tready,
  input  logic         act_in1_tlast,
  input  logic [255:0] act_in1_tdata,

  input  logic         act_in2_tvalid,
  output logic         act_in2_tready,
  input  logic         act_in2_tlast,
  input  logic [255:0] act_in2_tdata,

  input  logic         act_in3_tvalid,
  output logic         act_in3_tready,
  input  logic         act_in3_tlast,
  input  logic [255:0] act_in3_tdata,

  output logic         flit0_valid,
  input  logic         flit0_ready,
  output logic [255:0] flit0_data,
  output logic [6:0]   flit0_peer,
  output logic [6:0]   flit0_bytes,
  output logic         flit0_last,
  output logic [1:0]   flit0_credits,

  output logic         flit1_valid,
  input  logic         flit1_ready,
  output logic [255:0] flit1_data,
  output logic [6:0]   flit1_peer,
  output logic [6:0]   flit1_bytes,
  output logic         flit1_last,
  output logic [1:0]   flit1_credits,

  output logic         flit2_valid,
  input  logic         flit2_ready,
  output logic [255:0] flit2_data,
  output logic [6:0]   flit2_peer,
  output logic [6:0]   flit2_bytes,
  output logic         flit2_last,
  output logic [1:0]   flit2_credits,

  output logic         flit3_valid,
  input  logic         flit3_ready,
  output logic [255:0] flit3_data,
  output logic [6:0]   flit3_peer,
  output logic [6:0]   flit3_bytes,
  output logic         flit3_last,
  output logic [1:0]   flit3_credits,

  input  logic         credit_valid,
  input  logic [6:0]   credit_peer,
  input  logic [3:0]   credit_count,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_core_reset_n;
  logic core_ring_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  reset_sync u_ring_core_reset (
    .clk         (ring_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (ring_core_reset_n)
  );

  reset_sync u_core_ring_reset (
    .clk         (core_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (core_ring_reset_n)
  );

  // configuration ring, top node first
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        unused_reg_read;
  logic [4:0]  ring_valid;
  logic [4:0][7:0] ring_data;

  ring_node u_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_core_reset_n (ring_core_reset_n),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_ring_reset_n (core_ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_data     (ring_data[0]),
    .reg_write         (reg_write),
    .reg_read          (unused_reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data)
  );

  logic       ring_out_valid_q;
  logic [7:0] ring_out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data_q <= '0;
    end else begin
      ring_out_valid_q <= ring_valid[4];
      ring_out_data_q <= ring_data[4];
    end
  end

  assign ring_out_valid = ring_out_valid_q & ring_reset_n;
  assign ring_out_data = ring_out_data_q;

  // command port
  logic        beat_valid;
  logic        beat_ready;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        cmd_ready_q;

  skid_buffer #(
    .WIDTH (65)
  ) u_cmd_skid (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .in_valid  (cmd_tvalid),
    .in_ready  (cmd_ready_q),
    .in_data   ({cmd_tlast, cmd_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_last, beat_data})
  );

  assign cmd_tready = cmd_ready_q & core_reset_n;

  // command intake
  logic [3:0]  tile_space;
  logic [3:0]  tile_push;
  logic [23:0] tile_push_data;
  logic        command_valid;
  logic        command_ready;
  logic [47:0] command_low;
  logic [63:0] command_high;
  logic [63:0] last_base;
  logic        cmd_error;
  logic        box_error;

  resharder_intake u_intake (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_low   (command_low),
    .command_high  (command_high),
    .tile_space    (tile_space),
    .tile_push     (tile_push),
    .tile_data     (tile_push_data),
    .last_base     (last_base),
    .frame_error   (cmd_error),
    .box_error     (box_error)
  );

  // registers
  logic [6:0]             peer_base;
  logic [2:0][6:0]        stride;
  logic [2:0][4:0]        cut_count;
  logic [2:0][15:0][15:0] cut;
  logic [2:0][15:0][15:0] precedence;
  logic                   peer_error;
  logic                   credit_overflow;
  logic                   credit_peer_error;
  logic                   busy;
  logic [6:0]             read_peer;
  logic [7:0]             read_credits;

  resharder_registers #(
    .NUM_PEERS (NUM_PEERS)
  ) u_registers (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .box_error         (box_error),
    .peer_error        (peer_error),
    .credit_overflow   (credit_overflow),
    .credit_peer_error (credit_peer_error),
    .cmd_error         (cmd_error),
    .busy              (busy),
    .last_base         (last_base),
    .credit_peer       (read_peer),
    .credit_count      (read_credits),
    .peer_base         (peer_base),
    .stride            (stride),
    .cut_count         (cut_count),
    .cut               (cut),
    .precedence        (precedence)
  );

  // shard walker
  logic [2:0]  held;
  logic        sub_valid;
  logic [1:0]  sub_slice;
  logic [63:0] sub_descriptor;

  resharder_walker #(
    .NUM_PEERS (NUM_PEERS)
  ) u_walker (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .command_valid  (command_valid),
    .command_ready  (command_ready),
    .command_low    (command_low),
    .command_high   (command_high),
    .cut            (cut),
    .precedence     (precedence),
    .cut_count      (cut_count),
    .peer_base      (peer_base),
    .stride         (stride),
    .held           (held),
    .sub_valid      (sub_valid),
    .sub_slice      (sub_slice),
    .sub_descriptor (sub_descriptor),
    .peer_error     (peer_error),
    .busy           (busy)
  );

  // credit tracker
  logic [3:0]  queue_space;
  logic [3:0]  push;
  logic [63:0] push_descriptor;

  resharder_tracker #(
    .NUM_PEERS (NUM_PEERS)
  ) u_tracker (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .in_valid        (sub_valid),
    .in_slice        (sub_slice),
    .in_descriptor   (sub_descriptor),
    .held            (held),
    .credit_valid    (credit_valid),
    .credit_peer     (credit_peer),
    .credit_count    (credit_count),
    .queue_space     (queue_space),
    .push            (push),
    .push_descriptor (push_descriptor),
    .read_peer       (read_peer),
    .read_credits    (read_credits),
    .overflow        (credit_overflow),
    .peer_error      (credit_peer_error)
  );

  // per slice descriptor queues and tile fifos
  logic [3:0]       desc_valid;
  logic [3:0]       desc_ready;
  logic [3:0][63:0] desc_data;
  logic [3:0]       tile_valid;
  logic [3:0]       tile_ready;
  logic [3:0][23:0] tile_data;

  for (genvar s = 0; s < 4; s++) begin : g_slice_queue
    resharder_desc_queue u_desc_queue (
      .clk             (core_clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .push            (push[s]),
      .push_descriptor (push_descriptor),
      .space           (queue_space[s]),
      .desc_valid      (desc_valid[s]),
      .desc_ready      (desc_ready[s]),
      .desc_data       (desc_data[s])
    );

    resharder_tile_fifo u_tile_fifo (
      .clk        (core_clk),
      .reset_n    (core_reset_n),
      .push       (tile_push[s]),
      .push_data  (tile_push_data),
      .space      (tile_space[s]),
      .tile_valid (tile_valid[s]),
      .tile_ready (tile_ready[s]),
      .tile_data  (tile_data[s])
    );
  end

  // slices, with the scan chains passing through in order
  logic [3:0][4:0] scan_chain;

  resharder_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .act_in_tvalid  (act_in0_tvalid),
    .act_in_tready  (act_in0_tready),
    .act_in_tlast   (act_in0_tlast),
    .act_in_tdata   (act_in0_tdata),
    .flit_valid     (flit0_valid),
    .flit_ready     (flit0_ready),
    .flit_data      (flit0_data),
    .flit_peer      (flit0_peer),
    .flit_bytes     (flit0_bytes),
    .flit_last      (flit0_last),
    .flit_credits   (flit0_credits),
    .desc_valid     (desc_valid[0]),
    .desc_ready     (desc_ready[0]),
    .desc_data      (desc_data[0]),
    .tile_valid     (tile_valid[0]),
    .tile_ready     (tile_ready[0]),
    .tile_data      (tile_data[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_chain[0])
  );

  resharder_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .act_in_tvalid  (act_in1_tvalid),
    .act_in_tready  (act_in1_tready),
    .act_in_tlast   (act_in1_tlast),
    .act_in_tdata   (act_in1_tdata),
    .flit_valid     (flit1_valid),
    .flit_ready     (flit1_ready),
    .flit_data      (flit1_data),
    .flit_peer      (flit1_peer),
    .flit_bytes     (flit1_bytes),
    .flit_last      (flit1_last),
    .flit_credits   (flit1_credits),
    .desc_valid     (desc_valid[1]),
    .desc_ready     (desc_ready[1]),
    .desc_data      (desc_data[1]),
    .tile_valid     (tile_valid[1]),
    .tile_ready     (tile_ready[1]),
    .tile_data      (tile_data[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  resharder_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .act_in_tvalid  (act_in2_tvalid),
    .act_in_tready  (act_in2_tready),
    .act_in_tlast   (act_in2_tlast),
    .act_in_tdata   (act_in2_tdata),
    .flit_valid     (flit2_valid),
    .flit_ready     (flit2_ready),
    .flit_data      (flit2_data),
    .flit_peer      (flit2_peer),
    .flit_bytes     (flit2_bytes),
    .flit_last      (flit2_last),
    .flit_credits   (flit2_credits),
    .desc_valid     (desc_valid[2]),
    .desc_ready     (desc_ready[2]),
    .desc_data      (desc_data[2]),
    .tile_valid     (tile_valid[2]),
    .tile_ready     (tile_ready[2]),
    .tile_data      (tile_data[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  resharder_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .act_in_tvalid  (act_in3_tvalid),
    .act_in_tready  (act_in3_tready),
    .act_in_tlast   (act_in3_tlast),
    .act_in_tdata   (act_in3_tdata),
    .flit_valid     (flit3_valid),
    .flit_ready     (flit3_ready),
    .flit_data      (flit3_data),
    .flit_peer      (flit3_peer),
    .flit_bytes     (flit3_bytes),
    .flit_last      (flit3_last),
    .flit_credits   (flit3_credits),
    .desc_valid     (desc_valid[3]),
    .desc_ready     (desc_ready[3]),
    .desc_data      (desc_data[3]),
    .tile_valid     (tile_valid[3]),
    .tile_ready     (tile_ready[3]),
    .tile_data      (tile_data[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  assign scan_out = scan_chain[3];

endmodule
