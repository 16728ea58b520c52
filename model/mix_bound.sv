module mix_bound;
  import resharder_model_pkg::*;

  localparam int SLICES = 4;
  localparam int NUM_PEERS = 64;
  localparam int BUFFER_LINES = 64;
  localparam int TILE_LINES = 32;
  localparam int LINE_CHUNKS = 8;

  // delays in core_clk edges, none longer than the design's
  localparam int PUSH_TO_READ = 12;
  localparam int GRANT_TO_READ = 10;
  localparam int LINE_TO_READ = 2;
  localparam int READ_TO_BEAT = 6;
  localparam int GEOMETRY_TO_WRITE = 1;

  // the least delays of the bench's traces, 18 edges from tracker issue to the first flit beat on the ring, 9 from the
  // beat that completes a line and 6 from the geometry lead's issue; the two extra edges after a written line are put
  // ahead of the read, so they also hold back the release
  localparam int TRACED_PUSH_TO_READ = 13;
  localparam int TRACED_LINE_TO_READ = 4;
  localparam int TRACED_GEOMETRY_TO_WRITE = 6;
  localparam int TRACED_CREDIT_RETURN = 3;
  // a read that opens flit k waits until flit k-8 has left the packer's rows
  localparam int PACKER_ROWS = 8;
  localparam int ROW_TO_READ = 3;
  localparam int RELEASE_TO_WRITE = 2;
  // the writer flags a block complete with its last beat, an edge ahead of the line count that early reads check
  localparam int COMPLETE_AHEAD = 1;
  localparam int CREDIT_RETURN = 2;
  localparam int EARLY_BEATS = 6;

  localparam int TILE_FIFO = 4;

  // the walker runs at most four descriptors ahead of the tracker's issue, so a box's geometry is loaded no earlier than
  // the issue of the fifth descriptor before the box's first
  localparam int WALKER_AHEAD = 4;

  // a box is loaded into the walker at least two edges after the one before it, since the command register refills only
  // after the load, and a descriptor reaches the tracker's head three edges after the walker advances
  localparam int LOAD_TO_LOAD = 2;
  localparam int ADVANCE_TO_ISSUE = 3;

  // descriptors held between the tracker and the sequencer
  localparam int QUEUE_DEPTH = 130;
  localparam int INTAKE_DEPTH = 12;
  localparam int HEAD_HOLD = 12;

  // latest start of a slice's span tried, in edges after the model's own
  localparam int SPAN_SWEEP = 256;
  localparam longint LIMIT = 200000;

  // options
  string record_name;
  string candidate;
  int start_credits;
  int resident;
  bit ring;
  bit at_head;
  bit one_grant;
  bit any_line;
  bit progressive;
  bit early_geometry;
  bit line_write;
  bit traced;
  int hold_depth;
  bit pass_held;
  int issue_width;
  int queue_depth;
  int ring_lines;
  int push_to_read;
  int line_to_read;
  int geometry_to_write;
  real measured[SLICES];
  int measured_count;
  longint span_start[SLICES];
  bit span_given;

  // boxes and their sub-blocks
  resharder_model model;
  resharder_command boxes[$];

  int desc_slice[$];
  int desc_block[$];
  int desc_peer[$];
  int desc_flits[$];
  int desc_first_flit[$];
  int desc_box[$];
  int desc_position[$];
  longint advance_time[$];
  longint issue_time[$];
  longint grant_time[$];
  longint box_load[$];

  int slice_desc[SLICES][$];
  int block_beats[SLICES][$];
  int block_chunks[SLICES][$];
  int block_first_desc[SLICES][$];
  int block_first_flit[SLICES][$];
  longint start_time[SLICES][$];
  longint release_time[SLICES][$];
  int block_lines[SLICES][$];
  int block_first_line[SLICES][$];
  int block_first_beat[SLICES][$];
  int line_block[SLICES][$];
  longint beat_time[SLICES][$];

  // for each line of a block, the last flit that reads it or a line before it
  int line_free_flit[SLICES][$];

  int flit_desc[SLICES][$];
  int flit_block[SLICES][$];
  int flit_need[SLICES][$];
  bit flit_last[SLICES][$];
  longint read_time[SLICES][$];
  longint leave_time[SLICES][$];

  // running state
  int credit[NUM_PEERS];
  int credit_due[longint];
  int issued[SLICES];
  int granted[SLICES];
  int consumed[SLICES];
  int started[SLICES];
  int freed[SLICES];
  int lines_freed[SLICES];
  int scheduled[SLICES];
  int next_beat[SLICES];
  int next_issue;
  int next_advance;
  longint load_time;
  int credit_return;
  int last_grant;
  int pin_slice;
  longint pin_time;

  // idle output edges inside the span, by the term that placed the flit after them
  string cause_name[6] = '{"descriptor", "lines", "early window", "complete", "packer rows", "read order"};
  int flit_cause[SLICES][$];
  string reason_name[5] = '{"room", "window", "descriptor", "credit", "input"};
  longint input_idle[SLICES][2];
  longint credit_waits;
  int block_wait[SLICES][$];
  bit walker_held[$];

  // what the walker and tracker did at each edge, for the oldest descriptor not yet issued
  int walker_state[$];
  int walker_slice[$];
  bit walker_passable[$];

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // a tile holds one block however small, a ring of lines holds the block's own lines
  function automatic int lines_of(int s, int j);
    return ring ? block_lines[s][j] : TILE_LINES;
  endfunction

  function automatic longint beat_at(int s, int j, int b);
    return beat_time[s][block_first_beat[s][j] + b];
  endfunction

  // a line of the ring is free once the line 64 before it is released, which is in line order
  function automatic bit line_free(int s, int line, longint t);
    int old = line - ring_lines;
    int i;
    longint read;
    if (old < 0)
      return 1;
    i = line_block[s][old];
    if (release_time[s][i] >= 0 && release_time[s][i] + RELEASE_TO_WRITE <= t)
      return 1;
    if (!progressive || i > 0 && (release_time[s][i-1] < 0 || release_time[s][i-1] + RELEASE_TO_WRITE > t))
      return 0;
    read = read_time[s][line_free_flit[s][old]];
    return read >= 0 && read + RELEASE_TO_WRITE <= t;
  endfunction

  // lines of the oldest resident block released by edge t, in line order
  function automatic int released_lines(int s, longint t);
    int j = freed[s];
    if (!progressive || j >= started[s])
      return 0;
    while (lines_freed[s] < block_lines[s][j]) begin
      longint read = read_time[s][line_free_flit[s][block_first_line[s][j] + lines_freed[s]]];
      if (read < 0 || read + RELEASE_TO_WRITE > t)
        break;
      lines_freed[s]++;
    end
    return lines_freed[s];
  endfunction

  function automatic resharder_config mix_setup();
    resharder_config setup = new();
    int x_cut[7] = '{6, 8, 20, 30, 32, 44, 54};
    int y_cut[4] = '{5, 13, 15, 24};
    setup.ncut[0] = 7;
    foreach (x_cut[i])
      setup.cut[0][i] = x_cut[i];
    setup.ncut[1] = 4;
    foreach (y_cut[i])
      setup.cut[1][i] = y_cut[i];
    setup.ncut[2] = 1;
    setup.cut[2][0] = 3;
    setup.peer_base = 0;
    setup.stride[0] = 1;
    setup.stride[1] = 8;
    setup.stride[2] = 24;
    return setup;
  endfunction

  // one box a line after the first comment line
  function automatic void read_record();
    int file;
    int lines = 0;
    string text;
    file = $fopen(record_name, "r");
    if (file == 0)
      $fatal(1, "cannot open mix record %s", record_name);
    while ($fgets(text, file) > 0) begin
      int slice;
      int order;
      int low[3];
      int size[3];
      resharder_command command;
      lines++;
      if (text.len() > 0 && text.getc(0) == "#")
        continue;
      if ($sscanf(text, "box %d %d %d %d %d %d %d %d", slice, order, low[0], size[0], low[1], size[1], low[2], size[2]) != 8
          || slice < 0 || slice >= SLICES || order < 0 || order > 1)
        $fatal(1, "%s line %0d is not a box: %s", record_name, lines, text);
      command = new();
      for (int axis = 0; axis < 3; axis++) begin
        command.low[axis] = low[axis];
        command.high[axis] = low[axis] + size[axis];
      end
      command.slice = slice;
      command.order = order;
      if (!command.well_formed())
        $fatal(1, "%s line %0d holds more than a tile: %s", record_name, lines, text);
      boxes.push_back(command);
    end
    $fclose(file);
    if (boxes.size() == 0)
      $fatal(1, "%s holds no box", record_name);
  endfunction

  // descriptors in walk order, and each slice's flits with the last beat that each needs
  function automatic void cut_boxes();
    foreach (boxes[b]) begin
      resharder_command command = boxes[b];
      resharder_sub_block list[$];
      int s = command.slice;
      int j = block_beats[s].size();
      int beats = command.beats();
      block_beats[s].push_back(beats);
      block_chunks[s].push_back(command.chunks());
      block_first_desc[s].push_back(desc_slice.size());
      block_first_flit[s].push_back(flit_desc[s].size());
      start_time[s].push_back(-1);
      release_time[s].push_back(-1);
      block_lines[s].push_back((command.chunks() + LINE_CHUNKS - 1) / LINE_CHUNKS);
      block_first_line[s].push_back(line_free_flit[s].size());
      block_first_beat[s].push_back(beat_time[s].size());
      for (int l = 0; l < block_lines[s][j]; l++) begin
        line_free_flit[s].push_back(-1);
        line_block[s].push_back(j);
      end
      for (int i = 0; i < beats; i++)
        beat_time[s].push_back(-1);
      box_load.push_back(-1);
      model.walk(command, list);
      foreach (list[i]) begin
        int unsigned order[$];
        int g = desc_slice.size();
        if (list[i].drop)
          $fatal(1, "box %0d sends to peer %0d, and dropped sub-blocks are not modelled", b, list[i].peer);
        model.read_order(command, list[i], order);
        desc_slice.push_back(s);
        desc_block.push_back(j);
        desc_peer.push_back(list[i].peer);
        desc_flits.push_back(list[i].flits());
        desc_first_flit.push_back(flit_desc[s].size());
        desc_box.push_back(b);
        desc_position.push_back(slice_desc[s].size());
        advance_time.push_back(-1);
        issue_time.push_back(-1);
        grant_time.push_back(-1);
        slice_desc[s].push_back(g);
        for (int f = 0; f < list[i].flits(); f++) begin
          int need = 0;
          for (int k = LINE_CHUNKS * f; k < LINE_CHUNKS * (f + 1) && k < order.size(); k++) begin
            int beat = 2 * (order[k] / LINE_CHUNKS) + 1;
            int line = block_first_line[s][j] + order[k] / LINE_CHUNKS;
            if (line_free_flit[s][line] < flit_desc[s].size())
              line_free_flit[s][line] = flit_desc[s].size();
            if (beat > beats - 1)
              beat = beats - 1;
            if (beat > need)
              need = beat;
          end
          flit_desc[s].push_back(g);
          flit_block[s].push_back(j);
          flit_need[s].push_back(need);
          flit_last[s].push_back(0);
          read_time[s].push_back(-1);
          leave_time[s].push_back(-1);
        end
      end
      if (flit_desc[s].size() == block_first_flit[s][j])
        $fatal(1, "box %0d sends no flit", b);
      flit_last[s][flit_desc[s].size() - 1] = 1;

      // a line frees once it and every line before it are read, the last read frees the rest with the whole block
      for (int l = 0; l < block_lines[s][j]; l++) begin
        int line = block_first_line[s][j] + l;
        if (line_free_flit[s][line] < 0)
          $fatal(1, "box %0d: line %0d is read by no flit", b, l);
        if (l > 0 && line_free_flit[s][line] < line_free_flit[s][line-1])
          line_free_flit[s][line] = line_free_flit[s][line-1];
      end
      line_free_flit[s][block_first_line[s][j] + block_lines[s][j] - 1] = flit_desc[s].size() - 1;
    end
  endfunction

  function automatic void return_credits(longint t);
    for (int p = 0; p < NUM_PEERS; p++) begin
      longint key = t * 128 + p;
      if (credit_due.exists(key)) begin
        credit[p] += credit_due[key];
        if (credit[p] > CREDIT_MAX)
          credit[p] = CREDIT_MAX;
        credit_due.delete(key);
      end
    end
  endfunction

  // a descriptor leaves the slice's intake once its first read is placed
  function automatic void count_consumed(longint t);
    for (int s = 0; s < SLICES; s++)
      while (consumed[s] < granted[s]) begin
        int g = slice_desc[s][consumed[s]];
        longint read = read_time[s][desc_first_flit[g]];
        if (read < 0 || read > t)
          break;
        consumed[s]++;
      end
  endfunction

  function automatic bit take_credits(int g);
    if (credit[desc_peer[g]] < desc_flits[g])
      return 0;
    credit[desc_peer[g]] -= desc_flits[g];
    return 1;
  endfunction

  // the descriptor whose issue frees a place for descriptor g in the walker's stages and the tracker's hold; with the
  // held descriptors passed each slice has a hold of its own
  function automatic int ahead_of(int g);
    int position;
    if (!pass_held)
      return g - hold_depth;
    position = desc_position[g] - hold_depth;
    return position >= 0 ? slice_desc[desc_slice[g]][position] : -1;
  endfunction

  // earliest edge at which the walker sends descriptor g, with the first issue at edge 0
  function automatic longint walker_advance(int g);
    int ahead = ahead_of(g);
    longint at = g >= issue_width ? advance_time[g-issue_width] + 1 : -ADVANCE_TO_ISSUE;
    if (g > 0)
      at = later(at, advance_time[g-1]);
    if (ahead >= 0)
      at = later(at, issue_time[ahead] + 1);
    if (g == 0 || desc_box[g] != desc_box[g-1]) begin
      load_time = g == 0 ? at - 1 : later(load_time + LOAD_TO_LOAD, advance_time[g-1]);
      at = later(at, load_time + 1);
      box_load[desc_box[g]] = load_time;
    end
    return at;
  endfunction

  function automatic bit queue_full(int s);
    return issued[s] - consumed[s] >= queue_depth + (at_head ? HEAD_HOLD : INTAKE_DEPTH);
  endfunction

  // a held head that a descriptor of another slice behind it could have passed
  function automatic bit passable(int head, longint t);
    for (int g = head + 1; g < next_advance && t >= advance_time[g] + ADVANCE_TO_ISSUE; g++)
      if (desc_slice[g] != desc_slice[head] && credit[desc_peer[g]] >= desc_flits[g] && !queue_full(desc_slice[g]))
        return 1;
    return 0;
  endfunction

  // walker and tracker in box order, one descriptor a cycle or two of different slices; with the held descriptors
  // passed, the oldest descriptor of each slice may issue ahead of older ones of other slices
  function automatic void walk(longint t);
    int issues = 0;
    int last_slice = -1;
    bit blocked[SLICES] = '{0, 0, 0, 0};
    int state = 4;
    int head;

    while (next_advance < desc_slice.size()) begin
      int ahead = ahead_of(next_advance);
      if (ahead >= 0 && issue_time[ahead] < 0)
        break;
      advance_time[next_advance] = walker_advance(next_advance);
      next_advance++;
    end
    while (next_issue < desc_slice.size() && issue_time[next_issue] >= 0)
      next_issue++;
    head = next_issue;

    for (int g = next_issue; g < desc_slice.size() && issues < issue_width; g++) begin
      int s = desc_slice[g];
      if (issue_time[g] >= 0 || blocked[s])
        continue;
      if (g >= next_advance || t < advance_time[g] + ADVANCE_TO_ISSUE) begin
        if (g == head)
          state = 2;
        break;
      end
      // the queue macros have one write port
      if (s == last_slice)
        break;
      if (queue_full(s) || !at_head && credit[desc_peer[g]] < desc_flits[g]) begin
        if (g == head) begin
          state = queue_full(s) ? 3 : 1;
          walker_passable[t] = state == 1 && passable(g, t);
        end
        if (!pass_held || issues > 0)
          break;
        blocked[s] = 1;
        continue;
      end
      if (!at_head) begin
        void'(take_credits(g));
        grant_time[g] = t;
        granted[s]++;
      end
      issue_time[g] = t;
      issued[s]++;
      issues++;
      last_slice = s;
      if (g == head)
        state = 0;
    end
    if (state == 1) begin
      credit_waits++;
      walker_held[t] = 1;
    end
    walker_state[t] = state;
    walker_slice[t] = head < desc_slice.size() ? desc_slice[head] : -1;
  endfunction

  // credits taken at the head of each slice's queue
  function automatic void grant(longint t);
    int grants = 0;
    for (int n = 1; n <= SLICES; n++) begin
      int s = (last_grant + n) % SLICES;
      int g;
      if (one_grant && grants > 0)
        break;
      if (granted[s] >= issued[s] || granted[s] - consumed[s] >= HEAD_HOLD)
        continue;
      g = slice_desc[s][granted[s]];
      if (issue_time[g] + 1 > t || !take_credits(g))
        continue;
      grant_time[g] = t;
      granted[s]++;
      grants++;
      last_grant = s;
    end
  endfunction

  // edge at which a block's geometry is in, 0 for the first boxes and -1 while it is not known; the geometry leaves the
  // walker as the box is loaded, no earlier than the issue that lets the previous box's last descriptor into the
  // walker's stages
  function automatic longint geometry_time(int s, int j);
    int first = block_first_desc[s][j];
    int ahead = first > 0 ? ahead_of(first - 1) : -1;
    longint load = box_load[desc_box[first]];
    longint at = -1;
    if (ahead < 0)
      return 0;
    if (issue_time[ahead] >= 0)
      at = issue_time[ahead] + geometry_to_write;
    if (load >= 0 && (at < 0 || load + geometry_to_write - 1 < at))
      at = load + geometry_to_write - 1;
    return at;
  endfunction

  // a block is written once its geometry is in and the buffer has room for it
  function automatic void write(longint t);
    for (int s = 0; s < SLICES; s++) begin
      int j = started[s];
      longint geometry = 0;
      int used = 0;

      // line by line, the port pauses at a line whose slot is not yet free
      if (j > 0 && next_beat[s] < block_beats[s][j-1]) begin
        if (next_beat[s] % 2 == 0 && !line_free(s, block_first_line[s][j-1] + next_beat[s] / 2, t)) begin
          input_idle[s][0]++;
          block_wait[s][j-1] = 1;
          continue;
        end
        beat_time[s][block_first_beat[s][j-1] + next_beat[s]] = t;
        next_beat[s]++;
        continue;
      end

      if (j >= block_beats[s].size())
        continue;
      if (j > 0 && t <= beat_at(s, j - 1, block_beats[s][j-1] - 1))
        continue;
      // read ahead, a geometry waits only for a free entry of the slice's tile FIFO of four
      if (early_geometry) begin
        geometry = -1;
        if (j >= TILE_FIFO && start_time[s][j-TILE_FIFO] + geometry_to_write > t)
          continue;
      end
      else begin
        geometry = geometry_time(s, j);
        if (geometry < 0 || geometry > t)
          continue;
      end
      while (freed[s] < j && release_time[s][freed[s]] >= 0 && release_time[s][freed[s]] + RELEASE_TO_WRITE <= t) begin
        freed[s]++;
        lines_freed[s] = 0;
      end
      if (ring) begin
        for (int i = freed[s]; i < j; i++)
          used += lines_of(s, i);
        if (j - freed[s] >= resident)
          continue;
        if (line_write ? !line_free(s, block_first_line[s][j], t) : used - released_lines(s, t) + lines_of(s, j) > ring_lines)
          continue;
      end
      // with lines released in order, block j can go into the tile of block j-2 once the lines that it needs there
      // are free
      else if (j - freed[s] > 2 || j - freed[s] == 2 && !(progressive && released_lines(s, t) >=
                                                            (block_lines[s][j] < block_lines[s][j-2] ? block_lines[s][j] : block_lines[s][j-2])))
        continue;
      start_time[s][j] = t;
      started[s]++;
      next_beat[s] = line_write ? 1 : block_beats[s][j];
      for (int b = 0; b < next_beat[s]; b++)
        beat_time[s][block_first_beat[s][j] + b] = t + b;
      block_wait[s][j] = 0;
      if (j > 0 && t > beat_at(s, j - 1, block_beats[s][j-1] - 1) + 1) begin
        bit late = geometry == t;
        input_idle[s][late] += t - beat_at(s, j - 1, block_beats[s][j-1] - 1) - 1;
        block_wait[s][j] = late ? 2 : 1;
      end
    end
  endfunction

  // reads and flit beats, placed as soon as every edge they wait for is known
  function automatic void send();
    for (int s = 0; s < SLICES; s++)
      while (scheduled[s] < flit_desc[s].size()) begin
        int k = scheduled[s];
        int g = flit_desc[s][k];
        int j = flit_block[s][k];
        int beats = block_beats[s][j];
        longint need = beat_at(s, j, flit_need[s][k]);
        longint window = beat_at(s, j, later(beats - 1 - EARLY_BEATS, 0));
        longint complete = beat_at(s, j, beats - 1);
        longint read;
        longint leave;
        if (grant_time[g] < 0 || need < 0 || !any_line && window < 0 || flit_last[s][k] && complete < 0)
          break;
        begin
          longint term[6];
          int cause = 0;
          term[0] = grant_time[g] + (at_head ? GRANT_TO_READ : push_to_read);
          term[1] = need + line_to_read;
          term[2] = any_line ? 0 : window + line_to_read;
          term[3] = flit_last[s][k] ? complete + line_to_read - COMPLETE_AHEAD : 0;
          term[4] = k > PACKER_ROWS ? leave_time[s][k-PACKER_ROWS-1] + 1 + ROW_TO_READ : 0;
          term[5] = k > 0 ? read_time[s][k-1] : 0;
          read = term[0];
          for (int i = 1; i < 6; i++)
            if (term[i] > read) begin
              read = term[i];
              cause = i;
            end
          flit_cause[s].push_back(cause);
        end
        // the flit's second beat waits for its last read, the first may leave a cycle earlier
        leave = read + READ_TO_BEAT - 1;
        if (k > 0)
          leave = later(leave, leave_time[s][k-1] + 2);
        if (s == pin_slice && k == block_first_flit[s][1])
          leave = later(leave, pin_time);
        read_time[s][k] = read;
        leave_time[s][k] = leave;
        begin
          longint key = (leave + 1 + credit_return) * 128 + desc_peer[g];
          credit_due[key] = credit_due.exists(key) ? credit_due[key] + 1 : 1;
        end
        if (flit_last[s][k])
          release_time[s][j] = read;
        scheduled[s]++;
      end
  endfunction

  function automatic bit done();
    for (int s = 0; s < SLICES; s++)
      if (scheduled[s] < flit_desc[s].size())
        return 0;
    return 1;
  endfunction

  // rates over the bench's span, first and stop blocks left out
  function automatic void rates(int s, output real input_rate, output real output_rate);
    int blocks = block_beats[s].size();
    int first = 1;
    int stop = blocks - 1;
    longint input_beats = 0;
    longint output_beats = 0;
    if (stop <= first)
      $fatal(1, "slice %0d has %0d boxes, too few for a span", s, blocks);
    for (int j = first; j < stop; j++) begin
      input_beats += block_beats[s][j];
      output_beats += 2 * (block_first_flit[s][j+1] - block_first_flit[s][j]);
    end
    input_rate = 32.0 * input_beats / (start_time[s][stop] - start_time[s][first]);
    output_rate = 32.0 * output_beats / (leave_time[s][block_first_flit[s][stop]] - leave_time[s][block_first_flit[s][first]]);
  endfunction

  // credits, when the walker was held for them on at least half of the edges before the late event
  function automatic int walker_reason(longint late, longint edges);
    int held = 0;
    for (longint t = late - edges; t < late; t++)
      if (t >= 0 && t < walker_held.size() && walker_held[t])
        held++;
    return 2 * held >= edges ? 3 : 2;
  endfunction

  // a block that followed its predecessor at once is late for the reason of the last block that waited
  function automatic int writer_reason(int s, int j);
    while (j > 0 && block_wait[s][j] == 0)
      j--;
    if (j == 0)
      return 4;
    if (block_wait[s][j] == 1)
      return 0;
    begin
      longint gap = start_time[s][j] - beat_at(s, j - 1, block_beats[s][j-1] - 1) - 1;
      return walker_reason(geometry_time(s, j) - geometry_to_write, gap);
    end
  endfunction

  // reason for the idle edges ahead of flit k; a flit held by an earlier one takes that one's reason
  function automatic int flit_reason(int s, int k, longint edges);
    forever
      case (flit_cause[s][k])
        0: return walker_reason(issue_time[flit_desc[s][k]], edges);
        1, 3: return writer_reason(s, flit_block[s][k]);
        2: return 1;
        4: k -= PACKER_ROWS + 1;
        default: k--;
      endcase
  endfunction

  function automatic void show_reasons(int s);
    int first = block_first_flit[s][1];
    int stop = block_first_flit[s][block_beats[s].size() - 1];
    longint idle[5];
    longint edges;
    foreach (idle[i])
      idle[i] = 0;
    for (int k = first + 1; k <= stop; k++) begin
      edges = leave_time[s][k] - leave_time[s][k-1] - 2;
      if (edges > 0)
        idle[flit_reason(s, k, edges)] += edges;
    end
    $display("IDLE %s slice %0d room %0d window %0d descriptor %0d credit %0d input %0d", candidate, s, idle[0], idle[1],
             idle[2], idle[3], idle[4]);
  endfunction

  function automatic void show_causes(int s);
    int first = block_first_flit[s][1];
    int stop = block_first_flit[s][block_beats[s].size() - 1];
    longint idle[6];
    foreach (idle[i])
      idle[i] = 0;
    for (int k = first + 1; k <= stop; k++)
      if (leave_time[s][k] > leave_time[s][k-1] + 2)
        idle[flit_cause[s][k]] += leave_time[s][k] - leave_time[s][k-1] - 2;
    $display("CAUSE %s slice %0d writer waits for the buffer %0d, for its geometry %0d", candidate, s, input_idle[s][0],
             input_idle[s][1]);
    foreach (cause_name[i])
      if (idle[i] > 0)
        $display("CAUSE %s slice %0d output idle for %s %0d", candidate, s, cause_name[i], idle[i]);
  endfunction

  // the block whose late writer held flit k, following the flits and blocks that held it, else -1
  function automatic int holding_block(int s, int k);
    int j;
    forever
      case (flit_cause[s][k])
        1, 3: begin
          j = flit_block[s][k];
          while (j > 0 && block_wait[s][j] == 0)
            j--;
          return j;
        end
        4: k -= PACKER_ROWS + 1;
        5: k--;
        default: return -1;
      endcase
  endfunction

  // what the walker did over the edges by which each late geometry held its block's writer
  function automatic void show_supply(int s);
    int first = block_first_flit[s][1];
    int stop = block_first_flit[s][block_beats[s].size() - 1];
    for (int j = 1; j < block_beats[s].size(); j++) begin
      longint delay;
      longint from;
      longint idle = 0;
      int count[5] = '{0, 0, 0, 0, 0};
      int own = 0;
      int other = 0;
      int own_head = 0;
      int passed = 0;
      if (block_wait[s][j] != 2)
        continue;
      delay = start_time[s][j] - beat_at(s, j - 1, block_beats[s][j-1] - 1) - 1;
      from = geometry_time(s, j) - geometry_to_write - delay;
      for (longint t = from; t < from + delay; t++) begin
        if (t < 0 || t >= walker_state.size())
          continue;
        count[walker_state[t]]++;
        if (walker_state[t] == 0 && walker_slice[t] == s)
          own++;
        if (walker_state[t] == 0 && walker_slice[t] != s)
          other++;
        if (walker_state[t] == 1 && walker_slice[t] == s)
          own_head++;
        if (walker_state[t] == 1 && walker_passable[t])
          passed++;
      end
      for (int k = first + 1; k <= stop; k++)
        if (leave_time[s][k] > leave_time[s][k-1] + 2 && holding_block(s, k) == j)
          idle += leave_time[s][k] - leave_time[s][k-1] - 2;
      $display("SUPPLY %s slice %0d block %0d box %0d geometry late %0d edges, edges %0d to %0d: issued %0d (own slice %0d, others %0d), credits %0d (own slice's head %0d, passable %0d), walker %0d, queue %0d; output idle for it %0d",
               candidate, s, j, desc_box[block_first_desc[s][j]], delay, from, from + delay - 1, count[0], own, other,
               count[1], own_head, passed, count[2], count[3], idle);
    end
  endfunction

  function automatic void clear();
    foreach (issue_time[g]) begin
      issue_time[g] = -1;
      grant_time[g] = -1;
      advance_time[g] = -1;
    end
    foreach (box_load[b])
      box_load[b] = -1;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < start_time[s].size(); j++) begin
        start_time[s][j] = -1;
        release_time[s][j] = -1;
      end
      for (int k = 0; k < read_time[s].size(); k++) begin
        read_time[s][k] = -1;
        leave_time[s][k] = -1;
      end
      for (int b = 0; b < beat_time[s].size(); b++)
        beat_time[s][b] = -1;
      flit_cause[s].delete();
      block_wait[s].delete();
      for (int j = 0; j < start_time[s].size(); j++)
        block_wait[s].push_back(0);
      input_idle[s][0] = 0;
      input_idle[s][1] = 0;
      issued[s] = 0;
      granted[s] = 0;
      consumed[s] = 0;
      started[s] = 0;
      freed[s] = 0;
      lines_freed[s] = 0;
      scheduled[s] = 0;
      next_beat[s] = 0;
    end
    for (int p = 0; p < NUM_PEERS; p++)
      credit[p] = start_credits;
    credit_due.delete();
    credit_waits = 0;
    walker_held.delete();
    walker_state.delete();
    walker_slice.delete();
    walker_passable.delete();
    next_issue = 0;
    next_advance = 0;
    last_grant = SLICES - 1;
  endfunction

  // one pass over the mix; a pinned slice sends its first counted block no earlier than the pin
  function automatic void run(int slice, longint time_pinned);
    pin_slice = slice;
    pin_time = time_pinned;
    clear();
    for (longint t = 0; !done(); t++) begin
      if (t > LIMIT)
        $fatal(1, "%s: the mix did not finish in %0d cycles", candidate, LIMIT);
      return_credits(t);
      count_consumed(t);
      walker_held.push_back(0);
      walker_state.push_back(4);
      walker_slice.push_back(-1);
      walker_passable.push_back(0);
      walk(t);
      if (at_head)
        grant(t);
      write(t);
      send();
    end
  endfunction

  // free pass, then each slice with its span's start pinned later, since the design may start it later than the model
  function automatic void bound(string name, bit ring_on, bit head_on, int slots, bit single_grant);
    real input_rate[SLICES];
    real free_rate[SLICES];
    real best[SLICES];
    longint natural[SLICES];
    int worst[SLICES];
    real lowest = 1.0e9;
    ring = ring_on;
    at_head = head_on;
    resident = slots;
    one_grant = single_grant;
    push_to_read = traced ? TRACED_PUSH_TO_READ : PUSH_TO_READ;
    line_to_read = traced ? TRACED_LINE_TO_READ : LINE_TO_READ;
    geometry_to_write = traced ? TRACED_GEOMETRY_TO_WRITE : GEOMETRY_TO_WRITE;
    credit_return = traced ? TRACED_CREDIT_RETURN : CREDIT_RETURN;
    candidate = name;
    if (ring)
      candidate = $sformatf("%s R=%0d", candidate, resident);
    if (ring && ring_lines != BUFFER_LINES)
      candidate = $sformatf("%s lines=%0d", candidate, ring_lines);
    if (one_grant)
      candidate = {candidate, " one_grant"};
    if (any_line)
      candidate = {candidate, " any_line"};
    if (progressive)
      candidate = {candidate, " progressive"};
    if (early_geometry)
      candidate = {candidate, " early_geometry"};
    if (line_write)
      candidate = {candidate, " line_write"};
    if (hold_depth != WALKER_AHEAD)
      candidate = $sformatf("%s hold=%0d", candidate, hold_depth);
    if (pass_held)
      candidate = {candidate, " pass_held"};
    if (issue_width != 1)
      candidate = $sformatf("%s issue=%0d", candidate, issue_width);
    if (queue_depth != QUEUE_DEPTH)
      candidate = $sformatf("%s queue=%0d", candidate, queue_depth);
    if (line_write && !ring)
      $fatal(1, "%s: lines written as they free need the ring", candidate);
    if (traced)
      candidate = {candidate, " traced"};

    run(-1, 0);
    for (int s = 0; s < SLICES; s++) begin
      rates(s, input_rate[s], free_rate[s]);
      natural[s] = leave_time[s][block_first_flit[s][1]];
      best[s] = free_rate[s];
      worst[s] = 0;
    end
    if ($test$plusargs("causes")) begin
      int edges[5] = '{0, 0, 0, 0, 0};
      foreach (walker_state[t])
        edges[walker_state[t]]++;
      $display("CAUSE %s walker held for credits %0d cycles", candidate, credit_waits);
      $display("CAUSE %s tracker's oldest descriptor: issued %0d, credits %0d, walker %0d, queue %0d, done %0d edges",
               candidate, edges[0], edges[1], edges[2], edges[3], edges[4]);
    end

    // the bench's own span start where it is given, else the best of every later start
    for (int s = 0; s < SLICES; s++)
      if (span_given) begin
        real unused;
        worst[s] = span_start[s] - natural[s];
        run(s, span_start[s]);
        rates(s, unused, best[s]);
      end
      else
        for (int delay = 1; delay <= SPAN_SWEEP; delay++) begin
          real unused;
          real pinned;
          run(s, natural[s] + delay);
          rates(s, unused, pinned);
          if (pinned > best[s]) begin
            best[s] = pinned;
            worst[s] = delay;
          end
        end

    // idle edges by reason, on the pass that sets each slice's bound
    if ($test$plusargs("causes"))
      for (int s = 0; s < SLICES; s++) begin
        run(worst[s] != 0 ? s : -1, natural[s] + worst[s]);
        show_causes(s);
        show_reasons(s);
        show_supply(s);
      end

    for (int s = 0; s < SLICES; s++) begin
      $display("BOUND %s slice %0d output %0.2f unpinned %0.2f pin %0d input %0.2f first %0d", candidate, s, best[s],
               free_rate[s], worst[s], input_rate[s], natural[s]);
      if (best[s] < lowest)
        lowest = best[s];
    end
    $display("BOUND %s lowest %0.2f", candidate, lowest);

    // a figure under the bench's own is no bound; the bench measured the design, the ring of four blocks written line by
    // line
    if (!ring || at_head || resident != 4 || !line_write || any_line || progressive || early_geometry ||
        ring_lines != BUFFER_LINES || hold_depth != WALKER_AHEAD || pass_held || issue_width != 1 ||
        queue_depth != QUEUE_DEPTH)
      return;
    if (measured_count == 1 && lowest < measured[0] - 0.005)
      $fatal(1, "%s: the lowest bound %0.2f is under the measured %0.2f", candidate, lowest, measured[0]);
    if (measured_count == SLICES)
      for (int s = 0; s < SLICES; s++)
        if (best[s] < measured[s] - 0.005)
          $fatal(1, "%s: slice %0d's bound %0.2f is under the measured %0.2f", candidate, s, best[s], measured[s]);
  endfunction

  function automatic void options(bit any, bit progress, bit geometry, int lines, bit by_line = 0);
    any_line = any;
    progressive = progress;
    early_geometry = geometry;
    ring_lines = lines;
    line_write = by_line;
    supply(WALKER_AHEAD, 0, 1, QUEUE_DEPTH);
  endfunction

  function automatic void supply(int hold, bit pass, int width, int depth);
    hold_depth = hold;
    pass_held = pass;
    issue_width = width;
    queue_depth = depth;
  endfunction

  function automatic void table_rows();
    options(0, 0, 0, BUFFER_LINES);
    bound("tiles", 0, 0, 2, 0);
    bound("ring", 1, 0, 2, 0);
    bound("ring", 1, 0, 3, 0);
    bound("ring", 1, 0, 4, 0);
    bound("ring", 1, 0, 8, 0);
    bound("head", 0, 1, 2, 0);
    bound("head", 0, 1, 2, 1);
    bound("ring_head", 1, 1, 3, 0);
    bound("ring_head", 1, 1, 4, 0);
    bound("ring_head", 1, 1, 8, 0);

    // reads from any written line, lines released in order, geometry read ahead, in every combination
    for (int rule = 1; rule < 8; rule++) begin
      options(rule[0], rule[1], rule[2], BUFFER_LINES);
      bound("tiles", 0, 0, 2, 0);
      bound("ring", 1, 0, 4, 0);
      bound("ring", 1, 0, 8, 0);
    end
    options(1, 1, 0, BUFFER_LINES);
    bound("ring_head", 1, 1, 4, 0);
    bound("ring_head", 1, 1, 8, 0);

    // larger rings, which the macros cannot hold
    for (int lines = 80; lines <= 128; lines += lines < 96 ? 16 : 32) begin
      options(0, 0, 0, lines);
      bound("ring", 1, 0, 4, 0);
      bound("ring", 1, 0, 8, 0);
    end
    options(1, 1, 0, 80);
    bound("ring", 1, 0, 4, 0);

    // lines written as they free, with and without reads from any line and progressive release
    for (int rule = 0; rule < 4; rule++) begin
      options(rule[0], rule[1], 0, BUFFER_LINES, 1);
      bound("ring", 1, 0, 4, 0);
      bound("ring", 1, 0, 8, 0);
    end

    // descriptor supply on the ring, with and without reads from any line
    for (int rule = 0; rule < 2; rule++) begin
      options(rule[0], 0, 0, BUFFER_LINES, 1);
      bound("ring_head", 1, 1, 4, 0);
      bound("ring_head", 1, 1, 4, 1);
      supply(8, 0, 1, QUEUE_DEPTH);
      bound("ring", 1, 0, 4, 0);
      supply(16, 0, 1, QUEUE_DEPTH);
      bound("ring", 1, 0, 4, 0);
      supply(WALKER_AHEAD, 1, 1, QUEUE_DEPTH);
      bound("ring", 1, 0, 4, 0);
      supply(8, 0, 2, QUEUE_DEPTH);
      bound("ring", 1, 0, 4, 0);
      supply(WALKER_AHEAD, 0, 1, 2 * QUEUE_DEPTH);
      bound("ring", 1, 0, 4, 0);
      options(rule[0], 0, 1, BUFFER_LINES, 1);
      bound("ring", 1, 0, 4, 0);
    end
  endfunction

  initial begin
    string name;
    if (!$value$plusargs("record=%s", record_name))
      $fatal(1, "no +record=FILE");
    if (!$value$plusargs("credits=%d", start_credits) || start_credits < 1 || start_credits > CREDIT_MAX)
      $fatal(1, "no +credits=N, the count of every peer as the mix starts");
    if (!$value$plusargs("resident=%d", resident))
      resident = 4;
    if (resident < 1)
      $fatal(1, "+resident must be at least 1");
    if (!$value$plusargs("ring_lines=%d", ring_lines))
      ring_lines = BUFFER_LINES;
    if (ring_lines < TILE_LINES)
      $fatal(1, "+ring_lines must hold a block of %0d lines", TILE_LINES);
    any_line = $test$plusargs("any_line");
    progressive = $test$plusargs("progressive");
    early_geometry = $test$plusargs("early_geometry");
    line_write = $test$plusargs("line_write");
    traced = $test$plusargs("traced");
    if (!$value$plusargs("hold=%d", hold_depth))
      hold_depth = WALKER_AHEAD;
    pass_held = $test$plusargs("pass_held");
    if (!$value$plusargs("issue=%d", issue_width))
      issue_width = 1;
    if (!$value$plusargs("queue=%d", queue_depth))
      queue_depth = QUEUE_DEPTH;
    if (hold_depth < 1 || issue_width < 1 || issue_width > 2 || queue_depth < 1)
      $fatal(1, "+hold and +queue take at least 1 descriptor, +issue 1 or 2");
    measured_count = 0;
    span_given = 0;
    if ($value$plusargs("span=%s", name)) begin
      if ($sscanf(name, "%d,%d,%d,%d", span_start[0], span_start[1], span_start[2], span_start[3]) != SLICES)
        $fatal(1, "+span takes one edge for each slice: %s", name);
      span_given = 1;
    end
    if ($value$plusargs("measured=%s", name)) begin
      measured_count = $sscanf(name, "%f,%f,%f,%f", measured[0], measured[1], measured[2], measured[3]);
      if (measured_count != 1 && measured_count != SLICES)
        $fatal(1, "+measured takes the lowest slice's rate or one rate for each slice: %s", name);
    end

    model = new(NUM_PEERS);
    model.cfg = mix_setup();
    read_record();
    cut_boxes();

    // one candidate when named, else the whole table at both sets of delays
    if ($value$plusargs("candidate=%s", name)) begin
      case (name)
        "tiles": bound("tiles", 0, 0, 2, 0);
        "ring": bound("ring", 1, 0, resident, 0);
        "head": bound("head", 0, 1, 2, $test$plusargs("one_grant"));
        "ring_head": bound("ring_head", 1, 1, resident, $test$plusargs("one_grant"));
        default: $fatal(1, "no candidate %s", name);
      endcase
    end
    else
      for (int pass = 0; pass < 2; pass++) begin
        traced = pass;
        table_rows();
      end
    $finish;
  end

endmodule
