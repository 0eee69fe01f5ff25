--- a/rtl/tpe_arb.sv
+++ b/rtl/tpe_arb.sv
@@ -6,6 +6,7 @@ module tpe_arb
 (
   input  logic                          clk,            // regional clock
   input  logic                          rst_n,
+  input  logic                          scan_state,     // scan test state: assertions off
   input  logic [NCH-1:0]                req_pending,
   input  logic [NCH-1:0][AGE_W-1:0]     req_age,        // U=(10,10,0)
   input  logic                          sq_out,         // an event enters the output register
@@ -135,11 +136,11 @@ module tpe_arb
   end
 
   // checks
-  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick));
-  assert property (@(posedge clk) disable iff (!rst_n) (occupancy + OW'(grant_valid)) <= OW'(SQ_DEPTH));
+  assert property (@(posedge clk) disable iff (!rst_n || scan_state) $onehot0(pick));
+  assert property (@(posedge clk) disable iff (!rst_n || scan_state) (occupancy + OW'(grant_valid)) <= OW'(SQ_DEPTH));
   for (genvar c = 0; c < NCH; c++) begin : g_check
-    assert property (@(posedge clk) disable iff (!rst_n) $rose(req_pending[c]) |-> (req_age[c] < AGE_W'(LAT_REL)));
-    assert property (@(posedge clk) disable iff (!rst_n) grant[c] |-> req_pending[c]);
+    assert property (@(posedge clk) disable iff (!rst_n || scan_state) $rose(req_pending[c]) |-> (req_age[c] < AGE_W'(LAT_REL)));
+    assert property (@(posedge clk) disable iff (!rst_n || scan_state) grant[c] |-> req_pending[c]);
   end
 
 endmodule
--- a/rtl/tpe_chan.sv
+++ b/rtl/tpe_chan.sv
@@ -9,6 +9,7 @@ module tpe_chan
   input  logic [15:0]          clk_hist,
   input  logic [3:0]           hist_wp,
   input  logic                 rst_smp_n,
+  input  logic                 scan_state,   // scan test state: assertions off
   input  logic                 scan_en,
   input  logic [9:0]           adc_word,     // U=(10,10,0)
   // registers
@@ -154,6 +155,7 @@ module tpe_chan
   tpe_req u_req (
     .clk_chan    (clk_chan),
     .rst_n       (rst_smp_n),
+    .scan_state  (scan_state),
     .y           (req_y1),
     .crossing    (crossing),
     .timeout     (timeout),
--- a/rtl/tpe_div.sv
+++ b/rtl/tpe_div.sv
@@ -6,6 +6,7 @@ module tpe_div
 (
   input  logic                      clk,          // regional clock
   input  logic                      rst_n,
+  input  logic                      scan_state,   // scan test state: assertions off
   input  logic                      scan_en,
   input  logic                      in_valid,
   input  logic [CHW-1:0]            in_ch,
@@ -174,6 +175,6 @@ module tpe_div
   assign busy       = |valid[NS:1];
 
   // operands as the crossing defines them
-  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (!y0[YW-1] && y1[YW-1]));
+  assert property (@(posedge clk) disable iff (!rst_n || scan_state) in_valid |-> (!y0[YW-1] && y1[YW-1]));
 
 endmodule
--- a/rtl/tpe_efifo.sv
+++ b/rtl/tpe_efifo.sv
@@ -5,6 +5,7 @@ module tpe_efifo (
   // clk_smp side
   input  logic        clk_smp,
   input  logic        rst_smp_n,
+  input  logic        scan_state,     // scan test state: assertions off
   input  logic        reserve,
   output logic [7:0]  res_addr,
   output logic        room,
@@ -146,9 +147,9 @@ module tpe_efifo (
 
   assign write_lead = wr_ptr - free_smp;
 
-  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) wr_valid |-> (write_lead < 9'(DEPTH)));
-  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) wr_valid |-> (wr_addr == wr_ptr[7:0]));
-  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) fill <= 9'(DEPTH));
-  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) reserve |-> room);
+  assert property (@(posedge clk_smp) disable iff (!rst_smp_n || scan_state) wr_valid |-> (write_lead < 9'(DEPTH)));
+  assert property (@(posedge clk_smp) disable iff (!rst_smp_n || scan_state) wr_valid |-> (wr_addr == wr_ptr[7:0]));
+  assert property (@(posedge clk_smp) disable iff (!rst_smp_n || scan_state) fill <= 9'(DEPTH));
+  assert property (@(posedge clk_smp) disable iff (!rst_smp_n || scan_state) reserve |-> room);
 
 endmodule
--- a/rtl/tpe_inq.sv
+++ b/rtl/tpe_inq.sv
@@ -9,6 +9,7 @@ module tpe_inq
 ) (
   input  logic              clk_smp,
   input  logic              rst_n,
+  input  logic              scan_state,   // scan test state: assertions off
   input  logic              scan_en,
   // partition side
   input  logic              evt_valid,
@@ -215,10 +216,10 @@ module tpe_inq
   // ---------------------------------------------------------------------------
   // checks
   // ---------------------------------------------------------------------------
-  assert property (@(posedge clk_smp) disable iff (!rst_n) pop |-> q_valid[0]);
-  assert property (@(posedge clk_smp) disable iff (!rst_n) push && !pop |-> !q_valid[DEPTH-1]);
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) pop |-> q_valid[0]);
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) push && !pop |-> !q_valid[DEPTH-1]);
   for (genvar k = 0; k < NSTAGE; k++) begin : g_check
-    assert property (@(posedge clk_smp) disable iff (!rst_n)
+    assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state)
                      st_valid[k] |-> time_le(st_horizon[k], st_data[k][57:14]));
   end
 
--- a/rtl/tpe_mrg.sv
+++ b/rtl/tpe_mrg.sv
@@ -6,6 +6,7 @@ module tpe_mrg
 (
   input  logic                        clk_smp,
   input  logic                        rst_n,
+  input  logic                        scan_state,  // scan test state: assertions off
   input  logic                        scan_en,
   // input queues
   input  logic [NPART-1:0]            head_valid,
@@ -117,6 +118,6 @@ module tpe_mrg
   end
 
   // at most one head retires in a cycle
-  assert property (@(posedge clk_smp) disable iff (!rst_n) $onehot0(pop));
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) $onehot0(pop));
 
 endmodule
--- a/rtl/tpe_part.sv
+++ b/rtl/tpe_part.sv
@@ -104,6 +104,7 @@ module tpe_part
   logic [TW-1:0]                 out_time;              // U=(44,32,12)
   logic                          sq_busy;
   logic [TW-1:0]                 release_time;          // U=(44,32,12)
+  logic                          scan_state;            // scan test state, for assertions
 
   // ---------------------------------------------------------------------------
   // Clocks and resets
@@ -128,6 +129,17 @@ module tpe_part
     end
   end
 
+  // Scan test state: set at a clk_smp edge with scan_en high, cleared by the next reset. Only
+  // assertions read it, so synthesis leaves no cell for it: shift and capture run the logic from
+  // states that func never reaches, and the func invariants are not checked there.
+  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
+    if (!rst_smp_n) begin
+      scan_state <= 1'b0;
+    end else if (scan_en) begin
+      scan_state <= 1'b1;
+    end
+  end
+
   // regional gate at the clock entry: registered flags through a shallow OR
   assign region_en = (|chan_clk_en) || pipe_busy;
 
@@ -244,6 +256,7 @@ module tpe_part
       .clk_hist    (clk_hist),
       .hist_wp     (hist_wp),
       .rst_smp_n   (rst_smp_n),
+      .scan_state  (scan_state),
       .scan_en     (scan_en),
       .adc_word    (adc_data[10*c +: 10]),
       .cfg_wr      (chan_cfg_wr[c]),
@@ -268,6 +281,7 @@ module tpe_part
   tpe_arb u_arb (
     .clk         (clk_region),
     .rst_n       (rst_smp_n),
+    .scan_state  (scan_state),
     .req_pending (req_pending),
     .req_age     (req_age),
     .sq_out      (sq_out),
@@ -281,6 +295,7 @@ module tpe_part
   tpe_div u_div (
     .clk        (clk_region),
     .rst_n      (rst_smp_n),
+    .scan_state (scan_state),
     .scan_en    (scan_en),
     .in_valid   (grant_valid),
     .in_ch      (grant_ch),
@@ -298,6 +313,7 @@ module tpe_part
     .clk_smp     (clk_smp),
     .clk         (clk_region),
     .rst_n       (rst_smp_n),
+    .scan_state  (scan_state),
     .scan_en     (scan_en),
     .in_valid    (div_valid),
     .in_ch       (div_ch),
@@ -323,6 +339,7 @@ module tpe_part
   tpe_sq u_sq (
     .clk          (clk_region),
     .rst_n        (rst_smp_n),
+    .scan_state   (scan_state),
     .scan_en      (scan_en),
     .ins_valid    (ins_valid),
     .ins_time     (ins_time),
@@ -366,6 +383,6 @@ module tpe_part
   assign scan_out = '0;
 
   // a table write request keeps the regional clock running until it is written
-  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) walk_wr_pend |-> region_en);
+  assert property (@(posedge clk_smp) disable iff (!rst_smp_n || scan_state) walk_wr_pend |-> region_en);
 
 endmodule
--- a/rtl/tpe_racc.sv
+++ b/rtl/tpe_racc.sv
@@ -6,6 +6,7 @@ module tpe_racc
 (
   input  logic               clk_smp,
   input  logic               rst_n,
+  input  logic               scan_state,       // scan test state: assertions off
   input  logic               scan_en,
   // residuals: [21:16] block channel, [15:0] residual W=(16,3,12)
   input  logic               res_valid,
@@ -141,7 +142,7 @@ module tpe_racc
     assign count[c] = count_value;
   end
 
-  assert property (@(posedge clk_smp) disable iff (!rst_n)
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state)
                    c_valid |-> (sum <= 24'sd8388352) && (sum >= -24'sd8388352));
 
   // ---------------------------------------------------------------------------
@@ -205,6 +206,6 @@ module tpe_racc
   end
 
   // the shifted step fits W=(24,11,12)
-  assert property (@(posedge clk_smp) disable iff (!rst_n) p_valid |-> (shifted[24] == shifted[23]));
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) p_valid |-> (shifted[24] == shifted[23]));
 
 endmodule
--- a/rtl/tpe_req.sv
+++ b/rtl/tpe_req.sv
@@ -6,6 +6,7 @@ module tpe_req
 (
   input  logic                   clk_chan,
   input  logic                   rst_n,
+  input  logic                   scan_state, // scan test state: assertions off
   input  logic signed [YW-1:0]   y,          // W=(15,11,3) held y of the search
   input  logic                   crossing,
   input  logic                   timeout,
@@ -89,6 +90,6 @@ module tpe_req
   end
 
   // an event is accepted by walk within its pipeline, long before the age wraps
-  assert property (@(posedge clk_chan) disable iff (!rst_n) !(req_active && (req_age == '1)));
+  assert property (@(posedge clk_chan) disable iff (!rst_n || scan_state) !(req_active && (req_age == '1)));
 
 endmodule
--- a/rtl/tpe_skew.sv
+++ b/rtl/tpe_skew.sv
@@ -6,6 +6,7 @@ module tpe_skew
 (
   input  logic               clk_smp,
   input  logic               rst_n,
+  input  logic               scan_state,   // scan test state: assertions off
   input  logic               scan_en,
   // merged event
   input  logic               mrg_valid,
@@ -154,7 +155,7 @@ module tpe_skew
   end
 
   // the merger and the accumulator send only channels that have an entry
-  assert property (@(posedge clk_smp) disable iff (!rst_n) mrg_valid |-> ({1'b0, mrg_data[63:58]} < 7'(NSKEW)));
-  assert property (@(posedge clk_smp) disable iff (!rst_n) step_valid |-> ({1'b0, step_ch} < 7'(NSKEW)));
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) mrg_valid |-> ({1'b0, mrg_data[63:58]} < 7'(NSKEW)));
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) step_valid |-> ({1'b0, step_ch} < 7'(NSKEW)));
 
 endmodule
--- a/rtl/tpe_sq.sv
+++ b/rtl/tpe_sq.sv
@@ -6,6 +6,7 @@ module tpe_sq
 (
   input  logic              clk,            // regional clock
   input  logic              rst_n,
+  input  logic              scan_state,     // scan test state: assertions off
   input  logic              scan_en,
   // from walk
   input  logic              ins_valid,
@@ -219,6 +220,6 @@ module tpe_sq
   assign busy       = valid[0] || evt_valid;
 
   // the arbiter keeps room for every event in flight
-  assert property (@(posedge clk) disable iff (!rst_n) (ins_valid && !pop) |-> !valid[N-1]);
+  assert property (@(posedge clk) disable iff (!rst_n || scan_state) (ins_valid && !pop) |-> !valid[N-1]);
 
 endmodule
--- a/rtl/tpe_top.sv
+++ b/rtl/tpe_top.sv
@@ -44,6 +44,7 @@ module tpe_top
   logic [NPART-1:0] part_rst_n;
   logic [NPART-1:0] part_sync;
   logic top_sync;
+  logic scan_state;                   // scan test state, for assertions
 
   tpe_rst_sync u_rst_smp (
     .clk       (clk_smp),
@@ -77,6 +78,17 @@ module tpe_top
     .top_rst_n  (rst_top_n)
   );
 
+  // Scan test state: set at a clk_smp edge with scan_en high, cleared by the next reset. Only
+  // assertions read it, so synthesis leaves no cell for it: shift and capture run the logic from
+  // states that func never reaches, and the func invariants are not checked there.
+  always_ff @(posedge clk_smp or negedge rst_top_n) begin
+    if (!rst_top_n) begin
+      scan_state <= 1'b0;
+    end else if (scan_en) begin
+      scan_state <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // register ring: ring_in, top node, u_part0 .. u_part3, output register
   // ---------------------------------------------------------------------------
@@ -251,6 +263,7 @@ module tpe_top
     ) u_inq (
       .clk_smp     (clk_smp),
       .rst_n       (rst_top_n),
+      .scan_state  (scan_state),
       .scan_en     (scan_en),
       .evt_valid   (part_evt_valid[p]),
       .evt_ready   (part_evt_ready[p]),
@@ -273,6 +286,7 @@ module tpe_top
   tpe_mrg u_mrg (
     .clk_smp    (clk_smp),
     .rst_n      (rst_top_n),
+    .scan_state (scan_state),
     .scan_en    (scan_en),
     .head_valid (head_valid),
     .head_data  (head_data),
@@ -305,6 +319,7 @@ module tpe_top
   tpe_skew u_skew (
     .clk_smp    (clk_smp),
     .rst_n      (rst_top_n),
+    .scan_state (scan_state),
     .scan_en    (scan_en),
     .mrg_valid  (mrg_valid),
     .mrg_data   (mrg_data),
@@ -352,6 +367,7 @@ module tpe_top
   tpe_efifo u_efifo (
     .clk_smp    (clk_smp),
     .rst_smp_n  (rst_top_n),
+    .scan_state (scan_state),
     .reserve    (retire),
     .res_addr   (res_addr),
     .room       (room),
@@ -401,6 +417,7 @@ module tpe_top
   tpe_racc u_racc (
     .clk_smp    (clk_smp),
     .rst_n      (rst_top_n),
+    .scan_state (scan_state),
     .scan_en    (scan_en),
     .res_valid  (res_valid),
     .res_data   (res_data),
--- a/rtl/tpe_walk.sv
+++ b/rtl/tpe_walk.sv
@@ -7,6 +7,7 @@ module tpe_walk
   input  logic                      clk_smp,        // ungated, for the table write request
   input  logic                      clk,            // regional clock
   input  logic                      rst_n,
+  input  logic                      scan_state,     // scan test state: assertions off
   input  logic                      scan_en,
   // from the last stage of div
   input  logic                      in_valid,
@@ -273,6 +274,6 @@ module tpe_walk
   assign busy = (|valid) || ins_valid || wr_pend || wr_done;
 
   // the register decode starts no table write for a channel at or above NCH
-  assert property (@(posedge clk_smp) disable iff (!rst_n) wr_start |-> ({1'b0, wr_addr[11:8]} < 5'(NCH)));
+  assert property (@(posedge clk_smp) disable iff (!rst_n || scan_state) wr_start |-> ({1'b0, wr_addr[11:8]} < 5'(NCH)));
 
 endmodule
