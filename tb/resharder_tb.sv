`timescale 1ns/1ps

module resharder_tb;

  import resharder_model_pkg::*;
  import resharder_tb_pkg::*;

  localparam int NUM_PEERS = 64;
  localparam logic [31:0] TOP_ID = 32'h5253_0040;
  localparam logic [31:0] SLICE_ID = 32'h5253_0001;
  localparam int NODES = 5;
  localparam int RING_LATENCY = 6;
  // a tile read from edge 2 after its last beat loads its first flit at edge 7, so from edge 8 on every line of the block is readable
  localparam int PACE_AFTER_LAST_BEAT = 8;

  localparam int ADDRESS_ID = 16'h0000;
  localparam int ADDRESS_STATUS = 16'h0001;
  localparam int ADDRESS_PEER_BASE = 16'h0002;
  localparam int ADDRESS_STRIDE = 16'h0003;
  localparam int ADDRESS_NCUT = 16'h0004;
  localparam int ADDRESS_LAST_BASE = 16'h0005;
  localparam int ADDRESS_CUT = 16'h0010;
  localparam int ADDRESS_CREDIT = 16'h0100;
  localparam int ADDRESS_FLITS = 16'h0002;

  localparam int COMMAND_LEAD = 13;

  localparam logic [7:0] RING_WRITE = 8'h01;
  localparam logic [7:0] RING_READ = 8'h02;

  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  logic cmd_tvalid;
  logic cmd_tready;
  logic [63:0] cmd_tdata;
  logic cmd_tlast;

  logic act_tvalid [4];
  logic act_tready [4];
  logic [255:0] act_tdata [4];
  logic act_tlast [4];

  logic flit_valid [4];
  logic flit_ready [4];
  logic [255:0] flit_data [4];
  logic [6:0] flit_peer [4];
  logic [6:0] flit_bytes [4];
  logic flit_last [4];
  logic [1:0] flit_credits [4];

  logic credit_valid;
  logic [6:0] credit_peer;
  logic [3:0] credit_count;

  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  resharder dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .cmd_tvalid      (cmd_tvalid),
    .cmd_tready      (cmd_tready),
    .cmd_tdata       (cmd_tdata),
    .cmd_tlast       (cmd_tlast),
    .act_in0_tvalid  (act_tvalid[0]),
    .act_in0_tready  (act_tready[0]),
    .act_in0_tdata   (act_tdata[0]),
    .act_in0_tlast   (act_tlast[0]),
    .act_in1_tvalid  (act_tvalid[1]),
    .act_in1_tready  (act_tready[1]),
    .act_in1_tdata   (act_tdata[1]),
    .act_in1_tlast   (act_tlast[1]),
    .act_in2_tvalid  (act_tvalid[2]),
    .act_in2_tready  (act_tready[2]),
    .act_in2_tdata   (act_tdata[2]),
    .act_in2_tlast   (act_tlast[2]),
    .act_in3_tvalid  (act_tvalid[3]),
    .act_in3_tready  (act_tready[3]),
    .act_in3_tdata   (act_tdata[3]),
    .act_in3_tlast   (act_tlast[3]),
    .flit0_valid     (flit_valid[0]),
    .flit0_ready     (flit_ready[0]),
    .flit0_data      (flit_data[0]),
    .flit0_peer      (flit_peer[0]),
    .flit0_bytes     (flit_bytes[0]),
    .flit0_last      (flit_last[0]),
    .flit0_credits   (flit_credits[0]),
    .flit1_valid     (flit_valid[1]),
    .flit1_ready     (flit_ready[1]),
    .flit1_data      (flit_data[1]),
    .flit1_peer      (flit_peer[1]),
    .flit1_bytes     (flit_bytes[1]),
    .flit1_last      (flit_last[1]),
    .flit1_credits   (flit_credits[1]),
    .flit2_valid     (flit_valid[2]),
    .flit2_ready     (flit_ready[2]),
    .flit2_data      (flit_data[2]),
    .flit2_peer      (flit_peer[2]),
    .flit2_bytes     (flit_bytes[2]),
    .flit2_last      (flit_last[2]),
    .flit2_credits   (flit_credits[2]),
    .flit3_valid     (flit_valid[3]),
    .flit3_ready     (flit_ready[3]),
    .flit3_data      (flit_data[3]),
    .flit3_peer      (flit_peer[3]),
    .flit3_bytes     (flit_bytes[3]),
    .flit3_last      (flit_last[3]),
    .flit3_credits   (flit_credits[3]),
    .credit_valid    (credit_valid),
    .credit_peer     (credit_peer),
    .credit_count    (credit_count),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name;
  string then_name;
  bit test_go;
  longint unsigned seed;
  real period_ns;
  real max_ns;
  longint stall_limit;

  resharder_model model;
  tb_random random;

  longint cycle;
  longint ring_cycle;
  longint core_since;
  longint ring_since;
  int errors;
  bit checking;
  bit finished;
  longint last_progress;

  // command and activation sources
  tb_job command_jobs[$];
  int unsigned command_index;
  bit command_shown;
  bit command_refresh;
  int unsigned command_gap;
  tb_job block_jobs[4][$];
  int unsigned block_index[4];
  bit block_shown[4];
  bit block_refresh[4];
  int unsigned block_gap[4];
  tb_job accepted_jobs[4][$];
  tb_job block_before[4];
  tb_job job_by_id[int unsigned];
  int unsigned next_job;

  // nic: flit sinks and credit returns
  int unsigned ready_percent[4];
  bit ready_low[4];
  bit hold_after_first[4];
  int capacity[128];
  int occupancy[128];
  int granted[128];
  int pending[128];
  int unsigned drain_interval;
  int unsigned drain_count;
  int unsigned drain_pointer;
  int unsigned return_max;
  int unsigned return_gap;
  int unsigned return_pointer;
  bit returns_on;
  int unsigned extra_peer[$];
  int unsigned extra_count[$];
  bit nic_have_first[4];
  logic [255:0] nic_first_data[4];
  logic [6:0] nic_first_peer[4];
  longint nic_first_load[4];
  longint nic_load_edge[4];
  bit nic_held[4];
  logic [255:0] nic_held_data[4];
  logic [6:0] nic_held_peer[4];
  logic [6:0] nic_held_bytes[4];
  logic nic_held_last[4];
  logic [1:0] nic_held_credits[4];
  longint flits_taken[4];
  longint payload_edge[4][$];
  int unsigned payload_bytes[4][$];
  int latency_max;
  int latency_count;
  bit latency_on;
  longint sub_block_start[4];
  bit sub_block_stalled[4];
  int unsigned paced_sub_blocks;

  // figures of the run
  real section_rate;
  real section_output_rate;
  real section_payload;
  int section_latency;
  int run_latency_max;
  bit run_latency_measured;
  real run_rate_min;
  real run_output_min;
  bit run_rate_measured;
  real run_payload_min;
  bit run_payload_measured;

  // command stream pace
  int unsigned commands_done;
  int unsigned command_waits;
  int unsigned commands_before_wait;

  // ring master and its view of the nodes
  typedef struct {
    bit valid;
    logic [7:0] data;
    int unsigned packet;
    int unsigned index;
  } ring_slot_t;
  ring_slot_t ring_tx[$];
  tb_ring_packet ring_requests[$];
  tb_ring_packet ring_packets[int unsigned];
  tb_ring_packet ring_outstanding[$];
  int unsigned next_packet;
  logic [7:0] ring_rx[$];
  longint ring_rx_edge;
  logic [31:0] node_return[NODES];
  bit node_return_known[NODES];
  bit node_overrun[NODES];
  bit node_overrun_known[NODES];
  logic [31:0] shadow[int unsigned];
  bit shadow_known[int unsigned];
  bit registers_settled;
  longint window_start[$];
  longint window_end[$];
  bit ring_gaps;
  bit ring_log;
  realtime last_core_edge;
  realtime last_ring_edge;
  longint ring_release_cycle;

  // checks and failures
  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $realtime, text);
  endfunction

  // clocks
  initial begin
    core_clk = 0;
    period_ns = 0.952;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ring clock keeps an odd phase against the core clock
  initial begin
    ring_clk = 0;
    #3.217;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    cycle <= cycle + 1;
    core_since <= core_rst_n ? core_since + 1 : 0;
  end

  always @(posedge ring_clk) begin
    last_ring_edge = $realtime;
    ring_cycle <= ring_cycle + 1;
    ring_since <= ring_rst_n ? ring_since + 1 : 0;
  end

  // command source
  always @(posedge core_clk) begin
    if (cmd_tvalid && cmd_tready && command_jobs.size() > 0) begin
      automatic tb_job job = command_jobs[0];
      job.command_taken++;
      last_progress = cycle;
      command_index++;
      command_shown = 0;
      if (command_index >= job.command_beat.size()) begin
        job.command_edge = cycle;
        void'(command_jobs.pop_front());
        command_index = 0;
        commands_done++;
      end
    end
    else if (cmd_tvalid && checking && core_rst_n && core_since > 3) begin
      if (command_waits == 0)
        commands_before_wait = commands_done;
      command_waits++;
    end
    if (command_refresh) begin
      command_shown = 0;
      command_refresh = 0;
    end
    if (!command_shown) begin
      if (command_jobs.size() > 0 && !random.chance(command_gap)) begin
        cmd_tvalid <= 1;
        cmd_tdata <= command_jobs[0].command_beat[command_index];
        cmd_tlast <= command_jobs[0].command_last[command_index];
        command_shown = 1;
      end
      else begin
        cmd_tvalid <= 0;
        cmd_tdata <= random.next();
        cmd_tlast <= random.chance(50);
      end
    end
  end

  // activation sources
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (act_tvalid[s] && act_tready[s] && block_jobs[s].size() > 0) begin
        automatic tb_job job = block_jobs[s][0];
        if (block_index[s] == 0) begin
          // the geometry comes from the command, so the first beat can only move after the command's last
          if (job.command_edge < 0 || job.command_edge >= cycle)
            fail($sformatf("slice %0d took the first beat of block %0d before its command was complete", s, job.id));
          job.first_edge = cycle;
          accepted_jobs[s].push_back(job);
        end
        job.block_taken++;
        job.beat_edge.push_back(cycle);
        last_progress = cycle;
        block_index[s]++;
        block_shown[s] = 0;
        if (block_index[s] >= job.block_beat.size()) begin
          job.last_edge = cycle;
          block_before[s] = job;
          void'(block_jobs[s].pop_front());
          block_index[s] = 0;
        end
      end
      // the slice holds a beat back at a line that is not yet free, a pause within the block as well. The input
      // buffer can take a block's last two beats while the writer still waits for their line, so a refusal of
      // either of the next two beats pauses the block before
      else if (act_tvalid[s] && !act_tready[s] && block_jobs[s].size() > 0) begin
        if (block_index[s] > 0)
          block_jobs[s][0].paused = 1;
        if (block_index[s] < 2 && block_before[s] != null)
          block_before[s].paused = 1;
      end
      if (block_refresh[s]) begin
        block_shown[s] = 0;
        block_refresh[s] = 0;
      end
      if (!block_shown[s]) begin
        if (block_jobs[s].size() > 0 && !random.chance(block_gap[s]) && !held_back(block_jobs[s][0], block_index[s])) begin
          act_tvalid[s] <= 1;
          act_tdata[s] <= block_jobs[s][0].block_beat[block_index[s]];
          act_tlast[s] <= block_jobs[s][0].block_last[block_index[s]];
          block_shown[s] = 1;
        end
        else begin
          if (block_jobs[s].size() > 0 && block_index[s] > 0)
            block_jobs[s][0].paused = 1;
          act_tvalid[s] <= 0;
          act_tdata[s] <= {random.next(), random.next(), random.next(), random.next()};
          act_tlast[s] <= random.chance(50);
        end
      end
    end
  end

  // a job may hold its first beat until some cycles after its command, so that its descriptors reach the slice first
  function automatic bit held_back(tb_job job, int unsigned index);
    return index == 0 && job.hold > 0 && (job.command_edge < 0 || cycle < job.command_edge + job.hold);
  endfunction

  // flit sinks
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (checking && core_rst_n) begin
        if (nic_held[s] && core_since > 3) begin
          if (!flit_valid[s])
            fail($sformatf("slice %0d: flit_valid fell before its beat moved", s));
          else if (flit_data[s] !== nic_held_data[s] || flit_peer[s] !== nic_held_peer[s] || flit_bytes[s] !== nic_held_bytes[s]
                   || flit_last[s] !== nic_held_last[s] || flit_credits[s] !== nic_held_credits[s])
            fail($sformatf("slice %0d: flit beat changed while it waited for ready", s));
        end
        if (flit_valid[s] && !nic_held[s])
          nic_load_edge[s] = cycle - 1;
        if (flit_valid[s] && !flit_ready[s])
          sub_block_stalled[s] = 1;
        if (flit_valid[s] && flit_ready[s])
          take_beat(s);
        nic_held[s] = flit_valid[s] && !flit_ready[s];
        nic_held_data[s] = flit_data[s];
        nic_held_peer[s] = flit_peer[s];
        nic_held_bytes[s] = flit_bytes[s];
        nic_held_last[s] = flit_last[s];
        nic_held_credits[s] = flit_credits[s];
      end
      else
        nic_held[s] = 0;
      flit_ready[s] <= !ready_low[s] && !(hold_after_first[s] && nic_have_first[s]) && random.chance(ready_percent[s]);
    end
  end

  function automatic void take_beat(int s);
    resharder_flit flit;
    last_progress = cycle;
    if (!flit_last[s]) begin
      if (nic_have_first[s])
        fail($sformatf("slice %0d: two flit beats in a row without last", s));
      if (flit_bytes[s] !== 0 || flit_credits[s] !== 0)
        fail($sformatf("slice %0d: first beat carries bytes %0d credits %0d, expected 0", s, flit_bytes[s], flit_credits[s]));
      nic_have_first[s] = 1;
      nic_first_data[s] = flit_data[s];
      nic_first_peer[s] = flit_peer[s];
      nic_first_load[s] = nic_load_edge[s];
      if (model.expected[s].size() > 0)
        count_output_beat(model.expected[s][0].block);
      if (model.expected[s].size() > 0 && model.expected[s][0].index == 0) begin
        sub_block_start[s] = cycle;
        sub_block_stalled[s] = 0;
      end
      return;
    end
    if (!nic_have_first[s]) begin
      fail($sformatf("slice %0d: flit beat with last and no first beat", s));
      return;
    end
    nic_have_first[s] = 0;
    flits_taken[s]++;
    if (flit_peer[s] !== nic_first_peer[s])
      fail($sformatf("slice %0d: peer %0d on the second beat, %0d on the first", s, flit_peer[s], nic_first_peer[s]));
    if (model.expected[s].size() == 0) begin
      fail($sformatf("slice %0d: flit to peer %0d that no command asked for", s, flit_peer[s]));
      return;
    end
    flit = model.expected[s].pop_front();
    count_output_beat(flit.block);
    payload_edge[s].push_back(cycle);
    payload_bytes[s].push_back(flit_bytes[s]);
    check_flit(s, flit);
    if (flit.index == flit.count - 1)
      check_pace(s, flit);
    if (flit.peer < 128) begin
      occupancy[flit.peer] += flit_credits[s];
      granted[flit.peer] -= flit_credits[s];
      if (granted[flit.peer] < 0)
        fail($sformatf("slice %0d: flit to peer %0d beyond the credits granted", s, flit.peer));
    end
    // time only blocks that streamed without a pause, because the input buffer can take a beat that waits for its
    // line, and so write it later than it was taken. Reads start at the block's first whole line, so a first flit can
    // leave before the block's last beat, and it then counts as -1, an upper bound of its latency
    if (flit.first && latency_on && job_by_id.exists(flit.block) && !job_by_id[flit.block].paused) begin
      tb_job job = job_by_id[flit.block];
      int latency = -1;
      if (!line_taken(job, flit.last_chunk))
        fail($sformatf("slice %0d: block %0d loaded its first flit beat before the beat that completes its last line was taken",
                       s, job.id));
      if (job.last_edge >= 0)
        latency = int'(nic_first_load[s] - job.last_edge);
      if (latency > latency_max)
        latency_max = latency;
      if (!run_latency_measured || latency > run_latency_max)
        run_latency_max = latency;
      run_latency_measured = 1;
      latency_count++;
    end
  endfunction

  // whether the beat that completes the line of a block's chunk has been taken (two beats a line, and the block's
  // last beat for its last line)
  function automatic bit line_taken(tb_job job, int unsigned chunk);
    int beat = 2 * int'(chunk / 8) + 1;
    if (beat > job.block_beat.size() - 1)
      beat = job.block_beat.size() - 1;
    return beat < job.beat_edge.size();
  endfunction

  function automatic void count_output_beat(int unsigned block);
    if (!job_by_id.exists(block))
      return;
    if (job_by_id[block].output_first_edge < 0)
      job_by_id[block].output_first_edge = cycle;
    job_by_id[block].output_last_edge = cycle;
    job_by_id[block].output_beats++;
  endfunction

  // reads of at least 4 chunks feed one flit beat per cycle, so a sub-block read in such segments leaves without a gap;
  // so does a narrow one whose planes hold 8 units or more, whose full groups take 2 reads for 4 beats or 4 for 6
  function automatic bit paced_shape(resharder_flit flit);
    int w = flit.sub_size[0];
    int h = flit.sub_size[1];
    if (flit.order == 0)
      return w >= 4 || (w == 1 && h >= 4) || (w >= 2 && h >= 8);
    return h >= 4 || (h == 1 && w >= 4) || (h >= 2 && w >= 8);
  endfunction

  function automatic void check_pace(int s, resharder_flit flit);
    longint span = cycle - sub_block_start[s];
    longint beats = 2 * flit.count;
    if (sub_block_stalled[s] || !paced_shape(flit))
      return;
    // an early sub-block can overtake the writer and then waits for its lines, so only one that starts after its block is readable counts
    if (!job_by_id.exists(flit.block) || job_by_id[flit.block].last_edge < 0 ||
        sub_block_start[s] < job_by_id[flit.block].last_edge + PACE_AFTER_LAST_BEAT)
      return;
    paced_sub_blocks++;
    if (span > beats - 1)
      fail($sformatf("slice %0d block %0d sub-block %0d (%0dx%0dx%0d, order %0d): %0d beats took %0d cycles without backpressure",
                     s, flit.block, flit.sub_block, flit.sub_size[0], flit.sub_size[1], flit.sub_size[2],
                     flit.order, beats, span + 1));
  endfunction

  function automatic void check_flit(int s, resharder_flit flit);
    string where = $sformatf("slice %0d flit %0d (block %0d sub-block %0d)", s, flits_taken[s] - 1, flit.block, flit.sub_block);
    if (nic_first_peer[s] !== 7'(flit.peer))
      fail($sformatf("%s: peer %0d, expected %0d", where, nic_first_peer[s], flit.peer));
    if (flit_bytes[s] !== 7'(flit.bytes))
      fail($sformatf("%s: bytes %0d, expected %0d", where, flit_bytes[s], flit.bytes));
    if (flit_credits[s] !== 2'(flit.credits))
      fail($sformatf("%s: credits %0d, expected %0d", where, flit_credits[s], flit.credits));
    for (int k = 0; k < 8; k++) begin
      logic [63:0] seen = k < 4 ? nic_first_data[s][64*k +: 64] : flit_data[s][64*(k-4) +: 64];
      if (flit.known[k] && seen !== flit.chunk[k]) begin
        if (job_by_id.exists(flit.block))
          note($sformatf("%s is from %s, cuts x %0d from %0d, y %0d from %0d", where, job_by_id[flit.block].command.describe(),
                         model.cfg.ncut[0], model.cfg.cut[0][0], model.cfg.ncut[1], model.cfg.cut[1][0]));
        fail($sformatf("%s: chunk %0d is %h, expected %h", where, k, seen, flit.chunk[k]));
      end
    end
  endfunction

  // nic receive buffer and credit returns
  always @(posedge core_clk) begin
    if (drain_interval == 0) begin
      for (int p = 0; p < 128; p++) begin
        pending[p] += occupancy[p];
        occupancy[p] = 0;
      end
    end
    else begin
      drain_count++;
      if (drain_count >= drain_interval) begin
        drain_count = 0;
        for (int i = 0; i < 128; i++) begin
          automatic int p = (drain_pointer + i) % 128;
          if (occupancy[p] > 0) begin
            occupancy[p]--;
            pending[p]++;
            drain_pointer = p + 1;
            break;
          end
        end
      end
    end
    if (core_rst_n && core_since >= 2 && extra_peer.size() > 0) begin
      automatic int unsigned peer = extra_peer.pop_front();
      automatic int unsigned count = extra_count.pop_front();
      drive_return(peer, count);
    end
    else if (core_rst_n && core_since >= 2 && returns_on && !random.chance(return_gap) && pick_return())
      ;
    else begin
      credit_valid <= 0;
      credit_peer <= 7'(random.next());
      credit_count <= 4'(random.next());
    end
  end

  function automatic bit pick_return();
    for (int i = 0; i < 128; i++) begin
      int p = (return_pointer + i) % 128;
      if (pending[p] > 0) begin
        int count = pending[p] < int'(return_max) ? pending[p] : int'(return_max);
        pending[p] -= count;
        return_pointer = p + 1;
        drive_return(p, count);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_return(int unsigned peer, int unsigned count);
    credit_valid <= 1;
    credit_peer <= 7'(peer);
    credit_count <= 4'(count);
    model.credit_return(peer, count);
    granted[peer] += count;
    // the design drops what passes 255, so the nic's record follows it
    if (peer < NUM_PEERS && model.credit[peer] == CREDIT_MAX && granted[peer] > CREDIT_MAX)
      granted[peer] = CREDIT_MAX;
  endfunction

  function automatic void nic_grant_all();
    for (int p = 0; p < 128; p++) begin
      granted[p] = 0;
      pending[p] = p < NUM_PEERS ? capacity[p] - occupancy[p] : 0;
      if (pending[p] < 0)
        pending[p] = 0;
    end
    extra_peer.delete();
    extra_count.delete();
  endfunction

  function automatic bit nic_idle();
    for (int p = 0; p < 128; p++)
      if (pending[p] > 0 || occupancy[p] > 0)
        return 0;
    return extra_peer.size() == 0;
  endfunction

  // outputs while a reset is asserted or just released
  always @(posedge core_clk) begin
    if (checking && (!core_rst_n || core_since < 3)) begin
      if (cmd_tready !== 0)
        fail($sformatf("cmd_tready is %b %s", cmd_tready, core_rst_n ? "before the third edge after reset" : "during core reset"));
      for (int s = 0; s < 4; s++) begin
        if (act_tready[s] !== 0)
          fail($sformatf("act_in%0d_tready is %b %s", s, act_tready[s], core_rst_n ? "before the third edge after reset" : "during core reset"));
        if (flit_valid[s] !== 0)
          fail($sformatf("flit%0d_valid is %b %s", s, flit_valid[s], core_rst_n ? "before the third edge after reset" : "during core reset"));
      end
    end
    else if (checking) begin
      if ($isunknown(cmd_tready))
        fail("cmd_tready is unknown");
      for (int s = 0; s < 4; s++)
        if ($isunknown(act_tready[s]) || $isunknown(flit_valid[s]))
          fail($sformatf("slice %0d: act_in_tready or flit_valid is unknown", s));
    end
  end

  always @(negedge core_rst_n) begin
    #0.01;
    if (checking && !core_rst_n) begin
      if (cmd_tready !== 0)
        fail("cmd_tready did not fall as core reset asserted");
      for (int s = 0; s < 4; s++)
        if (act_tready[s] !== 0 || flit_valid[s] !== 0)
          fail($sformatf("act_in%0d_tready or flit%0d_valid did not fall as core reset asserted", s, s));
    end
  end

  always @(negedge ring_rst_n) begin
    #0.01;
    if (checking && !ring_rst_n && ring_out_valid !== 0)
      fail("ring_out_valid did not fall as ring reset asserted");
  end

  // watchdog
  always @(posedge core_clk) begin
    if (checking && !finished && work_pending() && cycle - last_progress > stall_limit) begin
      fail($sformatf("no beat moved for %0d cycles with work outstanding", stall_limit));
      report_outstanding();
      finish_test();
    end
  end

  initial begin
    max_ns = 2_000_000.0;
    if ($value$plusargs("max_ns=%f", max_ns))
      ;
    #(max_ns);
    fail($sformatf("time-out after %0.0f ns", max_ns));
    report_outstanding();
    finish_test();
  end

  function automatic bit work_pending();
    if (command_jobs.size() > 0)
      return 1;
    for (int s = 0; s < 4; s++)
      if (block_jobs[s].size() > 0 || model.expected[s].size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic void report_outstanding();
    note($sformatf("ring: %0d packets outstanding, %0d bytes to send", ring_outstanding.size(), ring_tx.size()));
    note($sformatf("outstanding: %0d commands, blocks %0d %0d %0d %0d, flits %0d %0d %0d %0d",
                   command_jobs.size(), block_jobs[0].size(), block_jobs[1].size(), block_jobs[2].size(), block_jobs[3].size(),
                   model.expected[0].size(), model.expected[1].size(), model.expected[2].size(), model.expected[3].size()));
  endfunction

  task automatic finish_test();
    finished = 1;
    note($sformatf("test %s seed %0d: %0d errors, flits %0d %0d %0d %0d, %0d sub-blocks paced", test_name, seed, errors,
                   flits_taken[0], flits_taken[1], flits_taken[2], flits_taken[3], paced_sub_blocks));
    if (run_rate_measured) begin
      $display("FIGURE slice_bytes_per_cycle %0.2f", run_rate_min);
      $display("FIGURE slice_output_bytes_per_cycle %0.2f", run_output_min);
    end
    if (run_payload_measured)
      $display("FIGURE port_payload_bytes_per_cycle %0.2f", run_payload_min);
    if (run_latency_measured)
      $display("FIGURE slice_latency_cycles %0d", run_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ring master
  always @(posedge ring_clk) begin
    while (ring_requests.size() > 0)
      ring_slot_out(ring_requests.pop_front());
    if (ring_rst_n && ring_tx.size() > 0) begin
      automatic ring_slot_t slot = ring_tx.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.valid ? slot.data : 8'(random.next());
      if (slot.valid && ring_packets.exists(slot.packet))
        ring_packets[slot.packet].edge_in[slot.index] = ring_cycle + 1;
    end
    else begin
      ring_in_valid <= 0;
      ring_in_data <= 8'(random.next());
    end
    if (!ring_rst_n) begin
      ring_rx.delete();
      if (checking && ring_out_valid !== 0)
        fail("ring_out_valid is 1 during ring reset");
    end
    else if (checking && ring_out_valid === 1) begin
      if (ring_rx.size() == 0)
        ring_rx_edge = ring_cycle;
      ring_rx.push_back(ring_out_data);
      if (ring_rx.size() == 8) begin
        ring_complete(ring_rx_edge);
        ring_rx.delete();
      end
    end
    else if (checking && ring_since > 3 && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
  end

  function automatic tb_ring_packet ring_send(logic [7:0] command, int unsigned node, int unsigned address, logic [31:0] value);
    tb_ring_packet packet = new(next_packet++, command, node, address, value);
    ring_packets[packet.id] = packet;
    ring_outstanding.push_back(packet);
    ring_requests.push_back(packet);
    return packet;
  endfunction

  // bytes of each requested packet, with random gaps when asked
  function automatic void ring_slot_out(tb_ring_packet packet);
    for (int i = 0; i < 8; i++) begin
      ring_slot_t slot;
      if (ring_gaps && i > 0 && random.chance(20)) begin
        slot.valid = 0;
        slot.data = 0;
        slot.packet = packet.id;
        slot.index = 0;
        ring_tx.push_back(slot);
      end
      slot.valid = 1;
      slot.data = packet.data[i];
      slot.packet = packet.id;
      slot.index = i;
      ring_tx.push_back(slot);
    end
  endfunction

  // the first byte after a ring reset is driven just after the third ring edge
  task automatic ring_wait_allowed();
    forever begin
      if (ring_rst_n && ring_since >= 2)
        break;
      @(posedge ring_clk);
      #0.1;
    end
  endtask

  task automatic ring_wait(tb_ring_packet packet);
    while (!packet.done)
      @(posedge ring_clk);
  endtask

  task automatic ring_idle();
    while (ring_outstanding.size() > 0 || ring_requests.size() > 0 || ring_tx.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(int unsigned node, int unsigned address, logic [31:0] value);
    ring_wait_allowed();
    void'(ring_send(RING_WRITE, node, address, value));
  endtask

  // a read returns what the previous read to that node fetched
  task automatic ring_read(int unsigned node, int unsigned address, output logic [31:0] value, output bit overrun);
    tb_ring_packet packet;
    ring_wait_allowed();
    packet = ring_send(RING_READ, node, address, 0);
    ring_wait(packet);
    value = packet.value_out();
    overrun = packet.reply[2][7];
    if (packet.lost)
      fail($sformatf("ring read of node %0d address %h was lost", node, address));
  endtask

  // a read whose reply only the monitor checks
  task automatic ring_post_read(int unsigned node, int unsigned address);
    ring_wait_allowed();
    void'(ring_send(RING_READ, node, address, 0));
  endtask

  task automatic ring_get(int unsigned node, int unsigned address, output logic [31:0] value);
    logic [31:0] ignored;
    bit overrun;
    ring_read(node, address, ignored, overrun);
    ring_read(node, address, value, overrun);
  endtask

  // the drop or load of a packet at a node, from its last byte against the core reset windows
  function automatic int load_fate(tb_ring_packet packet, int unsigned node);
    longint low = packet.edge_in[7] + node;
    longint high = packet.edge_in[7] + node + 2;
    bit near = 0;
    foreach (window_start[i]) begin
      if (window_start[i] <= low - 1 && high + 1 <= window_end[i])
        return 0;
      if (!(high + 2 < window_start[i] || low - 2 > window_end[i]))
        near = 1;
    end
    return near ? 2 : 1;
  endfunction

  function automatic void ring_complete(longint edge_out);
    tb_ring_packet packet;
    logic [7:0] got[8];
    int unsigned node;
    foreach (got[i])
      got[i] = ring_rx[i];
    if (ring_outstanding.size() == 0) begin
      fail($sformatf("ring packet %h %h %h %h that was never sent", got[0], got[1], got[2], got[3]));
      return;
    end
    packet = ring_outstanding.pop_front();
    if (ring_log)
      note($sformatf("ring packet %0d in %h %h %h%h %h%h%h%h out %h %h %h%h %h%h%h%h edges %0d..%0d", packet.id,
                     packet.data[0], packet.data[1], packet.data[2], packet.data[3], packet.data[4], packet.data[5], packet.data[6],
                     packet.data[7], got[0], got[1], got[2], got[3], got[4], got[5], got[6], got[7], packet.edge_in[0], edge_out));
    packet.reply = got;
    packet.edge_out = edge_out;
    packet.done = 1;
    if (edge_out - packet.edge_in[0] != RING_LATENCY)
      fail($sformatf("ring packet %0d took %0d ring cycles, expected %0d", packet.id, edge_out - packet.edge_in[0], RING_LATENCY));
    if (got[1] !== 8'(packet.data[1] - NODES))
      fail($sformatf("ring packet %0d left with node byte %h, expected %h", packet.id, got[1], 8'(packet.data[1] - NODES)));
    node = packet.data[1];
    if (node < NODES && (packet.data[0] == RING_READ || packet.data[0] == RING_WRITE)) begin
      int fate = load_fate(packet, node);
      bit wiped = 0;
      foreach (window_start[i])
        if (window_start[i] > packet.edge_in[7] + node + 2 && window_start[i] <= ring_cycle)
          wiped = 1;
      if (packet.data[0] == RING_READ) begin
        if (got[2] !== {node_overrun_known[node] ? node_overrun[node] : got[2][7], packet.data[2][6:0]})
          fail($sformatf("ring read %0d of node %0d: address byte %h, overrun expected %0d", packet.id, node, got[2], node_overrun[node]));
        if (got[0] !== packet.data[0] || got[3] !== packet.data[3])
          fail($sformatf("ring read %0d: command or address byte changed", packet.id));
        if (node_return_known[node] && packet.value_out() !== node_return[node])
          fail($sformatf("ring read %0d of node %0d (before address %h): returned %h, expected %h", packet.id, node,
                         packet.address(), packet.value_out(), node_return[node]));
        node_overrun[node] = 0;
        if (fate == 0)
          node_overrun[node] = 1;
        else if (fate == 1)
          node_return_known[node] = register_value(node, packet.address(), node_return[node]);
        else begin
          node_overrun_known[node] = 0;
          node_return_known[node] = 0;
        end
        // a core reset after the load clears what the read fetched
        if (wiped) begin
          node_return[node] = 0;
          node_return_known[node] = 1;
        end
      end
      else begin
        for (int i = 0; i < 8; i++)
          if (i != 1 && got[i] !== packet.data[i])
            fail($sformatf("ring write %0d: byte %0d changed from %h to %h", packet.id, i, packet.data[i], got[i]));
        if (fate == 0)
          node_overrun[node] = 1;
        else if (fate == 1 && !wiped)
          register_write(node, packet.address(), packet.value_in());
        else begin
          node_overrun_known[node] = 0;
          if (node == 0) begin
            shadow_known[packet.address()] = 0;
            registers_settled = 0;
          end
        end
      end
    end
    else begin
      for (int i = 0; i < 8; i++)
        if (i != 1 && got[i] !== packet.data[i])
          fail($sformatf("ring packet %0d for no node: byte %0d changed from %h to %h", packet.id, i, packet.data[i], got[i]));
    end
  endfunction

  function automatic logic [31:0] register_mask(int unsigned address);
    if (address == ADDRESS_PEER_BASE)
      return 32'h0000_007f;
    if (address == ADDRESS_STRIDE)
      return 32'h007f_7f7f;
    if (address == ADDRESS_NCUT)
      return 32'h001f_1f1f;
    if (address >= ADDRESS_CUT && address < ADDRESS_CUT + 48)
      return 32'h0000_ffff;
    return 0;
  endfunction

  function automatic void register_write(int unsigned node, int unsigned address, logic [31:0] value);
    if (node == 0 && register_mask(address) != 0) begin
      shadow[address] = value & register_mask(address);
      shadow_known[address] = 1;
    end
    if (node == 0 && address == ADDRESS_STATUS)
      model.status &= ~value[4:0];
    if (node > 0 && address == ADDRESS_STATUS && value[0]) begin
      model.length_error[node-1] = 0;
      model.length_error_known[node-1] = 1;
    end
  endfunction

  // the value a read fetches, where the bench knows it
  function automatic bit register_value(int unsigned node, int unsigned address, output logic [31:0] value);
    value = 0;
    if (node == 0) begin
      if (address == ADDRESS_ID) begin
        value = TOP_ID;
        return 1;
      end
      if (register_mask(address) != 0) begin
        if (!shadow_known.exists(address) || !shadow_known[address])
          return 0;
        value = shadow[address];
        return 1;
      end
      if (address == ADDRESS_STATUS) begin
        value = {23'd0, 1'b0, 3'd0, model.status};
        return registers_settled;
      end
      if (address == ADDRESS_LAST_BASE || address == ADDRESS_LAST_BASE + 1) begin
        value = address == ADDRESS_LAST_BASE ? model.last_base[31:0] : model.last_base[63:32];
        return registers_settled && model.last_base_known;
      end
      if (address >= ADDRESS_CREDIT && address < ADDRESS_CREDIT + 128) begin
        value = model.credit_of(address - ADDRESS_CREDIT);
        return registers_settled || address - ADDRESS_CREDIT >= NUM_PEERS;
      end
      return 1;
    end
    if (address == ADDRESS_ID) begin
      value = SLICE_ID;
      return 1;
    end
    if (address == ADDRESS_STATUS) begin
      value = {31'd0, model.length_error[node-1]};
      return registers_settled && model.length_error_known[node-1];
    end
    if (address == ADDRESS_FLITS) begin
      value = 32'(model.flits_sent[node-1]);
      return registers_settled;
    end
    return 1;
  endfunction

  // resets and what the bench forgets with them
  function automatic void core_reset_assert();
    tb_job keep[$];
    core_rst_n = 0;
    foreach (command_jobs[i])
      if (!command_jobs[i].started())
        keep.push_back(command_jobs[i]);
    command_jobs.delete();
    command_index = 0;
    command_refresh = 1;
    for (int s = 0; s < 4; s++) begin
      block_jobs[s].delete();
      block_before[s] = null;
      block_index[s] = 0;
      block_refresh[s] = 1;
      nic_have_first[s] = 0;
    end
    model.core_reset();
    foreach (keep[i]) begin
      command_jobs.push_back(keep[i]);
      if (keep[i].has_block)
        block_jobs[keep[i].slice].push_back(keep[i]);
      model_take(keep[i]);
    end
    nic_grant_all();
    for (int n = 0; n < NODES; n++) begin
      node_return[n] = 0;
      node_return_known[n] = 1;
    end
    shadow.delete();
    for (int address = ADDRESS_PEER_BASE; address <= ADDRESS_NCUT; address++) begin
      shadow[address] = 0;
      shadow_known[address] = 1;
    end
    for (int address = ADDRESS_CUT; address < ADDRESS_CUT + 48; address++) begin
      shadow[address] = 0;
      shadow_known[address] = 1;
    end
    registers_settled = 0;
    window_start.push_back(ring_cycle);
    window_end.push_back(64'h7fff_ffff_ffff);
    last_progress = cycle;
  endfunction

  function automatic void core_reset_release();
    core_rst_n = 1;
    window_end[window_end.size()-1] = ring_cycle + 3;
    last_progress = cycle;
  endfunction

  function automatic void ring_reset_assert();
    ring_rst_n = 0;
    ring_tx.delete();
    ring_requests.delete();
    foreach (ring_outstanding[i]) begin
      tb_ring_packet packet = ring_outstanding[i];
      packet.lost = 1;
      packet.done = 1;
      if (packet.data[0] == RING_WRITE && packet.data[1] == 0) begin
        shadow_known[packet.address()] = 0;
        registers_settled = 0;
      end
    end
    ring_outstanding.delete();
    for (int n = 0; n < NODES; n++) begin
      node_return[n] = 0;
      node_return_known[n] = 1;
      node_overrun[n] = 0;
      node_overrun_known[n] = 1;
    end
  endfunction

  function automatic void ring_reset_release();
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle;
  endfunction

  // keeps a reset edge clear of both clock edges, so no check races the reset
  task automatic safe_moment();
    for (int i = 0; i < 20; i++) begin
      realtime now = $realtime;
      if (now - last_core_edge > 0.05 && period_ns - (now - last_core_edge) > 0.05
          && now - last_ring_edge > 0.05 && 10.0 - (now - last_ring_edge) > 0.05)
        break;
      #0.03;
    end
  endtask

  task automatic core_reset_pulse(real length);
    safe_moment();
    core_reset_assert();
    #(length);
    safe_moment();
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(real length);
    safe_moment();
    ring_reset_assert();
    #(length);
    safe_moment();
    ring_reset_release();
  endtask

  task automatic both_reset_pulse(real length);
    safe_moment();
    core_reset_assert();
    ring_reset_assert();
    #(length);
    safe_moment();
    core_reset_release();
    ring_reset_release();
  endtask

  // jobs
  function automatic resharder_command make_box(int x, int wx, int y, int wy, int z, int wz, int slice, bit order);
    resharder_command command = new();
    command.low[0] = x;
    command.low[1] = y;
    command.low[2] = z;
    command.high[0] = x + wx;
    command.high[1] = y + wy;
    command.high[2] = z + wz;
    command.slice = slice;
    command.order = order;
    command.base = random.next();
    return command;
  endfunction

  function automatic void model_take(tb_job job);
    resharder_command taken = null;
    foreach (job.command_beat[i]) begin
      resharder_command one = model.command_beat(job.command_beat[i], job.command_last[i]);
      if (one != null)
        taken = one;
    end
    if (taken != null && job.has_block)
      model.block_length(taken, job.block_beat.size());
    if (taken != null && taken.well_formed())
      model.add_block(taken, job.id, job.chunk, job.received);
  endfunction

  function automatic void commit(tb_job job);
    job_by_id[job.id] = job;
    command_jobs.push_back(job);
    if (job.has_block)
      block_jobs[job.slice].push_back(job);
    model_take(job);
  endfunction

  function automatic tb_job add_job(resharder_command command, int beats = -1);
    tb_job job = new(next_job++);
    job.set_command(command);
    job.make_block(random, beats);
    commit(job);
    return job;
  endfunction

  // a command whose tlast is misplaced, so no block follows
  function automatic tb_job add_bad_command(resharder_command command, int unsigned last_at, int unsigned extra);
    tb_job job = new(next_job++);
    job.set_command(command, last_at, extra);
    commit(job);
    return job;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic quiesce(longint limit = 200000);
    longint start = cycle;
    while (work_pending() || nic_have_first[0] || nic_have_first[1] || nic_have_first[2] || nic_have_first[3]) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("traffic did not drain");
        report_outstanding();
        finish_test();
      end
    end
    wait_cycles(16);
  endtask

  // setup writes go out only while no command is in flight
  task automatic write_config(resharder_config setup);
    ring_write(0, ADDRESS_PEER_BASE, setup.peer_base);
    ring_write(0, ADDRESS_STRIDE, setup.stride_word());
    ring_write(0, ADDRESS_NCUT, setup.ncut_word());
    for (int axis = 0; axis < 3; axis++)
      for (int i = 0; i < setup.used_cuts(axis); i++)
        ring_write(0, ADDRESS_CUT + 16 * axis + i, setup.cut[axis][i]);
    ring_idle();
    repeat (4)
      @(posedge ring_clk);
    model.cfg = setup.copy();
  endtask

  // compares every register the model knows, once traffic and returns have stopped
  task automatic check_registers(bit credits = 1, bit clear = 1);
    logic [31:0] value;
    bit overrun;
    quiesce();
    while (!nic_idle())
      @(posedge core_clk);
    wait_cycles(8);
    registers_settled = 1;
    ring_post_read(0, ADDRESS_STATUS);
    ring_post_read(0, ADDRESS_LAST_BASE);
    ring_post_read(0, ADDRESS_LAST_BASE + 1);
    if (credits) begin
      for (int p = 0; p < NUM_PEERS; p++)
        ring_post_read(0, ADDRESS_CREDIT + p);
      for (int p = 0; p < NUM_PEERS; p++)
        if (granted[p] != model.credit[p] && model.credit[p] < CREDIT_MAX)
          fail($sformatf("peer %0d: the nic granted %0d credits that are unused, the model counts %0d", p, granted[p], model.credit[p]));
    end
    ring_post_read(0, ADDRESS_ID);
    for (int n = 1; n < NODES; n++) begin
      ring_post_read(n, ADDRESS_STATUS);
      ring_post_read(n, ADDRESS_FLITS);
      ring_post_read(n, ADDRESS_ID);
    end
    ring_idle();
    if (clear) begin
      ring_write(0, ADDRESS_STATUS, 32'h1f);
      for (int n = 1; n < NODES; n++)
        ring_write(n, ADDRESS_STATUS, 1);
      ring_idle();
    end
    registers_settled = 0;
  endtask

  function automatic void nic_setup(int cap, int unsigned interval, int unsigned most, int unsigned ready);
    for (int p = 0; p < 128; p++)
      capacity[p] = cap;
    drain_interval = interval;
    return_max = most;
    for (int s = 0; s < 4; s++)
      ready_percent[s] = ready;
  endfunction

  function automatic void sources(int unsigned command_percent, int unsigned block_percent);
    command_gap = command_percent;
    for (int s = 0; s < 4; s++)
      block_gap[s] = block_percent;
  endfunction

  // activation pauses on 30 to 40% of cycles, a rate drawn for each slice
  function automatic void block_pauses();
    for (int s = 0; s < 4; s++)
      block_gap[s] = random.between(30, 40);
  endfunction

  // opening reset of both clocks, from whatever state the design starts in
  task automatic bring_up(real length);
    #1.3;
    core_reset_assert();
    ring_reset_assert();
    #0.01;
    checking = 1;
    #(length);
    core_reset_release();
    #0.37;
    ring_reset_release();
    last_progress = cycle;
  endtask

  // bytes per cycle of one slice over its blocks from first to stop
  function automatic real slice_rate(int s, int first, int stop);
    longint beats = 0;
    longint span;
    if (stop >= accepted_jobs[s].size() || first >= stop)
      return 0.0;
    for (int k = first; k < stop; k++)
      beats += accepted_jobs[s][k].block_beat.size();
    span = accepted_jobs[s][stop].first_edge - accepted_jobs[s][first].first_edge;
    return span > 0 ? 32.0 * beats / span : 0.0;
  endfunction

  function automatic real lowest_rate(int first_of[4], int stop_of[4]);
    real lowest = 1.0e9;
    for (int s = 0; s < 4; s++) begin
      real rate = slice_rate(s, first_of[s], stop_of[s]);
      if (rate < lowest)
        lowest = rate;
    end
    return lowest;
  endfunction

  // flit beats of one slice's blocks from first to stop, padded ones included, over the edges between the first flit beats
  // of first and stop
  function automatic real output_rate(int s, int first, int stop);
    longint beats = 0;
    longint span;
    if (stop >= accepted_jobs[s].size() || first >= stop)
      return 0.0;
    if (accepted_jobs[s][first].output_first_edge < 0 || accepted_jobs[s][stop].output_first_edge < 0) begin
      fail($sformatf("slice %0d: block %0d or %0d sent no flit, so the output rate has no span", s,
                     accepted_jobs[s][first].id, accepted_jobs[s][stop].id));
      return 0.0;
    end
    for (int k = first; k < stop; k++)
      beats += accepted_jobs[s][k].output_beats;
    span = accepted_jobs[s][stop].output_first_edge - accepted_jobs[s][first].output_first_edge;
    return span > 0 ? 32.0 * beats / span : 0.0;
  endfunction

  function automatic real lowest_output_rate(int first_of[4], int stop_of[4]);
    real lowest = 1.0e9;
    for (int s = 0; s < 4; s++) begin
      real rate = output_rate(s, first_of[s], stop_of[s]);
      if (rate < lowest)
        lowest = rate;
    end
    return lowest;
  endfunction

  // valid bytes of all four slices over one common window, from the latest first flit beat of a block first to the earliest
  // of a block stop, so that no slice counts while another is still starting or already done
  function automatic real port_payload(int first_of[4], int stop_of[4]);
    longint opens = -1;
    longint closes = -1;
    longint bytes = 0;
    for (int s = 0; s < 4; s++) begin
      longint open_edge;
      longint close_edge;
      if (stop_of[s] >= accepted_jobs[s].size() || first_of[s] >= stop_of[s]) begin
        fail($sformatf("slice %0d has no blocks %0d to %0d for the port payload", s, first_of[s], stop_of[s]));
        return 0.0;
      end
      open_edge = accepted_jobs[s][first_of[s]].output_first_edge;
      close_edge = accepted_jobs[s][stop_of[s]].output_first_edge;
      if (open_edge < 0 || close_edge < 0) begin
        fail($sformatf("slice %0d: block %0d or %0d sent no flit, so the port payload has no window", s,
                       accepted_jobs[s][first_of[s]].id, accepted_jobs[s][stop_of[s]].id));
        return 0.0;
      end
      if (opens < 0 || open_edge > opens)
        opens = open_edge;
      if (closes < 0 || close_edge < closes)
        closes = close_edge;
    end
    if (closes <= opens) begin
      fail($sformatf("the slices' measured blocks share no window (edges %0d to %0d), so the port payload has none", opens,
                     closes));
      return 0.0;
    end
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < payload_edge[s].size(); i++)
        if (payload_edge[s][i] >= opens && payload_edge[s][i] < closes)
          bytes += payload_bytes[s][i];
    return real'(bytes) / (closes - opens);
  endfunction

  // mean beats of the sub-blocks sent for the blocks from first to stop, walked with the setup in force
  function automatic real sub_block_beats(int first_of[4], int stop_of[4]);
    longint chunks = 0;
    longint count = 0;
    for (int s = 0; s < 4; s++)
      for (int k = first_of[s]; k < stop_of[s] && k < accepted_jobs[s].size(); k++) begin
        resharder_sub_block list[$];
        model.walk(accepted_jobs[s][k].command, list);
        foreach (list[i])
          if (!list[i].drop) begin
            chunks += list[i].chunks();
            count++;
          end
      end
    return count > 0 ? real'(chunks) / (4.0 * count) : 0.0;
  endfunction

  // only sections whose sub-blocks average four beats or more count towards the run's rate figures
  function automatic void record_rate(real rate, real sent, real beats);
    if (beats < 4.0)
      return;
    if (!run_rate_measured || rate < run_rate_min)
      run_rate_min = rate;
    if (!run_rate_measured || sent < run_output_min)
      run_output_min = sent;
    run_rate_measured = 1;
  endfunction

  function automatic void record_payload(real payload);
    if (!run_payload_measured || payload < run_payload_min)
      run_payload_min = payload;
    run_payload_measured = 1;
  endfunction

  function automatic void mark(ref int first_of[4]);
    for (int s = 0; s < 4; s++) begin
      first_of[s] = accepted_jobs[s].size();
      payload_edge[s].delete();
      payload_bytes[s].delete();
    end
  endfunction

`ifdef MIX_PROBE
  `include "resharder_tb_probe.svh"
`endif

  function automatic void latency_reset();
    latency_max = 0;
    latency_count = 0;
  endfunction

  `include "resharder_tb_tests.svh"

  initial begin
    core_rst_n = 1;
    ring_rst_n = 1;
    cycle = 0;
    ring_cycle = 0;
    core_since = 0;
    ring_since = 0;
    errors = 0;
    checking = 0;
    finished = 0;
    last_progress = 0;
    stall_limit = 20000;
    cmd_tvalid = 0;
    cmd_tdata = 0;
    cmd_tlast = 0;
    command_index = 0;
    command_shown = 0;
    command_refresh = 0;
    command_gap = 0;
    next_job = 0;
    next_packet = 0;
    credit_valid = 0;
    credit_peer = 0;
    credit_count = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_rx_edge = 0;
    ring_gaps = 0;
    ring_release_cycle = 0;
    last_core_edge = 0;
    last_ring_edge = 0;
    scan_en = 0;
    scan_in = 0;
    registers_settled = 0;
    drain_interval = 0;
    drain_count = 0;
    drain_pointer = 0;
    return_max = 15;
    return_gap = 0;
    return_pointer = 0;
    returns_on = 1;
    latency_on = 0;
    latency_max = 0;
    latency_count = 0;
    paced_sub_blocks = 0;
    run_latency_max = 0;
    run_latency_measured = 0;
    run_rate_min = 0.0;
    run_output_min = 0.0;
    run_rate_measured = 0;
    run_payload_min = 0.0;
    run_payload_measured = 0;
    section_rate = 0.0;
    section_output_rate = 0.0;
    section_payload = 0.0;
    section_latency = 0;
    commands_done = 0;
    command_waits = 0;
    commands_before_wait = 0;
    for (int s = 0; s < 4; s++) begin
      act_tvalid[s] = 0;
      act_tdata[s] = 0;
      act_tlast[s] = 0;
      flit_ready[s] = 0;
      block_index[s] = 0;
      block_before[s] = null;
      block_shown[s] = 0;
      block_refresh[s] = 0;
      block_gap[s] = 0;
      ready_percent[s] = 100;
      ready_low[s] = 0;
      hold_after_first[s] = 0;
      nic_have_first[s] = 0;
      nic_first_data[s] = 0;
      nic_first_peer[s] = 0;
      nic_first_load[s] = 0;
      nic_load_edge[s] = 0;
      nic_held[s] = 0;
      flits_taken[s] = 0;
      sub_block_start[s] = 0;
      sub_block_stalled[s] = 1;
    end
    for (int p = 0; p < 128; p++) begin
      capacity[p] = 48;
      occupancy[p] = 0;
      granted[p] = 0;
      pending[p] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      node_return[n] = 0;
      node_return_known[n] = 1;
      node_overrun[n] = 0;
      node_overrun_known[n] = 1;
    end
    ring_log = $test$plusargs("ring_log");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    random = new(seed);
    model = new(NUM_PEERS);
    if (!(test_name inside {"workload", "narrow", "column", "reset", "ring", "reset_min", "backpressure", "credits", "malformed", "random",
                          "mix_replay", "ring_buffer"}))
      fail($sformatf("no test named %s", test_name));
    // a short test may follow another in one run, since the bench holds at most twelve runs
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!(then_name == "" || (test_name == "reset" && then_name == "ring") ||
          (test_name == "malformed" && then_name == "ring_buffer")))
      fail($sformatf("test %s cannot be followed by %s", test_name, then_name));
    test_go = 1;
  end

  // one process for each test, so each compiles as a routine of its own
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "narrow") begin
      test_narrow();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "column") begin
      test_column();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset") begin
      test_reset();
      if (then_name == "ring")
        test_ring();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ring") begin
      test_ring();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "credits") begin
      test_credits();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "malformed") begin
      test_malformed();
      if (then_name == "ring_buffer")
        test_ring_buffer();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "mix_replay") begin
      test_mix_replay();
      finish_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ring_buffer") begin
      test_ring_buffer();
      finish_test();
    end
  end


endmodule
