diff --git a/rtl/top/resharder.sv b/rtl/top/resharder.sv
index 77df76b..1765ae6 100644
--- a/rtl/top/resharder.sv
+++ b/rtl/top/resharder.sv
@@ -210,6 +210,7 @@ module resharder #(
   logic                   busy;
   logic [6:0]             read_peer;
   logic [7:0]             read_credits;
+  logic                   credit_reserve;
 
   resharder_registers #(
     .NUM_PEERS (NUM_PEERS)
@@ -230,6 +231,7 @@ module resharder #(
     .last_base         (last_base),
     .credit_peer       (read_peer),
     .credit_count      (read_credits),
+    .credit_reserve    (credit_reserve),
     .peer_base         (peer_base),
     .stride            (stride),
     .cut_count         (cut_count),
@@ -290,6 +292,7 @@ module resharder #(
     .credit_valid    (credit_valid),
     .credit_peer     (credit_peer),
     .credit_count    (credit_count),
+    .credit_reserve  (credit_reserve),
     .queue_space     (queue_space),
     .push            (push),
     .push_descriptor (push_descriptor),
diff --git a/rtl/top/resharder_registers.sv b/rtl/top/resharder_registers.sv
index 047ced1..06749dd 100644
--- a/rtl/top/resharder_registers.sv
+++ b/rtl/top/resharder_registers.sv
@@ -19,6 +19,7 @@ module resharder_registers #(
   input  logic [63:0]            last_base,
   output logic [6:0]             credit_peer,
   input  logic [7:0]             credit_count,
+  output logic                   credit_reserve,
 
   output logic [6:0]             peer_base,
   output logic [2:0][6:0]        stride,
@@ -34,6 +35,7 @@ module resharder_registers #(
   localparam logic [15:0] ADDRESS_NCUT = 16'h0004;
   localparam logic [15:0] ADDRESS_BASE_LOW = 16'h0005;
   localparam logic [15:0] ADDRESS_BASE_HIGH = 16'h0006;
+  localparam logic [15:0] ADDRESS_CONTROL = 16'h0007;
 
   // decode
   logic       cut_address;
@@ -62,12 +64,13 @@ module resharder_registers #(
     end
   end
 
-  // base, strides and cut counts
+  // base, strides, cut counts and control
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       peer_base <= '0;
       stride <= '0;
       cut_count <= '0;
+      credit_reserve <= 1'b0;
     end else if (reg_write) begin
       if (reg_address == ADDRESS_PEER_BASE) begin
         peer_base <= reg_write_data[6:0];
@@ -82,6 +85,9 @@ module resharder_registers #(
         cut_count[1] <= reg_write_data[12:8];
         cut_count[2] <= reg_write_data[20:16];
       end
+      if (reg_address == ADDRESS_CONTROL) begin
+        credit_reserve <= reg_write_data[0];
+      end
     end
   end
 
@@ -139,6 +145,7 @@ module resharder_registers #(
         ADDRESS_NCUT: reg_read_data = {11'b0, cut_count[2], 3'b0, cut_count[1], 3'b0, cut_count[0]};
         ADDRESS_BASE_LOW: reg_read_data = last_base[31:0];
         ADDRESS_BASE_HIGH: reg_read_data = last_base[63:32];
+        ADDRESS_CONTROL: reg_read_data = {31'b0, credit_reserve};
         default: reg_read_data = '0;
       endcase
     end
diff --git a/rtl/top/resharder_tracker.sv b/rtl/top/resharder_tracker.sv
index ecd652d..6bb6a20 100644
--- a/rtl/top/resharder_tracker.sv
+++ b/rtl/top/resharder_tracker.sv
@@ -13,6 +13,7 @@ module resharder_tracker #(
   input  logic        credit_valid,
   input  logic [6:0]  credit_peer,
   input  logic [3:0]  credit_count,
+  input  logic        credit_reserve,
 
   input  logic [3:0]  queue_space,
   output logic [3:0]  push,
@@ -69,8 +70,8 @@ module resharder_tracker #(
   assign head_flits = entry[0][63:58];
   assign head_slice = entry[0][65:64];
 
-  // count >= flits, with flits stored less one
-  assign enough = head_credits > {2'b0, head_flits};
+  // count >= flits, or flits + 2 with the reserve on, with flits stored less one
+  assign enough = head_credits > {2'b0, head_flits} + {6'b0, credit_reserve, 1'b0};
   assign issue = filled[0] & queue_space[head_slice] & (head_drop | enough);
 
   logic [DEPTH-1:0]       shifted_filled;
