diff --git a/rtl/slice/resharder_slice.sv b/rtl/slice/resharder_slice.sv
index 6375399..e528cf8 100644
--- a/rtl/slice/resharder_slice.sv
+++ b/rtl/slice/resharder_slice.sv
@@ -128,6 +128,10 @@ module resharder_slice (
   logic [6:0]       merge_peer;
 
   logic         row_free;
+  logic         flit_merge;
+  logic         saved_valid;
+  logic [2:0]   saved_row;
+  logic [1:0]   saved_credits;
   logic         out_beat_valid;
   logic         out_beat_ready;
   logic [255:0] out_beat_data;
@@ -196,7 +200,8 @@ module resharder_slice (
     .reg_write_bit(reg_write_data[0]),
     .reg_read_data(reg_read_data),
     .length_error(length_error),
-    .flit_sent(flit_sent)
+    .flit_sent(flit_sent),
+    .flit_merge(flit_merge)
   );
 
   // write side
@@ -333,6 +338,10 @@ module resharder_slice (
     .release_valid(release_valid),
     .release_tile(release_tile),
     .row_free(row_free),
+    .merge_enable(flit_merge),
+    .saved_valid(saved_valid),
+    .saved_row(saved_row),
+    .saved_credits(saved_credits),
     .bank_read_enable(bank_read_enable),
     .bank_read_address(bank_read_address),
     .op_valid(op_valid),
@@ -416,6 +425,9 @@ module resharder_slice (
     .merge_high(merge_high),
     .merge_end(merge_end),
     .merge_peer(merge_peer),
+    .saved_valid(saved_valid),
+    .saved_row(saved_row),
+    .saved_credits(saved_credits),
     .beat_valid(out_beat_valid),
     .beat_ready(out_beat_ready),
     .beat_data(out_beat_data),
diff --git a/rtl/slice/slice_packer.sv b/rtl/slice/slice_packer.sv
index 287e734..6404696 100644
--- a/rtl/slice/slice_packer.sv
+++ b/rtl/slice/slice_packer.sv
@@ -9,6 +9,9 @@ module slice_packer (
   input  logic [3:0]       merge_high,
   input  logic             merge_end,
   input  logic [6:0]       merge_peer,
+  input  logic             saved_valid,
+  input  logic [2:0]       saved_row,
+  input  logic [1:0]       saved_credits,
   output logic             beat_valid,
   input  logic             beat_ready,
   output logic [255:0]     beat_data,
@@ -30,6 +33,7 @@ module slice_packer (
   logic [ROWS-1:0]            read_select_q;
   logic [2*ROWS-1:0]          read_beat_q;
   logic                       read_half_q;
+  logic [ROWS-1:0][1:0]       extra_q;
 
   logic [2:0]       base_row;
   logic [2:0]       base_slot;
@@ -42,6 +46,7 @@ module slice_packer (
   logic             half_ready;
   logic             closed;
   logic [3:0]       chunks;
+  logic [1:0]       extra;
 
   assign base_row = merge_base[5:3];
   assign base_slot = merge_base[2:0];
@@ -122,6 +127,22 @@ module slice_packer (
     end
   end
 
+  // credits of the flits a merged flit saves
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      extra_q <= '0;
+    end else begin
+      for (int row = 0; row < ROWS; row++) begin
+        if (pop && read_half_q && read_select_q[row]) begin
+          extra_q[row] <= 2'd0;
+        end
+        if (saved_valid && saved_row == 3'(row)) begin
+          extra_q[row] <= saved_credits;
+        end
+      end
+    end
+  end
+
   // written slots, so padding chunks read as zero
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -143,11 +164,13 @@ module slice_packer (
     closed = 1'b0;
     beat_peer = 7'd0;
     chunks = 4'd0;
+    extra = 2'd0;
     for (int row = 0; row < ROWS; row++) begin
       half_ready = half_ready | (read_select_q[row] & half_written_q[row]);
       closed = closed | (read_select_q[row] & closed_q[row]);
       beat_peer = beat_peer | ({7{read_select_q[row]}} & peer_q[row]);
       chunks = chunks | ({4{read_select_q[row]}} & chunks_q[row]);
+      extra = extra | ({2{read_select_q[row]}} & extra_q[row]);
     end
   end
 
@@ -165,7 +188,7 @@ module slice_packer (
   assign beat_valid = read_half_q ? closed : (half_ready | closed);
   assign beat_bytes = read_half_q ? {chunks, 3'b000} : 7'd0;
   assign beat_last = read_half_q;
-  assign beat_credits = {1'b0, read_half_q};
+  assign beat_credits = read_half_q ? 2'd1 + extra : 2'd0;
 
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
index 7250ac4..96eec74 100644
--- a/rtl/slice/slice_sequencer.sv
+++ b/rtl/slice/slice_sequencer.sv
@@ -23,6 +23,10 @@ module slice_sequencer (
   output logic            release_valid,
   output logic            release_tile,
   input  logic            row_free,
+  input  logic            merge_enable,
+  output logic            saved_valid,
+  output logic [2:0]      saved_row,
+  output logic [1:0]      saved_credits,
   output logic [7:0]      bank_read_enable,
   output logic [7:0][5:0] bank_read_address,
   output logic            op_valid,
@@ -167,6 +171,21 @@ module slice_sequencer (
   logic [7:0][2:0] lane_b;
   logic [7:0]      lane_used;
 
+  // flit merge
+  logic       join_q;
+  logic [2:0] start_q;
+  logic [1:0] extra_q;
+  logic [5:0] reach;
+  logic [5:0] last_chunk;
+  logic       end_op;
+  logic       saved;
+  logic [1:0] base_extra;
+  logic [1:0] end_extra;
+  logic       next_tile;
+  logic       next_ready;
+  logic       later;
+  logic       join_now;
+
   // op register
   logic       op_valid_q;
   logic       op_release_q;
@@ -194,6 +213,9 @@ module slice_sequencer (
   logic [6:0] op_peer_q;
   logic       op_first_q;
   logic [3:0] op_items_q;
+  logic       op_saved_q;
+  logic [2:0] op_saved_row_q;
+  logic [1:0] op_saved_credits_q;
   logic       op_free;
 
   // lane register
@@ -217,6 +239,9 @@ module slice_sequencer (
   logic [7:0]      lane_member_q;
   logic            lane_unit3_q;
   logic [3:0]      lane_items_q;
+  logic            lane_saved_q;
+  logic [2:0]      lane_saved_row_q;
+  logic [1:0]      lane_saved_credits_q;
   logic            lane_load;
 
   logic            issue;
@@ -270,16 +295,28 @@ module slice_sequencer (
 
   assign final_op = narrow ? (group_done & last_outer & last_plane) : (last_inner & last_outer & last_plane);
 
+  // merge into the next sub-block
+  // a sub-block that began inside an open flit and ends at or past its own start slot saves a flit,
+  // and that credit rides on the flit of its last chunk
+  assign end_op = narrow ? (last_outer & last_plane) : final_op;
+  assign reach = position_q + (narrow ? 6'(group_chunks) : 6'(count));
+  assign last_chunk = reach - 6'd1;
+  assign saved = (start_q != 3'd0) & (last_chunk[2:0] >= start_q);
+  assign base_extra = (need != 2'd0) ? 2'd0 : extra_q;
+  assign end_extra = base_extra + {1'b0, saved};
+
+  assign next_tile = walk_tile_q ^ walk_last_q;
+  assign next_ready = descriptor_valid & ~descriptor_drop & (descriptor_peer == walk_peer_q) &
+                      tile_complete[next_tile] & (tile_parity[next_tile] != walk_parity_q[next_tile]);
+
+  // a narrow group's ends are decided at its first read, since its last chunk can leave before its final op
+  assign later = narrow & ((covered_q != 8'd0) | flushing_q);
+  assign join_now = later ? join_q : (merge_enable & next_ready & (end_extra != 2'd2));
+
   always_comb begin
     logic [5:0] advanced;
-    if (!narrow) begin
-      advanced = position_q + 6'(count);
-    end else if (group_done) begin
-      advanced = position_q + 6'(group_chunks);
-    end else begin
-      advanced = position_q;
-    end
-    if (final_op) begin
+    advanced = (narrow && !group_done) ? position_q : reach;
+    if (final_op && !join_now) begin
       position_after = {advanced[5:3] + {2'b00, advanced[2:0] != 3'd0}, 3'b000};
     end else begin
       position_after = advanced;
@@ -300,6 +337,9 @@ module slice_sequencer (
       walk_tile_q <= 1'b0;
       walk_parity_q <= 2'b00;
       position_q <= 6'd0;
+      join_q <= 1'b0;
+      start_q <= 3'd0;
+      extra_q <= 2'd0;
       flushing_q <= 1'b0;
       covered_q <= 8'd0;
     end else begin
@@ -309,6 +349,11 @@ module slice_sequencer (
       end
       if (step) begin
         position_q <= position_after;
+        join_q <= join_now;
+        extra_q <= final_op ? end_extra : base_extra;
+        if (final_op) begin
+          start_q <= position_after[2:0];
+        end
       end
       if (descriptor_take) begin
         walk_valid_q <= descriptor_valid;
@@ -507,10 +552,13 @@ module slice_sequencer (
       op_member_q <= make_release ? 8'd0 : member;
       op_need_q <= make_release ? 2'd0 : need;
       op_position_q <= position_q;
-      op_end_q <= narrow ? (last_outer & last_plane) : final_op;
+      op_end_q <= end_op & ~join_now;
       op_peer_q <= walk_peer_q;
       op_first_q <= covered_q == 8'd0;
       op_items_q <= items;
+      op_saved_q <= end_op & ~make_release;
+      op_saved_row_q <= last_chunk[5:3];
+      op_saved_credits_q <= end_extra;
     end
   end
 
@@ -561,6 +609,9 @@ module slice_sequencer (
       lane_member_q <= op_member_q;
       lane_unit3_q <= op_unit3_q;
       lane_items_q <= op_items_q;
+      lane_saved_q <= op_saved_q;
+      lane_saved_row_q <= op_saved_row_q;
+      lane_saved_credits_q <= op_saved_credits_q;
     end
   end
 
@@ -609,6 +660,7 @@ module slice_sequencer (
     if (!reset_n) begin
       bank_read_enable <= 8'd0;
       op_valid <= 1'b0;
+      saved_valid <= 1'b0;
     end else begin
       for (int bank = 0; bank < 8; bank++) begin
         logic hit;
@@ -619,6 +671,7 @@ module slice_sequencer (
         bank_read_enable[bank] <= issue & hit;
       end
       op_valid <= issue & lane_forward_q;
+      saved_valid <= issue & lane_saved_q;
     end
   end
 
@@ -644,6 +697,8 @@ module slice_sequencer (
     op_member <= lane_member_q;
     op_unit3 <= lane_unit3_q;
     op_items <= lane_items_q;
+    saved_row <= lane_saved_row_q;
+    saved_credits <= lane_saved_credits_q;
   end
 
 endmodule
