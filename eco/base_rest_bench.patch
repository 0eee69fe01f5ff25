--- a/tb/tpe_part_tb.sv
+++ b/tb/tpe_part_tb.sv
@@ -69,6 +69,7 @@
   logic [EXP_W-1:0] expv [0:MAX_EXP-1];
 
   string test;
+  string cases;                                   // folder of part/, +cases=DIR
   bit    trace;                                   // +trace prints every event handed over
   int    max_print;                               // misses printed, +max_print=N
   real   period_ns;
@@ -215,6 +216,11 @@
     return (a == b) || t_before(a, b);
   endfunction
 
+  // baseline update step: the difference over 2^sh, rounded to nearest with ties down
+  function automatic int base_step(input int diff, input int sh);
+    return (diff + (1 << (sh - 1)) - 1) >>> sh;
+  endfunction
+
   // ADC word of one channel for sample cycle n
   function automatic int sample(input int ch, input int n);
     int k;
@@ -262,6 +268,7 @@
     string path;
     bit    bad_files;
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.451;
     trace = $test$plusargs("trace");
     if (!$value$plusargs("max_print=%d", max_print)) max_print = 40;
@@ -332,12 +339,13 @@
       ptmpl[ch]  = 0;
       pamp[ch]   = 0;
     end
-    $readmemh("tests/cases/part/templates.hex", tmpl);
-    path = {"tests/cases/part/", test, "_stim.hex"};
+    path = {cases, "/part/templates.hex"};
+    $readmemh(path, tmpl);
+    path = {cases, "/part/", test, "_stim.hex"};
     $readmemh(path, stim);
-    path = {"tests/cases/part/", test, "_ctl.hex"};
+    path = {cases, "/part/", test, "_ctl.hex"};
     $readmemh(path, ctl);
-    path = {"tests/cases/part/", test, "_exp.hex"};
+    path = {cases, "/part/", test, "_exp.hex"};
     $readmemh(path, expv);
 
     end_cycle = -1;
@@ -392,7 +400,7 @@
       events_exp++;
     end
     if (bad_files) begin
-      $display("BENCH FAIL: case files of run %s missing or unreadable", test);
+      $display("BENCH FAIL: case files of run %s in %s/part missing or unreadable", test, cases);
       $error("run %s has no case files", test);
       $finish;
     end
@@ -442,7 +450,7 @@
         x_model[ch]    = 0;
       end
       if (rst_smp_n) begin
-        base_model[ch] = base_model[ch] + ((x_model[ch] * 256 - base_model[ch]) >>> 4);
+        base_model[ch] = base_model[ch] + base_step(x_model[ch] * 256 - base_model[ch], 4);
         x_model[ch]    = int'(adc_data[10*ch +: 10]);
       end
     end
--- a/tb/tpe_top_tb.sv
+++ b/tb/tpe_top_tb.sv
@@ -1219,7 +1219,7 @@
     int step;
     b = 0;
     for (int i = 0; i < 2000; i++) begin
-      step = (x * 256 - b) >>> sh;
+      step = (x * 256 - b + (1 << (sh - 1)) - 1) >>> sh;
       if (step == 0) break;
       b += step;
     end
@@ -2534,7 +2534,7 @@
   function automatic int ped_count(int x, longint b, int j);
     int s;
     int k;
-    for (int i = 0; i < j; i++) b = b + ((longint'(x) * 256 - b) >>> 8);
+    for (int i = 0; i < j; i++) b = b + ((longint'(x) * 256 - b + 127) >>> 8);
     k = 0;
     for (int i = 0; i < 64; i++) begin
       s = x - int'((b + 128) >>> 8);
@@ -2554,7 +2554,7 @@
       amp = 0;
       for (int a = 600; a >= 150 && amp == 0; a -= 25) begin
         if (x0 + a > 1023) continue;
-        if (ped_count(x0 + a, longint'(x0) * 256 - 255, 1) == ped_count(x0 + a, longint'(x0) * 256, PED_WAIT)) amp = a;
+        if (ped_count(x0 + a, longint'(x0) * 256 - 128, 1) == ped_count(x0 + a, longint'(x0) * 256 + 127, PED_WAIT)) amp = a;
       end
       if (amp == 0) fail($sformatf("bench: no pedestal gives one count of timeouts on channel %0d", ch));
       ped_tmo[ch] = ped_count(x0 + amp, longint'(x0) * 256, 1);
