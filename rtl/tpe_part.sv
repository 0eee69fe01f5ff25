// =============================================================================
// tpe_part.sv  One partition: channels, shared pipeline, registers
// =============================================================================
module tpe_part
  import tpe_pkg::*;
(
  input  logic                  clk_smp,
  input  logic                  clk_ring,
  input  logic                  rst_n,          // asynchronous, for the clk_ring domain
  // verilator lint_off SYNCASYNCNET
  input  logic                  rst_smp_n,      // synchronised clk_smp reset; assertions disable on it
  // verilator lint_on SYNCASYNCNET
  output logic                  clk_adc,
  input  logic [10*NCH-1:0]     adc_data,
  input  logic                  sync_in,
  input  logic [RING_W-1:0]     ring_in,
  output logic [RING_W-1:0]     ring_out,
  output logic                  evt_valid,
  input  logic                  evt_ready,
  output logic [EVT_W-1:0]      evt_data,       // [EVT_W-1:58] local channel, [57:14] T, [13:0] energy
  output logic [TW-1:0]         evt_horizon,    // U=(44,32,12)
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [NSCAN_PART-1:0] scan_in,        // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [NSCAN_PART-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  // clocks and resets
  logic                          rst_ring_n;
  logic                          clk_region;
  logic                          region_en;
  logic                          pipe_busy;
  logic [NCH-1:0]                clk_chan;
  logic [15:0]                   clk_hist;
  logic [3:0]                    hist_wp;

  // register access
  logic                          acc_hold;
  logic                          acc_write;
  logic [12:0]                   acc_addr;
  logic [31:0]                   acc_wdata;
  logic                          acc_done;
  logic [31:0]                   acc_rdata;
  logic                          cfg_wr;
  // verilator lint_off UNUSEDSIGNAL
  logic                          cfg_rd;                // reads are answered in the cycle they start
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0]                   cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic                          cfg_done;
  logic [31:0]                   cfg_rdata;
  logic [NCH-1:0]                chan_cfg_wr;
  logic [2:0]                    chan_cfg_reg;
  logic [NCH-1:0][31:0]          chan_cfg_rdata;
  logic [2:0]                    walk_shift;
  logic                          walk_wr_start;
  logic                          walk_wr_pend;

  // timestamp
  logic [31:0]                   tsc;                   // U=(32,32,0)
  logic [31:0]                   tsc_preset;            // U=(32,32,0)
  logic                          preset_armed;
  logic                          preset_applied;

  // channels
  logic [NCH-1:0]                chan_clk_en;
  logic [NCH-1:0]                req_pending;
  // verilator lint_off UNUSEDSIGNAL
  logic [NCH-1:0]                req_active;            // held events are followed through arb and div
  // verilator lint_on UNUSEDSIGNAL
  logic [NCH-1:0][AGE_W-1:0]     req_age;               // U=(10,10,0)
  logic [NCH-1:0][YW-1:0]        req_y0;                // W=(15,11,3)
  logic [NCH-1:0][YW-1:0]        req_y1;                // W=(15,11,3)
  logic [NCH-1:0][EW-1:0]        req_energy;            // U=(14,14,0)
  logic [NCH-1:0]                grant;
  logic [NCH-1:0]                accept;

  // shared pipeline
  logic                          grant_valid;
  logic [CHW-1:0]                grant_ch;
  logic [NCH/4-1:0]              first_group;
  logic [NCH/4-1:0][AGE_W-1:0]   group_age;             // U=(10,10,0)
  logic                          div_valid;
  logic [CHW-1:0]                div_ch;
  logic [12:0]                   div_q13;               // U=(13,0,13)
  logic                          div_lead_valid;
  logic [CHW-1:0]                div_lead_ch;
  logic                          div_busy;
  logic                          ins_valid;
  logic [TW-1:0]                 ins_time;              // U=(44,32,12)
  logic [CHW-1:0]                ins_ch;
  logic [EW-1:0]                 ins_energy;            // U=(14,14,0)
  logic [2:0]                    walk_valid;
  logic [2:0][AGE_W-1:0]         walk_age;              // U=(10,10,0)
  logic                          walk_busy;
  logic                          sq_out;
  logic                          head_valid;
  logic [TW-1:0]                 head_time;             // U=(44,32,12)
  logic [TW-1:0]                 out_time;              // U=(44,32,12)
  logic                          sq_busy;
  logic [TW-1:0]                 release_time;          // U=(44,32,12)

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  // forwarded ADC clock; the clock tree places its driver
  assign clk_adc = clk_smp;

  tpe_rst_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  // Activity of the shared pipeline, one cycle late: every event in it was in it, or held by
  // its channel, in the cycle before, so the flag covers every edge the pipeline needs.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pipe_busy <= 1'b0;
    end else begin
      pipe_busy <= grant_valid || div_busy || walk_busy || sq_busy || walk_wr_start;
    end
  end

  // regional gate at the clock entry: registered flags through a shallow OR
  assign region_en = (|chan_clk_en) || pipe_busy;

  tpe_cg u_cg_region (
    .clk     (clk_smp),
    .en      (region_en),
    .scan_en (scan_en),
    .gclk    (clk_region)
  );

  for (genvar c = 0; c < NCH; c++) begin : g_cg_chan
    tpe_cg u_cg (
      .clk     (clk_region),
      .en      (chan_clk_en[c]),
      .scan_en (scan_en),
      .gclk    (clk_chan[c])
    );
  end

  // history rows: one gate a row, shared by all channels, on the ungated branch
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      hist_wp <= 4'd0;
    end else begin
      hist_wp <= hist_wp + 4'd1;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : g_cg_hist
    tpe_cg u_cg (
      .clk     (clk_smp),
      .en      (hist_wp == 4'(r)),
      .scan_en (scan_en),
      .gclk    (clk_hist[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  tpe_ring_node u_ring (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .acc_hold   (acc_hold),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  tpe_reg_xing u_xing (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .acc_hold   (acc_hold),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata)
  );

  tpe_part_regs u_regs (
    .clk_smp        (clk_smp),
    .rst_n          (rst_smp_n),
    .scan_en        (scan_en),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .chan_cfg_wr    (chan_cfg_wr),
    .chan_cfg_reg   (chan_cfg_reg),
    .chan_cfg_rdata (chan_cfg_rdata),
    .walk_wr_start  (walk_wr_start),
    .walk_wr_pend   (walk_wr_pend),
    .walk_shift     (walk_shift),
    .tsc            (tsc),
    .preset_applied (preset_applied),
    .preset_armed   (preset_armed),
    .preset         (tsc_preset)
  );

  // ---------------------------------------------------------------------------
  // Timestamp
  // ---------------------------------------------------------------------------
  tpe_tsc u_tsc (
    .clk_smp        (clk_smp),
    .rst_n          (rst_smp_n),
    .sync_in        (sync_in),
    .preset_armed   (preset_armed),
    .preset         (tsc_preset),
    .preset_applied (preset_applied),
    .tsc            (tsc)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NCH; c++) begin : g_chan
    tpe_chan u_chan (
      .clk_smp     (clk_smp),
      .clk_chan    (clk_chan[c]),
      .clk_hist    (clk_hist),
      .hist_wp     (hist_wp),
      .rst_smp_n   (rst_smp_n),
      .scan_en     (scan_en),
      .adc_word    (adc_data[10*c +: 10]),
      .cfg_wr      (chan_cfg_wr[c]),
      .cfg_reg     (chan_cfg_reg),
      .cfg_wdata   (cfg_wdata),
      .cfg_rdata   (chan_cfg_rdata[c]),
      .chan_clk_en (chan_clk_en[c]),
      .req_pending (req_pending[c]),
      .req_active  (req_active[c]),
      .req_age     (req_age[c]),
      .req_y0      (req_y0[c]),
      .req_y1      (req_y1[c]),
      .req_energy  (req_energy[c]),
      .grant       (grant[c]),
      .accept      (accept[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Shared pipeline: arbiter, divider, walk, sorting queue
  // ---------------------------------------------------------------------------
  tpe_arb u_arb (
    .clk         (clk_region),
    .rst_n       (rst_smp_n),
    .req_pending (req_pending),
    .req_age     (req_age),
    .sq_out      (sq_out),
    .grant       (grant),
    .grant_valid (grant_valid),
    .grant_ch    (grant_ch),
    .first_group (first_group),
    .group_age   (group_age)
  );

  tpe_div u_div (
    .clk        (clk_region),
    .rst_n      (rst_smp_n),
    .scan_en    (scan_en),
    .in_valid   (grant_valid),
    .in_ch      (grant_ch),
    .req_y0     (req_y0),
    .req_y1     (req_y1),
    .out_valid  (div_valid),
    .out_ch     (div_ch),
    .out_q13    (div_q13),
    .lead_valid (div_lead_valid),
    .lead_ch    (div_lead_ch),
    .busy       (div_busy)
  );

  tpe_walk u_walk (
    .clk_smp     (clk_smp),
    .clk         (clk_region),
    .rst_n       (rst_smp_n),
    .scan_en     (scan_en),
    .in_valid    (div_valid),
    .in_ch       (div_ch),
    .in_q13      (div_q13),
    .req_age     (req_age),
    .req_energy  (req_energy),
    .accept      (accept),
    .walk_shift  (walk_shift),
    .tsc         (tsc),
    .wr_start    (walk_wr_start),
    .wr_addr     (cfg_addr[11:0]),
    .wr_data     (cfg_wdata[15:0]),
    .wr_pend     (walk_wr_pend),
    .ins_valid   (ins_valid),
    .ins_time    (ins_time),
    .ins_ch      (ins_ch),
    .ins_energy  (ins_energy),
    .stage_valid (walk_valid),
    .stage_age   (walk_age),
    .busy        (walk_busy)
  );

  tpe_sq u_sq (
    .clk          (clk_region),
    .rst_n        (rst_smp_n),
    .scan_en      (scan_en),
    .ins_valid    (ins_valid),
    .ins_time     (ins_time),
    .ins_ch       (ins_ch),
    .ins_energy   (ins_energy),
    .release_time (release_time),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .out_load     (sq_out),
    .head_valid   (head_valid),
    .head_time    (head_time),
    .out_time     (out_time),
    .busy         (sq_busy)
  );

  // ---------------------------------------------------------------------------
  // Horizon, on the ungated branch
  // ---------------------------------------------------------------------------
  tpe_horizon u_horizon (
    .clk_smp      (clk_smp),
    .rst_n        (rst_smp_n),
    .req_pending  (req_pending),
    .req_age      (req_age),
    .walk_valid   (walk_valid),
    .walk_age     (walk_age),
    .div_valid    (div_lead_valid),
    .div_ch       (div_lead_ch),
    .first_group  (first_group),
    .group_age    (group_age),
    .tsc          (tsc),
    .head_valid   (head_valid),
    .head_time    (head_time),
    .out_valid    (evt_valid),
    .out_time     (out_time),
    .release_time (release_time),
    .evt_horizon  (evt_horizon)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // a table write request keeps the regional clock running until it is written
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) walk_wr_pend |-> region_en);

endmodule
