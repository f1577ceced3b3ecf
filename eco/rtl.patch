diff -ruN a/rtl/common/acu_alu.sv b/rtl/common/acu_alu.sv
--- a/rtl/common/acu_alu.sv
+++ b/rtl/common/acu_alu.sv
@@ -9,6 +9,7 @@
   input  logic        op_or,
   input  logic        op_xor,
   input  logic        op_xchg,
+  input  logic        op_satadd,
   input  logic [31:0] old_value,
   input  logic [31:0] operand,
   output logic [31:0] result
@@ -19,6 +20,7 @@
   logic        take_operand;
   logic        take_select;
   logic [31:0] sum;
+  logic        carry;
   logic [31:0] selected;
 
   // COMPARE
@@ -32,12 +34,12 @@
   assign selected = take_operand ? operand : old_value;
 
   // ADD
-  assign sum = old_value + operand;
+  assign {carry, sum} = old_value + operand;
 
   // RESULT
   always_comb begin
     result = '0;
-    if (op_add)
+    if (op_add | op_satadd)
       result = result | sum;
     if (op_and)
       result = result | (old_value & operand);
@@ -47,6 +49,8 @@
       result = result | (old_value ^ operand);
     if (take_select)
       result = result | selected;
+    if (op_satadd)
+      result = result | {32{carry}};
   end
 
 endmodule
diff -ruN a/rtl/common/acu_pkg.sv b/rtl/common/acu_pkg.sv
--- a/rtl/common/acu_pkg.sv
+++ b/rtl/common/acu_pkg.sv
@@ -12,7 +12,7 @@
   localparam logic [3:0] OP_XOR    = 4'd7;
   localparam logic [3:0] OP_XCHG   = 4'd8;
   localparam logic [3:0] OP_CAS    = 4'd9;
-  localparam logic [3:0] OP_SATADD = 4'd10;  // next stepping, error response in this one
+  localparam logic [3:0] OP_SATADD = 4'd10;
   localparam logic [3:0] OP_CONFIG = 4'd15;  // consumed by the top
 
   // STATUS
diff -ruN a/rtl/slice/acu_slice.sv b/rtl/slice/acu_slice.sv
--- a/rtl/slice/acu_slice.sv
+++ b/rtl/slice/acu_slice.sv
@@ -36,7 +36,7 @@
 
   logic               head_valid;
   logic [REQ_W-1:0]   head_data;
-  logic [9:0]         head_flags;
+  logic [10:0]        head_flags;
   logic [1:0]         head_status;
   logic               move;
 
@@ -73,7 +73,7 @@
   logic [3:0]         s2_slot;
   logic [ENTRY_W-1:0] s2_entry;
   logic               s2_lane;
-  logic [9:0]         s2_flags;
+  logic [10:0]        s2_flags;
   logic [3:0]         s2_opcode;
   logic [63:0]        s2_operand;
   logic               s2_lane_first;
diff -ruN a/rtl/slice/acu_slice_combine.sv b/rtl/slice/acu_slice_combine.sv
--- a/rtl/slice/acu_slice_combine.sv
+++ b/rtl/slice/acu_slice_combine.sv
@@ -18,7 +18,7 @@
   input  logic [3:0]         s2_slot,
   input  logic [ENTRY_W-1:0] s2_entry,
   input  logic               s2_lane,
-  input  logic [9:0]         s2_flags,
+  input  logic [10:0]        s2_flags,
   input  logic [3:0]         s2_opcode,
   input  logic [63:0]        s2_operand,
   input  logic               s2_lane_first,
@@ -114,6 +114,7 @@
     .op_or     (s2_flags[OP_OR]),
     .op_xor    (s2_flags[OP_XOR]),
     .op_xchg   (s2_flags[OP_XCHG]),
+    .op_satadd (s2_flags[OP_SATADD]),
     .old_value (old_value),
     .operand   (s2_operand[31:0]),
     .result    (combined)
diff -ruN a/rtl/slice/acu_slice_fanout.sv b/rtl/slice/acu_slice_fanout.sv
--- a/rtl/slice/acu_slice_fanout.sv
+++ b/rtl/slice/acu_slice_fanout.sv
@@ -79,6 +79,7 @@
   logic [12:0]      f1_tag;
   logic             f1_lane;
   logic [8:0]       f1_flags;
+  logic             f1_satadd;
   logic [63:0]      f1_x;
 
   logic [31:0]      x_lane;
@@ -246,6 +247,10 @@
     end
   end
 
+  always_ff @(posedge f1_clk) begin
+    f1_satadd <= record[61:58] == OP_SATADD;
+  end
+
   // F2 RESPONSE ALU
   // A lane-first waiter, compare-and-swap included, receives X unchanged.
   assign x_lane = f1_lane ? f1_x[63:32] : f1_x[31:0];
@@ -260,6 +265,7 @@
     .op_or     (f1_flags[OP_OR]),
     .op_xor    (f1_flags[OP_XOR]),
     .op_xchg   (f1_flags[OP_XCHG]),
+    .op_satadd (f1_satadd),
     .old_value (x_lane),
     .operand   (f1_prefix),
     .result    (combined)
diff -ruN a/rtl/slice/acu_slice_ingress.sv b/rtl/slice/acu_slice_ingress.sv
--- a/rtl/slice/acu_slice_ingress.sv
+++ b/rtl/slice/acu_slice_ingress.sv
@@ -13,7 +13,7 @@
   input  logic             move,          // oldest request moves to S1
   output logic             head_valid,
   output logic [REQ_W-1:0] head_data,
-  output logic [9:0]       head_flags,    // one-hot opcode 0 to 9
+  output logic [10:0]      head_flags,    // one-hot opcode 0 to 10
   output logic [1:0]       head_status    // response status without its upper bit
 );
 
@@ -66,11 +66,11 @@
   // DECODE
   // Opcode 15 is answered as a bad opcode here, since only the top consumes configuration.
   assign head_opcode = head_data[REQ_OP_HI:REQ_OP_LO];
-  assign bad_opcode = head_opcode > OP_CAS;
+  assign bad_opcode = head_opcode > OP_SATADD;
   assign misaligned = head_data[REQ_ADDR_LO+1:REQ_ADDR_LO] != 2'b00;
   assign head_status = bad_opcode ? ST_BAD_OPCODE[1:0] : misaligned ? ST_MISALIGNED[1:0] : ST_OK[1:0];
 
-  for (genvar k = 0; k < 10; k++) begin : g_flag
+  for (genvar k = 0; k < 11; k++) begin : g_flag
     assign head_flags[k] = head_opcode == 4'(k);
   end
 
diff -ruN a/rtl/slice/acu_slice_match.sv b/rtl/slice/acu_slice_match.sv
--- a/rtl/slice/acu_slice_match.sv
+++ b/rtl/slice/acu_slice_match.sv
@@ -16,7 +16,7 @@
   // S0
   input  logic               head_valid,
   input  logic [REQ_W-1:0]   head_data,
-  input  logic [9:0]         head_flags,
+  input  logic [10:0]        head_flags,
   input  logic [1:0]         head_status,
   output logic               move,
 
@@ -54,7 +54,7 @@
   output logic [3:0]         s2_slot,
   output logic [ENTRY_W-1:0] s2_entry,
   output logic               s2_lane,
-  output logic [9:0]         s2_flags,
+  output logic [10:0]        s2_flags,
   output logic [3:0]         s2_opcode,
   output logic [63:0]        s2_operand,
   output logic               s2_lane_first,
@@ -68,14 +68,14 @@
 
   localparam int SLOTS = 16;
 
-  logic [8:0]         comb_en;
+  logic [9:0]         comb_en;
   logic [3:0]         age_limit;
 
   logic               s1_valid;
   logic [2:0]         s1_source;
   logic [12:0]        s1_tag;
   logic [3:0]         s1_opcode;
-  logic [9:0]         s1_flags;
+  logic [10:0]        s1_flags;
   logic [24:0]        s1_word;
   logic [63:0]        s1_operand;
   logic [1:0]         s1_status;
@@ -113,13 +113,12 @@
   logic               s2_clk;
 
   // CONFIGURATION
-  // Enable bit 9 belongs to the saturating add of the next stepping and is not read here.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      comb_en   <= CFG_EN_RESET[8:0];
+      comb_en   <= CFG_EN_RESET;
       age_limit <= CFG_AGE_RESET;
     end else begin
-      comb_en   <= cfg_comb_en[8:0];
+      comb_en   <= cfg_comb_en;
       age_limit <= cfg_age_limit;
     end
   end
@@ -160,7 +159,8 @@
 
   // CLASSIFICATION
   assign s1_error = s1_status != 2'b00;
-  assign combine_allowed = (|(s1_flags[8:0] & comb_en)) & ~s1_error;
+  // Enable bit 9 is the saturating add's (opcode 10). Compare-and-swap has no enable, since it never combines.
+  assign combine_allowed = (|(s1_flags[8:0] & comb_en[8:0]) | (s1_flags[OP_SATADD] & comb_en[9])) & ~s1_error;
   assign hit = (|hit_vector) & combine_allowed;
 
   assign go_error = s1_valid & s1_error & error_ready;
