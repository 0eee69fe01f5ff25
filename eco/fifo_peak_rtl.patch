--- a/rtl/tpe_top_regs.sv
+++ b/rtl/tpe_top_regs.sv
@@ -39,18 +39,21 @@
   localparam logic [12:0] ADDR_TB_START   = 13'h042;
   localparam logic [12:0] ADDR_SYNC_ARM   = 13'h043;
   localparam logic [12:0] ADDR_STATUS     = 13'h044;
+  localparam logic [12:0] ADDR_FIFO_PEAK  = 13'h045;
 
   logic hit_skew;
   logic wr_racc;
   logic wr_preset;
   logic wr_start;
   logic wr_arm;
+  logic wr_peak;
 
   assign hit_skew  = (cfg_addr[12:6] == 7'd0);
   assign wr_racc   = cfg_wr && (cfg_addr == ADDR_RACC_CTRL);
   assign wr_preset = cfg_wr && (cfg_addr == ADDR_TSC_PRESET);
   assign wr_start  = cfg_wr && (cfg_addr == ADDR_TB_START);
   assign wr_arm    = cfg_wr && (cfg_addr == ADDR_SYNC_ARM);
+  assign wr_peak   = cfg_wr && (cfg_addr == ADDR_FIFO_PEAK);
 
   // STATUS: a write clears the dropped-residual count
   assign dropped_clear = cfg_wr && (cfg_addr == ADDR_STATUS);
@@ -139,6 +142,31 @@
     end
   end
 
+  // FIFO_PEAK
+  // The compare reads a registered copy of fifo_fill, since fifo_fill crosses the strip from
+  // the event FIFO and already ends the top's longest path. A read so sees the fill up to the
+  // second cycle before it; a write clears the peak and keeps the fill of its own cycle.
+  logic [8:0] fill_copy;              // U=(9,9,0)
+  logic [8:0] fifo_peak;              // U=(9,9,0)
+
+  always_ff @(posedge clk_smp or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_copy <= '0;
+    end else begin
+      fill_copy <= fifo_fill;
+    end
+  end
+
+  always_ff @(posedge clk_smp or negedge rst_n) begin
+    if (!rst_n) begin
+      fifo_peak <= '0;
+    end else if (wr_peak) begin
+      fifo_peak <= '0;
+    end else if (fill_copy > fifo_peak) begin
+      fifo_peak <= fill_copy;
+    end
+  end
+
   // read data, registered; the access completes one cycle after it starts
   logic [31:0] rdata_next;
 
@@ -153,6 +181,7 @@
         ADDR_TB_START:   rdata_next = tb_start;
         ADDR_SYNC_ARM:   rdata_next = {30'd0, base_armed, preset_armed};
         ADDR_STATUS:     rdata_next = {res_dropped, 7'd0, fifo_fill};
+        ADDR_FIFO_PEAK:  rdata_next = {23'd0, fifo_peak};
         default:         rdata_next = '0;
       endcase
     end
