--- a/tb/garonne_gcd_tb.sv
+++ b/tb/garonne_gcd_tb.sv
@@ -108,6 +108,7 @@
   // run settings
   string test_name = "clean";
   string set_name = "clean";
+  string expect_name = "expect.hex";
   int seed = 1;
   real period_ns = 1.176;
   real ring_half_ns = 5.0;
@@ -345,7 +346,7 @@
     case (name)
       "workload": return "workload";
       "backpressure": return "slots";
-      "levels", "novalid", "uncorrectable", "ties", "overflow", "ring": return name;
+      "levels", "novalid", "uncorrectable", "ties", "overflow", "ring", "saturation", "hard_decision_ties", "list_rule": return name;
       "reset_both": return "novalid";
       default: return "clean";
     endcase
@@ -371,7 +372,7 @@
       config_needed[n] = 0;
     end
     if (!file_exists({folder, "info.hex"}) || !file_exists({folder, "input.hex"}) ||
-        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "config.hex"})) begin
+        !file_exists({folder, expect_name}) || !file_exists({folder, "config.hex"})) begin
       abort($sformatf("vector set %s is missing or incomplete", folder));
     end
 
@@ -383,7 +384,7 @@
                       folder, codewords, writes, MAX_CODEWORDS, MAX_WRITES));
     end
     $readmemh({folder, "input.hex"}, input_words, 0, codewords * WORDS_IN - 1);
-    $readmemh({folder, "expect.hex"}, expect_words, 0, codewords * WORDS_OUT - 1);
+    $readmemh({folder, expect_name}, expect_words, 0, codewords * WORDS_OUT - 1);
     if (writes > 0) begin
       $readmemh({folder, "config.hex"}, config_writes, 0, writes - 1);
     end
@@ -399,7 +400,7 @@
       for (int w = 0; w < WORDS_OUT; w++) begin
         if (expect_words[n * WORDS_OUT + w][83:80] !== {3'b000, w == WORDS_OUT - 1} ||
             (w != WORDS_OUT - 1 && expect_words[n * WORDS_OUT + w][79:64] !== 16'h0000)) begin
-          abort($sformatf("%sexpect.hex codeword %0d word %0d: bits 83:64 are %h", folder, n, w,
+          abort($sformatf("%s%s codeword %0d word %0d: bits 83:64 are %h", folder, expect_name, n, w,
                           expect_words[n * WORDS_OUT + w][83:64]));
         end
       end
@@ -425,6 +426,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("expect=%s", expect_name));
     set_name = set_for_test(test_name);
 
     // The clock phase, the ring drift and every pattern follow +test and +seed.
@@ -457,8 +459,8 @@
     codeword_limit = codewords;
     cycle_limit = 40000 + 6000 * codewords;
 
-    $display("test %s, vectors %s (%0d codewords, %0d ring writes), seed %0d", test_name, set_name,
-             codewords, writes, seed);
+    $display("test %s, vectors %s (%0d codewords, %0d ring writes, %s), seed %0d", test_name, set_name,
+             codewords, writes, expect_name, seed);
     $display("clk %0.3f ns, rr_clk %0.5f ns from %0.3f ns", period_ns, 2.0 * ring_half_ns, ring_phase_ns);
   endtask
 
@@ -1580,7 +1582,7 @@
     case (test_name)
       "clean": run_clean();
       "workload": run_workload();
-      "levels", "novalid", "uncorrectable", "ties", "overflow": run_vectors();
+      "levels", "novalid", "uncorrectable", "ties", "overflow", "saturation", "hard_decision_ties", "list_rule": run_vectors();
       "ring": run_ring();
       "backpressure": run_backpressure();
       "reset_core": run_reset_core();
