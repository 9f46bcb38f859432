diff --git a/rtl/update_lane.sv b/rtl/update_lane.sv
index ae3acf5..cc78ca5 100644
--- a/rtl/update_lane.sv
+++ b/rtl/update_lane.sv
@@ -24,6 +24,15 @@ module update_lane #(
     return {1'b1, value[22], {19{~value[22]}}};
   endfunction
 
+  function automatic logic [20:0] round_saturate(logic [22:0] value, logic guard, logic sticky);
+    logic [22:0] rounded;
+    rounded = value + {22'd0, guard & (sticky | value[0])};
+    if (rounded[22:19] == {4{rounded[19]}}) begin
+      return {1'b0, rounded[19:0]};
+    end
+    return {1'b1, rounded[22], {19{~rounded[22]}}};
+  endfunction
+
   logic [19:0] cosine;
   logic [19:0] sine;
   logic [19:0] negative_sine;
@@ -173,7 +182,11 @@ module update_lane #(
     logic        second_2;
     logic        pass_2;
     logic [19:0] bypass_2;
+    logic [17:0] low_total;
+    logic [16:0] low_mismatch;
     logic [40:0] total_2;
+    logic        round_guard_2;
+    logic        round_sticky_2;
     logic [20:0] result;
 
     // operands, held for both halves of a pair
@@ -240,14 +253,22 @@ module update_lane #(
       end
     end
 
+    // the routed base has no flops for total_2[17:0], so two flops keep only what rounding needs
+    assign low_total = sum_1[17:0] + carry_1[17:0];
+    // the low 17 bits of sum_1 + carry_1 are all zero exactly when every bit's half sum equals the carry that the
+    // bits below would give it, which is then the OR of the two bits below; so the sticky bit needs no carry chain
+    assign low_mismatch = (sum_1[16:0] ^ carry_1[16:0]) ^ {sum_1[15:0] | carry_1[15:0], 1'b0};
+
     always_ff @(posedge clk) begin
       pass_2 <= pass_1;
       bypass_2 <= bypass_1;
       total_2 <= sum_1 + carry_1;
+      round_guard_2 <= low_total[17];
+      round_sticky_2 <= |low_mismatch;
     end
 
-    // truncate and saturate
-    assign result = truncate_saturate(total_2);
+    // round half to even and saturate
+    assign result = round_saturate(total_2[40:18], round_guard_2, round_sticky_2);
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
diff --git a/tb/qru_tb.sv b/tb/qru_tb.sv
index 64bc7d1..053e792 100644
--- a/tb/qru_tb.sv
+++ b/tb/qru_tb.sv
@@ -760,7 +760,7 @@ module qru_tb;
       fail("no +test given");
       $finish;
     end
-    file_name = {"tests/cases/", test_name, ".hex"};
+    file_name = {"tests/cases/eco/", test_name, ".hex"};
     file = $fopen(file_name, "r");
     if (file == 0) begin
       fail({"cannot open ", file_name});
