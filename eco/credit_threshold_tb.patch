diff --git a/tb/resharder_tb.sv b/tb/resharder_tb.sv
index 88809b8..b447cd1 100644
--- a/tb/resharder_tb.sv
+++ b/tb/resharder_tb.sv
@@ -21,6 +21,7 @@ module resharder_tb;
   localparam int ADDRESS_LAST_BASE = 16'h0005;
   localparam int ADDRESS_CUT = 16'h0010;
   localparam int ADDRESS_CREDIT = 16'h0100;
+  localparam int ADDRESS_CONTROL = 16'h0007;
   localparam int ADDRESS_FLITS = 16'h0002;
 
   localparam int COMMAND_LEAD = 13;
@@ -199,6 +200,7 @@ module resharder_tb;
   int latency_max;
   int latency_count;
   bit latency_on;
+  bit credit_reserve;
   longint sub_block_start[4];
   bit sub_block_stalled[4];
   int unsigned paced_sub_blocks;
@@ -456,6 +458,8 @@ module resharder_tb;
       granted[flit.peer] -= flit_credits[s];
       if (granted[flit.peer] < 0)
         fail($sformatf("slice %0d: flit to peer %0d beyond the credits granted", s, flit.peer));
+      else if (credit_reserve && granted[flit.peer] < 2)
+        fail($sformatf("slice %0d: flit to peer %0d took the credits held for retransmit", s, flit.peer));
     end
     // time only blocks that streamed without a pause, because a pause in the last lines can send the first flit before the last beat
     if (flit.first && latency_on && job_by_id.exists(flit.block) && !job_by_id[flit.block].paused) begin
@@ -904,6 +908,8 @@ module resharder_tb;
       return 32'h001f_1f1f;
     if (address >= ADDRESS_CUT && address < ADDRESS_CUT + 48)
       return 32'h0000_ffff;
+    if (address == ADDRESS_CONTROL)
+      return 32'h0000_0001;
     return 0;
   endfunction
 
@@ -914,6 +920,8 @@ module resharder_tb;
     end
     if (node == 0 && address == ADDRESS_STATUS)
       model.status &= ~value[4:0];
+    if (node == 0 && address == ADDRESS_CONTROL)
+      credit_reserve = value[0];
     if (node > 0 && address == ADDRESS_STATUS && value[0]) begin
       model.length_error[node-1] = 0;
       model.length_error_known[node-1] = 1;
@@ -1000,6 +1008,9 @@ module resharder_tb;
       shadow[address] = 0;
       shadow_known[address] = 1;
     end
+    shadow[ADDRESS_CONTROL] = 0;
+    shadow_known[ADDRESS_CONTROL] = 1;
+    credit_reserve = 0;
     registers_settled = 0;
     window_start.push_back(ring_cycle);
     window_end.push_back(64'h7fff_ffff_ffff);
@@ -1369,6 +1380,7 @@ module resharder_tb;
   endfunction
 
   `include "resharder_tb_tests.svh"
+  `include "resharder_tb_credit.svh"
 
   initial begin
     core_rst_n = 1;
@@ -1414,6 +1426,7 @@ module resharder_tb;
     latency_on = 0;
     latency_max = 0;
     latency_count = 0;
+    credit_reserve = 0;
     paced_sub_blocks = 0;
     run_latency_max = 0;
     run_latency_measured = 0;
@@ -1472,7 +1485,7 @@ module resharder_tb;
     random = new(seed);
     model = new(NUM_PEERS);
     if (!(test_name inside {"workload", "narrow", "column", "reset", "ring", "reset_min", "backpressure", "credits", "malformed", "random",
-                          "mix_replay", "ring_buffer"}))
+                          "mix_replay", "ring_buffer", "credit_reserve"}))
       fail($sformatf("no test named %s", test_name));
     // a short test may follow another in one run, since the bench holds at most twelve runs
     if (!$value$plusargs("then=%s", then_name))
@@ -1584,5 +1597,13 @@ module resharder_tb;
     end
   end
 
+  initial begin
+    wait (test_go);
+    if (test_name == "credit_reserve") begin
+      test_credit_reserve();
+      finish_test();
+    end
+  end
+
 
 endmodule
diff --git a/tb/resharder_tb_credit.svh b/tb/resharder_tb_credit.svh
new file mode 100644
index 0000000..00e1055
--- /dev/null
+++ b/tb/resharder_tb_credit.svh
@@ -0,0 +1,174 @@
+
+  // credit threshold revision
+  task automatic set_credit_reserve(bit on);
+    ring_write(0, ADDRESS_CONTROL, {31'd0, on});
+    ring_post_read(0, ADDRESS_CONTROL);
+    ring_post_read(0, ADDRESS_ID);
+    ring_idle();
+  endtask
+
+  function automatic void give_credits(int unsigned peer, int unsigned count);
+    while (count > 0) begin
+      int unsigned part = count > 15 ? 15 : count;
+      extra_peer.push_back(peer);
+      extra_count.push_back(part);
+      count -= part;
+    end
+  endfunction
+
+  // edges from the first return to peer that the design samples to the first beat of the chosen flits of slice 0
+  task automatic time_flits(int unsigned peer, int unsigned pick[$], ref int edges[$]);
+    longint start = -1;
+    longint since = cycle;
+    int unsigned seen = 0;
+    int unsigned found = 0;
+    while (found < pick.size()) begin
+      @(posedge core_clk);
+      if (start < 0 && credit_valid === 1 && credit_peer === 7'(peer))
+        start = cycle;
+      if (flit_valid[0] === 1 && flit_ready[0] === 1 && flit_last[0] === 0) begin
+        if (start < 0)
+          fail($sformatf("a flit to peer %0d left before the return that lets it issue", flit_peer[0]));
+        foreach (pick[i])
+          if (pick[i] == seen) begin
+            edges.push_back(int'(cycle - start));
+            found++;
+          end
+        seen++;
+      end
+      if (cycle - since > 2000) begin
+        fail($sformatf("peer %0d: no descriptor issued within 2000 cycles of the returns", peer));
+        return;
+      end
+    end
+  endtask
+
+  function automatic bit slice0_moved(longint taken);
+    return flits_taken[0] != taken || nic_have_first[0];
+  endfunction
+
+  // a descriptor waits one credit short of its threshold, then issues as the last credit lands
+  task automatic threshold_case(bit on, int unsigned peer, ref int edges[$], input int unsigned flits = 3);
+    resharder_config setup = new();
+    int unsigned need = flits + (on ? 2 : 0);
+    string state = on ? "credit_reserve set" : "credit_reserve clear";
+    longint taken;
+    logic [31:0] value;
+    int unsigned pick[$];
+    set_strides(setup, peer, 0, 0, 0);
+    quiesce();
+    write_config(setup);
+    set_credit_reserve(on);
+    returns_on = 0;
+
+    give_credits(peer, need - 1);
+    wait_cycles(20);
+    taken = flits_taken[0];
+    void'(add_job(make_box(0, 8 * flits, 0, 1, 0, 1, 0, 0)));
+    wait_cycles(300);
+    if (slice0_moved(taken))
+      fail($sformatf("peer %0d: a descriptor of %0d flits issued at %0d credits, %s", peer, flits, need - 1, state));
+    ring_get(0, ADDRESS_CREDIT + peer, value);
+    if (value !== need - 1)
+      fail($sformatf("peer %0d: CREDIT reads %0d while the descriptor waits, expected %0d", peer, value, need - 1));
+    give_credits(peer, 1);
+    pick = '{0};
+    time_flits(peer, pick, edges);
+    quiesce();
+    ring_get(0, ADDRESS_CREDIT + peer, value);
+    if (value !== need - flits)
+      fail($sformatf("peer %0d: CREDIT reads %0d after the issue, expected %0d", peer, value, need - flits));
+
+    // one credit returned in every cycle, so returns meet both issues on the peer
+    taken = flits_taken[0];
+    void'(add_job(make_box(0, 8 * flits, 0, 1, 0, 1, 0, 1)));
+    void'(add_job(make_box(0, 8 * flits - 3, 0, 1, 0, 1, 0, 0)));
+    wait_cycles(300);
+    if (slice0_moved(taken))
+      fail($sformatf("peer %0d: a descriptor of %0d flits issued at %0d credits, %s", peer, flits, need - flits, state));
+    for (int k = 0; k < 2 * flits + 4; k++)
+      give_credits(peer, 1);
+    pick = '{0, flits};
+    time_flits(peer, pick, edges);
+    quiesce();
+    returns_on = 1;
+    check_registers();
+  endtask
+
+  task automatic test_credit_reserve();
+    resharder_config setup;
+    int clear_edges[$];
+    int set_edges[$];
+    nic_setup(40, 0, 15, 100);
+    for (int p = 20; p < 26; p++)
+      capacity[p] = 0;
+    sources(0, 0);
+    bring_up(40.0);
+    check_identity();
+    ring_post_read(0, ADDRESS_CONTROL);
+    ring_post_read(0, ADDRESS_ID);
+    ring_idle();
+
+    // the same descriptors with the bit clear and set; only the threshold may differ, not the timing after it
+    threshold_case(0, 20, clear_edges);
+    threshold_case(1, 21, set_edges);
+    if (clear_edges.size() != 3 || set_edges.size() != 3)
+      fail("a threshold case timed fewer than three flits");
+    else begin
+      note($sformatf("MEASURE credit_reserve edges_to_flit clear %0d %0d %0d set %0d %0d %0d", clear_edges[0], clear_edges[1],
+                     clear_edges[2], set_edges[0], set_edges[1], set_edges[2]));
+      for (int i = 0; i < 3; i++)
+        if (set_edges[i] != clear_edges[i])
+          fail($sformatf("threshold case %0d: %0d edges from the return to the flit with credit_reserve set, %0d clear", i,
+                         set_edges[i], clear_edges[i]));
+    end
+
+    // the threshold with the bit set for descriptors of 1, 2, 5 and 8 flits
+    begin
+      int unsigned sizes[4] = '{1, 2, 5, 8};
+      foreach (sizes[i]) begin
+        int size_edges[$];
+        threshold_case(1, 22 + i, size_edges, sizes[i]);
+        if (size_edges.size() != 3)
+          fail($sformatf("the threshold case of %0d flits timed %0d flits, expected 3", sizes[i], size_edges.size()));
+      end
+    end
+
+    // cut values above 255 read back at index 7 of every axis
+    for (int axis = 0; axis < 3; axis++)
+      ring_write(0, ADDRESS_CUT + 16 * axis + 7, 32'h0100 + 32'(85 * axis));
+    for (int axis = 0; axis < 3; axis++)
+      ring_post_read(0, ADDRESS_CUT + 16 * axis + 7);
+    ring_post_read(0, ADDRESS_ID);
+    ring_idle();
+
+    // mixed traffic with the bit set, and a core reset that clears it
+    // a pool of 35 leaves a sub-block of 32 flits one credit to spare, so counts run low enough for the reserve to matter
+    for (int p = 0; p < 128; p++)
+      capacity[p] = 35;
+    core_reset_pulse(25.0);
+    check_identity();
+    ring_post_read(0, ADDRESS_CONTROL);
+    ring_post_read(0, ADDRESS_ID);
+    ring_idle();
+    set_credit_reserve(1);
+    for (int phase = 0; phase < 4; phase++) begin
+      setup = random_config(random.chance(40));
+      nic_setup(35, random.below(4), random.between(1, 15), random.between(30, 100));
+      return_gap = random.below(50);
+      sources(random.below(40), random.below(40));
+      write_config(setup);
+      for (int k = 0; k < 8; k++)
+        void'(add_job(random_box(random.below(4))));
+      if (phase == 2) begin
+        wait_cycles(random.between(50, 400));
+        core_reset_pulse(25.0);
+        check_identity();
+        quiesce();
+        set_credit_reserve(1);
+        for (int k = 0; k < 8; k++)
+          void'(add_job(random_box(random.below(4))));
+      end
+      check_registers(phase == 3);
+    end
+  endtask
