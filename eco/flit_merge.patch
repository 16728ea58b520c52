diff --git a/rtl/slice/resharder_slice.sv b/rtl/slice/resharder_slice.sv
index 3cf8c1e..f399416 100644
--- a/rtl/slice/resharder_slice.sv
+++ b/rtl/slice/resharder_slice.sv
@@ -128,6 +128,8 @@ module resharder_slice #(
   logic [6:0]       merge_peer;
 
   logic         row_free;
+  logic         flit_merge;
+  logic [1:0]   saved_credits;
   logic         out_beat_valid;
   logic         out_beat_ready;
   logic [255:0] out_beat_data;
@@ -196,7 +198,8 @@ module resharder_slice #(
     .reg_write_bit(reg_write_data[0]),
     .reg_read_data(reg_read_data),
     .length_error(length_error),
-    .flit_sent(flit_sent)
+    .flit_sent(flit_sent),
+    .flit_merge(flit_merge)
   );
 
   // write side
@@ -341,6 +344,8 @@ module resharder_slice #(
     .write_lines(write_lines),
     .release_valid(release_valid),
     .row_free(row_free),
+    .merge_enable(flit_merge),
+    .saved_credits(saved_credits),
     .bank_read_enable(bank_read_enable),
     .bank_read_address(bank_read_address),
     .op_valid(op_valid),
@@ -417,6 +422,7 @@ module resharder_slice #(
     .merge_high(merge_high),
     .merge_end(merge_end),
     .merge_peer(merge_peer),
+    .saved_credits(saved_credits),
     .beat_valid(out_beat_valid),
     .beat_ready(out_beat_ready),
     .beat_data(out_beat_data),
diff --git a/rtl/slice/slice_packer.sv b/rtl/slice/slice_packer.sv
index 5daa18e..8cfbd95 100644
--- a/rtl/slice/slice_packer.sv
+++ b/rtl/slice/slice_packer.sv
@@ -10,6 +10,7 @@ module slice_packer (
   input  logic [3:0]       merge_high,
   input  logic             merge_end,
   input  logic [6:0]       merge_peer,
+  input  logic [1:0]       saved_credits,
   output logic             beat_valid,
   input  logic             beat_ready,
   output logic [255:0]     beat_data,
@@ -167,7 +168,7 @@ module slice_packer (
   assign beat_valid = read_half_q ? closed : (half_ready | closed);
   assign beat_bytes = read_half_q ? {chunks, 3'b000} : 7'd0;
   assign beat_last = read_half_q;
-  assign beat_credits = {1'b0, read_half_q};
+  assign beat_credits = read_half_q ? 2'd1 + saved_credits : 2'd0;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/rtl/slice/slice_registers.sv b/rtl/slice/slice_registers.sv
index 935624a..4817aa1 100644
--- a/rtl/slice/slice_registers.sv
+++ b/rtl/slice/slice_registers.sv
@@ -6,16 +6,19 @@ module slice_registers (
   input  logic        reg_write_bit,
   output logic [31:0] reg_read_data,
   input  logic        length_error,
-  input  logic        flit_sent
+  input  logic        flit_sent,
+  output logic        flit_merge
 );
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
   localparam logic [15:0] ADDRESS_FLITS = 16'h0002;
+  localparam logic [15:0] ADDRESS_CONTROL = 16'h0003;
   localparam logic [31:0] ID_VALUE = 32'h5253_0001;
 
   logic        length_error_q;
   logic [31:0] flits_q;
+  logic        flit_merge_q;
 
   // a new error wins over a clear in the same cycle
   always_ff @(posedge clk) begin
@@ -36,11 +39,22 @@ module slice_registers (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      flit_merge_q <= 1'b0;
+    end else if (reg_write && reg_address == ADDRESS_CONTROL) begin
+      flit_merge_q <= reg_write_bit;
+    end
+  end
+
+  assign flit_merge = flit_merge_q;
+
   always_comb begin
     case (reg_address)
       ADDRESS_ID: reg_read_data = ID_VALUE;
       ADDRESS_STATUS: reg_read_data = {31'd0, length_error_q};
       ADDRESS_FLITS: reg_read_data = flits_q;
+      ADDRESS_CONTROL: reg_read_data = {31'd0, flit_merge_q};
       default: reg_read_data = 32'd0;
     endcase
   end
diff --git a/rtl/slice/slice_sequencer.sv b/rtl/slice/slice_sequencer.sv
index 4cbf4d8..5bfa4f3 100644
--- a/rtl/slice/slice_sequencer.sv
+++ b/rtl/slice/slice_sequencer.sv
@@ -26,6 +26,8 @@ module slice_sequencer #(
   input  logic [5:0]      write_lines,
   output logic            release_valid,
   input  logic            row_free,
+  input  logic            merge_enable,
+  output logic [1:0]      saved_credits,
   output logic [7:0]      bank_read_enable,
   output logic [7:0][5:0] bank_read_address,
   output logic            op_valid,
@@ -188,6 +190,7 @@ module slice_sequencer #(
   logic [2:0] outer_row_q;
   logic [7:0] segment_chunk_q;
   logic [ENTRY_BITS:0] walk_block_q;
+  logic       gap_q;
 
   logic       narrow;
   logic [3:0] items;
@@ -223,6 +226,7 @@ module slice_sequencer #(
   logic                 plan_forward_q;
   logic [ENTRY_BITS:0]  plan_block_q;
   logic [6:0]           plan_peer_q;
+  logic                 plan_gap_q;
   logic                 plan_free;
   logic [7:0]           plan_mask;
   logic [4:0]           end_line;
@@ -263,10 +267,29 @@ module slice_sequencer #(
   logic [2:0]           offset;
   logic [1:0]           need;
   logic [5:0]           position_after;
+  logic [5:0]           position_next;
   logic [7:0][4:0]      lane_line;
   logic [7:0][2:0]      lane_bank;
   logic [7:0]           lane_used;
 
+  // flit merge
+  logic                 join_q;
+  logic [2:0]           start_q;
+  logic                 extra_q;
+  logic                 decide;
+  logic                 next_read;
+  logic [6:0]           next_peer;
+  logic [ENTRY_BITS:0]  next_block;
+  logic [ENTRY_BITS-1:0] next_entry;
+  logic                 next_ready;
+  logic                 saved;
+  logic                 base_extra;
+  logic                 join_now;
+  logic [2:0]           end_row;
+  logic [ROWS-1:0][1:0] row_extra_q;
+  logic [2:0]           out_row_q;
+  logic [2:0]           out_row_next;
+
   // op register
   logic                 op_valid_q;
   logic                 op_release_q;
@@ -286,6 +309,7 @@ module slice_sequencer #(
   logic [7:0]           op_member_q;
   logic [1:0]           op_unit_q;
   logic [3:0]           op_items_q;
+  logic [1:0]           op_saved_q;
   logic                 op_free;
 
   // lane register
@@ -306,6 +330,7 @@ module slice_sequencer #(
   logic [7:0]      lane_member_q;
   logic [1:0]      lane_unit_q;
   logic [3:0]      lane_items_q;
+  logic [1:0]      lane_saved_q;
   logic            lane_load;
   logic [ENTRY_BITS-1:0] group_entry;
   logic [ENTRY_BITS-1:0] op_entry;
@@ -344,7 +369,13 @@ module slice_sequencer #(
     if (!reset_n) begin
       walk_valid_q <= 1'b0;
       walk_block_q <= '0;
+      gap_q <= 1'b0;
     end else begin
+      if (emit) begin
+        gap_q <= 1'b0;
+      end else if (walk_valid_q && walk_drop_q && !walk_last_q) begin
+        gap_q <= 1'b1;
+      end
       if (finish && walk_last_q) begin
         walk_block_q <= walk_block_q + 1'b1;
       end
@@ -569,6 +600,7 @@ module slice_sequencer #(
       plan_forward_q <= make_read;
       plan_block_q <= walk_block_q;
       plan_peer_q <= walk_peer_q;
+      plan_gap_q <= gap_q;
     end
   end
 
@@ -621,7 +653,7 @@ module slice_sequencer #(
       position_q <= 6'd0;
     end else begin
       if (step && group_done) begin
-        position_q <= position_after;
+        position_q <= position_next;
       end
       if (group_take) begin
         group_valid_q <= 1'b1;
@@ -684,6 +716,51 @@ module slice_sequencer #(
     end
   end
 
+  // merge into the next sub-block
+  // the next sub-block is the plan register's group, else the walk's descriptor, else the intake's; a dropped
+  // descriptor that the walk skipped between the two forbids the merge
+  // its block must be resident and complete, and the pass bit tells it from the block that held the entry before
+  always_comb begin
+    if (plan_valid_q) begin
+      next_read = plan_forward_q & ~plan_gap_q;
+      next_peer = plan_peer_q;
+      next_block = plan_block_q;
+    end else begin
+      next_read = (walk_valid_q ? ~walk_drop_q : descriptor_valid & ~descriptor_drop) & ~gap_q;
+      next_peer = walk_valid_q ? walk_peer_q : descriptor_peer;
+      next_block = walk_block_q;
+    end
+  end
+
+  assign next_entry = next_block[ENTRY_BITS-1:0];
+  assign next_ready = next_read & (next_peer == group_peer_q) & entry_complete[next_entry] &
+                      (entry_pass[next_entry] != next_block[ENTRY_BITS]);
+
+  // decided at the first read of the sub-block's last group, which reserves the rows of its end
+  // a sub-block that began inside an open flit and ends at or past its start slot saves a flit; one that finds
+  // the row's second credit opened no row, so it saves one too, brings the row to 3 and closes it
+  assign decide = first_q & group_end_q;
+  assign saved = (start_q != 3'd0) & (offset + group_total_q[2:0] - 3'd1 >= start_q);
+  assign base_extra = (need == 2'd0) & extra_q;
+  assign join_now = first_q ? (merge_enable & next_ready & ~base_extra) : join_q;
+
+  // a merged sub-block leaves the position after its last chunk
+  assign position_next = (group_end_q && join_now) ? position_q + 6'(group_total_q) : position_after;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      join_q <= 1'b0;
+      start_q <= 3'd0;
+      extra_q <= 1'b0;
+    end else if (step) begin
+      join_q <= join_now;
+      extra_q <= decide ? (saved & ~base_extra) : base_extra;
+      if (group_done && group_end_q) begin
+        start_q <= position_next[2:0];
+      end
+    end
+  end
+
   // lanes of the read: a unit of one chunk keeps its own lane, wider units follow in run order
   always_comb begin
     logic [7:0][1:0] rank;
@@ -757,12 +834,13 @@ module slice_sequencer #(
       op_flush_q <= flushing_q;
       op_need_q <= need;
       op_position_q <= position_q;
-      op_end_q <= group_end_q;
+      op_end_q <= group_end_q & ~join_now;
       op_peer_q <= group_peer_q;
       op_first_q <= first_q;
       op_member_q <= member_q;
       op_unit_q <= group_unit_q;
       op_items_q <= group_items_q;
+      op_saved_q <= (decide & saved) ? {base_extra, ~base_extra} : 2'd0;
     end
   end
 
@@ -812,6 +890,7 @@ module slice_sequencer #(
       lane_member_q <= op_member_q;
       lane_unit_q <= op_unit_q;
       lane_items_q <= op_items_q;
+      lane_saved_q <= op_saved_q;
     end
   end
 
@@ -841,6 +920,29 @@ module slice_sequencer #(
     end
   end
 
+  // saved credits of each packer row, sent for the row that the packer is sending
+  // a row's count is written at the issue of the read that reserves it, at least four edges before the row can
+  // close, and the output register follows the table a cycle later
+  assign end_row = lane_position_q[5:3] + {1'b0, lane_need_q} - {2'b00, lane_position_q[2:0] == 3'd0};
+  assign out_row_next = row_free ? out_row_q + 3'd1 : out_row_q;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      row_extra_q <= '0;
+      out_row_q <= 3'd0;
+      saved_credits <= 2'd0;
+    end else begin
+      if (row_free) begin
+        row_extra_q[out_row_q] <= 2'd0;
+      end
+      if (issue && lane_saved_q != 2'd0) begin
+        row_extra_q[end_row] <= lane_saved_q;
+      end
+      out_row_q <= out_row_next;
+      saved_credits <= row_extra_q[out_row_next];
+    end
+  end
+
   // release one cycle after the last read, so the writer never writes a line at the edge that reads it
   // blocks are released in order, so the writer's release count names the block
   always_ff @(posedge clk) begin
