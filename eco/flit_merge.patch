diff --git a/rtl/slice/resharder_slice.sv b/rtl/slice/resharder_slice.sv
index 9b9c20b..0cf5b5c 100644
--- a/rtl/slice/resharder_slice.sv
+++ b/rtl/slice/resharder_slice.sv
@@ -127,6 +127,8 @@ module resharder_slice (
   logic [6:0]       merge_peer;
 
   logic         row_free;
+  logic         flit_merge;
+  logic [1:0]   saved_credits;
   logic         out_beat_valid;
   logic         out_beat_ready;
   logic [255:0] out_beat_data;
@@ -195,7 +197,8 @@ module resharder_slice (
     .reg_write_bit(reg_write_data[0]),
     .reg_read_data(reg_read_data),
     .length_error(length_error),
-    .flit_sent(flit_sent)
+    .flit_sent(flit_sent),
+    .flit_merge(flit_merge)
   );
 
   // write side
@@ -330,6 +333,8 @@ module resharder_slice (
     .release_valid(release_valid),
     .release_tile(release_tile),
     .row_free(row_free),
+    .merge_enable(flit_merge),
+    .saved_credits(saved_credits),
     .bank_read_enable(bank_read_enable),
     .bank_read_address(bank_read_address),
     .op_valid(op_valid),
@@ -413,6 +418,7 @@ module resharder_slice (
     .merge_high(merge_high),
     .merge_end(merge_end),
     .merge_peer(merge_peer),
+    .saved_credits(saved_credits),
     .beat_valid(out_beat_valid),
     .beat_ready(out_beat_ready),
     .beat_data(out_beat_data),
diff --git a/rtl/slice/slice_packer.sv b/rtl/slice/slice_packer.sv
index 287e734..a101e95 100644
--- a/rtl/slice/slice_packer.sv
+++ b/rtl/slice/slice_packer.sv
@@ -9,6 +9,7 @@ module slice_packer (
   input  logic [3:0]       merge_high,
   input  logic             merge_end,
   input  logic [6:0]       merge_peer,
+  input  logic [1:0]       saved_credits,
   output logic             beat_valid,
   input  logic             beat_ready,
   output logic [255:0]     beat_data,
@@ -165,7 +166,7 @@ module slice_packer (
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
index 41d04a9..203413b 100644
--- a/rtl/slice/slice_sequencer.sv
+++ b/rtl/slice/slice_sequencer.sv
@@ -22,6 +22,8 @@ module slice_sequencer (
   output logic            release_valid,
   output logic            release_tile,
   input  logic            row_free,
+  input  logic            merge_enable,
+  output logic [1:0]      saved_credits,
   output logic [7:0]      bank_read_enable,
   output logic [7:0][5:0] bank_read_address,
   output logic            op_valid,
@@ -167,6 +169,26 @@ module slice_sequencer (
   logic [7:0][2:0] lane_b;
   logic [7:0]      lane_used;
 
+  // flit merge
+  logic       join_q;
+  logic [2:0] start_q;
+  logic       extra_q;
+  logic [2:0] end_slot;
+  logic [2:0] end_row;
+  logic       end_op;
+  logic       saved;
+  logic       base_extra;
+  logic [1:0] end_extra;
+  logic       next_tile;
+  logic       next_ready;
+  logic       later;
+  logic       join_now;
+  logic [5:0] position_next;
+  logic [5:0] advanced;
+  logic [ROWS-1:0][1:0] row_extra_q;
+  logic [2:0] out_row_q;
+  logic [2:0] out_row_next;
+
   // op register
   logic       op_valid_q;
   logic       op_release_q;
@@ -196,6 +218,9 @@ module slice_sequencer (
   logic [6:0] op_peer_q;
   logic       op_first_q;
   logic [3:0] op_items_q;
+  logic       op_saved_q;
+  logic [2:0] op_saved_row_q;
+  logic [1:0] op_saved_credits_q;
   logic       op_free;
 
   // lane register
@@ -219,6 +244,9 @@ module slice_sequencer (
   logic [7:0]      lane_member_q;
   logic            lane_unit3_q;
   logic [3:0]      lane_items_q;
+  logic            lane_saved_q;
+  logic [2:0]      lane_saved_row_q;
+  logic [1:0]      lane_saved_credits_q;
   logic            lane_load;
 
   logic            issue;
@@ -272,8 +300,30 @@ module slice_sequencer (
 
   assign final_op = narrow ? (group_done & last_outer & last_plane) : (last_inner & last_outer & last_plane);
 
+  // merge into the next sub-block
+  // a sub-block that began inside an open flit and ends at or past its own start slot saves a flit,
+  // and that credit rides on the flit of its last chunk
+  assign end_op = narrow ? (last_outer & last_plane) : final_op;
+  assign end_slot = offset + (narrow ? group_chunks[2:0] : count[2:0]) - 3'd1;
+  // row of the last chunk, right at the read that reserves the sub-block's or the narrow group's rows
+  assign end_row = position_q[5:3] + {1'b0, need} - {2'b00, offset == 3'd0};
+  assign saved = (start_q != 3'd0) & (end_slot >= start_q);
+  assign base_extra = (need == 2'd0) & extra_q;
+  assign end_extra = {base_extra & saved, base_extra ^ saved};
+
+  assign next_tile = walk_tile_q ^ walk_last_q;
+  assign next_ready = descriptor_valid & ~descriptor_drop & (descriptor_peer == walk_peer_q) &
+                      tile_complete[next_tile] & (tile_parity[next_tile] != walk_parity_q[next_tile]);
+
+  // a narrow group's ends are decided at its first read, since its last chunk can leave before its final op
+  // a sub-block that finds an extra credit in its row opened no row, so it saves one too and brings the row to 3
+  assign later = narrow & ((covered_q != 8'd0) | flushing_q);
+  assign join_now = later ? join_q : (merge_enable & next_ready & ~base_extra);
+
+  // a merged sub-block that ends inside a row leaves the position after its last chunk
+  assign position_next = (final_op && join_now && advanced[2:0] != 3'd0) ? advanced : position_after;
+
   always_comb begin
-    logic [5:0] advanced;
     if (!narrow) begin
       advanced = position_q + 6'(count);
     end else if (group_done) begin
@@ -339,6 +389,9 @@ module slice_sequencer (
       walk_tile_q <= 1'b0;
       walk_parity_q <= 2'b00;
       position_q <= 6'd0;
+      join_q <= 1'b0;
+      start_q <= 3'd0;
+      extra_q <= 1'b0;
       flushing_q <= 1'b0;
       covered_q <= 8'd0;
     end else begin
@@ -347,7 +400,12 @@ module slice_sequencer (
         walk_parity_q[walk_tile_q] <= ~walk_parity_q[walk_tile_q];
       end
       if (step) begin
-        position_q <= position_after;
+        position_q <= position_next;
+        join_q <= join_now;
+        extra_q <= final_op ? end_extra[0] : base_extra;
+        if (final_op) begin
+          start_q <= position_next[2:0];
+        end
       end
       if (descriptor_take) begin
         walk_valid_q <= descriptor_valid;
@@ -546,10 +604,13 @@ module slice_sequencer (
       op_member_q <= make_release ? 8'd0 : member;
       op_need_q <= make_release ? 2'd0 : need;
       op_position_q <= position_q;
-      op_end_q <= narrow ? (last_outer & last_plane) : final_op;
+      op_end_q <= end_op & ~join_now;
       op_peer_q <= walk_peer_q;
       op_first_q <= covered_q == 8'd0;
       op_items_q <= items;
+      op_saved_q <= end_op & ~later & ~make_release;
+      op_saved_row_q <= end_row;
+      op_saved_credits_q <= end_extra;
     end
   end
 
@@ -600,6 +661,9 @@ module slice_sequencer (
       lane_member_q <= op_member_q;
       lane_unit3_q <= op_unit3_q;
       lane_items_q <= op_items_q;
+      lane_saved_q <= op_saved_q;
+      lane_saved_row_q <= op_saved_row_q;
+      lane_saved_credits_q <= op_saved_credits_q;
     end
   end
 
@@ -639,6 +703,28 @@ module slice_sequencer (
     end
   end
 
+  // saved credits of each packer row, sent for the row the packer is sending
+  // the row's count is written at the issue of its end read, which is at least four edges before the
+  // row can close, and the register follows the table a cycle later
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
+      if (issue && lane_saved_q) begin
+        row_extra_q[lane_saved_row_q] <= lane_saved_credits_q;
+      end
+      out_row_q <= out_row_next;
+      saved_credits <= row_extra_q[out_row_next];
+    end
+  end
+
   // release one cycle after the last read, so the writer never meets a read of the same tile
   always_ff @(posedge clk) begin
     if (!reset_n) begin
