// =============================================================================
// tb_top_smoke.sv  Block after reset: no control output unknown
// =============================================================================
`timescale 1ns/1ps
module tb_top_smoke;
  import tpe_pkg::*;

  localparam int LEVEL   = 100;               // flat ADC level, below every reset threshold
  localparam int CYCLES  = 4000;              // clk_smp cycles watched after the release

  logic               clk_smp  = 1'b0;
  logic               clk_link = 1'b0;
  logic               clk_ring = 1'b0;
  logic               rst_n;
  logic [NPART-1:0]   clk_adc;
  logic [10*NCH-1:0]  adc_data;
  logic [RING_W-1:0]  ring_out;
  logic [63:0]        link_evt_data;
  logic               link_evt_valid;
  logic               link_res_ready;
  logic [NSCAN-1:0]   scan_out;
  logic               released = 1'b0;
  logic               no_reset;
  int                 errors = 0;
  int                 watched = 0;

  always #3.2255 clk_smp  = ~clk_smp;
  always #5.0    clk_link = ~clk_link;
  always #25.0   clk_ring = ~clk_ring;

  for (genvar c = 0; c < NCH; c++) begin : g_level
    assign adc_data[10*c +: 10] = 10'(LEVEL);
  end

  tpe_top dut (
    .clk_smp        (clk_smp),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .clk_adc        (clk_adc),
    .adc0_data      (adc_data),
    .adc1_data      (adc_data),
    .adc2_data      (adc_data),
    .adc3_data      (adc_data),
    .sync_in        (1'b0),
    .ring_in        ('0),
    .ring_out       (ring_out),
    .link_evt_data  (link_evt_data),
    .link_evt_valid (link_evt_valid),
    .link_evt_ready (1'b1),
    .link_res_data  ('0),
    .link_res_valid (1'b0),
    .link_res_ready (link_res_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Reset of every domain at once, 40 clk_ring cycles long, then the outputs are
  // watched. +no_reset leaves rst_n high from the start: the bad input that the
  // check must fail on.
  initial begin
    no_reset = $test$plusargs("no_reset");
    rst_n = no_reset ? 1'b1 : 1'b0;
    #2000;
    rst_n = 1'b1;
    // two-stage synchronisers of the slowest clock, then the equal-stage pipelines
    repeat (4) @(posedge clk_ring);
    released = 1'b1;
    wait (watched == CYCLES);
    if (errors == 0) begin
      $display("UNIT PASS tb_top_smoke: %0d cycles, no control output unknown", watched);
    end else begin
      $display("UNIT FAIL tb_top_smoke: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

  // control outputs of the block: event valid, residual ready, the register ring and the forwarded clocks
  always @(posedge clk_smp) begin
    if (released) begin
      if ($isunknown({link_evt_valid, link_res_ready, ring_out, clk_adc})) begin
        if (errors < 5) begin
          $display("cycle %0d: unknown control output: link_evt_valid %b link_res_ready %b ring_out %h clk_adc %b",
                   watched, link_evt_valid, link_res_ready, ring_out, clk_adc);
        end
        errors++;
      end
      watched++;
    end
  end

  initial begin
    #100us;
    $display("UNIT FAIL tb_top_smoke: watchdog");
    $finish;
  end

endmodule
