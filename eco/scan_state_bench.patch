--- a/tb/tpe_top_tb.sv
+++ b/tb/tpe_top_tb.sv
@@ -158,6 +158,7 @@
   bit link_run;                       // clk_link stops low while this is 0
   bit smp_run;                        // clk_smp stops low while this is 0
   bit ring_run;                       // clk_ring stops low while this is 0
+  bit scan_clocks;                    // the scan test drives the three clocks itself
 
   initial begin
     clk_smp  = 1'b0;
@@ -173,20 +174,20 @@
     fork
       forever begin
         #(per_smp / 2.0);
-        if (smp_run || clk_smp) clk_smp = ~clk_smp;
+        if (!scan_clocks && (smp_run || clk_smp)) clk_smp = ~clk_smp;
       end
       begin
         #(ph_link);
         forever begin
           #(LINK_NS / 2.0);
-          if (link_run || clk_link) clk_link = ~clk_link;
+          if (!scan_clocks && (link_run || clk_link)) clk_link = ~clk_link;
         end
       end
       begin
         #(ph_ring);
         forever begin
           #(RING_NS / 2.0);
-          if (ring_run || clk_ring) clk_ring = ~clk_ring;
+          if (!scan_clocks && (ring_run || clk_ring)) clk_ring = ~clk_ring;
         end
       end
     join_none
@@ -1248,7 +1249,7 @@
   endfunction
 
   // bring-up of every run: reset, walk tables, tsc preset when asked, baselines
-  // settled, channels enabled
+  // settled, channels enabled; rst_ns 0 takes the reset that the run has just released
   task automatic bring_up(real rst_ns, bit preset, longint value, bit chmask [NTOP], int walk_mode);
     for (int ch = 0; ch < n_top; ch++) begin
       base_x[ch] = rnd(40, 200);
@@ -1256,7 +1257,7 @@
     end
     for (int p = 0; p < 4; p++) wshift[p] = 0;
     bench_clear();
-    apply_reset(rst_ns);
+    if (rst_ns > 0.0) apply_reset(rst_ns);
     repeat (RING_WAIT) @(posedge clk_ring);
     setup_walk(chmask, walk_mode);
     if (preset) preset_tsc(value);
@@ -3143,6 +3144,230 @@
   endtask
 
   // ===========================================================================
+  // Scan test
+  // ===========================================================================
+  // The tester's order of integration notes, section 8.5. In RTL every flop takes its
+  // functional input in shift, and scan_en opens every clock gate, so the block runs from
+  // states that func never reaches. No assertion may fire there, and the closing reset must
+  // leave a block that works as after any other reset.
+  localparam real SCAN_NS     = 40.0;    // shift period, 25 MHz
+  localparam int  SCAN_CYCLES = 800;     // shift cycles of one load, the longest chain
+  localparam int  SCAN_SEEN   = 64;      // shift cycles that show a chain's data come back
+  int          scan_loads;
+  int          scan_captures [3];        // capture edges of clk_smp, clk_link and clk_ring
+  logic [NSCAN-1:0] scan_in_log  [SCAN_CYCLES];
+  logic [NSCAN-1:0] scan_out_log [SCAN_CYCLES];
+  bit          scan_chains;              // a chain has given its scan_in back
+
+  // scan_out of one load, bit by bit. In RTL there is no chain and every bit reads 0. The
+  // netlist of the layout has the chains stitched, and a chain of n flops, which inverts no
+  // data, reads back its scan_in of n cycles before; one longer than SCAN_CYCLES - SCAN_SEEN
+  // shows too little of that in one load, and is held to known values once a shorter chain
+  // has shown that the chains are there.
+  function automatic void scan_out_check();
+    int length [NSCAN];
+    bit same;
+    bit zero;
+    bit known;
+    for (int k = 0; k < NSCAN; k++) begin
+      length[k] = 0;
+      for (int n = 1; n <= SCAN_CYCLES - SCAN_SEEN && length[k] == 0; n++) begin
+        same = 1'b1;
+        for (int i = n; i < SCAN_CYCLES && same; i++) same = (scan_out_log[i][k] === scan_in_log[i - n][k]);
+        if (same) length[k] = n;
+      end
+      if (length[k] > 0) scan_chains = 1'b1;
+    end
+    for (int k = 0; k < NSCAN; k++) begin
+      zero = 1'b1;
+      known = 1'b1;
+      for (int i = 0; i < SCAN_CYCLES; i++) begin
+        if (scan_out_log[i][k] !== 1'b0) zero = 1'b0;
+        if (scan_out_log[i][k] !== 1'b0 && scan_out_log[i][k] !== 1'b1) known = 1'b0;
+      end
+      if (length[k] == 0 && !zero && !(scan_chains && known))
+        fail($sformatf("scan_out[%0d] in load %0d reads neither 0 nor its scan_in back", k, scan_loads));
+    end
+  endfunction
+
+  // One load: the three clocks in phase, scan_in changed 5 ns after each rising edge and
+  // scan_out read 5 ns before the next.
+  task automatic scan_load();
+    for (int i = 0; i < SCAN_CYCLES; i++) begin
+      clk_smp = 1'b1;
+      clk_link = 1'b1;
+      clk_ring = 1'b1;
+      #(5.0);
+      scan_in = NSCAN'({rnd32(), rnd32()});
+      scan_in_log[i] = scan_in;
+      #(SCAN_NS / 2.0 - 5.0);
+      clk_smp = 1'b0;
+      clk_link = 1'b0;
+      clk_ring = 1'b0;
+      #(SCAN_NS / 2.0 - 5.0);
+      scan_out_log[i] = scan_out;
+      #(5.0);
+    end
+    scan_out_check();
+    scan_loads++;
+  endtask
+
+  // One capture edge of clock k (0 clk_smp, 1 clk_link, 2 clk_ring) with scan_en 0, 80 ns
+  // after the last shift edge, and scan_en high again one period before the next load.
+  task automatic scan_capture(int k);
+    scan_en = 1'b0;
+    #(SCAN_NS);
+    case (k)
+      0: clk_smp = 1'b1;
+      1: clk_link = 1'b1;
+      default: clk_ring = 1'b1;
+    endcase
+    #(SCAN_NS / 2.0);
+    clk_smp = 1'b0;
+    clk_link = 1'b0;
+    clk_ring = 1'b0;
+    #(SCAN_NS / 2.0);
+    scan_en = 1'b1;
+    #(SCAN_NS);
+    scan_captures[k]++;
+  endtask
+
+  // The tester's order from the state that the clocks stop in: test_mode and scan_en high
+  // with rst_n high, the rst_n pulse before the first load when `pulse` is set, `captures`
+  // captures each followed by a load, starting with clock `first`, and the closing reset of
+  // integration notes, section 4, with every clock stopped. The clocks then start again.
+  task automatic scan_test(bit pulse, int first, int captures);
+    smp_run = 1'b0;
+    link_run = 1'b0;
+    ring_run = 1'b0;
+    // every clock has stopped low after the longest half period, clk_ring's
+    #(RING_NS);
+    // The function is undefined from here to the closing reset, so the port checks stand
+    // down and no residual is offered.
+    armed = 1'b0;
+    res_on = 1'b0;
+    resq.delete();
+    scan_clocks = 1'b1;
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    #(SCAN_NS);
+    if (pulse) begin
+      rst_n = 1'b0;
+      #(RST_MIN_NS);
+      rst_n = 1'b1;
+      #(SCAN_NS);
+    end
+    scan_load();
+    for (int i = 0; i < captures; i++) begin
+      scan_capture((first + i) % 3);
+      scan_load();
+    end
+
+    // closing reset
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    #(SCAN_NS);
+    armed = 1'b1;
+    in_reset = 1'b1;
+    rst_n = 1'b0;
+    bench_clear();
+    stall_from = 0;
+    stall_to = 0;
+    #(RST_MIN_NS);
+    release_reset();
+    #(SCAN_NS);
+    scan_clocks = 1'b0;
+    smp_run = 1'b1;
+    link_run = 1'b1;
+    ring_run = 1'b1;
+  endtask
+
+  // registers that the bring-up leaves alone, at their reset values; a random partition and
+  // a channel of the mask and one outside it
+  task automatic scan_reset_values(bit chmask [NTOP]);
+    int p;
+    int c;
+    int other;
+    p = rnd(0, 3);
+    c = rnd(0, 1);
+    other = rnd(2, NCH - 1);
+    expect_top(A_RACC_CTRL, 32'h0, "RACC_CTRL after the scan test");
+    expect_top(A_SYNC_ARM, 32'h0, "SYNC_ARM after the scan test");
+    expect_top(A_FIFO_PEAK, 32'h0, "FIFO_PEAK after the scan test");
+    expect_top(rnd(0, n_top - 1), 32'h0, "SKEW after the scan test");
+    expect_status(32'h0, "after the scan test");
+    expect_part(p, A_PART_CTRL, 32'h0, "PART_CTRL after the scan test");
+    expect_part(p, A_TSC_ARM, 32'h0, "TSC_ARM after the scan test");
+    check_tsc(p);
+    if (!chmask[p * NCH + c] || chmask[p * NCH + other]) fail("bench: channels of the reset value reads");
+    expect_part(p, c * 8 + 1, 32'd20, "CH_THR after the scan test");
+    expect_part(p, c * 8 + 2, 32'h480, "CH_CFD after the scan test");
+    expect_part(p, c * 8 + 3, 32'h1002, "CH_WIN after the scan test");
+    expect_part(p, c * 8 + 4, 32'h0, "CH_LOST after the scan test");
+    expect_part(p, c * 8 + 5, 32'h0, "CH_TMO after the scan test");
+    expect_part(p, other * 8 + 0, 32'h40, "CH_CTRL after the scan test");
+  endtask
+
+  // traffic on the mask for len cycles with residuals for channel 0 of each partition
+  task automatic scan_traffic(bit chmask [NTOP], int len);
+    longint s;
+    s = cyc + 20;
+    traffic(chmask, s, s + len, 128, 1'b0, -1);
+    for (int i = 0; i < len / 32; i++)
+      res_send({10'd0, 6'((i % 4) * NCH), 16'(rnd(-2000, 2000))}, $realtime + real'(i) * 32.0 * per_smp);
+  endtask
+
+  // scan: func traffic in every partition with residuals flowing, the link stalled so that the
+  // event FIFO fills, and the clocks stopped with events in flight; then the tester's order
+  // from that state with no rst_n pulse, three loads and a capture between each two. After the
+  // closing reset the bring-up of every run, the reset values of the registers that it leaves
+  // alone, and traffic with events, link words, skew steps and lost counts checked. Then the
+  // same again with the rst_n pulse before the first load, two loads and a capture between
+  // them. The three captures take clk_smp, clk_link and clk_ring in turn.
+  task automatic run_scan();
+    bit          m [NTOP];
+    longint      s;
+    int          skew_ch;
+    int          first;
+    logic [31:0] d;
+    some_channels(m, 2);
+    select_templates('h480);
+    bring_up_call(RST_MIN_NS, 1'b0, 0, m, walk_pick);
+    rdy_pct = 100;
+    racc_ctrl_wr(1, 0, 1'b1);
+    res_on = 1'b1;
+    first = rnd(0, 2);
+    for (int pass = 0; pass < 2; pass++) begin
+      s = cyc;
+      scan_traffic(m, 800);
+      until_cyc(s + 300);
+      stall_link();
+      until_cyc(s + rnd(500, 700));
+      status_rd(d, "before the scan test");
+      if (d[8:0] == 9'd0) fail("bench: the event FIFO is empty when the clocks stop");
+      info($sformatf("clocks stopped for the scan test, %0d events in the FIFO, %0d expected", d[8:0], outstanding()));
+      scan_test(pass == 1, (first + 2 * pass) % 3, 2 - pass);
+      info($sformatf("scan test done: %0d loads, captures of clk_smp %0d, clk_link %0d, clk_ring %0d",
+                     scan_loads, scan_captures[0], scan_captures[1], scan_captures[2]));
+      bring_up_call(0.0, 1'b0, 0, m, walk_pick);
+      scan_reset_values(m);
+      racc_ctrl_wr(1, 0, 1'b1);
+      res_on = 1'b1;
+      s = cyc;
+      scan_traffic(m, 800);
+      until_cyc(s + 820);
+      drain_call(1500, "after the scan test");
+      while (resq.size() > 0) @(posedge clk_link);
+      smp_cycles(RES_LAT);
+      skew_ch = rnd(0, 3) * NCH;
+      expect_top(skew_ch, skew_word(skew_ch), "SKEW after residuals following the scan test");
+      check_lost_counters(m);
+    end
+    if (scan_loads != 5 || scan_captures[0] != 1 || scan_captures[1] != 1 || scan_captures[2] != 1)
+      fail("bench: the scan test missed a load or a clock's capture");
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin : watchdog
@@ -3178,6 +3403,10 @@
     link_run = 1'b1;
     smp_run = 1'b1;
     ring_run = 1'b1;
+    scan_clocks = 1'b0;
+    scan_loads = 0;
+    scan_chains = 1'b0;
+    for (int k = 0; k < 3; k++) scan_captures[k] = 0;
     res_rise_in = 0;
     sync_in = 1'b0;
     ring_in = '0;
@@ -3258,6 +3487,7 @@
       "ring":       run_ring();
       "fifo_peak":  run_fifo_peak();
       "skew_sat":   run_skew_sat();
+      "scan":       run_scan();
       default:      fail($sformatf("unknown run %s", test_name));
     endcase
 
--- a/tb/tpe_part_tb.sv
+++ b/tb/tpe_part_tb.sv
@@ -160,6 +160,7 @@
   bit          shown_valid;         // an event has been presented since power-up
   logic [EVT_W-1:0] shown_data;     // the last event presented
   int          watchdog_cycle;
+  bit          scan_clocks;         // the scan test drives both clocks itself; port checks stand down
 
   // closing cases, driven by the bench after the case files' run
   bit          closing;             // events are counted here, not matched against the case
@@ -246,13 +247,16 @@
         #(smp_pause_ns);
         smp_pause_ns = 0.0;
       end
-      clk_smp = ~clk_smp;
+      if (!scan_clocks) clk_smp = ~clk_smp;
     end
   end
 
   initial begin
     #3.1;
-    forever #25.0 clk_ring = ~clk_ring;
+    forever begin
+      #25.0;
+      if (!scan_clocks) clk_ring = ~clk_ring;
+    end
   end
 
   // ---------------------------------------------------------------------------
@@ -319,6 +323,7 @@
     scan_en        = 1'b0;
     test_mode      = 1'b0;
     scan_in        = '0;
+    scan_clocks    = 0;
     for (int ch = 0; ch < NCH; ch++) begin
       closing_events[ch] = 0;
       closing_seen[ch]   = 0;
@@ -549,7 +554,7 @@
   // clk_smp side: events and horizon, sampled mid-cycle
   // ---------------------------------------------------------------------------
   always @(negedge clk_smp) begin
-    if (started) begin
+    if (started && !scan_clocks) begin
       // evt_data changes only with a new event, and a reset leaves it as it is
       if (evt_valid === 1'b1) begin
         shown_valid = 1;
@@ -720,7 +725,7 @@
 
   // the node sends idle words in reset and up to its release
   always @(negedge clk_ring) begin
-    if ((rst_n !== 1'b1 || ring_edges_up <= 2) && ring_out !== '0) begin
+    if (!scan_clocks && (rst_n !== 1'b1 || ring_edges_up <= 2) && ring_out !== '0) begin
       miss($sformatf("ring_out %013h with the node in reset", ring_out));
     end
   end
@@ -1108,9 +1113,11 @@
     set_pedestal(20);
   endtask
 
-  // Presets that set and clear every bit of tsc, in an idle partition whose horizon follows them.
+  // Presets that set and clear every bit of tsc, in an idle partition whose horizon follows them,
+  // after the scan test from live traffic.
   task automatic closing_presets();
     logic [31:0] values [4] = '{32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFF0, 32'h0000_000F};
+    closing_scan();
     closing_reset(0);
     idle_check = 1;
     foreach (values[i]) begin
@@ -1283,6 +1290,160 @@
     account(events0, pulses, "stall with one transfer in every 12 to 15 cycles");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // scan test
+  // ---------------------------------------------------------------------------
+  // The tester's order of integration notes, section 8.5. The bench stands in for the top, so
+  // rst_smp_n falls and rises with rst_n, with every clock stopped. In RTL every flop takes its
+  // functional input in shift and scan_en opens every clock gate, so the partition runs from
+  // states that func never reaches, where no assertion may fire.
+  localparam real SCAN_NS     = 40.0;   // shift period, 25 MHz
+  localparam int  SCAN_CYCLES = 800;    // shift cycles of one load, the longest chain
+  localparam int  SCAN_SEEN   = 64;     // shift cycles that show a chain's data come back
+  logic [31:0]           scan_word;
+  int                    scan_loads;
+  logic [NSCAN_PART-1:0] scan_in_log  [SCAN_CYCLES];
+  logic [NSCAN_PART-1:0] scan_out_log [SCAN_CYCLES];
+  bit                    scan_chains;   // a chain has given its scan_in back
+
+  // scan_out of one load, bit by bit. In RTL there is no chain and every bit reads 0. The
+  // netlist of the layout has the chains stitched, and a chain of n flops, which inverts no
+  // data, reads back its scan_in of n cycles before; one longer than SCAN_CYCLES - SCAN_SEEN
+  // shows too little of that in one load, and is held to known values once a shorter chain
+  // has shown that the chains are there.
+  task automatic scan_out_check();
+    int length [NSCAN_PART];
+    bit same;
+    bit zero;
+    bit known;
+    for (int k = 0; k < NSCAN_PART; k++) begin
+      length[k] = 0;
+      for (int n = 1; n <= SCAN_CYCLES - SCAN_SEEN && length[k] == 0; n++) begin
+        same = 1;
+        for (int i = n; i < SCAN_CYCLES && same; i++) same = (scan_out_log[i][k] === scan_in_log[i - n][k]);
+        if (same) length[k] = n;
+      end
+      if (length[k] > 0) scan_chains = 1;
+    end
+    for (int k = 0; k < NSCAN_PART; k++) begin
+      zero  = 1;
+      known = 1;
+      for (int i = 0; i < SCAN_CYCLES; i++) begin
+        if (scan_out_log[i][k] !== 1'b0) zero = 0;
+        if (scan_out_log[i][k] !== 1'b0 && scan_out_log[i][k] !== 1'b1) known = 0;
+      end
+      if (length[k] == 0 && !zero && !(scan_chains && known)) begin
+        miss($sformatf("scan_out[%0d] in load %0d reads neither 0 nor its scan_in back", k, scan_loads));
+      end
+    end
+  endtask
+
+  // one load: both clocks in phase, scan_in changed 5 ns after each rising edge and scan_out
+  // read 5 ns before the next
+  task automatic scan_load();
+    for (int i = 0; i < SCAN_CYCLES; i++) begin
+      clk_smp  = 1'b1;
+      clk_ring = 1'b1;
+      #(5.0);
+      scan_word       = scan_word * 32'd1664525 + 32'd1013904223;
+      scan_in         = scan_word[31 -: NSCAN_PART];
+      scan_in_log[i]  = scan_in;
+      #(SCAN_NS / 2.0 - 5.0);
+      clk_smp  = 1'b0;
+      clk_ring = 1'b0;
+      #(SCAN_NS / 2.0 - 5.0);
+      scan_out_log[i] = scan_out;
+      #(5.0);
+    end
+    scan_out_check();
+    scan_loads++;
+  endtask
+
+  // one capture edge of clk_smp, or of clk_ring with `ring`, 80 ns after the last shift edge
+  task automatic scan_capture(input bit ring);
+    scan_en = 1'b0;
+    #(SCAN_NS);
+    if (ring) begin
+      clk_ring = 1'b1;
+    end else begin
+      clk_smp = 1'b1;
+    end
+    #(SCAN_NS / 2.0);
+    clk_smp  = 1'b0;
+    clk_ring = 1'b0;
+    #(SCAN_NS / 2.0);
+    scan_en = 1'b1;
+    #(SCAN_NS);
+  endtask
+
+  // Both clocks stopped low, test_mode and scan_en high with the resets high, the reset pulse
+  // before the first load when `pulse` is set, `captures` captures each followed by a load,
+  // clk_smp first, and the closing reset of both domains with the clocks stopped. evt_data
+  // keeps its value through a reset, so the value the scan test left is the one to hold.
+  task automatic scan_test(input bit pulse, input int captures);
+    // both clocks stop low: just after a fall of clk_smp, in a low phase of clk_ring
+    do begin
+      @(negedge clk_smp);
+      #(0.5);
+    end while (clk_ring !== 1'b0);
+    scan_clocks = 1;
+    test_mode   = 1'b1;
+    scan_en     = 1'b1;
+    #(SCAN_NS);
+    if (pulse) begin
+      rst_n     = 1'b0;
+      rst_smp_n = 1'b0;
+      #(RST_NS);
+      rst_n     = 1'b1;
+      rst_smp_n = 1'b1;
+      #(SCAN_NS);
+    end
+    scan_load();
+    for (int i = 0; i < captures; i++) begin
+      scan_capture(i % 2 == 1);
+      scan_load();
+    end
+
+    // closing reset
+    scan_en   = 1'b0;
+    test_mode = 1'b0;
+    #(SCAN_NS);
+    rst_n      = 1'b0;
+    rst_smp_n  = 1'b0;
+    smp_rst_ns = $realtime;
+    smp_resets++;
+    #(RST_NS);
+    rst_n     = 1'b1;
+    rst_smp_n = 1'b1;
+    evt_ready = 1'b1;
+    shown_data = evt_data;
+    #(SCAN_NS);
+    scan_clocks = 0;
+  endtask
+
+  // Every channel pulsing with evt_ready low, so that an event waits at the port and others in
+  // the sorting queue, the walk, the divider and the arbiter, then the scan test: three loads
+  // with no reset pulse and captures of clk_smp and clk_ring, then the same from live traffic
+  // again with the pulse, two loads and a capture of clk_smp. The closing case that follows
+  // checks the partition.
+  task automatic closing_scan();
+    scan_word   = 32'h1234_5678;
+    scan_loads  = 0;
+    scan_chains = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      closing_reset(0);
+      enable_channels();
+      closing_ready(0);
+      for (int ch = 0; ch < NCH; ch++) start_pulse(ch, cyc + 4 + 3 * ch);
+      closing_wait(120);
+      if (evt_valid !== 1'b1) miss("bench: no event waits at the port when the clocks stop");
+      scan_test(pass == 1, 2 - pass);
+      closing_wait(FIRST_CYCLES + 4);
+    end
+    if (scan_loads != 5) miss("bench: the scan test missed a load");
+    $display("run %s: scan test of %0d loads done at cycle %0d", test, scan_loads, cyc);
+  endtask
+
   task automatic run_closing();
     if (test != "reset_smp" && test != "wrap" && test != "registers" && test != "baseline"
         && test != "backpressure") return;
