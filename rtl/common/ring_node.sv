module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_core_reset_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;

  logic [2:0]  byte_index_q;
  logic        packet_write_q;
  logic        packet_read_q;
  logic        packet_local_q;
  logic [39:0] packet_body_q;
  logic        last_byte;
  logic        local_access;
  logic        local_read;
  logic        handshake_idle;
  logic        load;
  logic        drop;
  logic        overrun_q;
  logic [31:0] read_return_q;
  logic        request_q;
  logic        acknowledge_sync;
  logic        held_write_q;
  logic [15:0] held_address_q;
  logic [31:0] held_data_q;
  logic [7:0]  out_byte;
  logic        ring_out_valid_q;

  logic        request_sync;
  logic        start;
  logic        write_pulse_q;
  logic        read_pulse_q;
  logic        acknowledge_q;
  logic [15:0] core_address_q;
  logic [31:0] core_write_data_q;
  logic [31:0] core_read_word_q;

  // packet framing
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      byte_index_q <= 3'd0;
    end else if (ring_in_valid) begin
      byte_index_q <= byte_index_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      packet_write_q <= 1'b0;
      packet_read_q <= 1'b0;
      packet_local_q <= 1'b0;
    end else if (ring_in_valid) begin
      if (byte_index_q == 3'd0) begin
        packet_write_q <= ring_in_data == COMMAND_WRITE;
        packet_read_q <= ring_in_data == COMMAND_READ;
      end
      if (byte_index_q == 3'd1) begin
        packet_local_q <= ring_in_data == 8'd0;
      end
    end
  end

  // bytes 2 to 6, the last byte goes straight to the held word
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      packet_body_q <= {packet_body_q[31:0], ring_in_data};
    end
  end

  // load or drop at the eighth byte
  assign last_byte = ring_in_valid & (byte_index_q == 3'd7);
  assign local_access = last_byte & packet_local_q & (packet_write_q | packet_read_q);
  assign handshake_idle = ~request_q & ~acknowledge_sync;
  assign load = local_access & handshake_idle & ring_core_reset_n;
  assign drop = local_access & ~load;

  // the held words have no reset, so they stay stable while the core side may still sample them
  always_ff @(posedge ring_clk) begin
    if (load) begin
      held_write_q <= packet_write_q;
      held_address_q <= packet_body_q[39:24];
      held_data_q <= {packet_body_q[23:0], ring_in_data};
    end
  end

  // ring side of the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !ring_core_reset_n) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  bit_sync u_acknowledge_sync (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  // a core reset alone clears it too, so the first read after either reset returns 0
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !ring_core_reset_n) begin
      read_return_q <= 32'd0;
    end else if (request_q && acknowledge_sync && !held_write_q) begin
      read_return_q <= core_read_word_q;
    end
  end

  // overrun flag
  assign local_read = ring_in_valid & packet_local_q & packet_read_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      overrun_q <= 1'b0;
    end else if (drop) begin
      overrun_q <= 1'b1;
    end else if (local_read && byte_index_q == 3'd2) begin
      overrun_q <= 1'b0;
    end
  end

  // outgoing byte
  // the overrun flag goes out in bit 7 of byte 2 because byte 0 has already left when the node byte arrives
  always_comb begin
    out_byte = ring_in_data;
    case (byte_index_q)
      3'd1: out_byte = ring_in_data - 8'd1;
      3'd2: out_byte[7] = local_read ? overrun_q : ring_in_data[7];
      3'd4: out_byte = local_read ? read_return_q[31:24] : ring_in_data;
      3'd5: out_byte = local_read ? read_return_q[23:16] : ring_in_data;
      3'd6: out_byte = local_read ? read_return_q[15:8] : ring_in_data;
      3'd7: out_byte = local_read ? read_return_q[7:0] : ring_in_data;
      default: out_byte = ring_in_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid_q <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid_q <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= out_byte;
      end
    end
  end

  assign ring_out_valid = ring_out_valid_q & ring_reset_n;

  // core side of the handshake
  bit_sync u_request_sync (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .d(request_q),
    .q(request_sync)
  );

  assign start = request_sync & ~acknowledge_q & ~write_pulse_q & ~read_pulse_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !core_ring_reset_n) begin
      write_pulse_q <= 1'b0;
      read_pulse_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      write_pulse_q <= start & held_write_q;
      read_pulse_q <= start & ~held_write_q;
      if (write_pulse_q || read_pulse_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_address_q <= 16'd0;
      core_write_data_q <= 32'd0;
    end else if (start) begin
      core_address_q <= held_address_q;
      core_write_data_q <= held_data_q;
    end
  end

  // no reset, the ring side copies this word after the acknowledge
  always_ff @(posedge core_clk) begin
    if (read_pulse_q) begin
      core_read_word_q <= reg_read_data;
    end
  end

  assign reg_write = write_pulse_q;
  assign reg_read = read_pulse_q;
  assign reg_address = core_address_q;
  assign reg_write_data = core_write_data_q;

endmodule
