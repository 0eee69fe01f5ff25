// =============================================================================
// tpe_part_smoke_tb.sv  Partition smoke run: two pulses in, two events out
// =============================================================================
`timescale 1ns/1ps
module tpe_part_smoke_tb;
  import tpe_pkg::*;

  localparam int CH_A = 5;                   // walk SRAM 1, lane 1
  localparam int CH_B = 2;                   // walk SRAM 0, lane 2
  localparam int CH_GHOST = CH_A + 8;        // absent below NCH = 16; at NCH = 8 its low three bits are CH_A
  localparam int LEVEL = 100;                // flat ADC level; level + pulse stays below 1024
  localparam int NP = 12;

  // baseline-subtracted pulses from their first sample
  localparam int PULSE_A [NP] = '{0, 300, 800, 900, 700, 400, 200, 100, 50, 0, 0, 0};
  localparam int PULSE_B [NP] = '{0, 0, 0, 200, 600, 800, 600, 300, 150, 60, 0, 0};

  logic                  clk_smp = 1'b0;
  logic                  clk_ring = 1'b0;
  logic                  rst_n;
  logic                  rst_smp_n;
  logic                  clk_adc;
  logic [10*NCH-1:0]     adc_data;
  logic [RING_W-1:0]     ring_in = '0;
  logic [RING_W-1:0]     ring_out;
  logic                  evt_valid;
  logic [EVT_W-1:0]      evt_data;
  logic [TW-1:0]         evt_horizon;
  logic [NSCAN_PART-1:0] scan_out;
  logic                  sync_in = 1'b0;

  int                    errors = 0;
  int                    delivered = 0;
  logic [31:0]           start;               // first sample of the pulses
  logic                  pulsing = 1'b0;
  logic [TW-1:0]         exp_time [2];
  logic [CHW-1:0]        exp_ch [2];
  logic [EW-1:0]         exp_energy [2];

  always #3.2255 clk_smp = ~clk_smp;
  always #25 clk_ring = ~clk_ring;

  tpe_part dut (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (rst_smp_n),
    .clk_adc     (clk_adc),
    .adc_data    (adc_data),
    .sync_in     (sync_in),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_data    (evt_data),
    .evt_horizon (evt_horizon),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  function automatic int sample(input int pulse_index, input int ch);
    if (pulse_index < 0 || pulse_index >= NP) begin
      return 0;
    end
    return (ch == CH_A) ? PULSE_A[pulse_index] : PULSE_B[pulse_index];
  endfunction

  // ADC words: the word set after the edge that makes tsc = k is sample k + 1
  always @(negedge clk_smp) begin
    for (int c = 0; c < NCH; c++) begin
      adc_data[10*c +: 10] <= 10'(LEVEL + (pulsing ? sample(int'(dut.tsc + 32'd1 - start), c) : 0));
    end
  end

  // one ring access, answered by this partition as hop 0
  task automatic ring(input logic [1:0] op, input logic [12:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge clk_ring);
    ring_in <= {op, 3'd0, addr, data};
    @(negedge clk_ring);
    ring_in <= '0;
    while (ring_out[49:48] != RING_RESP) begin
      @(negedge clk_ring);
      wait_cycles++;
      if (wait_cycles > 100) begin
        $error("no ring response to %h", addr);
        errors++;
        break;
      end
    end
    rdata = ring_out[31:0];
  endtask

  // energy window P = 2, L = 16 from the trigger sample
  function automatic int pulse_energy(input int ch);
    int n_t = -1;
    int energy = 0;
    for (int k = 0; k < NP && n_t < 0; k++) begin
      if (sample(k, ch) > 20) begin
        n_t = k;
      end
    end
    for (int k = n_t - 2; k < n_t - 2 + 16; k++) begin
      energy += sample(k, ch);
    end
    return energy;
  endfunction

  // the channel as its words define it: trigger, CFD crossing, fine time, energy, walk, T
  function automatic void expect_event(input int ch, input int slot, input logic [15:0] walk_word, input int walk_shift);
    int n_t;
    int y [NP+40];
    int y0;
    int y1;
    int crossing;
    int q13;
    int fine;
    int energy;
    int d = 4;
    n_t = -1;
    for (int k = 0; k < NP && n_t < 0; k++) begin
      if (sample(k, ch) > 20) begin
        n_t = k;
      end
    end
    for (int k = 0; k < NP + 40; k++) begin
      y[k] = 4 * sample(k, ch) - 8 * sample(k - d, ch);     // f = 0.5: round(f*s) = 4s in units of 2^-3
    end
    crossing = -1;
    for (int k = n_t + 1; k <= n_t + 31 && crossing < 0; k++) begin
      if (y[k-1] >= 0 && y[k] < 0) begin
        crossing = k - 1;
      end
    end
    y0 = y[crossing];
    y1 = y[crossing+1];
    q13 = (y0 * 8192) / (y0 - y1);
    fine = (q13 + 1) >>> 1;
    if (fine > 4095) begin
      fine = 4095;
    end
    energy = pulse_energy(ch);
    exp_ch[slot]     = CHW'(ch);
    exp_energy[slot] = EW'(energy);
    exp_time[slot]   = {start + 32'(crossing), 12'(fine)} - {{(TW-16){walk_word[15]}}, walk_word};
    $display("expected ch %0d crossing %0d fine %0d energy %0d bin %0d T %h", ch, crossing, fine, energy, energy >> walk_shift, exp_time[slot]);
  endfunction

  initial begin
    logic [31:0] rdata;
    // a falling edge on each reset, so that flops on stopped clocks reset too
    rst_n     = 1'b1;
    rst_smp_n = 1'b1;
    #1;
    rst_n     = 1'b0;
    rst_smp_n = 1'b0;
    repeat (5) @(negedge clk_ring);
    rst_n = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    repeat (4) @(negedge clk_ring);

    // tables first: bin = energy >> 4; A's entry +0.5 sample, B's -1.0 sample
    ring(RING_WRITE, 13'h100, 32'd4, rdata);
    ring(RING_WRITE, 13'h1000 + 13'(CH_A * 256 + (pulse_energy(CH_A) >> 4)), 32'h0000_0800, rdata);
    ring(RING_WRITE, 13'h1000 + 13'(CH_B * 256 + (pulse_energy(CH_B) >> 4)), 32'h0000_F000, rdata);
    // A table write for a channel that the partition does not have is ignored; CH_A's
    // event shows it when CH_GHOST would alias onto CH_A.
    if (CH_GHOST >= NCH) begin
      ring(RING_WRITE, 13'h1000 + 13'(CH_GHOST * 256 + (pulse_energy(CH_A) >> 4)), 32'h0000_7000, rdata);
    end

    // enable both channels once the baseline has settled, and read one back
    repeat (400) @(negedge clk_smp);
    ring(RING_WRITE, 13'(CH_A * 8), 32'h41, rdata);
    ring(RING_WRITE, 13'(CH_B * 8), 32'h41, rdata);
    // channel registers above NCH read 0 and ignore writes
    if (CH_GHOST >= NCH) begin
      ring(RING_WRITE, 13'(CH_GHOST * 8), 32'h40, rdata);
      ring(RING_READ, 13'(CH_GHOST * 8), 32'd0, rdata);
      if (rdata != 32'd0) begin
        $error("CH_CTRL of channel %0d read %h", CH_GHOST, rdata);
        errors++;
      end
    end
    ring(RING_READ, 13'(CH_A * 8), 32'd0, rdata);
    if (rdata != 32'h41) begin
      $error("CH_CTRL read %h", rdata);
      errors++;
    end
    ring(RING_READ, 13'h100, 32'd0, rdata);
    if (rdata != 32'd4) begin
      $error("PART_CTRL read %h", rdata);
      errors++;
    end

    // timestamp preset just before the 32-bit wrap, applied on the sync strobe
    ring(RING_WRITE, 13'h101, 32'hFFFF_FFC0, rdata);   // 64 cycles before the wrap
    ring(RING_WRITE, 13'h102, 32'd1, rdata);
    @(negedge clk_smp);
    sync_in = 1'b1;
    @(negedge clk_smp);
    sync_in = 1'b0;
    if (dut.tsc != 32'hFFFF_FFC0) begin
      $error("tsc %h after the sync strobe", dut.tsc);
      errors++;
    end
    // pulses across the wrap of tsc; the horizon follows the new tsc four cycles after the strobe
    repeat (4) @(negedge clk_smp);
    start = dut.tsc + 32'd16;
    expect_event(CH_A, 0, 16'h0800, 4);
    expect_event(CH_B, 1, 16'hF000, 4);
    pulsing = 1'b1;
    repeat (400) @(negedge clk_smp);
    ring(RING_READ, 13'h102, 32'd0, rdata);
    if (rdata != 32'd0) begin
      $error("TSC_ARM %h after the sync strobe", rdata);
      errors++;
    end
    ring(RING_READ, 13'h103, 32'd0, rdata);
    if (rdata - 32'hFFFF_FFC0 < 32'd400 || rdata - 32'hFFFF_FFC0 > 32'd700) begin
      $error("TSC read %h", rdata);
      errors++;
    end
    if (delivered != 2) begin
      $error("%0d of 2 events delivered", delivered);
      errors++;
    end
    if (errors == 0) begin
      $display("PART SMOKE PASS");
    end else begin
      $error("PART SMOKE FAIL %0d errors", errors);
    end
    $finish;
  end

  // events in time order with their fields; the horizon never passes an event still to come
  always @(posedge clk_smp) begin
    logic [TW-1:0] gap;
    if (rst_smp_n === 1'b1) begin
      if ($isunknown(evt_valid) || $isunknown(evt_horizon) || $isunknown(ring_out)) begin
        $error("control output unknown after reset: evt_valid %b evt_horizon %h ring_out %h", evt_valid, evt_horizon, ring_out);
        errors++;
      end
      for (int e = delivered; e < 2; e++) begin
        gap = exp_time[e] - evt_horizon;
        if (pulsing && gap[TW-1]) begin
          $error("horizon %h passes T %h still to come", evt_horizon, exp_time[e]);
          errors++;
        end
      end
      if (evt_valid) begin
        if (delivered >= 2) begin
          $error("extra event %h", evt_data);
          errors++;
        end else if (evt_data != {exp_ch[delivered], exp_time[delivered], exp_energy[delivered]}) begin
          $error("event %h, expected ch %0d T %h energy %0d", evt_data, exp_ch[delivered], exp_time[delivered], exp_energy[delivered]);
          errors++;
        end else begin
          $display("event ch %0d T %h energy %0d at tsc %0d", evt_data[EVT_W-1 -: CHW], evt_data[EW +: TW], evt_data[EW-1:0], dut.tsc);
        end
        delivered++;
      end
    end
  end

  initial begin
    #200us;
    $error("watchdog");
    $finish;
  end

endmodule
