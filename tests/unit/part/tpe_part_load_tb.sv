// =============================================================================
// tpe_part_load_tb.sv  Partition under load: every channel pulsing, stalls
// =============================================================================
`timescale 1ns/1ps
module tpe_part_load_tb;
  import tpe_pkg::*;

  localparam int LEVEL  = 100;               // flat ADC level; level + pulse stays below 1024
  localparam int NP     = 10;
  localparam int ROUNDS = 24;
  localparam int PERIOD = 160;               // channel pulse spacing is PERIOD - 30 at least
  localparam int SHIFT  = 7;                 // walk_shift

  // pulse shape in ninths of the amplitude
  localparam int SHAPE [NP] = '{0, 3, 8, 9, 7, 4, 2, 1, 0, 0};

  typedef struct packed {
    logic [TW-1:0]  time_;
    logic [CHW-1:0] ch;
    logic [EW-1:0]  energy;
  } event_t;

  logic                  clk_smp = 1'b0;
  logic                  clk_ring = 1'b0;
  logic                  rst_n;
  logic                  rst_smp_n;
  logic                  clk_adc;
  logic [10*NCH-1:0]     adc_data;
  logic [RING_W-1:0]     ring_in = '0;
  logic [RING_W-1:0]     ring_out;
  logic                  evt_valid;
  logic                  evt_ready = 1'b1;
  logic [EVT_W-1:0]      evt_data;
  logic [TW-1:0]         evt_horizon;
  logic [NSCAN_PART-1:0] scan_out;

  int                    errors = 0;
  int                    delivered = 0;
  int                    pulses = 0;
  int                    table_writes = 0;
  logic                  writing = 1'b1;
  int                    amp [NCH];
  logic [15:0]           walk_entry [NCH];
  logic [31:0]           start [NCH][ROUNDS];
  logic                  running = 1'b0;
  event_t                pending [$];
  logic [TW-1:0]         last_time;
  logic                  have_last = 1'b0;

  always #3.2255 clk_smp = ~clk_smp;
  always #25 clk_ring = ~clk_ring;

  tpe_part dut (
    .clk_smp     (clk_smp),
    .clk_ring    (clk_ring),
    .rst_n       (rst_n),
    .rst_smp_n   (rst_smp_n),
    .clk_adc     (clk_adc),
    .adc_data    (adc_data),
    .sync_in     (1'b0),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .evt_horizon (evt_horizon),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  function automatic int sample(input int k, input int ch);
    if (k < 0 || k >= NP) begin
      return 0;
    end
    return (amp[ch] * SHAPE[k]) / 9;
  endfunction

  function automatic logic time_le(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] gap;
    gap = b - a;
    return !gap[TW-1];
  endfunction

  // ADC words: the word set after the edge that makes tsc = k is sample k + 1
  always @(negedge clk_smp) begin
    int k;
    for (int c = 0; c < NCH; c++) begin
      k = -1;
      if (running) begin
        for (int r = 0; r < ROUNDS; r++) begin
          if (dut.tsc + 32'd1 - start[c][r] < 32'(NP)) begin
            k = int'(dut.tsc + 32'd1 - start[c][r]);
          end
        end
      end
      adc_data[10*c +: 10] <= 10'(LEVEL + sample(k, c));
    end
  end

  task automatic ring(input logic [1:0] op, input logic [12:0] addr, input logic [31:0] data);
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
  endtask

  // energy window P = 2, L = 16 from the trigger sample
  function automatic int trigger_index(input int ch);
    for (int k = 0; k < NP; k++) begin
      if (sample(k, ch) > 20) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int pulse_energy(input int ch);
    int energy = 0;
    for (int k = trigger_index(ch) - 2; k < trigger_index(ch) + 14; k++) begin
      energy += sample(k, ch);
    end
    return energy;
  endfunction

  // the event of one pulse: CFD with f = 0.5, D = 4, fine time, walk, T
  function automatic event_t expected(input int ch, input logic [31:0] first);
    int n_t;
    int y [NP+40];
    int crossing;
    int q13;
    int fine;
    event_t e;
    n_t = trigger_index(ch);
    for (int k = 0; k < NP + 40; k++) begin
      y[k] = 4 * sample(k, ch) - 8 * sample(k - 4, ch);
    end
    crossing = -1;
    for (int k = n_t + 1; k <= n_t + 31 && crossing < 0; k++) begin
      if (y[k-1] >= 0 && y[k] < 0) begin
        crossing = k - 1;
      end
    end
    q13 = (y[crossing] * 8192) / (y[crossing] - y[crossing+1]);
    fine = (q13 + 1) >>> 1;
    if (fine > 4095) begin
      fine = 4095;
    end
    e.time_  = {first + 32'(crossing), 12'(fine)} - {{(TW-16){walk_entry[ch][15]}}, walk_entry[ch]};
    e.ch     = CHW'(ch);
    e.energy = EW'(pulse_energy(ch));
    return e;
  endfunction

  logic [31:0]           base = '0;

  initial begin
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

    // amplitudes and walk entries; one table entry per channel
    ring(RING_WRITE, 13'h100, 32'(SHIFT));
    for (int c = 0; c < NCH; c++) begin
      amp[c]        = $urandom_range(150, 900);
      walk_entry[c] = 16'($urandom_range(0, 65534) - 32767);
      ring(RING_WRITE, 13'h1000 + 13'(c * 256 + (pulse_energy(c) >> SHIFT)), {16'd0, walk_entry[c]});
    end
    for (int c = 0; c < NCH; c++) begin
      ring(RING_WRITE, 13'(c * 8), 32'h41);
    end

    // schedule: every channel once a round, at a random phase; odd rounds bunch the pulses
    // so that released requests wait for the arbiter
    @(negedge clk_smp);
    base = dut.tsc + 32'd40;
    for (int r = 0; r < ROUNDS; r++) begin
      for (int c = 0; c < NCH; c++) begin
        start[c][r] = base + 32'(r * PERIOD + $urandom_range(0, (r % 2 == 1) ? 3 : 30));
        pending.push_back(expected(c, start[c][r]));
        pulses++;
      end
    end
    running = 1'b1;

    // Table writes under traffic: other lanes of the words that the channels read, so that a
    // write that reaches the wrong lane, or a read that a write displaces, changes an event.
    fork
      begin
        repeat (ROUNDS * PERIOD) @(negedge clk_smp);
        writing = 1'b0;
      end
      while (writing) begin
        int c;
        int other;
        c     = $urandom_range(0, NCH - 1);
        other = (c & ~3) | int'($urandom_range(0, 3));
        if ((pulse_energy(other) >> SHIFT) != (pulse_energy(c) >> SHIFT)) begin
          ring(RING_WRITE, 13'h1000 + 13'(c * 256 + (pulse_energy(other) >> SHIFT)), $urandom);
          table_writes++;
        end
      end
    join
    repeat (400) @(negedge clk_smp);

    if (delivered != pulses || pending.size() != 0) begin
      $error("%0d events out of %0d pulses", delivered, pulses);
      errors++;
    end
    $display("accepted pulse fraction %0d/%0d, %0d table writes under traffic", delivered, pulses, table_writes);
    if (errors == 0) begin
      $display("PART LOAD PASS");
    end else begin
      $error("PART LOAD FAIL %0d errors", errors);
    end
    $finish;
  end

  // output stalls: short ones at random, one of 90 cycles every 400, and one of 260 cycles
  // that fills the queue, so that released requests wait for room, though not so long that a
  // channel is still busy at its next pulse
  always @(negedge clk_smp) begin
    evt_ready <= ($urandom_range(0, 9) >= 3) && (dut.tsc % 400 >= 90) && !(running && dut.tsc - base >= 32'd1600 && dut.tsc - base < 32'd1860);
  end

  // the arbiter picks the oldest released request, lower channel on ties, whenever the queue has
  // room; the channel in the grant register is out of the choice
  always @(posedge clk_smp) begin
    int best;
    if (running) begin
      best = -1;
      for (int c = 0; c < NCH; c++) begin
        if (dut.req_pending[c] && !dut.grant[c] && dut.req_age[c] >= AGE_W'(LAT_REL) && (best < 0 || dut.req_age[c] > dut.req_age[best])) begin
          best = c;
        end
      end
      if (best >= 0 && dut.u_arb.room && dut.u_arb.pick != (NCH'(1) << best)) begin
        $error("pick %b, oldest released request on channel %0d", dut.u_arb.pick, best);
        errors++;
      end
      if (best < 0 && dut.u_arb.pick != '0) begin
        $error("pick %b without a released request", dut.u_arb.pick);
        errors++;
      end
    end
  end

  // The horizon is never ahead of H = (tsc - max(LAT_REL, A) - WALK_MAX) * 2^12 of the state two
  // cycles earlier, A the largest age of a request held or an event in walk; with nothing held
  // for four cycles and nothing queued it is exactly that H.
  logic [TW-1:0] h_spec [2];           // H of the two cycles before, the older last
  int            quiet = 0;
  int            empty = 0;
  always @(posedge clk_smp) begin
    int a;
    logic [TW-1:0] gap;
    a = LAT_REL;
    for (int c = 0; c < NCH; c++) begin
      if (dut.req_active[c] && int'(dut.req_age[c]) > a) begin
        a = int'(dut.req_age[c]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (dut.walk_valid[k] && int'(dut.walk_age[k]) > a) begin
        a = int'(dut.walk_age[k]);
      end
    end
    quiet = (a == LAT_REL && dut.req_active == '0 && dut.walk_valid == '0 && !dut.div_lead_valid) ? quiet + 1 : 0;
    empty = (!dut.ins_valid && !dut.head_valid && !evt_valid) ? empty + 1 : 0;
    if (running) begin
      gap = h_spec[1] - evt_horizon;
      if (gap[TW-1]) begin
        $error("horizon %h ahead of H %h of two cycles before", evt_horizon, h_spec[1]);
        errors++;
      end
      if (quiet > 4 && empty > 1 && evt_horizon != h_spec[1]) begin
        $error("quiet horizon %h, H of two cycles before %h", evt_horizon, h_spec[1]);
        errors++;
      end
    end
    h_spec[1] = h_spec[0];
    h_spec[0] = {dut.tsc - 32'(a) - 32'(WALK_MAX), 12'd0};
  end

  // each event is the earliest one still due, and the horizon never passes one
  always @(posedge clk_smp) begin
    int best;
    if (running) begin
      best = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (best < 0 || !time_le(pending[best].time_, pending[i].time_) ||
            (pending[best].time_ == pending[i].time_ && pending[i].ch < pending[best].ch)) begin
          best = i;
        end
      end
      if (best >= 0 && !time_le(evt_horizon, pending[best].time_)) begin
        $error("horizon %h passes T %h of channel %0d", evt_horizon, pending[best].time_, pending[best].ch);
        errors++;
      end
      if (evt_valid && evt_ready) begin
        if (best < 0) begin
          $error("extra event %h", evt_data);
          errors++;
        end else begin
          if (evt_data != {pending[best].ch, pending[best].time_, pending[best].energy}) begin
            $error("event %h, expected ch %0d T %h energy %0d", evt_data, pending[best].ch, pending[best].time_, pending[best].energy);
            errors++;
          end
          if (have_last && !time_le(last_time, evt_data[EW +: TW])) begin
            $error("T %h after T %h", evt_data[EW +: TW], last_time);
            errors++;
          end
          last_time = evt_data[EW +: TW];
          have_last = 1'b1;
          pending.delete(best);
          delivered++;
        end
      end
    end
  end

  initial begin
    #400us;
    $error("watchdog");
    $finish;
  end

endmodule
