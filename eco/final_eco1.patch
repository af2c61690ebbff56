diff -ruN final/rtl/humpback_tr.sv eco1/rtl/humpback_tr.sv
--- final/rtl/humpback_tr.sv
+++ eco1/rtl/humpback_tr.sv
@@ -102,6 +102,7 @@
   logic         engine_idle;
   logic [255:0] intra_offsets;
   logic [255:0] inter_offsets;
+  logic [1:0]   keep_isolated;
   logic [199:0] error_base;
   logic         matrix_req;
   logic         matrix_write;
@@ -135,6 +136,7 @@
     .block_count    (block_count),
     .intra_offsets  (intra_offsets),
     .inter_offsets  (inter_offsets),
+    .keep_isolated  (keep_isolated),
     .error_base     (error_base),
     .matrix_req     (matrix_req),
     .matrix_write   (matrix_write),
@@ -295,6 +297,8 @@
     .rst_n            (core_rst_n),
     .intra_offsets    (intra_offsets),
     .inter_offsets    (inter_offsets),
+    .keep_isolated    (keep_isolated),
+    .program_id       (table_rd_program),
     .coef_valid       (coef_valid),
     .coef_ready       (coef_ready),
     .coef             (coef),
diff -ruN final/rtl/regs.sv eco1/rtl/regs.sv
--- final/rtl/regs.sv
+++ eco1/rtl/regs.sv
@@ -15,6 +15,7 @@
   input  logic [15:0]  block_count,
   output logic [255:0] intra_offsets,
   output logic [255:0] inter_offsets,
+  output logic [1:0]   keep_isolated,
   output logic [199:0] error_base,
   output logic         matrix_req,
   output logic         matrix_write,
@@ -40,6 +41,7 @@
   logic [2:0]  entry;
   logic        register_hit;
   logic        table_hit;
+  logic        keep_hit;
   logic [31:0] read_value;
   logic [31:0] table_value;
   logic [8:0]  write_strobe;
@@ -84,6 +86,7 @@
   assign entry = {word[3], word[1:0]};
   assign register_hit = !req_addr[12] && (req_addr[11:6] == 6'd0) && (word <= 4'd11) && (word != 4'd2);
   assign table_hit = !req_addr[12] && (req_addr[11:6] == 6'd4);
+  assign keep_hit = !req_addr[12] && (req_addr[11:6] == 6'd0) && (word == 4'd12);
 
   always_comb begin
     case (word)
@@ -153,6 +156,15 @@
     end
   end
 
+  // isolated-level switches, written in the request cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      keep_isolated <= 2'b00;
+    end else if (request && keep_hit && req_write) begin
+      keep_isolated <= req_wdata[1:0];
+    end
+  end
+
   // acknowledge data has no reset, so that rst_n cannot change it while the
   // hclk half reads it behind an acknowledge already in its synchronizer
   always_ff @(posedge clk) begin
@@ -162,12 +174,14 @@
       end else if (table_hit) begin
         ack_error <= req_write && !matrix_open;
       end else begin
-        ack_error <= !register_hit;
+        ack_error <= !(register_hit || keep_hit);
       end
-      if (matrix_window || req_write || !(register_hit || table_hit)) begin
+      if (matrix_window || req_write || !(register_hit || table_hit || keep_hit)) begin
         ack_rdata <= '0;
       end else if (table_hit) begin
         ack_rdata <= table_value;
+      end else if (keep_hit) begin
+        ack_rdata <= {30'd0, keep_isolated};
       end else begin
         ack_rdata <= read_value;
       end
diff -ruN final/rtl/requant.sv eco1/rtl/requant.sv
--- final/rtl/requant.sv
+++ eco1/rtl/requant.sv
@@ -5,6 +5,8 @@
   input  logic                rst_n,
   input  logic [255:0]        intra_offsets,
   input  logic [255:0]        inter_offsets,
+  input  logic [1:0]          keep_isolated,
+  input  logic                program_id,
 
   input  logic                coef_valid,
   output logic                coef_ready,
@@ -593,6 +595,26 @@
     end
   end
 
+  // keep switch of the block's program
+  logic keep_sampled;
+  logic keep_block;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      keep_sampled <= 1'b0;
+    end else if (s1_valid & s1_tag.first) begin
+      keep_sampled <= keep_isolated[program_id];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      keep_block <= 1'b0;
+    end else if (ahead_leave & ahead3.tag.first) begin
+      keep_block <= keep_sampled;
+    end
+  end
+
   // a decided level has valid neighbours up to its block's end, so no bubble is read as a zero
   logic               after_zero;
   logic               isolated;
@@ -600,7 +622,7 @@
   logic [10:0]        out_magnitude;
 
   assign after_zero = ahead3.tag.last | (ahead2.zero & (ahead2.tag.last | (ahead1.zero & (ahead1.tag.last | s8_level_zero))));
-  assign isolated = ahead3.one & ahead3.tag.late & (behind_zero == 3'b111) & after_zero;
+  assign isolated = ahead3.one & ~keep_block & ahead3.tag.late & (behind_zero == 3'b111) & after_zero;
   assign out_level = isolated ? 12'sd0 : ahead3.level;
   assign out_magnitude = isolated ? 11'd0 : ahead3.magnitude;
 
@@ -865,4 +887,25 @@
   assert property (ahead_room)
     else $error("look-ahead full when a level arrives");
 
+  // a block's sample is copied before the next block samples, because a block is 64 levels long
+  property keep_copied;
+    @(posedge clk) disable iff (!rst_n)
+      s1_valid & s1_tag.first |-> ~(s2_valid & s2_tag.first) & ~(s3_valid & s3_tag.first)
+        & ~(s4_valid & s4_tag.first) & ~(s5_valid & s5_tag.first) & ~(s6_valid & s6_tag.first)
+        & ~(s7_valid & s7_tag.first) & ~(s8_valid & s8_tag.first) & ~(ahead1_valid & ahead1.tag.first)
+        & ~(ahead2_valid & ahead2.tag.first) & ~(ahead3_valid & ahead3.tag.first & ~ahead_leave);
+  endproperty
+
+  assert property (keep_copied)
+    else $error("keep switch sampled again before the block's first level left the look-ahead");
+
+  // the first level is judged before its block's copy is taken, so it must never be late
+  property keep_first_early;
+    @(posedge clk) disable iff (!rst_n)
+      ahead_leave & ahead3.tag.first |-> ~ahead3.tag.late;
+  endproperty
+
+  assert property (keep_first_early)
+    else $error("first level of a block at a late position");
+
 endmodule
diff -ruN final/tb/humpback_tb.sv eco1/tb/humpback_tb.sv
--- final/tb/humpback_tb.sv
+++ eco1/tb/humpback_tb.sv
@@ -226,8 +226,8 @@
   endtask
 
   // vector files
-  // the final revision's cases stand in its patched copy of the sources
-  string case_root = "build/final/src/tests/cases";
+  // ECO 1's cases stand in its patched copy of the sources
+  string case_root = "build/final_eco1/src/tests/cases";
   logic [63:0] hex_words [$];
 
   function automatic bit is_blank(input string line);
@@ -1117,7 +1117,7 @@
       expect_error(1'b0, ERRBASE + 13'(byte_offset), 3'd2);
       expect_error(1'b1, MATRIX + 13'h10 + 13'(byte_offset), 3'd2);
     end
-    unmapped = '{UNLISTED, 13'h030, 13'h034, 13'h03C, 13'h040, 13'h0FC, 13'h140, 13'h7FC, 13'h800,
+    unmapped = '{UNLISTED, 13'h038, 13'h034, 13'h03C, 13'h040, 13'h0FC, 13'h140, 13'h7FC, 13'h800,
                  13'hFFC};
     foreach (unmapped[index]) begin
       expect_error(1'b1, unmapped[index], 3'd2);
