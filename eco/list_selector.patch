--- a/rtl/row/gcd_list_sel.sv
+++ b/rtl/row/gcd_list_sel.sv
@@ -2,8 +2,8 @@
 // deliver its test patterns, N_LANES a cycle in pattern order. Stage one sums
 // each candidate's flip weights, stage two compares the candidates of a cycle
 // with each other, and stage three merges them into the held pair in one
-// cycle. The merge uses the closed form of the list rule: best is the last
-// candidate of least metric, and second the last of least metric among
+// cycle. The merge uses the closed form of the list rule: best is the first
+// candidate of least metric, and second the first of least metric among
 // those whose label differs from the new best's. A finished row's pair goes
 // to the candidate SRAM, best at 2 * row and second at 2 * row + 1, in the
 // two cycles after the row result, and the row control reads it back later.
@@ -57,18 +57,20 @@
     entry_t entry;
   } candidate_t;
 
-  // A later candidate takes a place from an earlier one at equal metric.
+  // An earlier candidate keeps its place at equal metric, so that a tie goes
+  // to the hard decision (pattern 0) ahead of every other pattern.
   function automatic logic later_wins(input logic [7:0] later, input logic [7:0] earlier);
-    return later <= earlier;
+    return later < earlier;
   endfunction
 
+  // Seven slots of 8 bits need 11 bits before the clamp to 255.
   function automatic logic [7:0] metric_sum(input logic [55:0] slots);
-    logic [7:0] total;
+    logic [10:0] total;
     total = '0;
     for (int k = 0; k < 7; k++) begin
-      total = total + slots[8 * k +: 8];
+      total = total + 11'(slots[8 * k +: 8]);
     end
-    return total;
+    return (|total[10:8]) ? 8'hFF : total[7:0];
   endfunction
 
   // Stage one: metric sums
