
  // idle output cycles of the resharding mix by cause, switched on with +probe=idle

  // a read that issues at edge E loads its first beat into the output buffer at edge E + 5 and sends it at E + 6, so an
  // edge without a beat is charged to the state of the read side six edges earlier
  localparam int PROBE_LAG = 6;

  // in priority order
  typedef enum int {
    PROBE_BACKPRESSURE,
    PROBE_CREDIT_HOLD,
    PROBE_QUEUE_SPACE,
    PROBE_OWN_IN_TOP,
    PROBE_WALKER_OTHER,
    PROBE_WALKER_TILE,
    PROBE_WALKER_IDLE,
    PROBE_LINES_NOT_FREE,
    PROBE_LINES_ENTRY,
    PROBE_LINES,
    PROBE_ENTRY_WAIT,
    PROBE_GRANT_WAIT,
    PROBE_FLUSH,
    PROBE_NARROW,
    PROBE_FREE_ROWS,
    PROBE_DROP_RELEASE,
    PROBE_SHORT_READ,
    PROBE_FULL_READ,
    PROBE_SEQUENCER_FILL,
    PROBE_GEOMETRY_WAIT,
    PROBE_INTAKE_FILL,
    PROBE_QUEUE_READ,
    PROBE_UNEXPLAINED,
    PROBE_CAUSES
  } probe_cause_t;

  string probe_name[PROBE_CAUSES] = '{
    "press", "hold", "qspace", "own", "other", "tfifo", "nocmd", "lnfree", "lnentry", "lines", "entry", "grant", "flush",
    "narrow", "rows",
    "drop", "short", "full", "seqfill", "geom", "intake", "qread", "unexpl"
  };

  string probe_text[PROBE_CAUSES] = '{
    "output backpressure at the idle edge",
    "slice and queue empty, the tracker's head waits for its peer's credits",
    "slice and queue empty, the tracker's head waits for room in another slice's queue",
    "slice and queue empty, own descriptors still in the walker or the tracker",
    "slice and queue empty, the walker walks another slice's box",
    "slice and queue empty, the intake holds a geometry for a full tile FIFO and the walker has no command",
    "slice and queue empty, the walker has no command",
    "read waits for lines still being written, of a block whose lines were not free",
    "read waits for lines still being written, of a block whose geometry waited for a free entry",
    "read waits for lines still being written, of a block that waited for neither",
    "read's block not yet granted, the writer's geometry waits for a free entry",
    "read's block not yet granted, the writer not waiting for an entry",
    "flush operation issued",
    "read of a narrow group (units of 2 or 3 chunks) issued",
    "read waits for free flit rows (free_rows)",
    "release of a dropped block issued",
    "segment read of fewer than 4 chunks issued",
    "read of 4 chunks or more issued",
    "descriptor in the sequencer, no read in the issue register",
    "descriptor in the intake waits for its block's geometry",
    "descriptor in the slice's descriptor intake",
    "descriptor on its way out of the descriptor queue",
    "none of the above"
  };

  bit probe_on;
  bit probe_armed;
  int probe_omit;
  probe_cause_t probe_state[4][PROBE_LAG];
  longint probe_idle_edge[4][$];
  probe_cause_t probe_idle_cause[4][$];
  bit probe_idle_dry[4][$];
  longint probe_beat_edge[4][$];

  // cycles that each granted block's geometry waited for a free entry, and that its beats waited for lines that were
  // not free, oldest first, which is the block being written
  int probe_entry_waits[4];
  int probe_granted_waits[4][$];
  int probe_line_waits[4][$];

  // slice state
  logic [3:0]      probe_issue;
  logic [3:0]      probe_lane_valid;
  logic [3:0]      probe_lane_flush;
  logic [3:0]      probe_lane_forward;
  logic [3:0][1:0] probe_lane_unit;
  logic [3:0][7:0] probe_lane_enable;
  logic [3:0]      probe_op_waits;
  logic [3:0]      probe_lane_lines;
  logic [3:0]      probe_sequencer_busy;
  logic [3:0]      probe_intake_busy;
  logic [3:0]      probe_intake_geometry_wait;
  logic [3:0]      probe_writer_entry_wait;
  logic [3:0]      probe_writer_line_wait;
  logic [3:0]      probe_writer_grant;
  logic [3:0]      probe_writer_done;
  logic [3:0]      probe_writer_open;
  logic [3:0]      probe_queue_busy;

  `define PROBE_SLICE(n) \
    assign probe_issue[n] = dut.u_slice``n``.u_sequencer.issue; \
    assign probe_lane_valid[n] = dut.u_slice``n``.u_sequencer.lane_valid_q; \
    assign probe_lane_flush[n] = dut.u_slice``n``.u_sequencer.lane_flush_q; \
    assign probe_lane_forward[n] = dut.u_slice``n``.u_sequencer.lane_forward_q; \
    assign probe_lane_unit[n] = dut.u_slice``n``.u_sequencer.lane_unit_q; \
    assign probe_lane_enable[n] = dut.u_slice``n``.u_sequencer.lane_enable_q; \
    assign probe_op_waits[n] = dut.u_slice``n``.u_sequencer.op_valid_q & ~dut.u_slice``n``.u_sequencer.op_resident_q; \
    assign probe_lane_lines[n] = dut.u_slice``n``.u_sequencer.entry_complete[dut.u_slice``n``.u_sequencer.lane_entry_q] | \
                                 dut.u_slice``n``.u_sequencer.lines_ready_q; \
    assign probe_sequencer_busy[n] = dut.u_slice``n``.u_sequencer.op_valid_q | dut.u_slice``n``.u_sequencer.group_valid_q | \
                                     dut.u_slice``n``.u_sequencer.plan_valid_q | dut.u_slice``n``.u_sequencer.walk_valid_q; \
    assign probe_intake_busy[n] = dut.u_slice``n``.u_descriptor_intake.port_valid | \
                                  dut.u_slice``n``.u_descriptor_intake.row_valid_q | \
                                  dut.u_slice``n``.u_descriptor_intake.chunk_valid_q | \
                                  dut.u_slice``n``.u_descriptor_intake.descriptor_valid; \
    assign probe_intake_geometry_wait[n] = dut.u_slice``n``.u_descriptor_intake.port_valid & \
                                           ~dut.u_slice``n``.u_descriptor_intake.row_valid_q & \
                                           ~dut.u_slice``n``.u_descriptor_intake.geometry_valid; \
    assign probe_writer_entry_wait[n] = dut.u_slice``n``.u_writer.geometry_valid & ~dut.u_slice``n``.u_writer.geometry_drop & \
                                        (dut.u_slice``n``.u_writer.grants_q != 2'd2) & ~dut.u_slice``n``.u_writer.entry_free; \
    assign probe_writer_line_wait[n] = dut.u_slice``n``.u_writer.beat_valid & dut.u_slice``n``.u_writer.head_valid & \
                                       ~dut.u_slice``n``.u_writer.draining_q & ~dut.u_slice``n``.u_writer.line_open; \
    assign probe_writer_grant[n] = dut.u_slice``n``.u_writer.grant; \
    assign probe_writer_done[n] = dut.u_slice``n``.u_writer.head_done; \
    assign probe_writer_open[n] = dut.u_slice``n``.u_writer.grants_q != 2'd0; \
    assign probe_queue_busy[n] = (dut.g_slice_queue[n].u_desc_queue.stored != 8'd0) | \
                                 dut.g_slice_queue[n].u_desc_queue.fetched | dut.g_slice_queue[n].u_desc_queue.out_valid;

  `PROBE_SLICE(0)
  `PROBE_SLICE(1)
  `PROBE_SLICE(2)
  `PROBE_SLICE(3)

  `undef PROBE_SLICE

  // top state
  logic            probe_head_credits;
  logic            probe_head_space;
  logic [3:0]      probe_own_in_top;
  logic            probe_walking;
  logic [1:0]      probe_walk_slice;
  logic            probe_next_waits;

  assign probe_head_credits = dut.u_tracker.filled[0] & ~dut.u_tracker.head_drop & ~dut.u_tracker.enough;
  assign probe_head_space = dut.u_tracker.filled[0] & ~dut.queue_space[dut.u_tracker.head_slice];
  assign probe_walking = dut.u_walker.walk_valid;
  assign probe_walk_slice = dut.u_walker.walk_slice;
  assign probe_next_waits = ~dut.u_walker.next_valid & dut.u_intake.geometry_hold;

  for (genvar s = 0; s < 4; s++) begin : g_probe_top
    logic [3:0] held;
    for (genvar i = 0; i < 4; i++) begin : g_entry
      assign held[i] = dut.u_tracker.filled[i] & (dut.u_tracker.entry[i][65:64] == 2'(s));
    end
    assign probe_own_in_top[s] = (|held) | (dut.u_walker.walk_valid & (dut.u_walker.walk_slice == 2'(s))) |
                                 (dut.u_walker.stage1_valid & (dut.u_walker.stage1_slice == 2'(s))) |
                                 (dut.u_walker.stage2_valid & (dut.u_walker.stage2_slice == 2'(s)));
  end

  function automatic probe_cause_t probe_top_cause(int s);
    if (probe_head_credits)
      return PROBE_CREDIT_HOLD;
    if (probe_head_space)
      return PROBE_QUEUE_SPACE;
    if (probe_own_in_top[s])
      return PROBE_OWN_IN_TOP;
    if (probe_walking)
      return PROBE_WALKER_OTHER;
    if (probe_next_waits)
      return PROBE_WALKER_TILE;
    if (!dut.u_walker.next_valid)
      return PROBE_WALKER_IDLE;
    return PROBE_UNEXPLAINED;
  endfunction

  function automatic probe_cause_t probe_read_side(int s);
    bit empty = !probe_lane_valid[s] && !probe_sequencer_busy[s] && !probe_intake_busy[s];
    int chunks = $countones(probe_lane_enable[s]);
    if (empty && !probe_queue_busy[s])
      return probe_top_cause(s);
    if (probe_lane_valid[s] && !probe_issue[s] && !probe_lane_lines[s]) begin
      if (probe_line_waits[s].size() > 0 && probe_line_waits[s][0] > 0)
        return PROBE_LINES_NOT_FREE;
      return probe_granted_waits[s].size() > 0 && probe_granted_waits[s][0] > 0 ? PROBE_LINES_ENTRY : PROBE_LINES;
    end
    if (!probe_lane_valid[s] && probe_op_waits[s])
      return probe_writer_entry_wait[s] ? PROBE_ENTRY_WAIT : PROBE_GRANT_WAIT;
    if (probe_issue[s] && probe_lane_flush[s])
      return PROBE_FLUSH;
    if (probe_issue[s] && probe_lane_forward[s] && probe_lane_unit[s] > 2'd1)
      return PROBE_NARROW;
    if (probe_lane_valid[s] && !probe_issue[s])
      return PROBE_FREE_ROWS;
    if (probe_issue[s] && !probe_lane_forward[s])
      return PROBE_DROP_RELEASE;
    if (probe_issue[s])
      return chunks < 4 ? PROBE_SHORT_READ : PROBE_FULL_READ;
    if (probe_sequencer_busy[s])
      return PROBE_SEQUENCER_FILL;
    if (probe_intake_geometry_wait[s])
      return PROBE_GEOMETRY_WAIT;
    if (probe_intake_busy[s])
      return PROBE_INTAKE_FILL;
    if (probe_queue_busy[s])
      return PROBE_QUEUE_READ;
    return PROBE_UNEXPLAINED;
  endfunction

  initial begin
    string omitted;
    probe_on = 0;
    probe_armed = 0;
    probe_omit = -1;
    if ($value$plusargs("probe=%s", omitted) && omitted == "idle")
      probe_on = 1;
    // a bad input for the probe's own check: one cause left out of the table
    if ($value$plusargs("probe_omit=%s", omitted)) begin
      for (int c = 0; c < PROBE_CAUSES; c++)
        if (probe_name[c] == omitted)
          probe_omit = c;
      if (probe_omit < 0)
        fail($sformatf("probe: no cause named %s", omitted));
    end
  end

  always @(posedge core_clk) begin
    if (probe_on) begin
      for (int s = 0; s < 4; s++) begin
        probe_cause_t cause;
        cause = probe_state[s][cycle % PROBE_LAG];
        if (probe_armed) begin
          if (flit_valid[s] === 1'b1 && flit_ready[s] === 1'b1)
            probe_beat_edge[s].push_back(cycle);
          else begin
            if (flit_valid[s] === 1'b1)
              cause = PROBE_BACKPRESSURE;
            if (int'(cause) == probe_omit)
              cause = PROBE_UNEXPLAINED;
            probe_idle_edge[s].push_back(cycle);
            probe_idle_cause[s].push_back(cause);
            probe_idle_dry[s].push_back(!probe_queue_busy[s]);
          end
        end
        probe_state[s][cycle % PROBE_LAG] = probe_read_side(s);
        if (probe_writer_entry_wait[s])
          probe_entry_waits[s]++;
        if (probe_writer_line_wait[s] && probe_line_waits[s].size() > 0)
          probe_line_waits[s][0]++;
        if (probe_writer_grant[s]) begin
          probe_granted_waits[s].push_back(probe_entry_waits[s]);
          probe_line_waits[s].push_back(0);
          probe_entry_waits[s] = 0;
        end
        if (probe_writer_done[s] && probe_granted_waits[s].size() > 0) begin
          void'(probe_granted_waits[s].pop_front());
          void'(probe_line_waits[s].pop_front());
        end
      end
    end
  end

  function automatic void probe_arm();
    if (!probe_on)
      return;
    for (int s = 0; s < 4; s++) begin
      if (probe_writer_open[s])
        fail($sformatf("probe: slice %0d's writer holds a grant as the mix starts", s));
      probe_entry_waits[s] = 0;
      probe_granted_waits[s].delete();
      probe_line_waits[s].delete();
      probe_idle_edge[s].delete();
      probe_idle_cause[s].delete();
      probe_idle_dry[s].delete();
      probe_beat_edge[s].delete();
    end
    probe_armed = 1;
  endfunction

  // one table over each slice's span of slice_output_bytes_per_cycle, checked against the beats the bench counted
  function automatic void probe_report(string name, int first_of[4], int blocks);
    string line;
    string dry = "";
    bit failed = 0;
    if (!probe_on)
      return;
    probe_armed = 0;
    note($sformatf("PROBE %s, test %s seed %0d, causes read %0d edges before each idle edge", name, test_name, seed, PROBE_LAG));
    line = $sformatf("PROBE %5s %6s %6s %5s", "slice", "cycles", "beats", "idle");
    for (int c = 0; c < PROBE_CAUSES; c++)
      line = {line, $sformatf(" %7s", probe_name[c])};
    $display("%s", line);
    for (int s = 0; s < 4; s++) begin
      int first = first_of[s] + 1;
      int stop = first_of[s] + blocks - 1;
      longint open_edge;
      longint close_edge;
      longint beats = 0;
      longint counted = 0;
      longint idle = 0;
      longint named = 0;
      longint queue_empty = 0;
      longint by_cause[PROBE_CAUSES];
      if (stop >= accepted_jobs[s].size() || accepted_jobs[s][first].output_first_edge < 0 ||
          accepted_jobs[s][stop].output_first_edge < 0) begin
        fail($sformatf("probe: slice %0d has no span for blocks %0d to %0d", s, first, stop));
        failed = 1;
        continue;
      end
      open_edge = accepted_jobs[s][first].output_first_edge;
      close_edge = accepted_jobs[s][stop].output_first_edge;
      for (int k = first; k < stop; k++)
        counted += accepted_jobs[s][k].output_beats;
      foreach (by_cause[c])
        by_cause[c] = 0;
      foreach (probe_beat_edge[s][i])
        if (probe_beat_edge[s][i] >= open_edge && probe_beat_edge[s][i] < close_edge)
          beats++;
      foreach (probe_idle_edge[s][i])
        if (probe_idle_edge[s][i] >= open_edge && probe_idle_edge[s][i] < close_edge) begin
          idle++;
          by_cause[probe_idle_cause[s][i]]++;
          queue_empty += probe_idle_dry[s][i];
        end
      for (int c = 0; c < PROBE_CAUSES; c++)
        if (c != PROBE_UNEXPLAINED)
          named += by_cause[c];
      line = $sformatf("PROBE %5d %6d %6d %5d", s, close_edge - open_edge, beats, idle);
      for (int c = 0; c < PROBE_CAUSES; c++)
        line = {line, $sformatf(" %7d", by_cause[c])};
      $display("%s", line);
      dry = {dry, $sformatf(" %0d of %0d", queue_empty, idle)};
      if (beats != counted) begin
        fail($sformatf("probe: slice %0d sent %0d beats in its span, the bench counted %0d", s, beats, counted));
        failed = 1;
      end
      if (beats + idle != close_edge - open_edge) begin
        fail($sformatf("probe: slice %0d has %0d beats and %0d idle edges in a span of %0d", s, beats, idle,
                       close_edge - open_edge));
        failed = 1;
      end
      if (named != idle) begin
        fail($sformatf("probe: slice %0d has %0d idle edges and %0d charged to a named cause", s, idle, named));
        failed = 1;
      end
    end
    $display("PROBE idle edges with the slice's descriptor queue empty, slices 0 to 3:%s", dry);
    for (int c = 0; c < PROBE_CAUSES; c++)
      $display("PROBE %-7s %s", probe_name[c], probe_text[c]);
    $display("PROBE %s", failed ? "FAIL" : "pass");
  endfunction
