--- a/tb/tpe_top_tb.sv
+++ b/tb/tpe_top_tb.sv
@@ -374,6 +374,32 @@
     return (acc + (longint'(1) << (k + g - 1))) >>> (k + g);
   endfunction
 
+  // STATUS[9] SKEW_SAT: the clk_smp cycles at which the residuals of saturated steps were
+  // taken, and the cycles that bound the last STATUS write. A step follows its residual within
+  // RES_LAT cycles, and the flag is set two cycles after the step. A write in cycle w clears
+  // the steps up to w - 2 and keeps those from w - 1 on.
+  longint sat_q [$];
+  longint clr_from;
+  longint clr_to;
+  int     sat_steps;
+  int     sat_want;                   // bit 9 for the last STATUS read: 0, 1, or 2 for either
+
+  // bit 9 for a read performed within cycles from..to. Each bound has two cycles of margin,
+  // since the bench's cycle count may fall one edge either side of the block's.
+  function automatic int sat_expect(longint from, longint to);
+    bit sure;
+    bit maybe;
+    sure = 1'b0;
+    maybe = 1'b0;
+    foreach (sat_q[i]) begin
+      if (sat_q[i] >= clr_to + 1 && sat_q[i] + RES_LAT + 4 <= from) sure = 1'b1;
+      if (sat_q[i] + RES_LAT + 2 >= clr_from && sat_q[i] <= to) maybe = 1'b1;
+    end
+    if (sure) return 1;
+    if (maybe) return 2;
+    return 0;
+  endfunction
+
   function automatic void racc_reset();
     rk = 0;
     rg = 0;
@@ -388,7 +414,8 @@
   // one residual as the loop takes it; returns 1 when the skew steps. A residual for a
   // channel above the block is dropped and counted like one taken with the enable at 0.
   function automatic bit racc_take(logic [31:0] word, longint at);
-    int ch;
+    int     ch;
+    longint diff;
     ch = int'(word[21:16]);
     res_taken++;
     if (!ren || ch >= n_top) begin
@@ -399,7 +426,12 @@
     racc_cnt[ch]++;
     if (racc_acc[ch] >= 64'sd8388608 || racc_acc[ch] < -64'sd8388608) fail("accumulator out of its word");
     if (racc_cnt[ch] < (1 << rk)) return 1'b0;
-    skew_push(ch, sat16(skew_now(ch) - skew_step(racc_acc[ch], rk, rg)), at, at + RES_LAT);
+    diff = skew_now(ch) - skew_step(racc_acc[ch], rk, rg);
+    if (diff > WALK_LIM || diff < -WALK_LIM) begin
+      sat_q.push_back(at);
+      sat_steps++;
+    end
+    skew_push(ch, sat16(diff), at, at + RES_LAT);
     racc_acc[ch] = 0;
     racc_cnt[ch] = 0;
     return 1'b1;
@@ -995,6 +1027,34 @@
     if (d != want) fail($sformatf("%s of partition %0d: read %08h, expected %08h", what, p, d, want));
   endtask
 
+  // STATUS: bits 15:10 read 0, bit 9 as the mirror of the skew steps gives it
+  task automatic status_rd(output logic [31:0] d, input string what);
+    longint from;
+    from = cyc;
+    top_rd(A_STATUS, d);
+    sat_want = sat_expect(from, cyc);
+    if ($isunknown(d)) fail($sformatf("STATUS %s: %08h unknown", what, d));
+    if (d[15:10] != 6'd0) fail($sformatf("STATUS %s: %08h, bits 15:10 set", what, d));
+    if (sat_want < 2 && d[9] !== sat_want[0])
+      fail($sformatf("STATUS[9] %s: read %0d, the skew steps give %0d", what, d[9], sat_want));
+  endtask
+
+  // bit 9 is judged by status_rd and left out here
+  task automatic expect_status(logic [31:0] want, string what);
+    logic [31:0] d;
+    status_rd(d, what);
+    if ((d & ~32'h0000_0200) != (want & ~32'h0000_0200))
+      fail($sformatf("%s: read %08h, expected %08h in the bits other than 9", what, d, want));
+  endtask
+
+  // a write clears the dropped count and STATUS[9] whatever its data
+  task automatic status_wr(logic [31:0] v);
+    clr_from = cyc;
+    top_wr(A_STATUS, v);
+    clr_to = cyc;
+    while (sat_q.size() > 0 && sat_q[0] + RES_LAT + 2 < clr_from) void'(sat_q.pop_front());
+  endtask
+
   // register writes that the mirrors follow
   task automatic walk_wr(int ch, int b, logic [15:0] raw);
     part_wr(ch / NCH, A_WALK + (ch % NCH) * 256 + b, {16'd0, raw});
@@ -1180,6 +1240,9 @@
     end
     mirrors_reset();
     racc_reset();
+    sat_q.delete();
+    clr_from = cyc;
+    clr_to = cyc;
     have_last = 1'b0;
     link_max_off = -1;
   endfunction
@@ -1455,7 +1518,7 @@
     while (resq.size() > 0) @(posedge clk_link);
     smp_cycles(RES_LAT);
     expect_top(5, skew_word(5), "SKEW[5] after the residuals");
-    expect_top(A_STATUS, 32'h0, "STATUS after the workload");
+    expect_status(32'h0, "STATUS after the workload");
 
     // DR-19: every block channel p * NCH + c reached the link under its own number, which
     // check_event matched against that channel's pulses
@@ -1623,7 +1686,7 @@
     info($sformatf("link stalled for %0d cycles from clk_link cycle %0d", stall_short, stall_from));
     // STATUS is sampled about 20 clk_link cycles after the access starts
     while (lcyc < stall_to - 40) @(posedge clk_link);
-    top_rd(A_STATUS, st);
+    status_rd(st, "at the end of the first stall");
     fill = int'(st[8:0]);
     if (fill != FIFO_DEPTH) fail($sformatf("FIFO fill %0d at the end of the first stall, expected %0d", fill, FIFO_DEPTH));
     while (lcyc < stall_to) @(posedge clk_link);
@@ -1641,7 +1704,7 @@
     info($sformatf("link stalled for %0d cycles from clk_link cycle %0d", stall_long, stall_from));
     // the FIFO fills late in the stall and never holds more than 256
     while (lcyc < stall_to - 80) @(posedge clk_link);
-    top_rd(A_STATUS, st);
+    status_rd(st, "late in the second stall");
     fill = int'(st[8:0]);
     if (fill != FIFO_DEPTH) fail($sformatf("FIFO fill %0d late in the stall, expected %0d", fill, FIFO_DEPTH));
     while (lcyc < stall_to) @(posedge clk_link);
@@ -1682,7 +1745,7 @@
     lat_from = 64'h7FFF_FFFF_FFFF_FFFF;
     traffic(one, s, e_plan + 1200, 128, 1'b1, -1);
     until_cyc(e_plan - 1000);
-    top_rd(A_STATUS, st);
+    status_rd(st, "before the preset of partition 3");
     if (int'(st[8:0]) != FIFO_DEPTH)
       fail($sformatf("FIFO fill %0d before the preset of partition 3, expected %0d", st[8:0], FIFO_DEPTH));
     pre_value = 32'(tsc_at(e_plan + 1 + SYNC_LAT) - PRE_BACK);
@@ -1925,7 +1988,7 @@
       ix += 8 + nres;
     end
     drain_call(400, "residual batches");
-    expect_top(A_STATUS, 32'h0, "STATUS after the batches");
+    expect_status(32'h0, "STATUS after the batches");
 
     // DR-20: residuals for channels 4 x NCH to 63 amid valid ones for the channels they would
     // fold onto: the dropped count rises by exactly those, and every skew is the model's
@@ -1937,7 +2000,7 @@
       ctrl = rmem[ix];
       nres = int'(rmem[ix + 1]);
       racc_ctrl_wr(int'(ctrl[3:0]), int'(ctrl[5:4]), ctrl[8]);
-      top_wr(A_STATUS, 32'h0);
+      status_wr(32'h0);
       res_dropped = 0;
       for (int ch = 0; ch < n_top; ch++)
         if (skew_now(ch) != walk_val(rmem[ix + 2 + ch][15:0])) skew_wr(ch, rmem[ix + 2 + ch][15:0]);
@@ -1953,19 +2016,19 @@
       end
       ix += n_top;
       if (res_dropped != int'(rmem[ix])) fail("bench: dropped count of the mirror disagrees with the model");
-      expect_top(A_STATUS, {rmem[ix][15:0], 16'h0}, $sformatf("STATUS after %0d residuals above the block", rmem[ix]));
+      expect_status({rmem[ix][15:0], 16'h0}, $sformatf("STATUS after %0d residuals above the block", rmem[ix]));
       ix++;
     end
-    top_wr(A_STATUS, 32'h0);
+    status_wr(32'h0);
 
     // dropped while the enable is 0, counted, and a write clears the count
     racc_ctrl_wr(0, 0, 1'b0);
     for (int i = 0; i < 5; i++) res_send({10'd0, 6'd5, 16'h0100}, 0.0);
     while (resq.size() > 0) @(posedge clk_link);
     smp_cycles(RES_LAT);
-    expect_top(A_STATUS, 32'h0005_0000, "STATUS with five residuals dropped");
-    top_wr(A_STATUS, 32'hFFFF_FFFF);
-    expect_top(A_STATUS, 32'h0, "STATUS after a write");
+    expect_status(32'h0005_0000, "STATUS with five residuals dropped");
+    status_wr(32'hFFFF_FFFF);
+    expect_status(32'h0, "STATUS after a write");
     expect_top(5, skew_word(5), "SKEW[5] after dropped residuals");
 
     // closed loop at the settling delay: K = 0, G = 1, one residual late (R = 1)
@@ -2095,7 +2158,7 @@
         s = cyc + 20;
         traffic(m, s, s + 300, 128, 1'b0, -1);
         until_cyc(s + 500);
-        top_rd(A_STATUS, d);
+        status_rd(d, "with the clk_link domain in reset");
         held = int'(d[8:0]);
         if (held == 0) fail("no event reached the FIFO while the clk_link domain was in reset");
         link_in_reset = 1'b0;
@@ -2108,9 +2171,9 @@
       while (resq.size() > 0) @(posedge clk_link);
       smp_cycles(RES_LAT);
       expect_top(9, 32'h0, "SKEW[9] after a residual with the accumulator off");
-      top_rd(A_STATUS, d);
+      status_rd(d, "after a residual with the accumulator off");
       if (d[31:16] != 16'd1) fail($sformatf("STATUS after a residual with the accumulator off: %08h", d));
-      top_wr(A_STATUS, 32'h0);
+      status_wr(32'h0);
       racc_reset();
       racc_ctrl_wr(1, 0, 1'b1);
       lat_check = 1'b1;
@@ -2265,9 +2328,9 @@
     top_wr(A_SYNC_ARM, 32'hFFFF_FFFE);
     expect_top(A_SYNC_ARM, 32'h2, "SYNC_ARM");
     top_wr(A_SYNC_ARM, 32'h0);
-    expect_top(A_STATUS, 32'h0, "STATUS reset");
-    top_wr(A_STATUS, 32'hFFFF_FFFF);
-    expect_top(A_STATUS, 32'h0, "STATUS after a write");
+    expect_status(32'h0, "STATUS reset");
+    status_wr(32'hFFFF_FFFF);
+    expect_status(32'h0, "STATUS after a write");
     // FIFO_PEAK: no event has reached the FIFO in this run, so every fill since the reset is 0
     expect_top(A_FIFO_PEAK, 32'h0, "FIFO_PEAK with the block empty");
     top_wr(A_FIFO_PEAK, 32'hFFFF_FFFF);
@@ -2699,8 +2762,7 @@
 
   task automatic fill_rd(output int fill, output logic [15:0] dropped);
     logic [31:0] d;
-    top_rd(A_STATUS, d);
-    if ($isunknown(d)) fail($sformatf("STATUS %08h unknown", d));
+    status_rd(d, "beside FIFO_PEAK");
     fill = int'(d[8:0]);
     dropped = d[31:16];
     if (fill > FIFO_DEPTH) fail($sformatf("STATUS fill %0d above the FIFO's %0d entries", fill, FIFO_DEPTH));
@@ -2806,7 +2868,7 @@
     fill_rd(fill, dropped);
     if (fill != held) fail($sformatf("STATUS fill %0d, held at %0d with the link stalled", fill, held));
     if (dropped != 16'(res_dropped)) fail($sformatf("STATUS dropped count %0d after a FIFO_PEAK write", dropped));
-    top_wr(A_STATUS, rnd32());
+    status_wr(rnd32());
     res_dropped = 0;
     expect_peak(held, "after a write to STATUS");
     fill_rd(fill, dropped);
@@ -2914,6 +2976,173 @@
   endtask
 
   // ===========================================================================
+  // STATUS[9] SKEW_SAT
+  // ===========================================================================
+  // One skew step at a time through the residual loop, each read back as SKEW and STATUS
+  // once it has certainly taken effect. The ring's accesses lie far apart in clk_smp cycles
+  // and the ports do not show the cycle of one, so this run places no clearing write next to
+  // a step in cycles w - 2, w - 1 and w, no step in the cycle of a ring write to its channel
+  // and no step in the first cycle after a reset. Those need a cycle-exact bench of the skew
+  // unit and the register block.
+
+  // n residuals of value res on channel c, then SKEW[c] read back; the skew must become want
+  task automatic rail_step(int c, logic [15:0] res, int n, longint want, string what);
+    for (int i = 0; i < n; i++) res_send({10'd0, 6'(c), res}, 0.0);
+    while (resq.size() > 0) @(posedge clk_link);
+    smp_cycles(RES_LAT);
+    if (skew_now(c) != want)
+      fail($sformatf("bench: the accumulator mirror gives SKEW[%0d] %0d %s, the run expects %0d", c, skew_now(c), what, want));
+    expect_top(c, skew_word(c), $sformatf("SKEW[%0d] %s", c, what));
+  endtask
+
+  // STATUS[9] against a fixed value, which the mirror must give too, and the dropped count
+  task automatic expect_sat(bit want, string what);
+    logic [31:0] d;
+    status_rd(d, what);
+    if (sat_want != int'(want))
+      fail($sformatf("bench: the skew steps give STATUS[9] %0d %s, the run expects %0d", sat_want, what, want));
+    if (d[31:16] != 16'(res_dropped))
+      fail($sformatf("STATUS %s: dropped count %0d, expected %0d", what, d[31:16], res_dropped));
+  endtask
+
+  task automatic sat_clear(string what);
+    status_wr(rnd32());
+    res_dropped = 0;
+    expect_sat(1'b0, what);
+  endtask
+
+  // one event of channel c, which carries the skew as it stands
+  task automatic rail_pulse(int c);
+    longint s;
+    s = cyc + 40;
+    if (s < last_pulse[c] + 128) s = last_pulse[c] + 128;
+    schedule_pulse(c, s, tset[rnd(0, tset.size() - 1)], -1);
+    drain_call(1000, "pulse with the skew at a rail");
+  endtask
+
+  // skew_sat: STATUS[9] through the residual loop on two channels, one driven to the upper
+  // rail and one to the lower. Each rail: a step inside the range and one exactly onto the
+  // rail leave the flag at 0, a step one beyond the rail sets it with SKEW held at the rail,
+  // a later step inside the range leaves it set, a STATUS write clears it with the dropped
+  // count, and the next saturated step sets it again. Also the residual 0x8000 and full scale
+  // at a rail, a step through K = 2 and G = 1, a write amid a stream of saturated steps, and
+  // a reset in mid-run, with STATUS read in the first ring access after it.
+  task automatic run_skew_sat();
+    bit          m [NTOP];
+    int          cu;
+    int          cl;
+    int          v;
+    int          n_before;
+    logic [31:0] d;
+    cu = rnd(0, n_top - 1);
+    cl = (cu + rnd(1, n_top - 1)) % n_top;
+    for (int ch = 0; ch < n_top; ch++) m[ch] = (ch == cu || ch == cl);
+    select_templates('h480);
+    bring_up_call(200.0, 1'b0, 0, m, 1);
+    rdy_pct = 100;
+    lat_check = 1'b1;
+    lat_from = cyc;
+    res_on = 1'b1;
+    n_before = sat_steps;
+    expect_sat(1'b0, "after the reset");
+    // K = 0, G = 0: each residual is a step of its own value, skew' = sat(skew - residual)
+    racc_ctrl_wr(0, 0, 1'b1);
+
+    // upper rail
+    v = rnd(20000, 24000);
+    rail_step(cu, 16'(-v), 1, v, "after a step inside the range");
+    expect_sat(1'b0, "after a step inside the range");
+    rail_step(cu, 16'(v - WALK_LIM), 1, WALK_LIM, "after a step exactly onto the upper rail");
+    expect_sat(1'b0, "after a step exactly onto the upper rail");
+    rail_step(cu, 16'hFFFF, 1, WALK_LIM, "after a step one beyond the upper rail");
+    expect_sat(1'b1, "after a step one beyond the upper rail");
+    expect_sat(1'b1, "read again");
+    rail_pulse(cu);
+    v = rnd(1, 3000);
+    rail_step(cu, 16'(v), 1, WALK_LIM - v, "after a step back inside the range");
+    expect_sat(1'b1, "after a step inside the range that follows a saturated one");
+    sat_clear("after a write");
+    rail_step(cu, 16'(-rnd(v + 1, 32767)), 1, WALK_LIM, "after a step far beyond the upper rail");
+    expect_sat(1'b1, "set again after the write");
+
+    // two residuals dropped with the loop off: one write clears the count and the flag
+    racc_ctrl_wr(0, 0, 1'b0);
+    rail_step(cu, 16'h8001, 2, WALK_LIM, "with the loop off");
+    if (res_dropped != 2) fail("bench: two residuals with the loop off are not counted as dropped");
+    expect_sat(1'b1, "with two residuals dropped");
+    sat_clear("after a write with two residuals dropped");
+    racc_ctrl_wr(0, 0, 1'b1);
+    // the residual 0x8000 is taken as -(8 - 2^-12)
+    rail_step(cu, 16'h8000, 1, WALK_LIM, "after the residual 0x8000 at the upper rail");
+    expect_sat(1'b1, "after the residual 0x8000 at the upper rail");
+    sat_clear("after a write");
+
+    // a write amid a stream of saturated steps: those after it set the flag again
+    for (int i = 0; i < 160; i++) res_send({10'd0, 6'(cu), 16'(-rnd(1, 32767))}, 0.0);
+    while (resq.size() > 120) @(posedge clk_link);
+    status_wr(rnd32());
+    res_dropped = 0;
+    if (resq.size() == 0) fail("bench: the stream of saturated steps ended before the write");
+    while (resq.size() > 0) @(posedge clk_link);
+    smp_cycles(RES_LAT);
+    expect_top(cu, skew_word(cu), "SKEW after a stream of saturated steps");
+    expect_sat(1'b1, "after a write amid saturated steps");
+    sat_clear("after a write once the stream has ended");
+
+    // lower rail
+    v = rnd(20000, 24000);
+    rail_step(cl, 16'(v), 1, -v, "after a step inside the range");
+    expect_sat(1'b0, "after a step inside the range");
+    rail_step(cl, 16'(WALK_LIM - v), 1, -WALK_LIM, "after a step exactly onto the lower rail");
+    expect_sat(1'b0, "after a step exactly onto the lower rail");
+    rail_step(cl, 16'h0001, 1, -WALK_LIM, "after a step one beyond the lower rail");
+    expect_sat(1'b1, "after a step one beyond the lower rail");
+    rail_pulse(cl);
+    v = rnd(1, 3000);
+    rail_step(cl, 16'(-v), 1, v - WALK_LIM, "after a step back inside the range");
+    expect_sat(1'b1, "after a step inside the range that follows a saturated one");
+    sat_clear("after a write");
+    rail_step(cl, 16'(rnd(v + 1, 32767)), 1, -WALK_LIM, "after a step far beyond the lower rail");
+    expect_sat(1'b1, "set again after the write");
+    sat_clear("after a write");
+    rail_step(cl, 16'h7FFF, 1, -WALK_LIM, "after a full-scale step at the lower rail");
+    expect_sat(1'b1, "after a full-scale step at the lower rail");
+    sat_clear("after a write");
+
+    // K = 2, G = 1: four residuals make one step of (sum + 4) >>> 3. Four of -(8 - 2^-12)
+    // give -16383 raw, inside the range; four of 8 - 2^-12 give 16384, one beyond the rail.
+    racc_ctrl_wr(2, 1, 1'b1);
+    rail_step(cl, 16'h8001, 4, 16383 - WALK_LIM, "after a rounded step inside the range");
+    expect_sat(1'b0, "after a rounded step inside the range");
+    rail_step(cl, 16'h7FFF, 4, -WALK_LIM, "after a rounded step one beyond the lower rail");
+    expect_sat(1'b1, "after a rounded step one beyond the lower rail");
+
+    // reset in mid-run with the flag set: the first ring access, in the first clk_ring cycle
+    // after the release, reads STATUS as 0
+    #(real'(rnd(0, 6000)) / 1000.0);
+    in_reset = 1'b1;
+    rst_n = 1'b0;
+    resq.delete();
+    bench_clear();
+    #(RST_MIN_NS);
+    @(negedge clk_smp);
+    release_reset();
+    while (rcyc < rst_release_ring + RING_REL) @(posedge clk_ring);
+    @(negedge clk_ring);
+    ring_busy = 1'b1;
+    ring_access_now(1'b0, 0, A_STATUS, '0, d);
+    if (d !== 32'h0) fail($sformatf("STATUS %08h in the first access after a reset with STATUS[9] set", d));
+    expect_sat(1'b0, "in the second access after a reset");
+    // every skew is 0 after the reset: a full-scale step lands on the rail, the next goes beyond
+    racc_ctrl_wr(0, 0, 1'b1);
+    rail_step(cu, 16'h8001, 1, WALK_LIM, "after a step onto the upper rail after the reset");
+    expect_sat(1'b0, "after a step onto the upper rail after the reset");
+    rail_step(cu, 16'(-rnd(1, 32767)), 1, WALK_LIM, "after a step beyond the upper rail after the reset");
+    expect_sat(1'b1, "after a step beyond the upper rail after the reset");
+    info($sformatf("channels %0d and %0d: %0d saturated steps", cu, cl, sat_steps - n_before));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin : watchdog
@@ -2975,6 +3204,10 @@
     evt_last = '0;
     res_on = 1'b0;
     res_steps = 0;
+    sat_steps = 0;
+    sat_want = 0;
+    clr_from = 0;
+    clr_to = 0;
     loss_mode = 1'b0;
     lat_check = 1'b0;
     lat_from = 0;
@@ -3024,13 +3257,14 @@
       "resets":     run_resets();
       "ring":       run_ring();
       "fifo_peak":  run_fifo_peak();
+      "skew_sat":   run_skew_sat();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
 
     smp_cycles(100);
     if (outstanding() > 0 && !loss_mode) fail($sformatf("%0d events still expected at the end", outstanding()));
-    info($sformatf("%0d events checked, %0d walk entries learned, %0d residuals taken, %0d skew steps, latency at most %0.1f ns, %0d errors",
-                   n_events, learned, res_taken, res_steps, lat_max_seen, errors));
+    info($sformatf("%0d events checked, %0d walk entries learned, %0d residuals taken, %0d skew steps (%0d saturated), latency at most %0.1f ns, %0d errors",
+                   n_events, learned, res_taken, res_steps, sat_steps, lat_max_seen, errors));
     if (n_events == 0) fail("no event was checked");
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
