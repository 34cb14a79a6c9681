Release 1.2: the background select of the memory BIST in the RTL (BIST_START[1], mbist)
diff --git a/rtl/evaporite_core.sv b/rtl/evaporite_core.sv
index cc326b9..b44ca79 100644
--- a/rtl/evaporite_core.sv
+++ b/rtl/evaporite_core.sv
@@ -202,6 +202,7 @@ module evaporite_core
 
   // memory BIST bus
   logic        bist_start;
+  logic        bist_background;
   logic        bist_busy;
   logic        bist_done;
   logic        bist_fail;
@@ -546,6 +547,7 @@ module evaporite_core
     .avg_drop_event   (avg_drop_event),
     .frame_done_event (frame_done),
     .bist_start       (bist_start),
+    .bist_background  (bist_background),
     .bist_busy        (bist_busy),
     .bist_done        (bist_done),
     .bist_fail        (bist_fail),
@@ -557,6 +559,7 @@ module evaporite_core
     .clk       (core_clk),
     .rst_n     (core_rst_n),
     .start     (bist_start),
+    .background (bist_background),
     .busy      (bist_busy),
     .done      (bist_done),
     .fail      (bist_fail),
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index 8577be8..2314ca4 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -2,13 +2,15 @@
 //
 // On start we wait 16 cycles for the datapath, already in soft reset, to let go of the memories,
 // then raise bist_en and run up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) with
-// solid backgrounds, one operation a cycle. bist_men stays low in the cycle before and the cycle
+// solid backgrounds, or with the odd bits of every word inverted (checkerboard) while background is
+// set, one operation a cycle. bist_men stays low in the cycle before and the cycle
 // after each change of bist_en. Every read is compared two cycles later, when the read register
 // beside the macro holds it, and a mismatch sets that memory's bit in fail_map.
 module mbist (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        start,
+  input  logic        background,
   output logic        busy,
   output logic        done,
   output logic        fail,
@@ -55,6 +57,7 @@ module mbist (
   logic [1:0]  check_valid;
   logic [1:0]  check_bit;
   logic [6:0]  mismatch;
+  logic [63:0] odd_mask;
 
   // March C- elements: 0 and 5 have one operation, the others a read and then a write.
   // Elements 3 and 4 run down the addresses. Reads expect 1 in elements 2 and 4, writes store 1
@@ -153,7 +156,9 @@ module mbist (
     end
   end
 
-  assign bist_din = {64{write_bit}};
+  // The checkerboard inverts the odd bits after write_bit, and the read check inverts the same bits of
+  // each read register ahead of the compare, so that both backgrounds share one compare.
+  assign bist_din = {32{write_bit ^ background, write_bit}};
 
   // read check, aligned with the read register two cycles after the read
   always_ff @(posedge clk or negedge rst_n) begin
@@ -166,13 +171,15 @@ module mbist (
     end
   end
 
-  assign mismatch[0] = dly_dout  != {32{check_bit[1]}};
-  assign mismatch[1] = sub0_dout != {64{check_bit[1]}};
-  assign mismatch[2] = sub1_dout != {64{check_bit[1]}};
-  assign mismatch[3] = map0_dout != {32{check_bit[1]}};
-  assign mismatch[4] = map1_dout != {32{check_bit[1]}};
-  assign mismatch[5] = map2_dout != {32{check_bit[1]}};
-  assign mismatch[6] = map3_dout != {32{check_bit[1]}};
+  assign odd_mask = {32{background, 1'b0}};
+
+  assign mismatch[0] = (dly_dout  ^ odd_mask[31:0]) != {32{check_bit[1]}};
+  assign mismatch[1] = (sub0_dout ^ odd_mask)       != {64{check_bit[1]}};
+  assign mismatch[2] = (sub1_dout ^ odd_mask)       != {64{check_bit[1]}};
+  assign mismatch[3] = (map0_dout ^ odd_mask[31:0]) != {32{check_bit[1]}};
+  assign mismatch[4] = (map1_dout ^ odd_mask[31:0]) != {32{check_bit[1]}};
+  assign mismatch[5] = (map2_dout ^ odd_mask[31:0]) != {32{check_bit[1]}};
+  assign mismatch[6] = (map3_dout ^ odd_mask[31:0]) != {32{check_bit[1]}};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 88eec39..1e42838 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -67,6 +67,7 @@ module regs
   input  logic        avg_drop_event,
   input  logic        frame_done_event,
   output logic        bist_start,
+  output logic        bist_background,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -212,6 +213,17 @@ module regs
     end
   end
 
+  // Background select of the BIST run, bit 1 of the accepted BIST_START write. It is loaded only when a
+  // start is accepted, so it holds through the run, and only rst_n clears it: the start itself raises
+  // soft reset, which must not clear it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_background <= 1'b0;
+    end else if (bist_request) begin
+      bist_background <= wr_data[1];
+    end
+  end
+
   // commit
   assign commit_take = map_boundary & commit_pending & ~srst;
 
@@ -504,6 +516,7 @@ module regs
       ADDR_STATUS:          rd_data = status_value;
       ADDR_IRQ_ENABLE:      rd_data = {23'd0, irq_enable};
       ADDR_COMMIT:          rd_data = {31'd0, commit_pending};
+      ADDR_BIST_START:      rd_data = {30'd0, bist_background, 1'b0};
       ADDR_SUB_LEN:         rd_data = {19'd0, sub_len_shadow};
       ADDR_AVG_M:           rd_data = {24'd0, avg_m_shadow};
       ADDR_SHIFTS:          rd_data = {11'd0, out_shift_shadow, 4'd0, pwr_shift_shadow, 5'd0, sub_shift_shadow};
