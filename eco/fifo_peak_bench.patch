--- a/tb/tpe_top_tb.sv
+++ b/tb/tpe_top_tb.sv
@@ -41,6 +41,7 @@
   localparam int     A_TB_START   = 'h042;
   localparam int     A_SYNC_ARM   = 'h043;
   localparam int     A_STATUS     = 'h044;
+  localparam int     A_FIFO_PEAK  = 'h045;
   // partition registers
   localparam int     A_PART_CTRL  = 'h100;
   localparam int     A_PTSC_PRE   = 'h101;
@@ -2267,7 +2268,11 @@
     expect_top(A_STATUS, 32'h0, "STATUS reset");
     top_wr(A_STATUS, 32'hFFFF_FFFF);
     expect_top(A_STATUS, 32'h0, "STATUS after a write");
-    expect_top('h045, 32'h0, "unused top address");
+    // FIFO_PEAK: no event has reached the FIFO in this run, so every fill since the reset is 0
+    expect_top(A_FIFO_PEAK, 32'h0, "FIFO_PEAK with the block empty");
+    top_wr(A_FIFO_PEAK, 32'hFFFF_FFFF);
+    expect_top(A_FIFO_PEAK, 32'h0, "FIFO_PEAK written with the block empty");
+    expect_top('h046, 32'h0, "unused top address");
     top_wr('h1FFF, 32'hFFFF_FFFF);
     expect_top('h1FFF, 32'h0, "unused top address after a write");
 
@@ -2673,6 +2678,242 @@
   endtask
 
   // ===========================================================================
+  // FIFO_PEAK
+  // ===========================================================================
+  // A read of FIFO_PEAK performed in clk_smp cycle r returns the largest STATUS[8:0] over the
+  // cycles from the last write to it, or the end of the reset, up to r - 2. The ports show
+  // neither cycle, only the order of the ring accesses, and each access is performed many
+  // cycles after the response to the one before has left. So every STATUS read made after the
+  // last write lies inside the window of a later FIFO_PEAK read, which returns at least the
+  // largest of them and never less than the read before it. While the fill is held, or only
+  // rises, or only falls, the STATUS reads around a FIFO_PEAK read bound it, and they give its
+  // value exactly where the fill is held or has reached the 256 entries of the FIFO.
+  int pk_status;                      // largest STATUS[8:0] read since the last write
+  int pk_last;                        // last FIFO_PEAK read since the last write
+  int pk_reads;
+
+  function automatic void peak_clear();
+    pk_status = 0;
+    pk_last = 0;
+  endfunction
+
+  task automatic fill_rd(output int fill, output logic [15:0] dropped);
+    logic [31:0] d;
+    top_rd(A_STATUS, d);
+    if ($isunknown(d)) fail($sformatf("STATUS %08h unknown", d));
+    fill = int'(d[8:0]);
+    dropped = d[31:16];
+    if (fill > FIFO_DEPTH) fail($sformatf("STATUS fill %0d above the FIFO's %0d entries", fill, FIFO_DEPTH));
+    if (fill > pk_status) pk_status = fill;
+  endtask
+
+  task automatic peak_rd(output int peak);
+    logic [31:0] d;
+    top_rd(A_FIFO_PEAK, d);
+    peak = int'(d[8:0]);
+    pk_reads++;
+    if ($isunknown(d)) fail($sformatf("FIFO_PEAK %08h unknown", d));
+    if (d[31:9] != 0) fail($sformatf("FIFO_PEAK %08h: bits 31:9 set", d));
+    if (peak > FIFO_DEPTH) fail($sformatf("FIFO_PEAK %0d above the FIFO's %0d entries", peak, FIFO_DEPTH));
+    if (peak < pk_status) fail($sformatf("FIFO_PEAK %0d below the fill %0d read since the last write", peak, pk_status));
+    if (peak < pk_last) fail($sformatf("FIFO_PEAK %0d after %0d with no write between", peak, pk_last));
+    pk_last = peak;
+  endtask
+
+  task automatic expect_peak(int want, string what);
+    int peak;
+    peak_rd(peak);
+    if (peak != want) fail($sformatf("FIFO_PEAK %s: read %0d, expected %0d", what, peak, want));
+  endtask
+
+  // a write clears the peak whatever its data
+  task automatic peak_wr();
+    top_wr(A_FIFO_PEAK, rnd32());
+    peak_clear();
+  endtask
+
+  // n pulses from edge s, one every 4 cycles on channel i mod n_top, so that each channel
+  // pulses every 4 x n_top >= 128 cycles and the block takes one event every 4 cycles
+  task automatic peak_pulses(int n, longint s);
+    for (int i = 0; i < n; i++) schedule_pulse(i % n_top, s + 4 * i, tset[0], -1);
+  endtask
+
+  // link ready low from two clk_link cycles on, until stall_to is moved
+  task automatic stall_link();
+    stall_from = lcyc + 2;
+    stall_to = 64'h7FFF_FFFF_FFFF_FFFF;
+    while (lcyc < stall_from + 2) @(posedge clk_link);
+  endtask
+
+  // fifo_peak: FIFO_PEAK against its rule. Exact: the fill held at 0 after the reset and after
+  // a write, held at a count of events and at 256 with the link stalled, the peak of 256 kept
+  // while the FIFO drains and cleared by a write once it is empty, writes to STATUS and to
+  // FIFO_PEAK that leave the other register alone, and the first access in the first clk_ring
+  // cycle after a reset in mid-traffic, and a second read after a write while the fill falls.
+  // Bounds: reads between STATUS reads while the fill rises with the link stalled, a write in
+  // the middle of the rise, and a write and a read between STATUS reads while the fill falls
+  // with the link slow. The read in the cycle after a write and the write in the cycle of a
+  // new peak need a control of cycles that the ring does not give, so the unit bench of the
+  // register block holds them.
+  task automatic run_fifo_peak();
+    bit          m [NTOP];
+    longint      s;
+    int          n_held;
+    int          n_full;
+    int          fill;
+    int          held;
+    int          earlier;
+    int          peak;
+    int          steps;
+    logic [15:0] dropped;
+    logic [31:0] d;
+    all_channels(m);
+    select_templates('h480);
+    // one template keeps the walk writes of the bring-up few
+    if (tset_safe.size() == 0) fail("bench: no template safe against a retrigger");
+    tset.delete();
+    tset.push_back(tset_safe[0]);
+    bring_up_call(200.0, 1'b0, 0, m, 1);
+    rdy_pct = 100;
+    peak_clear();
+    pk_reads = 0;
+
+    // fill 0: no event since the reset (exact)
+    expect_peak(0, "after the reset with the block empty");
+    fill_rd(fill, dropped);
+    if (fill != 0) fail($sformatf("STATUS fill %0d with the block empty", fill));
+    peak_wr();
+    expect_peak(0, "written with the block empty");
+
+    // fill held at a count of events: the link stalls before the first event reaches it, and
+    // three residuals taken with the accumulator off are counted in STATUS[31:16]
+    stall_link();
+    n_held = rnd(24, 160);
+    s = cyc + 20;
+    peak_pulses(n_held, s);
+    res_on = 1'b1;
+    for (int i = 0; i < 3; i++) res_send({10'd0, 6'(rnd(0, 63)), 16'(rnd32())}, 0.0);
+    until_cyc(s + 4 * n_held + 600);
+    fill_rd(held, dropped);
+    // the events counted bound the fill: every one is in the block, and one of them may stand
+    // in the link's output register
+    if (held > n_held || held < n_held - 1)
+      fail($sformatf("STATUS fill %0d with %0d events in the block and the link stalled", held, n_held));
+    if (dropped != 16'(res_dropped)) fail($sformatf("STATUS dropped count %0d, expected %0d", dropped, res_dropped));
+    expect_peak(held, "with the fill risen to a count of events");
+    peak_wr();
+    expect_peak(held, "written with the fill held");
+    fill_rd(fill, dropped);
+    if (fill != held) fail($sformatf("STATUS fill %0d, held at %0d with the link stalled", fill, held));
+    if (dropped != 16'(res_dropped)) fail($sformatf("STATUS dropped count %0d after a FIFO_PEAK write", dropped));
+    top_wr(A_STATUS, rnd32());
+    res_dropped = 0;
+    expect_peak(held, "after a write to STATUS");
+    fill_rd(fill, dropped);
+    if (fill != held || dropped != 16'd0) fail($sformatf("STATUS fill %0d dropped %0d after a write to it", fill, dropped));
+    info($sformatf("FIFO_PEAK %0d with %0d events held in the block", held, n_held));
+
+    // falling fill, link ready one cycle in ten: a write, a read, a STATUS read and a second
+    // read. The first read gives the fill of the write's cycle, which lies between the STATUS
+    // reads around it (bound), and the second read gives the same value (exact), since no
+    // later fill is larger.
+    stall_to = lcyc + 2;
+    rdy_pct = 10;
+    fill_rd(earlier, dropped);
+    steps = 0;
+    while (earlier > 0 && steps < 16) begin
+      peak_wr();
+      peak_rd(peak);
+      fill_rd(fill, dropped);
+      if (peak > earlier || peak < fill)
+        fail($sformatf("FIFO_PEAK %0d after a write with the fill falling from %0d to %0d", peak, earlier, fill));
+      if (fill > earlier) fail($sformatf("STATUS fill rose from %0d to %0d with no event coming", earlier, fill));
+      expect_peak(peak, "read again with the fill falling");
+      earlier = fill;
+      steps++;
+    end
+    if (earlier > 0) fail("bench: the FIFO did not drain");
+    info($sformatf("%0d writes and reads of FIFO_PEAK while the fill fell", steps));
+    rdy_pct = 100;
+    drain_call(1000, "held events");
+
+    // rising fill, link stalled: FIFO_PEAK and STATUS read in turn until the FIFO is full, with
+    // a write in the middle of the rise; each read lies between the STATUS reads around it
+    // (bound). The block takes 8 events more than the FIFO and its output register hold, and
+    // the queues keep them, so none is lost.
+    stall_link();
+    n_full = FIFO_DEPTH + 1 + 8;
+    s = cyc + 20;
+    peak_pulses(n_full, s);
+    fill_rd(earlier, dropped);
+    fill = earlier;
+    steps = 0;
+    while (fill < FIFO_DEPTH && steps < 40) begin
+      if (steps == 3) peak_wr();
+      peak_rd(peak);
+      fill_rd(fill, dropped);
+      if (peak < earlier || peak > fill)
+        fail($sformatf("FIFO_PEAK %0d with the fill rising from %0d to %0d", peak, earlier, fill));
+      if (fill < earlier) fail($sformatf("STATUS fill fell from %0d to %0d with the link stalled", earlier, fill));
+      earlier = fill;
+      steps++;
+    end
+    info($sformatf("%0d reads of FIFO_PEAK while the fill rose", steps));
+    until_cyc(s + 4 * n_full + 600);
+
+    // fill held at 256 (exact): no fill exceeds it, and STATUS read it since the last write
+    fill_rd(fill, dropped);
+    if (fill != FIFO_DEPTH) fail($sformatf("STATUS fill %0d with the FIFO full, expected %0d", fill, FIFO_DEPTH));
+    expect_peak(FIFO_DEPTH, "with the FIFO full");
+    peak_wr();
+    expect_peak(FIFO_DEPTH, "written with the FIFO full");
+    fill_rd(fill, dropped);
+    if (fill != FIFO_DEPTH) fail($sformatf("STATUS fill %0d, held at %0d with the link stalled", fill, FIFO_DEPTH));
+
+    // the link runs again: the peak of 256 is kept while the FIFO drains and after, and a write
+    // with the FIFO empty clears it (exact)
+    stall_to = lcyc + 2;
+    expect_peak(FIFO_DEPTH, "while the FIFO drains");
+    drain_call(2000, "full FIFO");
+    fill_rd(fill, dropped);
+    if (fill != 0) fail($sformatf("STATUS fill %0d with the block empty", fill));
+    expect_peak(FIFO_DEPTH, "with the FIFO empty again");
+    peak_wr();
+    expect_peak(0, "written with the FIFO empty");
+
+    // reset in mid-traffic with the link slow: the first ring access in the first clk_ring
+    // cycle after the release reads 0, and so does the next; the channels are disabled by the
+    // reset, so the fill stays 0 (exact)
+    loss_mode = 1'b1;
+    rdy_pct = 30;
+    s = cyc + 20;
+    traffic(m, s, s + 2000, 128, 1'b0, -1);
+    until_cyc(s + rnd(600, 900));
+    // an event left on the link after the write, so some fill since then was 1 or more
+    peak_rd(peak);
+    if (peak == 0) fail("FIFO_PEAK 0 with events through the FIFO since the last write");
+    info($sformatf("FIFO_PEAK %0d before the reset", peak));
+    #(real'(rnd(0, 6000)) / 1000.0);
+    in_reset = 1'b1;
+    rst_n = 1'b0;
+    resq.delete();
+    bench_clear();
+    peak_clear();
+    #(RST_MIN_NS);
+    @(negedge clk_smp);
+    release_reset();
+    while (rcyc < rst_release_ring + RING_REL) @(posedge clk_ring);
+    @(negedge clk_ring);
+    ring_busy = 1'b1;
+    ring_access_now(1'b0, 0, A_FIFO_PEAK, '0, d);
+    if (d !== 32'h0) fail($sformatf("FIFO_PEAK %08h in the first access after a reset", d));
+    expect_peak(0, "in the second access after a reset");
+    fill_rd(fill, dropped);
+    if (fill != 0 || dropped != 16'd0) fail($sformatf("STATUS fill %0d, dropped count %0d after a reset", fill, dropped));
+    info($sformatf("%0d reads of FIFO_PEAK checked", pk_reads + 1));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin : watchdog
@@ -2782,6 +3023,7 @@
       "racc":       run_racc();
       "resets":     run_resets();
       "ring":       run_ring();
+      "fifo_peak":  run_fifo_peak();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
 
