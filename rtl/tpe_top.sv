// =============================================================================
// tpe_top.sv  Time-pickoff engine: four partitions, merge and link
// =============================================================================
module tpe_top
  import tpe_pkg::*;
(
  input  logic              clk_smp,
  input  logic              clk_link,
  input  logic              clk_ring,
  input  logic              rst_n,
  output logic [NPART-1:0]  clk_adc,
  input  logic [10*NCH-1:0] adc0_data,
  input  logic [10*NCH-1:0] adc1_data,
  input  logic [10*NCH-1:0] adc2_data,
  input  logic [10*NCH-1:0] adc3_data,
  input  logic              sync_in,
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,
  output logic [63:0]       link_evt_data,
  output logic              link_evt_valid,
  input  logic              link_evt_ready,
  input  logic [31:0]       link_res_data,
  input  logic              link_res_valid,
  output logic              link_res_ready,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [NSCAN-1:0]  scan_in,     // top's chains, then NSCAN_PART for each partition
  output logic [NSCAN-1:0]  scan_out
);

  // the fewest queue entries that still take one event per cycle from a single stream
  localparam int DEPTH_NEAR = 3;      // partitions 1 and 2
  localparam int DEPTH_FAR  = 5;      // partitions 0 and 3, one more stage each way

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------
  logic rst_smp_sync_n;
  logic rst_link_n;
  logic rst_ring_n;
  // verilator lint_off SYNCASYNCNET
  logic rst_top_n;                    // clk_smp, released on the partitions' edge; assertions disable on it
  // verilator lint_on SYNCASYNCNET
  logic [NPART-1:0] part_rst_n;
  logic [NPART-1:0] part_sync;
  logic top_sync;

  tpe_rst_sync u_rst_smp (
    .clk       (clk_smp),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_sync_n)
  );

  tpe_rst_sync u_rst_link (
    .clk       (clk_link),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_link_n)
  );

  tpe_rst_sync u_rst_ring (
    .clk       (clk_ring),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  tpe_sync_pipe u_sync_pipe (
    .clk_smp    (clk_smp),
    .rst_sync_n (rst_smp_sync_n),
    .test_mode  (test_mode),
    .sync_in    (sync_in),
    .part_sync  (part_sync),
    .part_rst_n (part_rst_n),
    .top_sync   (top_sync),
    .top_rst_n  (rst_top_n)
  );

  // ---------------------------------------------------------------------------
  // register ring: ring_in, top node, u_part0 .. u_part3, output register
  // ---------------------------------------------------------------------------
  logic [RING_W-1:0] ring_top;
  logic [RING_W-1:0] ring_part0;
  logic [RING_W-1:0] ring_part1;
  logic [RING_W-1:0] ring_part2;
  logic [RING_W-1:0] ring_part3;

  logic        acc_hold;
  logic        acc_write;
  logic [12:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  tpe_ring_node u_ring (
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .ring_in    (ring_in),
    .ring_out   (ring_top),
    .acc_hold   (acc_hold),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= ring_part3;
    end
  end

  logic        cfg_wr;
  logic        cfg_rd;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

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
    .rst_smp_n  (rst_top_n),
    .cfg_wr     (cfg_wr),
    .cfg_rd     (cfg_rd),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // partitions
  // ---------------------------------------------------------------------------
  logic [NPART-1:0]            part_evt_valid;
  logic [NPART-1:0]            part_evt_ready;
  logic [NPART-1:0][EVT_W-1:0] part_evt_data;      // local channel, T, energy
  logic [NPART-1:0][TW-1:0]    part_evt_horizon;   // U=(44,32,12)

  tpe_part u_part0 (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (part_rst_n[0]),
    .clk_adc     (clk_adc[0]),
    .adc_data    (adc0_data),
    .sync_in     (part_sync[0]),
    .ring_in     (ring_top),
    .ring_out    (ring_part0),
    .evt_valid   (part_evt_valid[0]),
    .evt_ready   (part_evt_ready[0]),
    .evt_data    (part_evt_data[0]),
    .evt_horizon (part_evt_horizon[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[NSCAN_TOP+0*NSCAN_PART +: NSCAN_PART]),
    .scan_out    (scan_out[NSCAN_TOP+0*NSCAN_PART +: NSCAN_PART])
  );

  tpe_part u_part1 (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (part_rst_n[1]),
    .clk_adc     (clk_adc[1]),
    .adc_data    (adc1_data),
    .sync_in     (part_sync[1]),
    .ring_in     (ring_part0),
    .ring_out    (ring_part1),
    .evt_valid   (part_evt_valid[1]),
    .evt_ready   (part_evt_ready[1]),
    .evt_data    (part_evt_data[1]),
    .evt_horizon (part_evt_horizon[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[NSCAN_TOP+1*NSCAN_PART +: NSCAN_PART]),
    .scan_out    (scan_out[NSCAN_TOP+1*NSCAN_PART +: NSCAN_PART])
  );

  tpe_part u_part2 (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (part_rst_n[2]),
    .clk_adc     (clk_adc[2]),
    .adc_data    (adc2_data),
    .sync_in     (part_sync[2]),
    .ring_in     (ring_part1),
    .ring_out    (ring_part2),
    .evt_valid   (part_evt_valid[2]),
    .evt_ready   (part_evt_ready[2]),
    .evt_data    (part_evt_data[2]),
    .evt_horizon (part_evt_horizon[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[NSCAN_TOP+2*NSCAN_PART +: NSCAN_PART]),
    .scan_out    (scan_out[NSCAN_TOP+2*NSCAN_PART +: NSCAN_PART])
  );

  tpe_part u_part3 (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (part_rst_n[3]),
    .clk_adc     (clk_adc[3]),
    .adc_data    (adc3_data),
    .sync_in     (part_sync[3]),
    .ring_in     (ring_part2),
    .ring_out    (ring_part3),
    .evt_valid   (part_evt_valid[3]),
    .evt_ready   (part_evt_ready[3]),
    .evt_data    (part_evt_data[3]),
    .evt_horizon (part_evt_horizon[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[NSCAN_TOP+3*NSCAN_PART +: NSCAN_PART]),
    .scan_out    (scan_out[NSCAN_TOP+3*NSCAN_PART +: NSCAN_PART])
  );

  // the top's own chains are stitched after placement
  logic unused_scan_in;

  assign scan_out[NSCAN_TOP-1:0] = '0;
  assign unused_scan_in          = ^scan_in[NSCAN_TOP-1:0];

  // ---------------------------------------------------------------------------
  // input queues and merge
  // ---------------------------------------------------------------------------
  logic [NPART-1:0]            head_valid;
  logic [NPART-1:0][EVT_W-1:0] head_data;
  logic [NPART-1:0][TW-1:0]    horizon;            // U=(44,32,12)
  logic [NPART-1:0]            pop;

  for (genvar p = 0; p < NPART; p++) begin : g_inq
    localparam int FAR = ((p == 0) || (p == NPART - 1)) ? 1 : 0;

    tpe_inq #(
      .LONG  (FAR),
      .DEPTH ((FAR != 0) ? DEPTH_FAR : DEPTH_NEAR)
    ) u_inq (
      .clk_smp     (clk_smp),
      .rst_n       (rst_top_n),
      .scan_en     (scan_en),
      .evt_valid   (part_evt_valid[p]),
      .evt_ready   (part_evt_ready[p]),
      .evt_data    (part_evt_data[p]),
      .evt_horizon (part_evt_horizon[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head_data[p]),
      .horizon     (horizon[p]),
      .pop         (pop[p])
    );
  end

  logic        room;
  logic [7:0]  res_addr;
  logic        retire;
  logic        mrg_valid;
  logic [63:0] mrg_data;
  logic [7:0]  mrg_addr;

  tpe_mrg u_mrg (
    .clk_smp    (clk_smp),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_data  (head_data),
    .horizon    (horizon),
    .pop        (pop),
    .room       (room),
    .res_addr   (res_addr),
    .retire     (retire),
    .mrg_valid  (mrg_valid),
    .mrg_data   (mrg_data),
    .mrg_addr   (mrg_addr)
  );

  // ---------------------------------------------------------------------------
  // skew and time base
  // ---------------------------------------------------------------------------
  logic               skew_wr;
  logic [5:0]         skew_ch;
  logic [15:0]        skew_wdata;
  logic [15:0]        skew_rdata;
  logic               step_valid;
  logic [5:0]         step_ch;
  logic signed [23:0] step;           // W=(24,11,12)
  logic [31:0]        tsc_offset;     // U=(32,32,0)
  logic               evt_valid;
  logic [63:0]        evt_data;
  logic [7:0]         evt_addr;

  tpe_skew u_skew (
    .clk_smp    (clk_smp),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .mrg_valid  (mrg_valid),
    .mrg_data   (mrg_data),
    .mrg_addr   (mrg_addr),
    .tsc_offset (tsc_offset),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_addr   (evt_addr),
    .ring_wr    (skew_wr),
    .ring_ch    (skew_ch),
    .ring_wdata (skew_wdata),
    .read_ch    (cfg_addr[5:0]),
    .read_data  (skew_rdata),
    .step_valid (step_valid),
    .step_ch    (step_ch),
    .step       (step)
  );

  logic        preset_armed;
  logic        base_armed;
  logic [31:0] tsc_preset;
  logic [31:0] tb_start;

  tpe_top_tsc u_tsc (
    .clk_smp      (clk_smp),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .sync         (top_sync),
    .preset_armed (preset_armed),
    .base_armed   (base_armed),
    .tsc_preset   (tsc_preset),
    .tb_start     (tb_start),
    .tsc_offset   (tsc_offset)
  );

  // ---------------------------------------------------------------------------
  // event FIFO and link
  // ---------------------------------------------------------------------------
  logic [8:0]  fifo_fill;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;

  tpe_efifo u_efifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_top_n),
    .reserve    (retire),
    .res_addr   (res_addr),
    .room       (room),
    .fill       (fifo_fill),
    .wr_valid   (evt_valid),
    .wr_addr    (evt_addr),
    .wr_data    (evt_data),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_ready   (fifo_ready)
  );

  logic        res_valid;
  logic [21:0] res_data;
  logic        res_ready;

  tpe_link u_link (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .link_evt_valid (link_evt_valid),
    .link_evt_data  (link_evt_data),
    .link_evt_ready (link_evt_ready),
    .link_res_valid (link_res_valid),
    .link_res_data  (link_res_data),
    .link_res_ready (link_res_ready),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_top_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // ---------------------------------------------------------------------------
  // residual accumulator and registers
  // ---------------------------------------------------------------------------
  logic [3:0]  racc_k;
  logic [1:0]  racc_g;
  logic        racc_en;
  logic [15:0] res_dropped;
  logic        dropped_clear;

  tpe_racc u_racc (
    .clk_smp    (clk_smp),
    .rst_n      (rst_top_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .k          (racc_k),
    .g          (racc_g),
    .enable     (racc_en),
    .step_valid (step_valid),
    .step_ch    (step_ch),
    .step       (step),
    .dropped       (res_dropped),
    .dropped_clear (dropped_clear)
  );

  tpe_top_regs u_regs (
    .clk_smp      (clk_smp),
    .rst_n        (rst_top_n),
    .scan_en      (scan_en),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .skew_wr      (skew_wr),
    .skew_ch      (skew_ch),
    .skew_wdata   (skew_wdata),
    .skew_rdata   (skew_rdata),
    .racc_k       (racc_k),
    .racc_g       (racc_g),
    .racc_en      (racc_en),
    .sync         (top_sync),
    .preset_armed (preset_armed),
    .base_armed   (base_armed),
    .tsc_preset   (tsc_preset),
    .tb_start     (tb_start),
    .fifo_fill    (fifo_fill),
    .res_dropped  (res_dropped),
    .dropped_clear (dropped_clear)
  );

endmodule
