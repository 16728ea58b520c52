diff --git a/model/resharder_model_pkg.sv b/model/resharder_model_pkg.sv
index 8bcf409..84193e5 100644
--- a/model/resharder_model_pkg.sv
+++ b/model/resharder_model_pkg.sv
@@ -4,6 +4,7 @@ package resharder_model_pkg;
   localparam int FLIT_CHUNKS = 8;
   localparam int BEAT_CHUNKS = 4;
   localparam int CREDIT_MAX = 255;
+  localparam int FLIT_CREDITS_MAX = 3;
 
   typedef logic [63:0] chunk_t;
 
@@ -182,6 +183,9 @@ package resharder_model_pkg;
     bit order;
     int unsigned index;
     int unsigned count;
+    int unsigned ordinal;
+    int unsigned chunks;
+    bit opens;
 
     function logic [255:0] beat(int index);
       logic [255:0] data;
@@ -205,6 +209,7 @@ package resharder_model_pkg;
     bit length_error[4];
     bit length_error_known[4];
     longint unsigned flits_sent[4];
+    int unsigned descriptors[4];
     logic [63:0] last_base;
     bit last_base_known;
 
@@ -225,6 +230,7 @@ package resharder_model_pkg;
         length_error[slice] = 0;
         length_error_known[slice] = 1;
         flits_sent[slice] = 0;
+        descriptors[slice] = 0;
       end
       for (int peer = 0; peer < 128; peer++)
         credit[peer] = 0;
@@ -295,7 +301,10 @@ package resharder_model_pkg;
     // flits of one well-formed block; chunks at or past received are undefined
     function void add_block(resharder_command command, int unsigned block, chunk_t data[$], int unsigned received);
       resharder_sub_block list[$];
+      int unsigned first_ordinal;
       walk(command, list);
+      first_ordinal = descriptors[command.slice];
+      descriptors[command.slice] += list.size();
       foreach (list[index]) begin
         resharder_sub_block sub = list[index];
         int unsigned order[$];
@@ -333,6 +342,9 @@ package resharder_model_pkg;
           flit.order = command.order;
           flit.index = f;
           flit.count = sub.flits();
+          flit.ordinal = first_ordinal + index;
+          flit.chunks = order.size();
+          flit.opens = f == 0;
           expected[command.slice].push_back(flit);
           flits_sent[command.slice]++;
         end
@@ -401,6 +413,51 @@ package resharder_model_pkg;
     function int unsigned credit_of(int unsigned peer);
       return peer < num_peers ? credit[peer] : 0;
     endfunction
+
+    // a sub-block that starts inside an open flit saves a flit when it ends at or past its start slot,
+    // and the flit of its last chunk carries that credit
+    function int unsigned merge_surplus(int unsigned start, int unsigned chunks);
+      if (start == 0)
+        return 0;
+      return (chunks + FLIT_CHUNKS - 1) / FLIT_CHUNKS + 1 - (start + chunks + FLIT_CHUNKS - 1) / FLIT_CHUNKS;
+    endfunction
+
+    // flits of one slice with the flit merge on; joined[i] lets sub-block i continue into sub-block i+1
+    function void merged_flits(int unsigned chunks[$], bit joined[$], ref int unsigned bytes[$], ref int unsigned credits[$]);
+      int unsigned used = 0;
+      int unsigned held = 0;
+      bytes.delete();
+      credits.delete();
+      foreach (chunks[i]) begin
+        int unsigned left = chunks[i];
+        int unsigned start;
+        if (used > 0 && !(i > 0 && joined[i-1] && held < FLIT_CREDITS_MAX)) begin
+          bytes.push_back(8 * used);
+          credits.push_back(held);
+          used = 0;
+        end
+        if (used == 0)
+          held = 1;
+        start = used;
+        while (left > 0) begin
+          int unsigned take = FLIT_CHUNKS - used < left ? FLIT_CHUNKS - used : left;
+          used += take;
+          left -= take;
+          if (left == 0)
+            held += merge_surplus(start, chunks[i]);
+          if (used == FLIT_CHUNKS) begin
+            bytes.push_back(8 * FLIT_CHUNKS);
+            credits.push_back(held);
+            used = 0;
+            held = 1;
+          end
+        end
+      end
+      if (used > 0) begin
+        bytes.push_back(8 * used);
+        credits.push_back(held);
+      end
+    endfunction
   endclass
 
 endpackage
diff --git a/tb/resharder_tb.sv b/tb/resharder_tb.sv
index 221a3fe..9a3961e 100644
--- a/tb/resharder_tb.sv
+++ b/tb/resharder_tb.sv
@@ -22,6 +22,7 @@ module resharder_tb;
   localparam int ADDRESS_CUT = 16'h0010;
   localparam int ADDRESS_CREDIT = 16'h0100;
   localparam int ADDRESS_CONTROL = 16'h0007;
+  localparam int ADDRESS_SLICE_CONTROL = 16'h0003;
   localparam int ADDRESS_FLITS = 16'h0002;
 
   localparam int COMMAND_LEAD = 13;
@@ -202,6 +203,16 @@ module resharder_tb;
   int latency_count;
   bit latency_on;
   bit credit_reserve;
+  bit flit_merge[4];
+  resharder_flit merge_piece[4];
+  int unsigned merge_index[4];
+  int unsigned merge_offset[4];
+  longint flits_saved[4];
+  longint credits_reserved[4];
+  longint credits_released[4];
+  int unsigned merges_seen[4];
+  int unsigned merge_bytes[4][$];
+  int unsigned merge_credits[4][$];
   longint sub_block_start[4];
   bit sub_block_stalled[4];
   int unsigned paced_sub_blocks;
@@ -453,6 +464,10 @@ module resharder_tb;
     flits_taken[s]++;
     if (flit_peer[s] !== nic_first_peer[s])
       fail($sformatf("slice %0d: peer %0d on the second beat, %0d on the first", s, flit_peer[s], nic_first_peer[s]));
+    if (flit_merge[s]) begin
+      take_merged(s);
+      return;
+    end
     if (model.expected[s].size() == 0) begin
       fail($sformatf("slice %0d: flit to peer %0d that no command asked for", s, flit_peer[s]));
       return;
@@ -936,6 +951,8 @@ module resharder_tb;
       model.status &= ~value[4:0];
     if (node == 0 && address == ADDRESS_CONTROL)
       credit_reserve = value[0];
+    if (node > 0 && address == ADDRESS_SLICE_CONTROL)
+      flit_merge[node-1] = value[0];
     if (node > 0 && address == ADDRESS_STATUS && value[0]) begin
       model.length_error[node-1] = 0;
       model.length_error_known[node-1] = 1;
@@ -979,9 +996,13 @@ module resharder_tb;
       return registers_settled && model.length_error_known[node-1];
     end
     if (address == ADDRESS_FLITS) begin
-      value = 32'(model.flits_sent[node-1]);
+      value = 32'(model.flits_sent[node-1] - flits_saved[node-1]);
       return registers_settled;
     end
+    if (address == ADDRESS_SLICE_CONTROL) begin
+      value = {31'd0, flit_merge[node-1]};
+      return 1;
+    end
     return 1;
   endfunction
 
@@ -1001,6 +1022,7 @@ module resharder_tb;
       block_index[s] = 0;
       block_refresh[s] = 1;
       nic_have_first[s] = 0;
+      merge_reset(s);
     end
     model.core_reset();
     foreach (keep[i]) begin
@@ -1396,6 +1418,7 @@ module resharder_tb;
 
   `include "resharder_tb_tests.svh"
   `include "resharder_tb_credit.svh"
+  `include "resharder_tb_merge.svh"
 
   initial begin
     core_rst_n = 1;
@@ -1458,6 +1481,7 @@ module resharder_tb;
     command_waits = 0;
     commands_before_wait = 0;
     for (int s = 0; s < 4; s++) begin
+      merge_reset(s);
       act_tvalid[s] = 0;
       act_tdata[s] = 0;
       act_tlast[s] = 0;
@@ -1501,7 +1525,7 @@ module resharder_tb;
     random = new(seed);
     model = new(NUM_PEERS);
     if (!(test_name inside {"workload", "narrow", "column", "reset", "ring", "reset_min", "backpressure", "credits", "malformed", "random",
-                          "mix_replay", "ring_buffer", "credit_reserve"}))
+                          "mix_replay", "ring_buffer", "credit_reserve", "flit_merge"}))
       fail($sformatf("no test named %s", test_name));
     // a short test may follow another in one run, since the bench holds at most twelve runs
     if (!$value$plusargs("then=%s", then_name))
@@ -1621,5 +1645,13 @@ module resharder_tb;
     end
   end
 
+  initial begin
+    wait (test_go);
+    if (test_name == "flit_merge") begin
+      test_flit_merge();
+      finish_test();
+    end
+  end
+
 
 endmodule
diff --git a/tb/resharder_tb_merge.svh b/tb/resharder_tb_merge.svh
new file mode 100644
index 0000000..da4efc9
--- /dev/null
+++ b/tb/resharder_tb_merge.svh
@@ -0,0 +1,404 @@
+
+  // flit merge revision
+  function automatic void merge_reset(int s);
+    flit_merge[s] = 0;
+    merge_piece[s] = null;
+    merge_index[s] = 0;
+    merge_offset[s] = 0;
+    flits_saved[s] = 0;
+    credits_reserved[s] = 0;
+    credits_released[s] = 0;
+  endfunction
+
+  // a sub-block that starts inside a flit: the next descriptor, for the same peer, its tile complete, below 3 credits
+  function automatic void check_join(int s, resharder_flit previous, resharder_flit next, int unsigned held, string where);
+    merges_seen[s]++;
+    if (previous == null) begin
+      fail($sformatf("%s: sub-block %0d of block %0d starts inside a flit with nothing before it", where, next.sub_block, next.block));
+      return;
+    end
+    if (next.peer != previous.peer)
+      fail($sformatf("%s: merges peer %0d into a flit of peer %0d", where, next.peer, previous.peer));
+    if (next.ordinal != previous.ordinal + 1)
+      fail($sformatf("%s: merges descriptor %0d after descriptor %0d, across one that sends nothing", where, next.ordinal,
+                     previous.ordinal));
+    if (held >= FLIT_CREDITS_MAX)
+      fail($sformatf("%s: merges block %0d sub-block %0d into a flit that already carries %0d credits", where, next.block,
+                     next.sub_block, held));
+    if (!job_by_id.exists(next.block) || job_by_id[next.block].last_edge < 0 || job_by_id[next.block].last_edge >= cycle)
+      fail($sformatf("%s: merges block %0d before its tile is complete", where, next.block));
+  endfunction
+
+  // one flit with the merge on: the run of chunks in descriptor order, cut into flits at the design's choice of merges
+  function automatic void take_merged(int s);
+    string where = $sformatf("slice %0d flit %0d", s, flits_taken[s] - 1);
+    int unsigned count = flit_bytes[s] / 8;
+    int unsigned held = 1;
+    bit ended = 0;
+    resharder_flit piece;
+    if (flit_bytes[s] % 8 != 0 || count == 0 || count > 8) begin
+      fail($sformatf("%s: bytes %0d", where, flit_bytes[s]));
+      return;
+    end
+    for (int k = 0; k < 8; k++) begin
+      logic [63:0] seen = k < 4 ? nic_first_data[s][64*k +: 64] : flit_data[s][64*(k-4) +: 64];
+      if (k >= count) begin
+        if (seen !== 0)
+          fail($sformatf("%s: padding chunk %0d is %h", where, k, seen));
+        continue;
+      end
+      if (merge_piece[s] == null || merge_index[s] >= merge_piece[s].bytes / 8) begin
+        if (model.expected[s].size() == 0) begin
+          fail($sformatf("%s: flit to peer %0d that no command asked for", where, nic_first_peer[s]));
+          return;
+        end
+        piece = model.expected[s].pop_front();
+        flits_saved[s]++;
+        if (piece.opens) begin
+          if (k > 0)
+            check_join(s, merge_piece[s], piece, held, where);
+          merge_offset[s] = k;
+          credits_reserved[s] += (piece.chunks + 7) / 8;
+        end
+        merge_piece[s] = piece;
+        merge_index[s] = 0;
+      end
+      piece = merge_piece[s];
+      if (nic_first_peer[s] !== 7'(piece.peer))
+        fail($sformatf("%s: peer %0d, chunk %0d is for peer %0d", where, nic_first_peer[s], k, piece.peer));
+      if (piece.known[merge_index[s]] && seen !== piece.chunk[merge_index[s]])
+        fail($sformatf("%s: chunk %0d is %h, expected %h (block %0d sub-block %0d)", where, k, seen, piece.chunk[merge_index[s]],
+                       piece.block, piece.sub_block));
+      merge_index[s]++;
+      ended = merge_index[s] == piece.bytes / 8 && (model.expected[s].size() == 0 || model.expected[s][0].opens);
+      if (ended)
+        held += model.merge_surplus(merge_offset[s], piece.chunks);
+    end
+    flits_saved[s]--;
+    if (count < 8 && !ended)
+      fail($sformatf("%s: padded at %0d bytes inside block %0d sub-block %0d", where, flit_bytes[s], piece.block, piece.sub_block));
+    if (flit_credits[s] !== 2'(held))
+      fail($sformatf("%s: credits %0d, expected %0d", where, flit_credits[s], held));
+
+    // credits released against credits reserved, equal at the end of every sub-block
+    credits_released[s] += flit_credits[s];
+    if (credits_released[s] > credits_reserved[s] || (ended && credits_released[s] != credits_reserved[s]))
+      fail($sformatf("%s: %0d credits released against %0d reserved", where, credits_released[s], credits_reserved[s]));
+    merge_bytes[s].push_back(flit_bytes[s]);
+    merge_credits[s].push_back(flit_credits[s]);
+    count_output_beat(piece.block);
+    payload_edge[s].push_back(cycle);
+    payload_bytes[s].push_back(flit_bytes[s]);
+    occupancy[piece.peer] += flit_credits[s];
+    granted[piece.peer] -= flit_credits[s];
+    if (granted[piece.peer] < 0)
+      fail($sformatf("slice %0d: flit to peer %0d beyond the credits granted", s, piece.peer));
+    else if (credit_reserve && granted[piece.peer] < 2)
+      fail($sformatf("slice %0d: flit to peer %0d took the credits held for retransmit", s, piece.peer));
+  endfunction
+
+  task automatic set_flit_merge(bit on);
+    for (int n = 1; n < NODES; n++)
+      ring_write(n, ADDRESS_SLICE_CONTROL, {31'd0, on});
+    for (int n = 1; n < NODES; n++) begin
+      ring_post_read(n, ADDRESS_SLICE_CONTROL);
+      ring_post_read(n, ADDRESS_ID);
+    end
+    ring_idle();
+  endtask
+
+  // the flits slice 0 must send for what the model holds, every sub-block joining the next one for the same peer
+  function automatic void merge_plan(ref int unsigned bytes[$], ref int unsigned credits[$]);
+    int unsigned chunks[$];
+    bit joined[$];
+    resharder_flit opening[$];
+    foreach (model.expected[0][i])
+      if (model.expected[0][i].opens)
+        opening.push_back(model.expected[0][i]);
+    foreach (opening[i]) begin
+      chunks.push_back(opening[i].chunks);
+      joined.push_back(i + 1 < opening.size() && opening[i+1].peer == opening[i].peer
+                       && opening[i+1].ordinal == opening[i].ordinal + 1);
+    end
+    model.merged_flits(chunks, joined, bytes, credits);
+  endfunction
+
+  // with the filler, twelve full flits of another peer stall the read side with the output held, so the case's
+  // descriptors and tile are all in the slice before its first sub-block is stepped; without it the merges of the
+  // first sub-blocks would be left to the timing of the early reads
+  task automatic merge_case(string name, bit on, resharder_config setup, resharder_command boxes[$], bit filler = 1);
+    resharder_config ahead = new();
+    int unsigned bytes[$];
+    int unsigned credits[$];
+    set_strides(ahead, 60, 0, 0, 0);
+    quiesce();
+    merge_bytes[0].delete();
+    merge_credits[0].delete();
+    block_gap[0] = 100;
+    ready_low[0] = 1;
+    if (filler) begin
+      write_config(ahead);
+      void'(add_job(make_box(0, 96, 0, 1, 0, 1, 0, 0)));
+      wait_cycles(100);
+    end
+    write_config(setup);
+    foreach (boxes[i])
+      void'(add_job(boxes[i]));
+    merge_plan(bytes, credits);
+    wait_cycles(200);
+    block_gap[0] = 0;
+    block_refresh[0] = 1;
+    wait_cycles(250);
+    ready_low[0] = 0;
+    quiesce();
+    if (!on)
+      return;
+    note($sformatf("MEASURE flit_merge %s flits %0d bytes %p credits %p", name, merge_bytes[0].size(), merge_bytes[0], merge_credits[0]));
+    if (merge_bytes[0].size() != bytes.size())
+      fail($sformatf("%s: %0d flits, the model merges into %0d", name, merge_bytes[0].size(), bytes.size()));
+    else
+      foreach (bytes[i])
+        if (merge_bytes[0][i] != bytes[i] || merge_credits[0][i] != credits[i])
+          fail($sformatf("%s: flit %0d has %0d bytes and %0d credits, the model gives %0d and %0d", name, i, merge_bytes[0][i],
+                         merge_credits[0][i], bytes[i], credits[i]));
+  endtask
+
+  // a block that ends on a partial flit while the next block for the same peer waits for its last beats
+  task automatic late_tile_case(bit on);
+    resharder_config setup = new();
+    tb_job first;
+    tb_job second;
+    longint taken;
+    set_strides(setup, 6, 0, 0, 0);
+    quiesce();
+    write_config(setup);
+    taken = flits_taken[0];
+    first = add_job(make_box(0, 5, 0, 1, 0, 1, 0, 0));
+    second = add_job(make_box(0, 3, 0, 8, 0, 1, 0, 0));
+    while (first.last_edge < 0)
+      @(posedge core_clk);
+    block_gap[0] = 100;
+    block_refresh[0] = 1;
+    wait_cycles(300);
+    if (second.last_edge >= 0)
+      fail("late tile: the second block was not held back");
+    if (flits_taken[0] != taken + 1)
+      fail($sformatf("late tile: %0d flits left while the next tile was incomplete, expected the padded one", flits_taken[0] - taken));
+    else if (on && (merge_bytes[0].size() == 0 || merge_bytes[0][merge_bytes[0].size()-1] != 40))
+      fail("late tile: the partial flit did not leave padded at 40 bytes");
+    block_gap[0] = 0;
+    quiesce();
+  endtask
+
+  // the next block's descriptor is in the slice and its tile bound but not complete when the block ahead decides
+  // its last sub-block, which is then sent padded although the next sub-block has its peer
+  task automatic bound_tile_case(bit on);
+    resharder_config setup = new();
+    tb_job first;
+    tb_job second;
+    longint taken;
+    setup.ncut[0] = 2;
+    setup.cut[0][0] = 8;
+    setup.cut[0][1] = 16;
+    set_strides(setup, 13, 1, 0, 0);
+    quiesce();
+    write_config(setup);
+    taken = flits_taken[0];
+    first = add_job(make_box(0, 21, 0, 1, 0, 1, 0, 0));
+    first.hold = 40;
+    second = add_job(make_box(16, 5, 0, 2, 0, 1, 0, 0));
+    second.hold = 1000000;
+    while (first.last_edge < 0)
+      @(posedge core_clk);
+    wait_cycles(300);
+    if (second.block_taken != 0)
+      fail("bound tile: the second block was not held back");
+    if (flits_taken[0] != taken + 3)
+      fail($sformatf("bound tile: %0d flits left while the next tile was incomplete, expected 3", flits_taken[0] - taken));
+    else if (on && (merge_bytes[0].size() == 0 || merge_bytes[0][merge_bytes[0].size()-1] != 40))
+      fail("bound tile: the partial flit did not leave padded at 40 bytes");
+    second.hold = 0;
+    block_refresh[0] = 1;
+    quiesce();
+  endtask
+
+
+  // the next sub-block's descriptor follows the last one by 1 to 4 cycles, held back by its peer's credits while
+  // the block is written, so the decision finds it in the plan register, the walk or the intake's output
+  task automatic late_descriptor_case(bit on);
+    resharder_config spend = new();
+    resharder_config setup = new();
+    int unsigned peer = 23;
+    set_strides(spend, peer, 0, 0, 0);
+    setup.ncut[0] = 1;
+    setup.cut[0][0] = 5;
+    set_strides(setup, peer, 0, 0, 0);
+    for (int spacing = 1; spacing <= 4; spacing++) begin
+      tb_job job;
+      int unsigned first;
+      quiesce();
+      returns_on = 0;
+
+      // spend the peer's credits in whole flits
+      write_config(spend);
+      while (model.credit[peer] > 0) begin
+        int rows = model.credit[peer] > 32 ? 32 : model.credit[peer];
+        void'(add_job(make_box(0, 8, 0, rows, 0, 1, 0, 0)));
+      end
+      quiesce();
+
+      write_config(setup);
+      first = merge_bytes[0].size();
+      job = add_job(make_box(0, 8, 0, 1, 0, 1, 0, 0));
+      while (job.last_edge < 0)
+        @(posedge core_clk);
+      wait_cycles(40);
+      extra_peer.push_back(peer);
+      extra_count.push_back(1);
+      wait_cycles(spacing);
+      extra_peer.push_back(peer);
+      extra_count.push_back(1);
+      quiesce();
+      returns_on = 1;
+      if (on) begin
+        note($sformatf("MEASURE flit_merge late descriptor spacing %0d flits %0d", spacing, merge_bytes[0].size() - first));
+        // the last descriptor takes three edges from the intake's output to the decision at its first read, so a
+        // next one up to 3 cycles behind it has passed the intake by then
+        if (spacing <= 3 && merge_bytes[0].size() - first != 1)
+          fail($sformatf("late descriptor: the next sub-block %0d cycles behind was not merged, %0d flits",
+                         spacing, merge_bytes[0].size() - first));
+      end
+    end
+  endtask
+
+  // four one-read blocks of peer 4 fill the table behind the filler, so the fifth waits for the first one's entry,
+  // whose release reaches the writer in the cycle in which the fourth decides its merge
+  // that entry is still complete but holds the block four earlier, so the fourth must leave padded
+  task automatic pass_bit_case(bit on);
+    resharder_config ahead = new();
+    resharder_config setup = new();
+    int unsigned chunks[$] = '{96, 2, 2, 2, 2, 2};
+    bit joined[$] = '{0, 1, 1, 1, 0, 0};
+    int unsigned bytes[$];
+    int unsigned credits[$];
+    set_strides(ahead, 60, 0, 0, 0);
+    set_strides(setup, 4, 0, 0, 0);
+    quiesce();
+    merge_bytes[0].delete();
+    merge_credits[0].delete();
+    block_gap[0] = 100;
+    ready_low[0] = 1;
+    write_config(ahead);
+    void'(add_job(make_box(0, 96, 0, 1, 0, 1, 0, 0)));
+    wait_cycles(100);
+    write_config(setup);
+    for (int b = 0; b < 5; b++)
+      void'(add_job(make_box(0, 2, 0, 1, 0, 1, 0, 0)));
+    wait_cycles(200);
+    block_gap[0] = 0;
+    block_refresh[0] = 1;
+    wait_cycles(250);
+    ready_low[0] = 0;
+    quiesce();
+    if (!on)
+      return;
+
+    model.merged_flits(chunks, joined, bytes, credits);
+    note($sformatf("MEASURE flit_merge pass bit flits %0d bytes %p credits %p", merge_bytes[0].size(), merge_bytes[0], merge_credits[0]));
+    if (merge_bytes[0].size() != bytes.size())
+      fail($sformatf("pass bit: %0d flits, expected %0d with the fourth block padded", merge_bytes[0].size(), bytes.size()));
+    else
+      foreach (bytes[i])
+        if (merge_bytes[0][i] != bytes[i] || merge_credits[0][i] != credits[i])
+          fail($sformatf("pass bit: flit %0d has %0d bytes and %0d credits, expected %0d and %0d", i, merge_bytes[0][i],
+                         merge_credits[0][i], bytes[i], credits[i]));
+  endtask
+
+  task automatic test_flit_merge();
+    resharder_config setup;
+    resharder_command boxes[$];
+    nic_setup(48, 0, 15, 100);
+    sources(0, 0);
+    bring_up(40.0);
+    check_identity();
+    for (int on = 0; on < 2; on++) begin
+      set_flit_merge(on);
+
+      // runs of 16 B and 8 B sub-blocks to one peer close at 3 credits
+      setup = new();
+      even_cuts(setup, 0, 2, 32);
+      set_strides(setup, 3, 0, 0, 0);
+      boxes = '{make_box(0, 32, 0, 1, 0, 1, 0, 0)};
+      merge_case("16 B runs", on, setup, boxes);
+      setup = new();
+      even_cuts(setup, 0, 1, 8);
+      set_strides(setup, 3, 0, 0, 0);
+      boxes = '{make_box(0, 7, 0, 1, 0, 1, 0, 1)};
+      merge_case("8 B runs", on, setup, boxes);
+
+      // sub-blocks longer than a flit, in both orders
+      setup = new();
+      setup.ncut[0] = 2;
+      setup.cut[0][0] = 4;
+      setup.cut[0][1] = 13;
+      set_strides(setup, 8, 0, 0, 0);
+      boxes = '{make_box(0, 16, 0, 1, 0, 1, 0, 0)};
+      merge_case("long sub-blocks, row order", on, setup, boxes);
+      boxes = '{make_box(1, 14, 0, 2, 0, 2, 0, 1)};
+      merge_case("long sub-blocks, column order", on, setup, boxes);
+
+      // across a tile change, behind a first sub-block of another peer that fills the packer's rows
+      setup = new();
+      setup.ncut[0] = 1;
+      setup.cut[0][0] = 96;
+      set_strides(setup, 9, 1, 0, 0);
+      boxes = '{make_box(0, 100, 0, 1, 0, 1, 0, 0), make_box(96, 6, 0, 1, 0, 1, 0, 0)};
+      merge_case("tile change", on, setup, boxes, 0);
+
+      // a peer change, and a dropped descriptor between two sub-blocks of one peer, do not merge
+      setup = new();
+      even_cuts(setup, 0, 3, 9);
+      set_strides(setup, 10, 1, 0, 0);
+      boxes = '{make_box(0, 8, 0, 1, 0, 1, 0, 0)};
+      merge_case("peer change", on, setup, boxes);
+      setup = new();
+      even_cuts(setup, 0, 2, 6);
+      set_strides(setup, 5, 64, 0, 0);
+      boxes = '{make_box(0, 6, 0, 1, 0, 1, 0, 0)};
+      merge_case("dropped descriptor", on, setup, boxes);
+
+      late_descriptor_case(on);
+      late_tile_case(on);
+      bound_tile_case(on);
+      pass_bit_case(on);
+      check_registers();
+    end
+
+    // mixed traffic with the merge on, the credit reserve in the later phases, and a core reset
+    for (int phase = 0; phase < 4; phase++) begin
+      setup = random_config(random.chance(30));
+      if (phase == 1) begin
+        even_cuts(setup, 0, random.between(1, 3), 48);
+        setup.stride[0] = random.below(2);
+      end
+      nic_setup(48, random.below(4), random.between(1, 15), random.between(30, 100));
+      return_gap = random.below(50);
+      sources(random.below(40), random.below(40));
+      write_config(setup);
+      if (phase >= 2)
+        set_credit_reserve(1);
+      for (int k = 0; k < 10; k++)
+        void'(add_job(random_box(random.below(4))));
+      if (phase == 2) begin
+        wait_cycles(random.between(50, 400));
+        core_reset_pulse(25.0);
+        check_identity();
+        quiesce();
+        set_flit_merge(1);
+        for (int k = 0; k < 8; k++)
+          void'(add_job(random_box(random.below(4))));
+      end
+      check_registers(phase == 3);
+    end
+    note($sformatf("MEASURE flit_merge merges %0d %0d %0d %0d", merges_seen[0], merges_seen[1], merges_seen[2], merges_seen[3]));
+  endtask
