
  // cuts every step on one axis, from step up to below limit
  function automatic void even_cuts(resharder_config setup, int axis, int step, int limit);
    setup.ncut[axis] = 0;
    for (int v = step; v < limit && setup.ncut[axis] < 16; v += step) begin
      setup.cut[axis][setup.ncut[axis]] = v;
      setup.ncut[axis]++;
    end
  endfunction

  function automatic void set_strides(resharder_config setup, int base, int x, int y, int z);
    setup.peer_base = base;
    setup.stride[0] = x;
    setup.stride[1] = y;
    setup.stride[2] = z;
  endfunction

  // the first read after a reset returns 0, the second the identity
  task automatic check_identity();
    logic [31:0] value;
    bit overrun;
    for (int n = 0; n < NODES; n++)
      ring_post_read(n, ADDRESS_ID);
    for (int n = 0; n < NODES; n++)
      ring_post_read(n, ADDRESS_ID);
    ring_idle();
  endtask

  task automatic report_rate(string name, int first_of[4], int blocks, bit counted = 1);
    int stop_of[4];
    int start_of[4];
    real rate;
    real sent;
    real payload;
    real beats;
    string rates;
    for (int s = 0; s < 4; s++) begin
      start_of[s] = first_of[s] + 1;
      stop_of[s] = first_of[s] + blocks - 1;
    end
    rate = lowest_rate(start_of, stop_of);
    sent = lowest_output_rate(start_of, stop_of);
    payload = port_payload(start_of, stop_of);
    beats = sub_block_beats(start_of, stop_of);
    if (counted)
      record_rate(rate, sent, beats);
    section_rate = rate;
    section_output_rate = sent;
    section_payload = payload;
    rates = $sformatf("bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f port_payload_bytes_per_cycle %0.2f sub_block_beats %0.2f",
                      rate, sent, payload, beats);
    if (latency_count > 0)
      note($sformatf("MEASURE %s %s latency_cycles %0d", name, rates, latency_max));
    else
      note($sformatf("MEASURE %s %s", name, rates));
  endtask

  // one block alone on slice 0, with an idle output and its descriptors in the slice before its first beat
  task automatic isolated_latency(string name, resharder_command command);
    bit was_on = latency_on;
    tb_job job;
    latency_on = 1;
    latency_reset();
    job = add_job(command);
    job.hold = 32;
    quiesce();
    section_latency = latency_max;
    latency_on = was_on;
    note($sformatf("MEASURE %s isolated_latency_cycles %0d", name, latency_max));
  endtask

  // blocks streamed back to back on one slice, with an idle output, an always-ready nic and the descriptors in the slice
  // before the first beat: the input must take every beat in consecutive cycles, and the flit beats must load one a
  // cycle from edge first after the first block's last beat
  task automatic exact_pace(string name, resharder_command commands[$], int first);
    int s = commands[0].slice;
    int beats;
    longint start;
    longint loads[$];
    string seen = "";
    string expected = "";
    string input_edges = "";
    bit stalled = 0;
    bit gap = 0;
    tb_job jobs[$];
    foreach (commands[k])
      jobs.push_back(add_job(commands[k]));
    jobs[0].hold = 32;
    beats = 2 * model.expected[s].size();
    start = cycle;
    while (loads.size() < beats && cycle - start < 4000) begin
      @(posedge core_clk);
      if (flit_valid[s] === 1'b1 && flit_ready[s] !== 1'b1)
        stalled = 1;
      if (flit_valid[s] === 1'b1 && flit_ready[s] === 1'b1)
        loads.push_back(cycle - 1);
    end
    quiesce();
    foreach (jobs[k]) begin
      input_edges = {input_edges, $sformatf(" %0d..%0d", jobs[k].first_edge - jobs[0].last_edge, jobs[k].last_edge - jobs[0].last_edge)};
      if (jobs[k].last_edge - jobs[k].first_edge != jobs[k].block_beat.size() - 1 ||
          (k > 0 && jobs[k].first_edge != jobs[k-1].last_edge + 1))
        gap = 1;
      // the edges count from the last input beat, so they mean nothing if a block paused or the nic held a beat
      if (jobs[k].paused || jobs[k].last_edge < 0)
        stalled = 1;
    end
    foreach (loads[k])
      seen = {seen, $sformatf(" %0d", loads[k] - jobs[0].last_edge)};
    for (int k = 0; k < beats; k++)
      expected = {expected, $sformatf(" %0d", first + k)};
    note($sformatf("MEASURE %s slice %0d input_edges%s beat_edges%s", name, s, input_edges, seen));
    if (stalled)
      fail($sformatf("%s on slice %0d: a block paused or the nic stalled, so the pace was not measured", name, s));
    if (gap)
      fail($sformatf("%s on slice %0d: the input took the blocks' beats at edges%s, not in consecutive cycles", name, s,
                     input_edges));
    if (loads.size() != beats || seen != expected)
      fail($sformatf("%s on slice %0d: %0d flit beats loaded at edges%s after the first block's last beat, expected%s",
                     name, s, beats, seen, expected));
  endtask

  // a read-bound section times its tiles only when each stands alone, because in the stream a tile waits for the reads of the one before
  task automatic workload_section(string name, resharder_config setup, int wx, int wy, int wz, bit order, int blocks,
                                  bit stream_latency = 1, bit isolated = 1, bit counted = 1);
    int first_of[4];
    bit was_on = latency_on;
    quiesce();
    write_config(setup);
    mark(first_of);
    latency_on = was_on && stream_latency;
    latency_reset();
    for (int k = 0; k < blocks; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(make_box(0, wx, 0, wy, 0, wz, s, order)));
    quiesce();
    report_rate(name, first_of, blocks, counted);
    latency_on = was_on;
    if (isolated)
      isolated_latency(name, make_box(0, wx, 0, wy, 0, wz, 0, order));
  endtask

  task automatic test_workload();
    resharder_config setup = new();
    int shapes[7][3] = '{'{8, 4, 8}, '{16, 4, 4}, '{8, 8, 4}, '{16, 8, 2}, '{32, 4, 2}, '{16, 16, 1}, '{32, 8, 1}};
    int first_of[4];
    int stop_of[4];
    int blocks = 40;
    real rate;
    real sent;
    real beats;
    nic_setup(120, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    check_identity();
    even_cuts(setup, 0, 8, 64);
    even_cuts(setup, 1, 4, 32);
    even_cuts(setup, 2, 2, 16);
    set_strides(setup, 0, 1, 8, 0);
    write_config(setup);
    latency_on = 1;
    latency_reset();
    for (int k = 0; k < blocks; k++) begin
      for (int s = 0; s < 4; s++) begin
        int shape = random.below(7);
        int wx = shapes[shape][0];
        int wy = shapes[shape][1];
        int wz = shapes[shape][2];
        int x = 8 * random.below((64 - wx) / 8 + 1);
        int y = 4 * random.below((32 - wy) / 4 + 1);
        int z = wz == 1 ? random.below(16) : 2 * random.below((16 - wz) / 2 + 1);
        void'(add_job(make_box(x, wx, y, wy, z, wz, s, random.chance(50))));
      end
    end
    quiesce();
    for (int s = 0; s < 4; s++) begin
      first_of[s] = 4;
      stop_of[s] = blocks - 4;
    end
    rate = lowest_rate(first_of, stop_of);
    sent = lowest_output_rate(first_of, stop_of);
    beats = sub_block_beats(first_of, stop_of);
    record_rate(rate, sent, beats);
    for (int s = 0; s < 4; s++) begin
      longint lost = accepted_jobs[s][blocks - 4].first_edge - accepted_jobs[s][4].first_edge;
      for (int k = 4; k < blocks - 4; k++)
        lost -= accepted_jobs[s][k].block_beat.size();
      note($sformatf("MEASURE workload slice %0d bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f", s,
                     slice_rate(s, 4, blocks - 4), output_rate(s, 4, blocks - 4)));
      // early reads give every tile of this run its lead, so the input takes a beat in every cycle
      if (lost > 0)
        fail($sformatf("slice %0d lost %0d input cycles over blocks 4 to %0d of sub-blocks 8 chunks wide and 4 rows tall",
                       s, lost, blocks - 5));
    end
    note($sformatf("MEASURE workload port_payload_bytes_per_cycle %0.2f", port_payload(first_of, stop_of)));
    note($sformatf("MEASURE workload sub_block_beats %0.2f", beats));
    latency_on = 0;
    check_registers();
  endtask

  task automatic test_narrow();
    resharder_config setup;
    nic_setup(48, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    latency_on = 1;
    for (int w = 1; w <= 3; w++) begin
      setup = new();
      even_cuts(setup, 0, w, 8 * w);
      set_strides(setup, 0, 1, 0, 0);
      workload_section($sformatf("row width %0d B", 8 * w), setup, 8 * w, w == 3 ? 8 : 256 / (8 * w), 1, 0, 6);
    end
    for (int h = 1; h <= 3; h++) begin
      setup = new();
      even_cuts(setup, 1, h, 8 * h);
      set_strides(setup, 0, 0, 1, 0);
      workload_section($sformatf("column height %0d rows", h), setup, h == 3 ? 8 : 256 / (8 * h), 8 * h, 1, 1, 6);
    end

    // 2- and 3-chunk rows in both orders, and partial sub-blocks for one peer
    setup = new();
    even_cuts(setup, 0, 2, 32);
    set_strides(setup, 3, 0, 0, 0);
    quiesce();
    write_config(setup);
    isolated_latency("row width 16 B one peer", make_box(0, 16, 0, 16, 0, 1, 0, 0));
    isolated_latency("column width 16 B one peer", make_box(0, 16, 0, 16, 0, 1, 0, 1));
    isolated_latency("row width 16 B partial flits", make_box(0, 16, 0, 3, 0, 1, 0, 0));
    setup = new();
    even_cuts(setup, 0, 3, 48);
    set_strides(setup, 7, 0, 0, 0);
    quiesce();
    write_config(setup);
    isolated_latency("row width 24 B one peer", make_box(0, 24, 0, 8, 0, 1, 0, 0));
    isolated_latency("column width 24 B one peer", make_box(0, 24, 0, 8, 0, 1, 0, 1));

    // known limit: single-chunk planes, one read a plane; the first sub-block holds the block's last line, so it is not read early
    setup = new();
    even_cuts(setup, 0, 1, 2);
    even_cuts(setup, 1, 1, 2);
    set_strides(setup, 16, 1, 2, 0);
    quiesce();
    write_config(setup);
    isolated_latency("single-chunk planes 1x1x3 row", make_box(0, 2, 0, 2, 0, 3, 0, 0));
    note($sformatf("MEASURE known limit latency of single-chunk planes d 3 latency_cycles %0d", section_latency));
    isolated_latency("single-chunk planes 1x1x16 column", make_box(0, 2, 0, 2, 0, 16, 0, 1));
    note($sformatf("MEASURE known limit latency of single-chunk planes d 16 latency_cycles %0d", section_latency));

    // known limit: narrow sub-blocks on a middle-axis cut, planes of 2 and 3 rows, 16 and 27 chunks a sub-block
    setup = new();
    even_cuts(setup, 0, 2, 16);
    even_cuts(setup, 1, 2, 4);
    set_strides(setup, 20, 1, 8, 0);
    workload_section("row width 16 B planes of 2 rows", setup, 16, 4, 4, 0, 6, 0);
    note($sformatf("MEASURE known limit narrow sub-blocks 2x2x4 row bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f",
                   section_rate, section_output_rate));
    setup = new();
    even_cuts(setup, 0, 3, 12);
    even_cuts(setup, 1, 3, 6);
    set_strides(setup, 20, 1, 4, 0);
    workload_section("row width 24 B planes of 3 rows", setup, 12, 6, 3, 0, 6, 0);
    note($sformatf("MEASURE known limit narrow sub-blocks 3x3x3 row bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f",
                   section_rate, section_output_rate));

    // planes of 8 units or more, whose full groups need the classes and the overlap test to keep the flit pace
    setup = new();
    even_cuts(setup, 0, 2, 8);
    set_strides(setup, 0, 1, 0, 0);
    workload_section("row width 16 B planes of 11 rows", setup, 8, 11, 2, 0, 6, 0, 0);
    workload_section("row width 16 B planes of 12 rows", setup, 8, 12, 2, 0, 6, 0, 0);

    // sub-blocks of 9 columns, whose blocks stream below the line rate, so their rates are printed and not counted
    setup = new();
    even_cuts(setup, 1, 3, 4);
    set_strides(setup, 0, 0, 1, 0);
    workload_section("column height 3 rows width 9", setup, 9, 3, 8, 1, 6, 0, 0, 0);
    workload_section("column height 3 rows width 9 of 4 rows", setup, 9, 4, 7, 1, 6, 0, 0, 0);

    // the rest with pauses inside blocks, which leave the latency without meaning
    latency_on = 0;
    block_pauses();
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 9, 0, 1, 0, 1, s, 0)));
      void'(add_job(make_box(1, 14, 0, 1, 0, 1, s, 0)));
      void'(add_job(make_box(0, 9, 0, 2, 0, 2, s, 1)));
    end
    quiesce();

    // rows of 1 to 3 chunks, 1 to 5 rows high, over planes of 1 to 3, starting off the flit boundary
    begin
      int row_edge[6] = '{4, 5, 7, 10, 14, 19};
      int plane_edge[4] = '{0, 1, 3, 6};
      setup = new();
      even_cuts(setup, 0, 3, 28);
      for (int i = 0; i < setup.ncut[0]; i++)
        setup.cut[0][i] = setup.cut[0][i] - 2;
      setup.ncut[1] = 6;
      foreach (row_edge[i])
        setup.cut[1][i] = row_edge[i];
      setup.ncut[2] = 3;
      for (int i = 0; i < 3; i++)
        setup.cut[2][i] = plane_edge[i + 1];
      set_strides(setup, 4, 1, 3, 5);
      quiesce();
      write_config(setup);
      for (int h = 0; h < 5; h++)
        for (int p = 0; p < 2; p++) begin
          int rows = row_edge[h + 1] - row_edge[h];
          int planes = plane_edge[p + 2] - plane_edge[p];
          int wx = 18 * rows * planes <= 256 ? 18 : 256 / (rows * planes);
          for (int order = 0; order < 2; order++)
            for (int s = 0; s < 4; s++)
              void'(add_job(make_box(3, wx, row_edge[h], rows, plane_edge[p], planes, s, order)));
        end
    end

    // rows of 2 chunks in tall sub-blocks that start on odd rows
    for (int step = 3; step <= 4; step++) begin
      setup = new();
      even_cuts(setup, 0, 2, 26);
      even_cuts(setup, 1, step, 26);
      for (int i = 0; i < setup.ncut[1]; i++)
        setup.cut[1][i] = setup.cut[1][i] - 2;
      set_strides(setup, 9, 1, 3, 5);
      quiesce();
      write_config(setup);
      for (int s = 0; s < 4; s++) begin
        void'(add_job(make_box(2, 10, 0, 17, 0, 1, s, 0)));
        void'(add_job(make_box(2, 10, 0, 11, 0, 2, s, 0)));
        void'(add_job(make_box(1, 10, 5, 19, 0, 1, s, 0)));
        void'(add_job(make_box(4, 2, 2, 18, 0, 3, s, 0)));
      end
    end

    // narrow sub-blocks of every height on grids of cuts at odd offsets, in both orders, the same boxes on every slice
    for (int round = 0; round < 12; round++) begin
      bit order = round % 2;
      int narrow_step = random.between(1, 3);
      int other_step = random.between(1, 12);
      int step_x = order ? other_step : narrow_step;
      int step_y = order ? narrow_step : other_step;
      setup = new();
      setup.ncut[0] = 0;
      for (int v = 1 + random.below(step_x); v < 26 && setup.ncut[0] < 16; v += step_x)
        setup.cut[0][setup.ncut[0]++] = v;
      setup.ncut[1] = 0;
      for (int v = 1 + random.below(step_y); v < 26 && setup.ncut[1] < 16; v += step_y)
        setup.cut[1][setup.ncut[1]++] = v;
      setup.ncut[2] = 1;
      setup.cut[2][0] = random.between(1, 3);
      set_strides(setup, random.below(16), 1, 3, 5);
      quiesce();
      write_config(setup);
      for (int k = 0; k < 6; k++) begin
        int wx = random.between(2, 20);
        int wy = random.between(2, 256 / wx > 20 ? 20 : 256 / wx);
        int wz = random.between(1, 256 / (wx * wy) > 4 ? 4 : 256 / (wx * wy));
        int x = random.below(6);
        int y = random.below(6);
        for (int s = 0; s < 4; s++)
          void'(add_job(make_box(x, wx, y, wy, 0, wz, s, order)));
      end
    end

    // known limit: single-chunk planes streamed, one chunk a read
    sources(0, 0);
    setup = new();
    even_cuts(setup, 0, 1, 2);
    even_cuts(setup, 1, 1, 2);
    set_strides(setup, 16, 1, 2, 0);
    workload_section("single-chunk planes 1x1x3 row streamed", setup, 2, 2, 3, 0, 6, 0, 0);
    note($sformatf("MEASURE known limit single-chunk planes 1x1x3 row bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f",
                   section_rate, section_output_rate));
    workload_section("single-chunk planes 1x1x16 column streamed", setup, 2, 2, 16, 1, 6, 0, 0);
    note($sformatf("MEASURE known limit single-chunk planes 1x1x16 column bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f",
                   section_rate, section_output_rate));

    // whole 2x8x1 blocks in row order, each one full group whose rows start in banks 0, 2, 4, 6, 1, 3, 5, 7, three streamed
    // on each slice; the classes read a block in 2 reads, at edges 2 and 3 for the first, and each block's flit beats
    // follow the one before. The three blocks fit the ring and its table together, so the input takes them in
    // consecutive cycles however many reads a block takes
    setup = new();
    set_strides(setup, 12, 0, 0, 0);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      resharder_command blocks[$];
      repeat (3)
        blocks.push_back(make_box(0, 2, 0, 8, 0, 1, s, 0));
      exact_pace("full groups 2x8x1 row streamed", blocks, 7);
    end

    // full groups ahead of a full table. Block N is 2x26x1 in row order, cut at rows 8, 16 and 24: three full
    // groups with rows starting in banks 0, 2, 4, 6, 1, 3, 5, 7, then rows 24 and 25 for peer 72, which is out of
    // range, so N's last descriptor is dropped. With N's last beat at 0 the first group is read at -3 and -2, the
    // second, whose line 3 is written at -4, at -1 and 0, the third, whose line 5 is written at 0, at 2 and 3, and
    // the dropped descriptor releases N at 4. Three blocks of one line take beats 1 to 6 and fill the table, so a
    // fourth is granted into N's entry at 6 and its first beat is taken at 7, just in time. An extra read in each
    // group fills the idle edge 1 and moves the release two edges later, too late for that first beat. Flit beats
    // load one a cycle from 2, as every read issues at least five edges before its turn
    setup = new();
    even_cuts(setup, 1, 8, 32);
    set_strides(setup, 12, 0, 20, 0);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      resharder_command blocks[$];
      blocks.push_back(make_box(0, 2, 0, 26, 0, 1, s, 0));
      repeat (4)
        blocks.push_back(make_box(0, 8, 0, 1, 0, 1, s, 0));
      exact_pace("full groups released into a full table", blocks, 2);
    end
    check_registers(0);
  endtask

  task automatic test_column();
    resharder_config setup = new();
    int pitch[4] = '{3, 8, 32, 64};
    nic_setup(48, 0, 15, 100);
    capacity[11] = 240;
    sources(0, 0);
    bring_up(40.0);
    latency_on = 1;

    // whole blocks in column order at four row pitches, all to one peer with a deep credit pool
    set_strides(setup, 11, 0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      int rows = pitch[i] == 3 ? 64 : 256 / pitch[i];
      workload_section($sformatf("column pitch %0d B", 8 * pitch[i]), setup, pitch[i], rows, 1, 1, 6);
    end
    note($sformatf("MEASURE known limit tile change without lead 64x4x1 column bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f",
                   section_rate, section_output_rate));

    // a box of 8 planes of 8 rows of 4 chunks, cut after every row
    setup = new();
    even_cuts(setup, 1, 1, 8);
    set_strides(setup, 20, 0, 1, 0);
    workload_section("column box 4x8x8 cut every row", setup, 4, 8, 8, 1, 6);

    // rows of 10 and 12 chunks that straddle beats, from here on with pauses inside blocks
    latency_on = 0;
    block_pauses();
    setup = new();
    set_strides(setup, 5, 1, 1, 1);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 10, 0, 25, 0, 1, s, 0)));
      void'(add_job(make_box(0, 10, 0, 25, 0, 1, s, 1)));
      void'(add_job(make_box(0, 12, 0, 21, 0, 1, s, 0)));
      void'(add_job(make_box(0, 12, 0, 21, 0, 1, s, 1)));
    end
    quiesce();
    setup = new();
    setup.ncut[0] = 1;
    setup.cut[0][0] = 5;
    setup.ncut[1] = 2;
    setup.cut[1][0] = 7;
    setup.cut[1][1] = 3;
    set_strides(setup, 30, 1, 2, 0);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 10, 0, 25, 0, 1, s, 0)));
      void'(add_job(make_box(0, 10, 0, 25, 0, 1, s, 1)));
      void'(add_job(make_box(0, 12, 0, 21, 0, 1, s, 0)));
      void'(add_job(make_box(0, 12, 0, 21, 0, 1, s, 1)));
      void'(add_job(make_box(2, 12, 1, 21, 0, 1, s, 1)));
    end

    // stacks of 16 planes and more, one z cut at 20
    setup = new();
    setup.ncut[2] = 1;
    setup.cut[2][0] = 20;
    set_strides(setup, 40, 0, 0, 1);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 1, 0, 1, 0, 256, s, s % 2)));
      void'(add_job(make_box(0, 2, 0, 1, 0, 64, s, 1)));
      void'(add_job(make_box(0, 3, 0, 2, 2, 40, s, 0)));
      void'(add_job(make_box(0, 1, 0, 4, 1, 17, s, 1)));
      void'(add_job(make_box(1, 4, 1, 4, 3, 16, s, 0)));
    end

    // z strides of 9 and 24 over odd z shards
    setup = new();
    even_cuts(setup, 0, 3, 6);
    even_cuts(setup, 2, 2, 16);
    set_strides(setup, 0, 1, 0, 9);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 5, 0, 3, 1, 14, s, s % 2)));
      void'(add_job(make_box(2, 2, 1, 2, 3, 1, s, 0)));
      void'(add_job(make_box(1, 3, 0, 4, 7, 4, s, 1)));
    end
    setup = new();
    setup.ncut[2] = 3;
    setup.cut[2][0] = 5;
    setup.cut[2][1] = 1;
    setup.cut[2][2] = 3;
    set_strides(setup, 5, 0, 0, 24);
    quiesce();
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      void'(add_job(make_box(0, 8, 0, 4, 0, 7, s, s % 2)));
      void'(add_job(make_box(3, 2, 2, 3, 2, 1, s, 1)));
    end

    // sixteen cuts on each axis, stored descending, then shuffled
    // Each box crosses every cut above its low bound, so every cut but the least is in turn passed over for a
    // lower one. The shuffle moves the least cut off index 15, so index 15 is passed over too.
    begin
      int rank[2][16] = '{'{15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0},
                          '{5, 12, 1, 15, 8, 10, 0, 13, 3, 7, 14, 2, 11, 6, 9, 4}};
      for (int shuffle = 0; shuffle < 2; shuffle++) begin
        setup = new();
        for (int axis = 0; axis < 3; axis++) begin
          setup.ncut[axis] = 16;
          for (int i = 0; i < 16; i++)
            setup.cut[axis][i] = 8 + 12 * rank[shuffle][i];
        end
        set_strides(setup, 20, 1, 1, 1);
        quiesce();
        write_config(setup);

        for (int s = 0; s < 4; s++)
          void'(add_job(make_box(0, 1, 0, 1, 0, 200, s, s % 2)));
        for (int i = 0; i < 16; i++) begin
          int low = 8 + 12 * rank[shuffle][i] - i % 2;
          void'(add_job(make_box(0, 1, 0, 1, low, 200 - low, i % 4, 0)));
        end
        void'(add_job(make_box(1, 2, 1, 2, 4, 64, shuffle, 1)));

        void'(add_job(make_box(0, 200, 0, 1, 0, 1, shuffle, 0)));
        void'(add_job(make_box(0, 1, 0, 200, 0, 1, shuffle + 2, 1)));
      end
    end
    quiesce();
    check_registers(0);
  endtask

  // a mixed box for the random and reset runs
  function automatic resharder_command random_box(int slice, int span = 40, int offset = 0);
    int wx;
    int wy;
    int wz;
    wx = random.between(1, 24);
    wy = random.between(1, 256 / wx > 24 ? 24 : 256 / wx);
    wz = random.between(1, 256 / (wx * wy) > 8 ? 8 : 256 / (wx * wy));
    return make_box(offset + random.below(span), wx, offset + random.below(span), wy, offset + random.below(span / 4), wz,
                    slice, random.chance(50));
  endfunction

  function automatic resharder_config random_config(int peers_over, int offset = 0);
    resharder_config setup = new();
    for (int axis = 0; axis < 3; axis++) begin
      setup.ncut[axis] = random.chance(10) ? 0 : random.between(1, axis == 2 ? 4 : 8);
      if (random.chance(5))
        setup.ncut[axis] = random.between(17, 31);
      if (offset > 0)
        setup.ncut[axis] = random.between(8, 16);
      for (int i = 0; i < 16; i++)
        setup.cut[axis][i] = offset + random.below(axis == 2 ? 12 : 48);
    end
    setup.peer_base = random.below(peers_over ? 128 : 8);
    setup.stride[0] = random.below(peers_over ? 128 : 5);
    setup.stride[1] = random.below(peers_over ? 128 : 5);
    setup.stride[2] = random.below(peers_over ? 128 : 3);
    return setup;
  endfunction

  // waits for an edge at which both valid and ready of the chosen port are 1, and asserts core reset just ahead of it
  task automatic core_reset_at_transfer(int port, real length);
    forever begin
      @(posedge core_clk);
      // a slice can take all its blocks before the wait ends, so one more is queued for it to keep a first beat coming
      if (port < 4 && block_jobs[port].size() == 0)
        void'(add_job(random_box(port)));
      #(period_ns - 0.1);
      if (port == 4 && cmd_tvalid && cmd_tready && command_index == 0 && command_jobs.size() > 0) begin
        if (!command_jobs[0].started())
          break;
      end
      if (port < 4 && act_tvalid[port] && act_tready[port] && block_index[port] == 0)
        break;
      if (port >= 5 && flit_valid[port-5] && flit_ready[port-5])
        break;
    end
    note($sformatf("core reset at a transfer on port %0d", port));
    core_reset_pulse(length);
  endtask

  task automatic test_reset();
    int ports[9] = '{4, 0, 1, 2, 3, 5, 6, 7, 8};
    resharder_config setup;
    logic [31:0] value;
    bit overrun;
    tb_ring_packet packet;
    nic_setup(40, 3, 4, 80);
    sources(10, 10);
    bring_up(30.0);
    setup = random_config(0);
    write_config(setup);

    // core reset as a beat moves on each data interface, with credits outstanding
    foreach (ports[i]) begin
      int port = ports[i];
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 4; s++)
          void'(add_job(random_box(s)));
      if (port == 4)
        sources(0, 10);
      else if (port < 4)
        sources(10, 0);
      wait_cycles(port == 4 ? 20 : 300);
      core_reset_at_transfer(port, 25.0);
      sources(10, 10);
      quiesce();
      check_registers(port == 8);
      setup = random_config(0);
      write_config(setup);
    end

    // ring reset alone in mid-traffic, across a byte on the ring and an open write
    // the write goes to the x axis's cut 15 while boxes are walked, so that cut must be out of use
    if (model.cfg.ncut[0] > 15) begin
      setup = model.cfg.copy();
      setup.ncut[0] = 15;
      write_config(setup);
    end
    for (int k = 0; k < 16; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(random_box(s)));
    wait_cycles(200);
    ring_write(0, ADDRESS_CUT + 15, 16'h1234);
    ring_idle();
    packet = ring_send(RING_WRITE, 0, ADDRESS_CUT + 15, 16'habcd);
    while (packet.edge_in[7] == 0 || ring_cycle < packet.edge_in[7] + 2)
      @(posedge ring_clk);
    #(3.0);
    ring_reset_pulse(20.0);
    ring_wait_allowed();
    ring_read(0, ADDRESS_CUT + 15, value, overrun);
    if (value !== 0)
      fail($sformatf("first read after ring reset returned %h, expected 0", value));
    ring_read(0, ADDRESS_CUT + 15, value, overrun);
    if (value !== 32'h1234 && value !== 32'habcd)
      fail($sformatf("a write cut by ring reset left %h, expected 1234 or abcd", value));
    shadow[ADDRESS_CUT + 15] = value;
    shadow_known[ADDRESS_CUT + 15] = 1;
    quiesce();

    // ring reset while a byte moves out
    for (int k = 0; k < 4; k++)
      ring_post_read(3, ADDRESS_ID);
    while (ring_out_valid !== 1)
      @(posedge ring_clk);
    #(9.5);
    ring_reset_pulse(20.0);
    check_identity();

    // a ring access in the first ring cycle after core reset ends
    wait_cycles(50);
    core_reset_pulse(30.0);
    void'(ring_send(RING_WRITE, 0, ADDRESS_PEER_BASE, 32'h15));
    void'(ring_send(RING_READ, 0, ADDRESS_PEER_BASE, 0));
    ring_read(0, ADDRESS_PEER_BASE, value, overrun);
    if (value !== 32'h15)
      fail($sformatf("write right after core reset read back %h, expected 15", value));
    ring_write(0, ADDRESS_PEER_BASE, 0);
    ring_idle();

    // traffic after all of it
    setup = random_config(0);
    write_config(setup);
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(random_box(s)));
    check_registers();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit overrun;
    logic [31:0] first;
    tb_ring_packet packet;
    nic_setup(48, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);

    // first reads return 0, then every node names itself
    check_identity();

    // fields, masks, read-only and unmapped registers
    ring_write(0, ADDRESS_PEER_BASE, 32'hffff_ffff);
    ring_write(0, ADDRESS_STRIDE, 32'hffff_ffff);
    ring_write(0, ADDRESS_NCUT, 32'hffff_ffff);
    ring_write(0, ADDRESS_CUT + 3, 32'hffff_ffff);
    ring_write(0, ADDRESS_CUT + 16 + 15, 32'h1357_9bdf);
    ring_write(0, ADDRESS_CUT + 32 + 7, 32'h0000_8001);
    ring_write(0, ADDRESS_ID, 32'h0);
    ring_write(0, 16'h0007, 32'hffff_ffff);
    ring_write(0, ADDRESS_LAST_BASE, 32'hffff_ffff);
    ring_write(1, ADDRESS_FLITS, 32'hffff_ffff);
    ring_write(2, 16'h0003, 32'hffff_ffff);
    ring_post_read(0, ADDRESS_PEER_BASE);
    ring_post_read(0, ADDRESS_STRIDE);
    ring_post_read(0, ADDRESS_NCUT);
    ring_post_read(0, ADDRESS_CUT + 3);
    ring_post_read(0, ADDRESS_CUT + 16 + 15);
    ring_post_read(0, ADDRESS_CUT + 32 + 7);
    ring_post_read(0, ADDRESS_ID);
    ring_post_read(0, 16'h0007);
    ring_post_read(0, 16'h00ff);
    ring_post_read(0, ADDRESS_CREDIT + 64);
    ring_post_read(0, ADDRESS_CREDIT + 127);
    ring_post_read(0, 16'h0180);
    ring_post_read(0, 16'h7010);
    ring_post_read(0, ADDRESS_ID);
    ring_post_read(1, ADDRESS_FLITS);
    ring_post_read(2, 16'h0003);
    ring_post_read(2, 16'h0100);
    ring_post_read(1, ADDRESS_ID);
    ring_post_read(2, ADDRESS_ID);

    // a read to another node in between leaves the read-return register alone
    ring_post_read(4, ADDRESS_ID);
    ring_post_read(0, ADDRESS_PEER_BASE);
    ring_post_read(3, 16'h0004);
    ring_post_read(4, ADDRESS_STATUS);
    ring_post_read(0, ADDRESS_ID);
    ring_post_read(3, ADDRESS_ID);
    ring_post_read(3, ADDRESS_ID);

    // other commands, far nodes and gaps inside packets
    void'(ring_send(8'h00, 0, ADDRESS_PEER_BASE, 32'h55));
    void'(ring_send(8'h7f, 2, ADDRESS_ID, 32'h1));
    void'(ring_send(8'h03, 1, ADDRESS_STATUS, 32'h1));
    void'(ring_send(RING_WRITE, 5, ADDRESS_PEER_BASE, 32'h22));
    void'(ring_send(RING_READ, 200, ADDRESS_PEER_BASE, 32'h33));
    ring_idle();
    ring_gaps = 1;
    for (int i = 0; i < 6; i++) begin
      ring_write(0, ADDRESS_CUT + i, 16'h100 + i);
      ring_post_read(random.below(NODES), ADDRESS_ID);
    end
    for (int i = 0; i < 6; i++)
      ring_post_read(0, ADDRESS_CUT + i);
    ring_post_read(0, ADDRESS_ID);
    ring_idle();
    ring_gaps = 0;

    // back-to-back packets to one node at the minimum spacing
    ring_write(0, ADDRESS_PEER_BASE, 32'h21);
    ring_write(0, ADDRESS_STRIDE, 32'h0003_0201);
    ring_write(0, ADDRESS_CUT + 1, 32'h0007);
    ring_post_read(0, ADDRESS_PEER_BASE);
    ring_post_read(0, ADDRESS_STRIDE);
    ring_post_read(0, ADDRESS_CUT + 1);
    ring_post_read(0, ADDRESS_ID);
    ring_post_read(2, ADDRESS_ID);
    ring_post_read(2, ADDRESS_FLITS);
    ring_post_read(2, ADDRESS_ID);
    ring_idle();

    // packets during a long core reset are dropped and set the overrun flag
    safe_moment();
    core_reset_assert();
    repeat (3)
      @(posedge ring_clk);
    ring_write(0, ADDRESS_PEER_BASE, 32'h33);
    ring_write(0, ADDRESS_PEER_BASE, 32'h34);
    ring_write(0, ADDRESS_STRIDE, 32'h44);
    ring_post_read(1, ADDRESS_ID);
    ring_post_read(1, ADDRESS_ID);
    ring_idle();
    #(50.0);
    safe_moment();
    core_reset_release();
    repeat (4)
      @(posedge ring_clk);
    ring_read(0, ADDRESS_PEER_BASE, value, overrun);
    if (value !== 0 || overrun !== 1)
      fail($sformatf("first read after dropped writes: data %h overrun %0d, expected 0 and 1", value, overrun));
    ring_read(0, ADDRESS_STRIDE, value, overrun);
    if (value !== 0 || overrun !== 0)
      fail($sformatf("PEER_BASE after dropped writes: %h overrun %0d, expected 0 and 0", value, overrun));
    ring_read(1, ADDRESS_ID, value, overrun);
    if (overrun !== 1)
      fail("slice 0 node dropped reads during core reset without setting its overrun flag");
    ring_read(0, ADDRESS_ID, value, overrun);
    if (value !== 0)
      fail($sformatf("STRIDE after dropped writes: %h, expected 0", value));

    // an access at exactly the third ring edge after ring reset, alone and with core reset
    for (int both = 0; both < 2; both++) begin
      ring_write(0, ADDRESS_PEER_BASE, 32'h0a);
      ring_idle();
      #(7.3);
      if (both)
        both_reset_pulse(20.0);
      else
        ring_reset_pulse(20.0);
      ring_wait_allowed();
      packet = ring_send(RING_READ, 4, ADDRESS_ID, 0);
      void'(ring_send(RING_WRITE, 0, ADDRESS_STRIDE, 32'h0001_0203));
      ring_post_read(4, ADDRESS_ID);
      ring_post_read(0, ADDRESS_STRIDE);
      ring_post_read(0, ADDRESS_PEER_BASE);
      ring_post_read(0, ADDRESS_ID);
      ring_idle();
      if (packet.edge_in[0] != ring_release_cycle + 3)
        fail($sformatf("the first packet after ring reset was sampled at ring edge %0d, not the fourth after release (%0d)",
                       packet.edge_in[0], ring_release_cycle + 3));
    end

    // traffic with the ring busy
    begin
      resharder_config setup = new();
      even_cuts(setup, 0, 4, 40);
      set_strides(setup, 1, 1, 0, 0);
      write_config(setup);
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < 4; s++)
          void'(add_job(random_box(s)));
      for (int k = 0; k < 8; k++)
        ring_post_read(random.below(NODES), ADDRESS_ID);
      check_registers();
    end
  endtask

  // resets at their minimum length, alone and together, and across a ring write handshake
  task automatic test_reset_min();
    resharder_config setup;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] fresh;
    bit overrun;
    tb_ring_packet packet;
    real step;
    real offset;
    nic_setup(40, 0, 15, 90);
    sources(5, 5);
    bring_up(20.0);
    check_identity();
    setup = random_config(0);
    write_config(setup);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < 4; s++)
          void'(add_job(random_box(s)));
      wait_cycles(100 + random.below(100));
      if (kind == 0)
        core_reset_pulse(20.0);
      else if (kind == 1)
        ring_reset_pulse(20.0);
      else
        both_reset_pulse(20.0);
      check_identity();
      quiesce();
      if (kind != 1)
        write_config(setup);
    end
    check_registers(0);

    // the reset falls in every part of a write handshake; offsets are in steps of a third of a ring cycle
    step = 10.0 / 3.0;
    offset = 0.1 + (seed % 7) * 0.45;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 21; k++) begin
        old = shadow[ADDRESS_CUT + 15];
        fresh = 32'(random.below(65536));
        packet = ring_send(RING_WRITE, 0, ADDRESS_CUT + 15, fresh);
        while (packet.edge_in[7] == 0 || ring_cycle < packet.edge_in[7])
          @(posedge ring_clk);
        #(k * step + offset);
        if (kind == 0)
          core_reset_pulse(20.0);
        else if (kind == 1)
          ring_reset_pulse(20.0);
        else
          both_reset_pulse(20.0);
        ring_wait_allowed();
        ring_get(0, ADDRESS_CUT + 15, value);
        if (kind == 1 && value !== old && value !== fresh)
          fail($sformatf("ring reset %0d steps into a write left %h, expected %h or %h", k, value, old, fresh));
        if (kind != 1 && value !== 0)
          fail($sformatf("%s reset %0d steps into a write left %h, expected 0", kind == 0 ? "core" : "both", k, value));
        shadow[ADDRESS_CUT + 15] = value;
        shadow_known[ADDRESS_CUT + 15] = 1;
        fresh = 32'(random.below(65536));
        ring_write(0, ADDRESS_CUT + 15, fresh);
        ring_post_read(0, ADDRESS_CUT + 15);
        ring_post_read(4, ADDRESS_ID);
        ring_post_read(0, ADDRESS_ID);
        ring_idle();
      end
    end

    // traffic still flows
    quiesce();
    setup = random_config(0);
    write_config(setup);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(random_box(s)));
    check_registers();
  endtask

  task automatic test_backpressure();
    resharder_config setup = new();
    nic_setup(48, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    even_cuts(setup, 0, 8, 64);
    even_cuts(setup, 1, 4, 32);
    set_strides(setup, 0, 1, 8, 0);
    write_config(setup);
    for (int k = 0; k < 10; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(make_box(8 * random.below(4), 16, 4 * random.below(4), 8, 0, 2, s, random.chance(50))));

    // each slice held off for a long stretch, one at a time and then all together
    for (int s = 0; s < 4; s++) begin
      ready_low[s] = 1;
      wait_cycles(600);
      ready_low[s] = 0;
      wait_cycles(100);
    end
    for (int s = 0; s < 4; s++)
      ready_low[s] = 1;
    wait_cycles(1500);
    for (int s = 0; s < 4; s++)
      ready_low[s] = 0;
    quiesce();

    // FLITS counts a flit once its second beat has left
    for (int s = 0; s < 4; s++) begin
      logic [31:0] value;
      void'(add_job(make_box(0, 16, 0, 8, 0, 2, s, 0)));
      wait_cycles(40);
      hold_after_first[s] = 1;
      while (!nic_have_first[s])
        @(posedge core_clk);
      wait_cycles(20);
      ring_get(s + 1, ADDRESS_FLITS, value);
      if (value !== 32'(flits_taken[s]))
        fail($sformatf("slice %0d FLITS reads %0d with a flit half sent, %0d flits have left whole", s, value, flits_taken[s]));
      hold_after_first[s] = 0;
      quiesce();
    end

    // a read fetches FLITS at the core side's access, within 4 ns of the ring edge at which the node takes the eighth
    // byte, and not when the read-return register loads three ring edges later (Specification of the activation
    // resharder, section Configuration ring): flits wait with ready low, leave from 6 to 14 core edges after that ring
    // edge, and the read must return the count from before them
    if (15 * period_ns > 25.0)
      fail($sformatf("a core_clk period of %0.3f ns leaves the FLITS reads' flits no room before the read-return register loads", period_ns));
    for (int s = 0; s < 4; s++) begin
      tb_ring_packet packet;
      longint load_edge;
      longint count_at_access;
      logic [31:0] value;
      bit overrun;
      ready_low[s] = 1;
      for (int k = 0; k < 3; k++)
        void'(add_job(make_box(0, 16, 0, 8, 0, 2, s, 0)));
      while (flit_valid[s] !== 1)
        @(posedge core_clk);
      wait_cycles(100);
      ring_idle();
      ring_wait_allowed();
      count_at_access = flits_taken[s];
      packet = ring_send(RING_READ, s + 1, ADDRESS_FLITS, 0);
      while (packet.edge_in[7] == 0)
        @(posedge ring_clk);
      load_edge = packet.edge_in[7] + s + 1;
      while (ring_cycle <= load_edge) begin
        @(posedge ring_clk);
        #0.1;
      end
      wait_cycles(6);
      if (flits_taken[s] != count_at_access)
        fail($sformatf("slice %0d sent a flit with flit%0d_ready held low", s, s));
      ready_low[s] = 0;
      wait_cycles(8);
      ready_low[s] = 1;
      if (flits_taken[s] == count_at_access)
        fail($sformatf("slice %0d sent no whole flit in the 8 cycles after a FLITS read's access", s));
      ring_wait(packet);
      ring_read(s + 1, ADDRESS_ID, value, overrun);
      if (value !== 32'(count_at_access))
        fail($sformatf("slice %0d FLITS read returned %0d, the count at its access was %0d (%0d once the flits after it left)",
                       s, value, count_at_access, flits_taken[s]));
      ready_low[s] = 0;
      quiesce();
    end

    // random ready, with bursts of stalls
    for (int s = 0; s < 4; s++)
      ready_percent[s] = 30 + 20 * s;
    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(random_box(s)));
    repeat (6) begin
      wait_cycles(150);
      ready_low[random.below(4)] = 1;
      wait_cycles(200);
      for (int s = 0; s < 4; s++)
        ready_low[s] = 0;
    end
    quiesce();
    check_registers();
  endtask

  task automatic test_credits();
    resharder_config setup = new();
    logic [31:0] value;
    bit overrun;
    int peer;

    // starvation: 32 credits a peer and a slow drain
    nic_setup(32, 6, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    set_strides(setup, 0, 1, 0, 0);
    even_cuts(setup, 0, 16, 48);
    write_config(setup);
    for (int k = 0; k < 6; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(make_box(16 * random.below(3), 16, 0, 16, 0, 1, s, random.chance(50))));
    quiesce();
    check_registers();

    // single-chunk sub-blocks for one peer with one credit returned per cycle
    setup = new();
    even_cuts(setup, 0, 1, 8);
    even_cuts(setup, 1, 1, 8);
    set_strides(setup, 5, 0, 0, 0);
    for (int p = 0; p < 128; p++)
      capacity[p] = 3;
    drain_interval = 0;
    return_max = 1;
    return_gap = 50;
    quiesce();
    write_config(setup);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 4; s++)
        void'(add_job(make_box(0, 8, 0, 8, 0, 1, s, random.chance(50))));
    quiesce();
    check_registers();

    // a count driven to 255 and past it
    return_max = 15;
    return_gap = 0;
    for (int p = 0; p < 128; p++)
      capacity[p] = 40;
    peer = 9;
    for (int i = 0; i < 18; i++) begin
      extra_peer.push_back(peer);
      extra_count.push_back(15);
    end
    extra_peer.push_back(64);
    extra_count.push_back(3);
    extra_peer.push_back(127);
    extra_count.push_back(15);
    extra_peer.push_back(peer + 1);
    extra_count.push_back(0);
    wait_cycles(40);
    check_registers();

    // traffic from a full count, and traffic to peers beyond the table
    setup = new();
    even_cuts(setup, 0, 8, 32);
    set_strides(setup, 9, 0, 0, 0);
    write_config(setup);
    for (int s = 0; s < 4; s++)
      void'(add_job(make_box(0, 32, 0, 8, 0, 1, s, 0)));
    quiesce();
    setup = new();
    even_cuts(setup, 0, 4, 32);
    set_strides(setup, 60, 1, 0, 0);
    write_config(setup);
    for (int s = 0; s < 4; s++)
      void'(add_job(make_box(0, 32, 0, 8, 0, 1, s, 1)));
    check_registers();

    // the command queue holds 64 commands while the walker waits for credits
    setup = new();
    set_strides(setup, 40, 0, 0, 0);
    write_config(setup);
    returns_on = 0;
    commands_done = 0;
    command_waits = 0;
    void'(add_job(make_box(0, 16, 0, 16, 0, 1, 0, 0)));
    void'(add_job(make_box(0, 16, 0, 16, 0, 1, 1, 0)));
    begin
      tb_job held[$];
      int taken = 0;
      int paced;
      for (int k = 0; k < 70; k++)
        held.push_back(add_job(make_box(0, 1, 0, 1, 0, 1, k % 4, 0)));
      wait_cycles(600);
      foreach (held[k])
        if (held[k].command_taken == 3)
          taken++;
      if (taken < 64)
        fail($sformatf("the command queue took %0d commands while the walker waited, expected at least 64", taken));
      note($sformatf("MEASURE credits commands_taken_while_walker_waits %0d", taken));
      // the stream takes a beat in every cycle while the queue has room
      paced = command_waits == 0 ? commands_done : commands_before_wait;
      note($sformatf("MEASURE credits commands_taken_before_cmd_tready_fell %0d", paced));
      if (paced < 64)
        fail($sformatf("cmd_tready fell after %0d commands sent back to back into an empty queue, expected none before 64", paced));
    end
    returns_on = 1;
    check_registers();

    // commands ahead of their blocks: one slice's stream held back while its commands run ahead of it
    setup = new();
    set_strides(setup, 12, 0, 0, 0);
    write_config(setup);
    block_gap[0] = 100;
    for (int k = 0; k < COMMAND_LEAD; k++)
      void'(add_job(make_box(0, 4, 0, 1, 0, 1, 0, 0)));
    begin
      tb_job other = add_job(make_box(0, 8, 0, 1, 0, 1, 1, 0));
      int waited = 0;
      while (waited < 400 && (other.block_taken == 0 || model.expected[1].size() > 0)) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 400)
        fail($sformatf("a command for slice 1 waited behind %0d commands for slice 0, whose blocks were held back", COMMAND_LEAD));
    end
    block_gap[0] = 0;
    check_registers();
  endtask

  task automatic test_malformed();
    resharder_config setup = new();
    resharder_command command;
    nic_setup(48, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    even_cuts(setup, 0, 4, 32);
    even_cuts(setup, 2, 2, 8);
    set_strides(setup, 60, 1, 0, 9);
    write_config(setup);

    // boxes that are empty, inverted or too large, between good ones
    for (int s = 0; s < 4; s++) begin
      void'(add_job(random_box(s)));
      void'(add_job(make_box(3, 0, 0, 4, 0, 1, s, 0), 1));
      void'(add_job(random_box(s)));
      command = make_box(0, 4, 9, 4, 0, 1, s, 1);
      command.high[1] = 5;
      void'(add_job(command, 2));
      void'(add_job(make_box(0, 16, 0, 16, 0, 2, s, 0), 128));
      void'(add_job(make_box(0, 1, 0, 1, 0, 0, s, 0), 1));
      void'(add_job(make_box(0, 257, 0, 1, 0, 1, s, 1), 65));
      void'(add_job(random_box(s)));
    end
    check_registers();

    // peers beyond the table and reserved bits
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++) begin
        command = make_box(random.below(8), 32, 0, 4, 0, 2, s, random.chance(50));
        command.reserved0 = 16'(random.next());
        command.reserved1 = 13'(random.next());
        void'(add_job(command));
      end
    check_registers();

    // misplaced tlast on the command stream
    void'(add_job(random_box(0)));
    void'(add_bad_command(random_box(1), 0, 0));
    void'(add_job(random_box(1)));
    void'(add_bad_command(random_box(2), 1, 0));
    void'(add_job(random_box(2)));
    void'(add_bad_command(random_box(3), 2, 1));
    void'(add_job(random_box(3)));
    void'(add_bad_command(random_box(0), 2, 3));
    void'(add_job(random_box(0)));
    check_registers();
    void'(add_bad_command(random_box(0), 1, 0));
    void'(add_bad_command(random_box(1), 0, 0));
    void'(add_job(random_box(1)));
    check_registers();

    // early and late tlast on the activation streams
    setup = new();
    set_strides(setup, 2, 0, 0, 0);
    write_config(setup);
    for (int s = 0; s < 4; s++) begin
      resharder_command early = make_box(0, 16, 0, 8, 0, 1, s, s % 2);
      void'(add_job(early, 32 - 5 * s - 3));
      void'(add_job(random_box(s)));
      check_registers(0);
      command = random_box(s);
      void'(add_job(command, command.beats() + random.between(1, 3)));
      void'(add_job(random_box(s)));
    end
    check_registers();

    // more than sixteen cuts and no cuts at all
    setup = new();
    for (int i = 0; i < 16; i++)
      setup.cut[0][i] = 31 - 2 * i;
    setup.ncut[0] = 31;
    setup.ncut[1] = 0;
    setup.ncut[2] = 17;
    for (int i = 0; i < 16; i++)
      setup.cut[2][i] = i % 3;
    set_strides(setup, 0, 3, 0, 1);
    write_config(setup);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++)
        void'(add_job(random_box(s)));
    check_registers();
  endtask

  task automatic test_random();
    resharder_config setup;
    nic_setup(40, 0, 15, 100);
    bring_up(30.0);
    check_identity();
    for (int phase = 0; phase < 6; phase++) begin
      setup = random_config(random.chance(40));
      nic_setup(random.between(32, 60), random.below(4), random.between(1, 15), random.between(30, 100));
      return_gap = random.below(50);
      sources(random.below(40), random.below(40));
      write_config(setup);
      for (int k = 0; k < 8; k++) begin
        int s = random.below(4);
        int pick = random.below(100);
        if (pick < 80)
          void'(add_job(random_box(s)));
        else if (pick < 85)
          void'(add_job(make_box(random.below(10), random.below(2), random.below(10), 3, 0, 1, s, 0), random.between(1, 3)));
        else if (pick < 90)
          void'(add_bad_command(random_box(s), random.below(2), 0));
        else if (pick < 95) begin
          resharder_command command = random_box(s);
          void'(add_job(command, random.between(1, command.beats() + 3)));
        end
        else
          void'(add_job(make_box(random.below(8), random.between(8, 32), 0, random.between(9, 32), 0, 1, s, 1), 2));
      end
      if (phase == 4) begin
        int offset = 256 * random.between(1, 250) - 24;
        quiesce();
        setup = random_config(0, offset);
        write_config(setup);
        for (int k = 0; k < 10; k++)
          void'(add_job(random_box(random.below(4), 40, offset)));
      end
      if (phase == 3) begin
        wait_cycles(random.between(50, 400));
        if (random.chance(50))
          core_reset_pulse(random.between(20, 40));
        else
          ring_reset_pulse(random.between(20, 40));
        check_identity();
      end
      check_registers(phase == 5);
    end
    mix_section();
  endtask

  typedef struct {
    int slice;
    int order;
    int x;
    int wx;
    int y;
    int wy;
    int z;
    int wz;
  } mix_box_t;

  // a mix record: a first line that begins with "# mix record", then one line for each box in the order drawn
  task automatic read_mix(string file, ref mix_box_t boxes[$]);
    int handle;
    int number = 0;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("mix replay: cannot open %s", file));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      mix_box_t box;
      number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (number == 1) begin
        if (line.substr(0, 11) != "# mix record")
          fail($sformatf("mix replay: %s does not begin with \"# mix record\"", file));
        continue;
      end
      // the line is read back in the form the record writes, so that nothing is left over unread
      if ($sscanf(line, "box %d %d %d %d %d %d %d %d", box.slice, box.order, box.x, box.wx, box.y, box.wy, box.z, box.wz) != 8 ||
          line != $sformatf("box %0d %0d %0d %0d %0d %0d %0d %0d", box.slice, box.order, box.x, box.wx, box.y, box.wy, box.z,
                            box.wz) ||
          box.slice < 0 || box.slice > 3 || box.order < 0 || box.order > 1 || box.x < 0 || box.y < 0 || box.z < 0 ||
          box.wx < 1 || box.wy < 1 || box.wz < 1) begin
        fail($sformatf("mix replay: line %0d of %s is no box: \"%s\"", number, file, line));
        continue;
      end
      boxes.push_back(box);
    end
    $fclose(handle);
    if (number == 0)
      fail($sformatf("mix replay: %s is empty", file));
  endtask

  // a sustained mix in the manner of resharding: row, column and sequence shards of uneven sizes, 16 B column shards among
  // them, boxes that do not follow the cut grid, and both read orders
  // +mix_replay=FILE takes the boxes from a mix record instead of drawing them, +mix_record=FILE writes one
  task automatic mix_section();
    resharder_config setup = new();
    int x_cut[7] = '{6, 8, 20, 30, 32, 44, 54};
    int y_cut[4] = '{5, 13, 15, 24};
    int first_of[4];
    int blocks = 24;
    string replay_file;
    string record_file;
    bit replaying;
    int record;
    mix_box_t replay[$];
    int per_slice[4];
    replaying = $value$plusargs("mix_replay=%s", replay_file);
    if (replaying) begin
      read_mix(replay_file, replay);
      per_slice = '{0, 0, 0, 0};
      foreach (replay[i])
        per_slice[replay[i].slice]++;
      blocks = per_slice[0];
      if (blocks < 3 || per_slice[1] != blocks || per_slice[2] != blocks || per_slice[3] != blocks) begin
        fail($sformatf("mix replay: %s holds %0d, %0d, %0d and %0d boxes on slices 0 to 3, not the same 3 or more on each",
                       replay_file, per_slice[0], per_slice[1], per_slice[2], per_slice[3]));
        return;
      end
    end
    record = 0;
    // the sign-off's bench writes no file, so the writer is compiled in only with MIX_RECORD
    if ($value$plusargs("mix_record=%s", record_file)) begin
`ifdef MIX_RECORD
      record = $fopen(record_file, "w");
      if (record == 0)
        fail($sformatf("mix record: cannot write %s", record_file));
      else
        $fdisplay(record, "# mix record, seed %0d, written by the testbench resharder_tb built with MIX_RECORD, %s",
                  seed, $sformatf("run with +test=%s +seed=%0d%s +mix_record", test_name, seed,
                                  replaying ? {" +mix_replay=", replay_file} : ""));
`else
      fail("+mix_record needs the bench built with MIX_RECORD defined");
`endif
    end
    setup.ncut[0] = 7;
    foreach (x_cut[i])
      setup.cut[0][i] = x_cut[i];
    setup.ncut[1] = 4;
    foreach (y_cut[i])
      setup.cut[1][i] = y_cut[i];
    setup.ncut[2] = 1;
    setup.cut[2][0] = 3;
    set_strides(setup, 0, 1, 8, 24);
    quiesce();
    nic_setup(120, 0, 15, 100);
    return_gap = 0;
    sources(0, 0);
    write_config(setup);
    mark(first_of);
`ifdef MIX_PROBE
    probe_arm();
`endif
    for (int k = 0; k < blocks; k++)
      for (int s = 0; s < 4; s++) begin
        resharder_command box;
        int wx;
        int wy;
        int wz;
        if (replaying) begin
          mix_box_t given = replay[4 * k + s];
          box = make_box(given.x, given.wx, given.y, given.wy, given.z, given.wz, given.slice, given.order[0]);
        end
        else begin
          wx = random.between(6, 24);
          wy = random.between(3, 256 / wx > 16 ? 16 : 256 / wx);
          wz = random.between(1, 256 / (wx * wy) > 4 ? 4 : 256 / (wx * wy));
          box = make_box(random.below(64 - wx), wx, random.below(32 - wy), wy, random.below(8 - wz), wz, s, random.chance(50));
        end
        if (record != 0)
          $fdisplay(record, "box %0d %0d %0d %0d %0d %0d %0d %0d", box.slice, box.order, box.low[0], box.high[0] - box.low[0],
                    box.low[1], box.high[1] - box.low[1], box.low[2], box.high[2] - box.low[2]);
        void'(add_job(box));
      end
    if (record != 0)
      $fclose(record);
    quiesce();
`ifdef MIX_PROBE
    probe_report("mix of row, column and sequence shards", first_of, blocks);
`endif
    report_rate("mix of row, column and sequence shards", first_of, blocks);
    record_payload(section_payload);
    check_registers();
  endtask

  // the mix alone, on the boxes of a mix record, so that two designs can be compared on the same boxes
  task automatic test_mix_replay();
    string file;
    if (!$value$plusargs("mix_replay=%s", file)) begin
      fail("test mix_replay needs +mix_replay=FILE");
      return;
    end
    nic_setup(40, 0, 15, 100);
    bring_up(30.0);
    check_identity();
    mix_section();
  endtask

  // ring buffer run

  int ring_head[4];
  int ring_offset;

  function automatic int ring_lines(resharder_command command);
    return command.well_formed() ? (command.chunks() + 7) / 8 : 0;
  endfunction

  function automatic resharder_command ring_box(int slice, int wx, int wy, int wz, bit order);
    return make_box(ring_offset * slice, wx, 0, wy, 0, wz, slice, order);
  endfunction

  // the bench follows each slice's head, since blocks take lines in block order from an empty ring after reset
  function automatic tb_job ring_job(resharder_command command, int beats = -1);
    tb_job job = add_job(command, beats);
    ring_head[command.slice] = (ring_head[command.slice] + ring_lines(command)) % 64;
    return job;
  endfunction

  // blocks of 1 to 3 lines
  function automatic tb_job ring_small(int slice, int index, bit order);
    int shapes[8][3] = '{'{8, 1, 1}, '{5, 3, 1}, '{3, 2, 4}, '{6, 2, 1}, '{4, 5, 1}, '{1, 1, 3}, '{7, 3, 1}, '{2, 4, 2}};
    int pick = index % 8;
    return ring_job(ring_box(slice, shapes[pick][0], shapes[pick][1], shapes[pick][2], order));
  endfunction

  // whole: one x shard of 64 for each slice and one peer for it, so each block is one descriptor;
  // split: the workload run's cuts, sub-blocks 8 chunks wide and 4 rows tall
  task automatic ring_use(bit whole);
    resharder_config setup = new();
    if (whole) begin
      even_cuts(setup, 0, 64, 256);
      set_strides(setup, 4, 1, 0, 0);
    end
    else begin
      even_cuts(setup, 0, 8, 64);
      even_cuts(setup, 1, 4, 32);
      even_cuts(setup, 2, 2, 16);
      set_strides(setup, 0, 1, 8, 0);
    end
    quiesce();
    write_config(setup);
    ring_offset = whole ? 64 : 0;
  endtask

  // drained blocks that bring every slice's head to the line given
  task automatic ring_fill(int target);
    for (int s = 0; s < 4; s++) begin
      int lines = (target - ring_head[s] + 64) % 64;
      while (lines > 0) begin
        int part = lines > 32 ? 32 : lines;
        void'(ring_job(ring_box(s, 8, part, 1, 0)));
        lines -= part;
      end
    end
    quiesce();
  endtask

  function automatic void hold_flits(bit on);
    for (int s = 0; s < 4; s++)
      ready_low[s] = on;
  endfunction

  function automatic longint flit_beats_out();
    longint count = 0;
    for (int s = 0; s < 4; s++)
      count += 2 * flits_taken[s] + nic_have_first[s];
    return count;
  endfunction

  function automatic int beats_taken(tb_job jobs[$]);
    int count = 0;
    foreach (jobs[i])
      count += jobs[i].block_taken;
    return count;
  endfunction

  function automatic bit taken_whole(tb_job job);
    return job.block_taken == job.block_beat.size();
  endfunction

  function automatic bit block_sent(int s, int unsigned block);
    for (int i = 0; i < model.expected[s].size(); i++)
      if (model.expected[s][i].block == block)
        return 0;
    return 1;
  endfunction

  // waits until the blocks' streams have taken no beat for span cycles
  task automatic wait_input_quiet(tb_job jobs[$], int span);
    int seen = beats_taken(jobs);
    int still = 0;
    int waited = 0;
    while (still < span) begin
      @(posedge core_clk);
      waited++;
      if (beats_taken(jobs) != seen) begin
        seen = beats_taken(jobs);
        still = 0;
      end
      else
        still++;
      if (waited > 20000) begin
        fail("the activation streams did not settle while the flit ports were held");
        return;
      end
    end
  endtask

  // beats of a granted block that the input buffer takes while the block's first line is not free
  function automatic int buffered_beats(tb_job job);
    return job.block_beat.size() < 2 ? job.block_beat.size() : 2;
  endfunction

  // the first read of a block in sub-blocks 8 chunks wide and 4 rows tall holds line 0 in row order, and in column
  // order its first column of up to 4 rows; it issues two edges after the write of its last line, no earlier than
  // edge -3, and its flit beat is loaded 5 edges after issue, or at edge 7 where it holds the block's last line
  function automatic int first_flit_edge(int wx, int wy, int wz, bit order);
    int beats = (wx * wy * wz + 3) / 4;
    int lines = (wx * wy * wz + 7) / 8;
    int line = order ? ((wy < 4 ? wy : 4) - 1) * wx / 8 : 0;
    int written = 2 * line + 1 < beats - 1 ? 2 * line + 1 : beats - 1;
    if (line == lines - 1)
      return 7;
    return written - beats + 9 > 2 ? written - beats + 9 : 2;
  endfunction

  // blocks whose lines pass from line 63 to line 0, each alone with its descriptors in the slice, then streamed
  task automatic ring_wrap();
    int shapes[6][3] = '{'{16, 4, 4}, '{8, 8, 4}, '{32, 8, 1}, '{16, 4, 2}, '{24, 4, 1}, '{10, 5, 1}};
    int bases[6] = '{60, 33, 48, 57, 62, 59};
    note("CASE wrap");
    ring_use(0);
    for (int order = 0; order < 2; order++)
      foreach (shapes[i]) begin
        int wx = shapes[i][0];
        int wy = shapes[i][1];
        int wz = shapes[i][2];
        int lines = (wx * wy * wz + 7) / 8;
        int limit = first_flit_edge(wx, wy, wz, order);
        ring_fill(bases[i]);
        latency_on = 1;
        latency_reset();
        for (int s = 0; s < 4; s++) begin
          tb_job job = ring_job(ring_box(s, wx, wy, wz, order));
          job.hold = 32;
        end
        quiesce();
        latency_on = 0;
        note($sformatf("MEASURE ring_buffer wrap %0dx%0dx%0d order %0d lines %0d to %0d latency_cycles %0d", wx, wy, wz, order,
                       bases[i], (bases[i] + lines - 1) % 64, latency_max));
        if (latency_count != 4)
          fail($sformatf("wrap: %0d of 4 blocks of %0dx%0dx%0d were timed", latency_count, wx, wy, wz));
        if (latency_max > limit)
          fail($sformatf("wrap: block %0dx%0dx%0d order %0d across line 63 loaded its first flit %0d edges after its last beat, limit %0d",
                         wx, wy, wz, order, latency_max, limit));
      end

    for (int k = 0; k < 12; k++)
      for (int s = 0; s < 4; s++) begin
        int wx = random.between(6, 24);
        int wy = random.between(3, 256 / wx > 16 ? 16 : 256 / wx);
        int wz = random.between(1, 256 / (wx * wy) > 4 ? 4 : 256 / (wx * wy));
        void'(ring_job(make_box(random.below(64 - wx), wx, random.below(32 - wy), wy, random.below(8 - wz), wz, s,
                                random.chance(50))));
      end
    quiesce();
  endtask

  // a block of 256 chunks behind blocks of 1 to 3 lines, streamed and then with the flit ports held
  task automatic ring_full_after_small();
    int full[4][3] = '{'{16, 16, 1}, '{32, 8, 1}, '{8, 4, 8}, '{16, 8, 2}};
    note("CASE full_after_small");
    ring_use(0);
    for (int order = 0; order < 2; order++)
      for (int s = 0; s < 4; s++) begin
        void'(ring_small(s, s, order));
        void'(ring_small(s, s + 1, order));
        void'(ring_small(s, s + 2, order));
        void'(ring_job(ring_box(s, full[s][0], full[s][1], full[s][2], order)));
        void'(ring_small(s, s + 3, order));
        void'(ring_job(ring_box(s, full[(s + 1) % 4][0], full[(s + 1) % 4][1], full[(s + 1) % 4][2], !order)));
      end
    quiesce();

    // three small blocks and a full one take the 4 entries and at most 41 lines, so all four are taken while no flit
    // leaves. The two small blocks after them need the first one's release, which comes only if the read side can
    // hold all of its flits, so they are counted and not checked
    ring_use(1);
    for (int order = 0; order < 2; order++) begin
      tb_job jobs[$];
      tb_job resident[4][$];
      longint out;
      hold_flits(1);
      wait_cycles(2);
      out = flit_beats_out();
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 3; k++)
          resident[s].push_back(ring_small(s, s + k + order, order));
        resident[s].push_back(ring_job(ring_box(s, full[s][0], full[s][1], full[s][2], order)));
        for (int i = 0; i < 4; i++)
          jobs.push_back(resident[s][i]);
        for (int k = 3; k < 5; k++)
          jobs.push_back(ring_small(s, s + k + order, order));
      end
      wait_input_quiet(jobs, 200);
      if (flit_beats_out() != out)
        fail("full_after_small: a flit beat left while the flit ports were held");
      for (int s = 0; s < 4; s++) begin
        int first = 0;
        int whole = 0;
        for (int i = 0; i < 4; i++)
          first += taken_whole(resident[s][i]);
        foreach (jobs[i])
          if (jobs[i].slice == s)
            whole += taken_whole(jobs[i]);
        note($sformatf("MEASURE ring_buffer full_after_small order %0d slice %0d blocks_taken %0d of 6", order, s, whole));
        if (first != 4)
          fail($sformatf("full_after_small: order %0d slice %0d took %0d of 3 small blocks and a full one whole while no flit left",
                         order, s, first));
      end
      hold_flits(0);
      quiesce();
    end
  endtask

  // a full block that cannot be read while the flit ports are held, then six small blocks. Three of them take the
  // table's other entries and the fourth is not granted, so no beat of it is taken
  task automatic ring_several_resident();
    tb_job jobs[$];
    tb_job plug[4];
    longint out;
    note("CASE several_resident");
    ring_use(1);
    hold_flits(1);
    wait_cycles(2);
    out = flit_beats_out();
    for (int s = 0; s < 4; s++) begin
      plug[s] = ring_job(ring_box(s, 16, 16, 1, s % 2));
      jobs.push_back(plug[s]);
      for (int k = 0; k < 6; k++)
        jobs.push_back(ring_small(s, 2 * s + k, k % 2));
    end
    wait_input_quiet(jobs, 200);
    if (flit_beats_out() != out)
      fail("several_resident: a flit beat left while the flit ports were held");
    for (int s = 0; s < 4; s++) begin
      int whole = 0;
      int beats = 0;
      int after = 0;
      if (!taken_whole(plug[s]))
        fail($sformatf("several_resident: slice %0d did not take the first block whole into an empty ring", s));
      foreach (jobs[i])
        if (jobs[i].slice == s && jobs[i] != plug[s]) begin
          whole += taken_whole(jobs[i]);
          beats += jobs[i].block_taken;
          if (whole == 3 && !taken_whole(jobs[i]))
            after += jobs[i].block_taken;
        end
      note($sformatf("MEASURE ring_buffer several_resident slice %0d resident_blocks %0d small_beats_taken %0d", s, 1 + whole,
                     beats));
      if (whole != 3 || after != 0)
        fail($sformatf("several_resident: slice %0d took %0d of 6 small blocks whole and %0d beats of the rest behind an unread full block, expected 3 and 0",
                       s, whole, after));
    end
    hold_flits(0);
    quiesce();
  endtask

  // block a is released while block b, which passes line 63, is written
  task automatic ring_release_across_wrap();
    tb_job a[4];
    tb_job b[4];
    tb_job c[4];
    tb_job d[4];
    longint sent[4];
    note("CASE release_across_wrap");
    ring_use(1);

    // a at 40 to 55, b at 56 to 23, c at 24 to 47 takes a's lines
    ring_fill(40);
    for (int s = 0; s < 4; s++) begin
      a[s] = ring_job(ring_box(s, 16, 8, 1, 0));
      b[s] = ring_job(ring_box(s, 16, 16, 1, s % 2));
      c[s] = ring_job(ring_box(s, 8, 24, 1, 1));
      d[s] = ring_job(ring_box(s, 8, 8, 1, 0));
      sent[s] = -1;
    end
    while (sent[0] < 0 || sent[1] < 0 || sent[2] < 0 || sent[3] < 0) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++)
        if (sent[s] < 0 && block_sent(s, a[s].id))
          sent[s] = cycle;
    end
    quiesce();
    release_check(a, b, sent);

    // a at 60 and 61, b at 62 to 29, c at 30 to 61 fits only once a is released, and d is granted on line 62, which
    // b holds, so the input buffer takes its first two beats and no more
    ring_fill(60);
    for (int s = 0; s < 4; s++) begin
      a[s] = ring_job(ring_box(s, 8, 2, 1, 0));
      b[s] = ring_job(ring_box(s, 16, 16, 1, s % 2));
      c[s] = ring_job(ring_box(s, 32, 8, 1, 0));
      d[s] = ring_job(ring_box(s, 8, 2, 1, 1));
      sent[s] = -1;
    end
    while (sent[0] < 0 || sent[1] < 0 || sent[2] < 0 || sent[3] < 0) begin
      @(posedge core_clk);
      for (int s = 0; s < 4; s++)
        if (sent[s] < 0 && block_sent(s, a[s].id)) begin
          sent[s] = cycle;
          ready_low[s] = 1;
        end
    end
    begin
      tb_job jobs[$];
      for (int s = 0; s < 4; s++) begin
        jobs.push_back(b[s]);
        jobs.push_back(c[s]);
        jobs.push_back(d[s]);
      end
      wait_input_quiet(jobs, 200);
    end
    for (int s = 0; s < 4; s++) begin
      if (!taken_whole(b[s]) || !taken_whole(c[s]))
        fail($sformatf("release_across_wrap: slice %0d took %0d of %0d beats of block b and %0d of %0d of block c", s,
                       b[s].block_taken, b[s].block_beat.size(), c[s].block_taken, c[s].block_beat.size()));
      note($sformatf("MEASURE ring_buffer release_across_wrap slice %0d d_beats_taken %0d of %0d", s, d[s].block_taken,
                     d[s].block_beat.size()));
      if (d[s].block_taken != buffered_beats(d[s]))
        fail($sformatf("release_across_wrap: slice %0d took %0d beats of block d with two blocks of 32 lines resident, expected %0d",
                       s, d[s].block_taken, buffered_beats(d[s])));
    end
    hold_flits(0);
    quiesce();
    release_check(a, b, sent);
  endtask

  // a's last flit beat leaves after its releasing read, which waits for a's last beat, so b must follow a at once
  // and still be written when that beat leaves
  function automatic void release_check(tb_job a[4], tb_job b[4], longint sent[4]);
    for (int s = 0; s < 4; s++) begin
      note($sformatf("MEASURE ring_buffer release_across_wrap slice %0d a_last_beat %0d b_beats %0d to %0d a_last_flit %0d", s,
                     a[s].last_edge, b[s].first_edge, b[s].last_edge, sent[s]));
      if (b[s].first_edge != a[s].last_edge + 1 || sent[s] > b[s].last_edge)
        fail($sformatf("release_across_wrap: slice %0d released block a outside the write of block b", s));
    end
  endfunction

  // a core reset with four blocks resident across line 63 and the writer stopped at line 56, which the oldest block
  // holds, with the input buffer full; then an empty ring of 64 lines
  task automatic ring_reset_mid_ring();
    tb_job jobs[$];
    tb_job stopped[4];
    tb_job full[8];
    tb_job third[4];
    note("CASE reset_mid_ring");
    ring_use(1);
    ring_fill(56);
    hold_flits(1);
    for (int s = 0; s < 4; s++) begin
      jobs.push_back(ring_job(ring_box(s, 16, 8, 1, 0)));
      jobs.push_back(ring_job(ring_box(s, 24, 8, 1, 1)));
      jobs.push_back(ring_job(ring_box(s, 8, 8, 1, 0)));
      stopped[s] = ring_job(ring_box(s, 8, 24, 1, 0));
      jobs.push_back(stopped[s]);
    end
    wait_input_quiet(jobs, 200);
    for (int s = 0; s < 4; s++) begin
      int whole = 0;
      foreach (jobs[i])
        if (jobs[i].slice == s && jobs[i] != stopped[s])
          whole += taken_whole(jobs[i]);
      note($sformatf("MEASURE ring_buffer reset_mid_ring slice %0d resident_blocks_at_reset %0d stopped_beats %0d head %0d", s,
                     whole + 1, stopped[s].block_taken, ring_head[s]));
      // lines 40 to 55 take 32 beats of the fourth block and the buffer two more
      if (whole != 3 || stopped[s].block_taken != 34)
        fail($sformatf("reset_mid_ring: slice %0d held %0d of 3 blocks at lines 56 to 39 and %0d beats of the fourth at the reset, expected 34",
                       s, whole, stopped[s].block_taken));
    end
    core_reset_pulse(25.0);
    hold_flits(0);
    for (int s = 0; s < 4; s++) begin
      ring_head[s] = 0;
      for (int i = 0; i < block_jobs[s].size(); i++)
        ring_head[s] = (ring_head[s] + ring_lines(block_jobs[s][i].command)) % 64;
    end
    quiesce();
    check_identity();
    ring_use(1);

    // two blocks of 32 lines fill the ring, and a third is granted with its first two beats in the input buffer
    hold_flits(1);
    jobs.delete();
    for (int s = 0; s < 4; s++) begin
      full[2 * s] = ring_job(ring_box(s, 16, 16, 1, 0));
      full[2 * s + 1] = ring_job(ring_box(s, 32, 8, 1, 1));
      third[s] = ring_small(s, s, 0);
      jobs.push_back(full[2 * s]);
      jobs.push_back(full[2 * s + 1]);
      jobs.push_back(third[s]);
    end
    wait_input_quiet(jobs, 200);
    for (int s = 0; s < 4; s++) begin
      if (!taken_whole(full[2 * s]) || !taken_whole(full[2 * s + 1]))
        fail($sformatf("reset_mid_ring: slice %0d did not take two blocks of 32 lines into the ring emptied by the reset", s));
      if (third[s].block_taken != buffered_beats(third[s]))
        fail($sformatf("reset_mid_ring: slice %0d took %0d beats of a third block into a full ring, expected %0d", s,
                       third[s].block_taken, buffered_beats(third[s])));
    end
    hold_flits(0);
    quiesce();

    for (int k = 0; k < 8; k++)
      for (int s = 0; s < 4; s++) begin
        int lines = random.between(1, 32);
        void'(ring_job(ring_box(s, 8, lines, 1, random.chance(50))));
      end
    check_registers();
  endtask

  // blocks of 1 or 2 lines between blocks of 24 to 32; each large block and the blocks that fit beside it hold
  // at most 64 lines, and those beside it at least its own, so its last read issues before its lines are needed.
  // Its 8-chunk reads run ahead of the output, so a large block of n lines with its last beat at P issues its
  // releasing read five edges before its last flit beat loads, by P+2n-4. The three blocks after it bring at least
  // 2n+2 beats, so the full table needs that release only by P+2n and holds no beat back either
  task automatic ring_alternating();
    int pairs = 12;
    int first_of[4];
    int long_lines[4];
    note("CASE alternating");
    ring_use(1);
    latency_reset();
    mark(first_of);
    for (int s = 0; s < 4; s++)
      long_lines[s] = random.between(24, 32);
    for (int k = 0; k < pairs; k++)
      for (int s = 0; s < 4; s++) begin
        int short_lines = random.between(1, 2);
        int low;
        int high;
        if (long_lines[s] % 2 == 0 && random.chance(50))
          void'(ring_job(ring_box(s, 16, long_lines[s] / 2, 1, 0)));
        else
          void'(ring_job(ring_box(s, 8, long_lines[s], 1, 0)));
        void'(ring_job(ring_box(s, 8 * short_lines, 1, 1, 0)));
        low = long_lines[s] - short_lines > 24 ? long_lines[s] - short_lines : 24;
        high = 64 - long_lines[s] - short_lines < 32 ? 64 - long_lines[s] - short_lines : 32;
        long_lines[s] = random.between(low, high);
      end
    quiesce();
    report_rate("ring_buffer alternating small and large blocks", first_of, 2 * pairs);
    for (int s = 0; s < 4; s++) begin
      int start = first_of[s] + 1;
      int stop = first_of[s] + 2 * pairs - 1;
      longint lost = accepted_jobs[s][stop].first_edge - accepted_jobs[s][start].first_edge;
      for (int k = start; k < stop; k++)
        lost -= accepted_jobs[s][k].block_beat.size();
      note($sformatf("MEASURE ring_buffer alternating slice %0d bytes_per_cycle %0.2f output_bytes_per_cycle %0.2f lost_input_cycles %0d",
                     s, slice_rate(s, start, stop), output_rate(s, start, stop), lost));
      if (lost != 0)
        fail($sformatf("alternating: slice %0d lost %0d input cycles over the counted blocks", s, lost));
    end
  endtask

  // a full block unread behind held flit ports and three small blocks fill the table's 4 entries with 23 lines or
  // more free; a block dropped for its geometry needs no entry and is taken, and the small block after it waits.
  // The geometry queue, which the writer and the descriptor intake both read, may then hold the dropped block's
  // geometry as well, so the wait alone does not show that the table stops the small block
  task automatic ring_table_full();
    tb_job jobs[$];
    tb_job plug[4];
    tb_job small_blocks[4][$];
    tb_job dropped[4];
    tb_job waiting[4];
    longint out;
    note("CASE table_full");
    ring_use(1);
    hold_flits(1);
    wait_cycles(2);
    out = flit_beats_out();
    for (int s = 0; s < 4; s++) begin
      int lines = 32;
      plug[s] = ring_job(ring_box(s, 16, 16, 1, s % 2));
      jobs.push_back(plug[s]);
      for (int k = 0; k < 3; k++) begin
        small_blocks[s].push_back(ring_small(s, s + k, k % 2));
        jobs.push_back(small_blocks[s][k]);
        lines += ring_lines(small_blocks[s][k].command);
      end
      dropped[s] = ring_job(make_box(64 * s, 17, 0, 16, 0, 1, s, 0), 68 - 3 * s);
      jobs.push_back(dropped[s]);
      waiting[s] = ring_small(s, s + 3, 0);
      jobs.push_back(waiting[s]);
      jobs.push_back(ring_small(s, s + 4, 1));
      if (lines + ring_lines(waiting[s].command) > 64)
        fail($sformatf("table_full: slice %0d's blocks leave no room for the fifth", s));
    end
    wait_input_quiet(jobs, 300);
    if (flit_beats_out() != out)
      fail("table_full: a flit beat left while the flit ports were held");
    for (int s = 0; s < 4; s++) begin
      int whole = 0;
      int lines = 32;
      if (!taken_whole(plug[s]))
        fail($sformatf("table_full: slice %0d did not take the first block whole into an empty ring", s));
      for (int k = 0; k < 3; k++) begin
        whole += taken_whole(small_blocks[s][k]);
        lines += ring_lines(small_blocks[s][k].command);
      end
      note($sformatf("MEASURE ring_buffer table_full slice %0d resident_blocks %0d lines_free %0d dropped_beats %0d of %0d", s,
                     1 + whole, 64 - lines, dropped[s].block_taken, dropped[s].block_beat.size()));
      if (whole != 3 || !taken_whole(dropped[s]))
        fail($sformatf("table_full: slice %0d took %0d of 3 small blocks and %0d of %0d beats of the dropped block with the table full",
                       s, whole, dropped[s].block_taken, dropped[s].block_beat.size()));
      if (waiting[s].block_taken != 0)
        fail($sformatf("table_full: slice %0d took a beat of a fifth block with 4 blocks resident", s));
    end
    hold_flits(0);
    quiesce();
    check_registers();
  endtask

  // block k holds lines 0 to 31 unread behind held flit ports, k+1 line 32 and k+2 lines 33 to 0, so the input
  // buffer takes k+2's last two beats while line 0 is not free and refuses the next block's first beat. k+2 then has
  // no latency and must be left untimed; with line 0 free the same block is timed
  task automatic ring_paused_latency();
    tb_job jobs[$];
    tb_job stopped[4];
    tb_job next[4];
    note("CASE paused_latency");
    ring_use(1);
    ring_fill(0);
    hold_flits(1);
    latency_reset();
    latency_on = 1;
    for (int s = 0; s < 4; s++) begin
      tb_job oldest = ring_job(ring_box(s, 16, 16, 1, 0));
      tb_job middle = ring_job(ring_box(s, 8, 1, 1, 1));
      stopped[s] = ring_job(ring_box(s, 16, 16, 1, s % 2));
      next[s] = ring_job(ring_box(s, 8, 2, 1, 0));
      // held flit ports delay these blocks' flits, which is outside the latency limit
      oldest.paused = 1;
      middle.paused = 1;
      next[s].paused = 1;
      jobs.push_back(oldest);
      jobs.push_back(middle);
      jobs.push_back(stopped[s]);
      jobs.push_back(next[s]);
    end
    wait_input_quiet(jobs, 200);
    for (int s = 0; s < 4; s++) begin
      int whole = 0;
      foreach (jobs[i])
        if (jobs[i].slice == s && jobs[i] != next[s])
          whole += taken_whole(jobs[i]);
      if (whole != 3 || next[s].block_taken != 0)
        fail($sformatf("paused_latency: slice %0d took %0d of 3 blocks whole and %0d beats of the next, expected 0", s, whole,
                       next[s].block_taken));
      if (!stopped[s].paused)
        fail($sformatf("paused_latency: slice %0d left block k+2 timed though its last line was not free", s));
    end
    hold_flits(0);
    quiesce();
    latency_on = 0;
    note($sformatf("MEASURE ring_buffer paused_latency stopped timed_blocks %0d", latency_count));
    if (latency_count != 0)
      fail($sformatf("paused_latency: %0d blocks were timed behind held flit ports, expected none", latency_count));

    ring_fill(33);
    latency_reset();
    latency_on = 1;
    for (int s = 0; s < 4; s++) begin
      tb_job job = ring_job(ring_box(s, 16, 16, 1, s % 2));
      job.hold = 32;
    end
    quiesce();
    latency_on = 0;
    note($sformatf("MEASURE ring_buffer paused_latency free timed_blocks %0d latency_cycles %0d", latency_count, latency_max));
    if (latency_count != 4 || latency_max > 8)
      fail($sformatf("paused_latency: %0d of 4 blocks at lines 33 to 0 timed with line 0 free, latency %0d against 8",
                     latency_count, latency_max));
  endtask

  // the oldest block holds lines 0 to 31 unread and the next one lines 32 to 47, so the room is 16. A block of 32 lines
  // at 48 ends with tlast after 8 lines, and the 24 lines it passes take the room from 8 to -16. The next block, at
  // line 16, is granted and its first two beats wait in the input buffer until the oldest block's release brings the
  // room to 16; a beat written earlier would overwrite lines that the oldest block has not sent
  task automatic ring_early_tlast();
    tb_job jobs[$];
    tb_job after[4];
    note("CASE early_tlast");
    ring_use(1);
    ring_fill(0);
    hold_flits(1);
    for (int s = 0; s < 4; s++) begin
      jobs.push_back(ring_job(ring_box(s, 16, 16, 1, 0)));
      jobs.push_back(ring_job(ring_box(s, 16, 8, 1, 1)));
      jobs.push_back(ring_job(ring_box(s, 16, 16, 1, s % 2), 16));
      after[s] = ring_job(ring_box(s, 8, 16, 1, 0));
      jobs.push_back(after[s]);
      jobs.push_back(ring_small(s, s, 1));
    end
    wait_input_quiet(jobs, 200);
    for (int s = 0; s < 4; s++) begin
      int whole = 0;
      int later = 0;
      foreach (jobs[i])
        if (jobs[i].slice == s) begin
          if (i % 5 < 3)
            whole += taken_whole(jobs[i]);
          else if (jobs[i] != after[s])
            later += jobs[i].block_taken;
        end
      note($sformatf("MEASURE ring_buffer early_tlast slice %0d blocks_taken %0d waiting_beats %0d", s, whole,
                     after[s].block_taken));
      if (whole != 3 || after[s].block_taken != buffered_beats(after[s]) || later != 0)
        fail($sformatf("early_tlast: slice %0d took %0d of 3 blocks, %0d beats of the block at line 16 and %0d of the next, expected %0d and 0",
                       s, whole, after[s].block_taken, later, buffered_beats(after[s])));
    end
    hold_flits(0);
    quiesce();
    for (int s = 0; s < 4; s++)
      if (!model.length_error[s])
        fail($sformatf("early_tlast: the model holds no length error for slice %0d", s));
    check_registers();
  endtask

  // a block of 20 lines and three of one line fill the table, and a block of 3 lines waits for the first one's
  // entry, which it takes as that block is released. The room must gain the 20 lines of the released block, not
  // the 3 that its entry then holds, so after two rounds two blocks of 32 lines still fit the ring whole
  task automatic ring_release_and_grant();
    note("CASE release_and_grant");
    ring_use(1);
    for (int round = 0; round < 2; round++) begin
      tb_job jobs[$];
      tb_job waiting[4];
      hold_flits(1);
      for (int s = 0; s < 4; s++) begin
        jobs.push_back(ring_job(ring_box(s, 8, 20, 1, round)));
        for (int k = 0; k < 3; k++)
          jobs.push_back(ring_job(ring_box(s, 8, 1, 1, k % 2)));
        waiting[s] = ring_job(ring_box(s, 8, 3, 1, 1 - round));
      end
      wait_input_quiet(jobs, 200);
      for (int s = 0; s < 4; s++) begin
        int whole = 0;
        foreach (jobs[i])
          if (jobs[i].slice == s)
            whole += taken_whole(jobs[i]);
        if (whole != 4 || waiting[s].block_taken != 0)
          fail($sformatf("release_and_grant: round %0d slice %0d took %0d of 4 blocks whole and %0d beats of the fifth, expected 0",
                         round, s, whole, waiting[s].block_taken));
      end
      hold_flits(0);
      quiesce();
    end

    begin
      tb_job full[8];
      tb_job third[4];
      tb_job jobs[$];
      hold_flits(1);
      for (int s = 0; s < 4; s++) begin
        full[2 * s] = ring_job(ring_box(s, 16, 16, 1, 0));
        full[2 * s + 1] = ring_job(ring_box(s, 32, 8, 1, 1));
        third[s] = ring_job(ring_box(s, 8, 4, 1, 0));
        jobs.push_back(full[2 * s]);
        jobs.push_back(full[2 * s + 1]);
        jobs.push_back(third[s]);
      end
      wait_input_quiet(jobs, 200);
      for (int s = 0; s < 4; s++) begin
        note($sformatf("MEASURE ring_buffer release_and_grant slice %0d full_blocks_beats %0d %0d third_beats %0d", s,
                       full[2 * s].block_taken, full[2 * s + 1].block_taken, third[s].block_taken));
        if (!taken_whole(full[2 * s]) || !taken_whole(full[2 * s + 1]) || third[s].block_taken != buffered_beats(third[s]))
          fail($sformatf("release_and_grant: slice %0d took %0d and %0d of 64 beats of two blocks of 32 lines and %0d of a third, expected %0d",
                         s, full[2 * s].block_taken, full[2 * s + 1].block_taken, third[s].block_taken,
                         buffered_beats(third[s])));
      end
      hold_flits(0);
      quiesce();
    end
  endtask

  // a column-order block N of 32 lines, read at 4 chunks a read, and three blocks of one line fill the table, so
  // the next block waits for N's entry. With N's last beat at P the one-line blocks take P+1 to P+6 and early reads
  // issue N's 64 reads from P-3, the releasing read at P+60. The release frees N's entry in the next cycle, so the
  // grant comes at P+61 and the next block's first beat is taken at P+62 against P+7, 55 input cycles lost
  task automatic ring_table_bound();
    tb_job big[4];
    tb_job ones[4][$];
    tb_job next[4];
    note("CASE table_bound");
    ring_use(0);
    for (int s = 0; s < 4; s++) begin
      big[s] = ring_job(ring_box(s, 16, 16, 1, 1));
      big[s].hold = 32;
      for (int k = 0; k < 3; k++)
        ones[s].push_back(ring_job(ring_box(s, 8, 1, 1, 0)));
      next[s] = ring_job(ring_box(s, 8, 2, 1, 0));
    end
    quiesce();
    for (int s = 0; s < 4; s++) begin
      longint lost = next[s].first_edge - (big[s].last_edge + 7);
      bit streamed = 1;
      for (int k = 0; k < 3; k++)
        streamed &= ones[s][k].first_edge == big[s].last_edge + 1 + 2 * k;
      note($sformatf("MEASURE ring_buffer table_bound slice %0d last_beat %0d next_first_beat %0d lost_input_cycles %0d", s,
                     big[s].last_edge, next[s].first_edge, lost));
      if (!streamed)
        fail($sformatf("table_bound: slice %0d did not take the one-line blocks straight after block N", s));
      if (lost != 55)
        fail($sformatf("table_bound: slice %0d lost %0d input cycles at the full table, expected 55", s, lost));
    end
  endtask

  // an early tlast on a block that passes line 63 and a late one on a later block, between normal blocks
  task automatic ring_tlast();
    note("CASE tlast");
    ring_use(0);
    ring_fill(44);
    for (int s = 0; s < 4; s++) begin
      void'(ring_job(ring_box(s, 16, 5, 1, 0)));
      void'(ring_job(ring_box(s, 16, 8, 1, s % 2), 32 - 5 * s - 3));
      void'(ring_job(ring_box(s, 8, 8, 1, 1)));
      void'(ring_job(ring_box(s, 8, 6, 1, 0), 12 + 1 + s % 3));
      void'(ring_job(ring_box(s, 16, 16, 1, s % 2)));
      void'(ring_job(ring_box(s, 24, 4, 1, 0)));
    end
    quiesce();
    for (int s = 0; s < 4; s++)
      if (!model.length_error[s])
        fail($sformatf("tlast: the model holds no length error for slice %0d", s));
    check_registers();
    for (int s = 0; s < 4; s++) begin
      void'(ring_job(ring_box(s, 16, 4, 2, 1)));
      void'(ring_small(s, s, 0));
    end
    check_registers();
  endtask

  // a column-order block N of 32 lines and a block cut short by tlast after its first line fill the ring, so the
  // 3-beat block after them needs N's first line. With N's last beat at P the cut block takes P+1 and P+2, and the
  // waiting block's first two beats fill the input buffer at P+3 and P+4. N's last read releases it. Issued at R,
  // its beat is loaded at R+5 and taken at R+6 with flit_ready held high. The read_edge register loads at R, the room
  // flag at R+1, and the first waiting beat is written at R+2, which frees an input entry. The third beat is then
  // taken at R+3 and the next block's first at R+4
  task automatic ring_release_edge();
    tb_job big[4];
    tb_job cut[4];
    tb_job waiting[4];
    tb_job next[4];
    note("CASE release_edge");
    ring_use(0);
    ring_fill(0);
    for (int s = 0; s < 4; s++) begin
      big[s] = ring_job(ring_box(s, 16, 16, 1, 1));
      big[s].hold = 32;
      cut[s] = ring_job(ring_box(s, 16, 16, 1, 0), 2);
      waiting[s] = ring_job(ring_box(s, 12, 1, 1, 0));
      next[s] = ring_job(ring_box(s, 8, 2, 1, 1));
    end
    quiesce();
    for (int s = 0; s < 4; s++) begin
      longint last = big[s].last_edge;
      longint read_edge = big[s].output_last_edge - 6;
      note($sformatf("MEASURE ring_buffer release_edge slice %0d last_beat %0d read_edge %0d waiting_beats %0d %0d next_beats %0d to %0d",
                     s, last, read_edge, waiting[s].first_edge, waiting[s].last_edge, next[s].first_edge, next[s].last_edge));
      if (cut[s].first_edge != last + 1 || cut[s].last_edge != last + 2 || waiting[s].first_edge != last + 3)
        fail($sformatf("release_edge: slice %0d did not take the cut block and the waiting block's first beat straight after block N", s));
      if (read_edge <= last + 2)
        fail($sformatf("release_edge: slice %0d released block N at %0d, before any beat had to wait", s, read_edge));
      if (waiting[s].last_edge != read_edge + 3 || next[s].first_edge != read_edge + 4 || next[s].last_edge != read_edge + 7)
        fail($sformatf("release_edge: slice %0d took the waiting beat at %0d and the next block at %0d to %0d, expected %0d and %0d to %0d",
                       s, waiting[s].last_edge, next[s].first_edge, next[s].last_edge, read_edge + 3, read_edge + 4, read_edge + 7));
    end
    for (int s = 0; s < 4; s++)
      if (!model.length_error[s])
        fail($sformatf("release_edge: the model holds no length error for slice %0d", s));
    check_registers();
  endtask

  task automatic test_ring_buffer();
    nic_setup(120, 0, 15, 100);
    sources(0, 0);
    bring_up(40.0);
    check_identity();
    for (int s = 0; s < 4; s++)
      ring_head[s] = 0;
    ring_wrap();
    ring_full_after_small();
    ring_several_resident();
    ring_release_across_wrap();
    ring_reset_mid_ring();
    ring_alternating();
    ring_table_full();
    ring_tlast();
    ring_paused_latency();
    ring_early_tlast();
    ring_release_and_grant();
    ring_table_bound();
    ring_release_edge();
  endtask
