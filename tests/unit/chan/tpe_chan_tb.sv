// =============================================================================
// tpe_chan_tb.sv  Self-checking unit bench of one channel
// =============================================================================
`timescale 1ns/1ps

module tpe_chan_tb;
  import tpe_pkg::*;

  // ---- clocks and partition-side structure ------------------------------------
  localparam real PERIOD_NS = 6.451;
  localparam int  ACCEPT_DELAY = 3;          // grant to accept, as div and walk would take

  logic clk_smp = 1'b0;
  always #(PERIOD_NS / 2.0) clk_smp = ~clk_smp;

  logic        rst_smp_n;
  logic        scan_en;
  logic [3:0]  hist_wp;
  logic [15:0] clk_hist;
  logic        clk_region;
  logic        clk_chan;

  logic [9:0]  adc_word;
  logic        cfg_wr;
  logic [2:0]  cfg_reg;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        chan_clk_en;
  logic        req_pending;
  logic        req_active;
  logic [9:0]  req_age;
  logic signed [14:0] req_y0;
  logic signed [14:0] req_y1;
  logic [13:0] req_energy;
  logic        grant;
  logic        accept;

  // write pointer of the history rows
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      hist_wp <= 4'd0;
    end else begin
      hist_wp <= hist_wp + 4'd1;
    end
  end

  // one gate per history row
  for (genvar r = 0; r < 16; r++) begin : g_row_gate
    tpe_cg u_cg (
      .clk     (clk_smp),
      .en      (hist_wp == 4'(r)),
      .scan_en (scan_en),
      .gclk    (clk_hist[r])
    );
  end

  // regional gate, then the channel's own gate
  tpe_cg u_region (
    .clk     (clk_smp),
    .en      (chan_clk_en),
    .scan_en (scan_en),
    .gclk    (clk_region)
  );

  tpe_cg u_local (
    .clk     (clk_region),
    .en      (chan_clk_en),
    .scan_en (scan_en),
    .gclk    (clk_chan)
  );

  tpe_chan dut (
    .clk_smp     (clk_smp),
    .clk_chan    (clk_chan),
    .clk_hist    (clk_hist),
    .hist_wp     (hist_wp),
    .rst_smp_n   (rst_smp_n),
    .scan_en     (scan_en),
    .adc_word    (adc_word),
    .cfg_wr      (cfg_wr),
    .cfg_reg     (cfg_reg),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .chan_clk_en (chan_clk_en),
    .req_pending (req_pending),
    .req_active  (req_active),
    .req_age     (req_age),
    .req_y0      (req_y0),
    .req_y1      (req_y1),
    .req_energy  (req_energy),
    .grant       (grant),
    .accept      (accept)
  );

  // ---- reference model, one sample at a time ------------------------------------
  // Rules of the channel: baseline, trigger, busy, CFD search, energy window, age and
  // the counters. Pipeline timing at the ports: busy covers n_t+1 .. the end cycle; y(m) is
  // tested in cycle m+2; the window is summed by cycle n_t+L+2; a request shows from the
  // cycle after both are known; a pulse ends at the edge after its end cycle, which is the
  // test cycle of y(n_t) < 0 or of y(n_t+31) >= 0, the accept cycle, or the cycle in which a
  // pending request has age AGE_MAX.
  int errors;
  int checks;
  int tsc;                     // cycle number = sample number of the word in cap

  int m_s [0:255];             // s by sample number mod 256
  int m_x;
  int m_base;
  int m_run;
  bit m_armed;
  bit m_above_prev;
  bit m_busy;
  bit m_enable;
  int m_shift;
  int m_thr;
  int m_f;
  int m_d;
  int m_p;
  int m_l;
  int m_lost;
  int m_tmo;
  int m_lost_add;              // increments of the last modelled cycle
  int m_tmo_add;

  int  p_nt;                   // trigger sample
  bit  p_found;
  int  p_found_cycle;
  int  p_cross;
  int  p_y0;
  int  p_y1;
  int  p_energy;
  bit  p_granted;
  int  p_grant_cycle;
  bit  p_seen_pending;         // the request was seen pending in this pulse
  int  pulses;
  int  events;
  int  discards;

  bit  grant_off;              // the arbiter holds back grants

  // pulse log of the last event
  int  last_cross;
  int  last_y0;
  int  last_y1;
  int  last_energy;
  int  last_nt;
  bit  event_done;

  function automatic int s_at(input int n);
    return m_s[n & 255];
  endfunction

  function automatic int y_at(input int n);
    return ((m_f * s_at(n) + 16) >>> 5) - 8 * s_at(n - m_d);
  endfunction

  function automatic int energy_of(input int nt);
    int sum;
    sum = 0;
    for (int k = 0; k < m_l; k++) begin
      sum += s_at(nt - m_p + k);
    end
    if (sum < 0) begin
      return 0;
    end
    if (sum > 16383) begin
      return 16383;
    end
    return sum;
  endfunction

  function automatic int clampi(input int v, input int lo, input int hi);
    if (v < lo) begin
      return lo;
    end
    if (v > hi) begin
      return hi;
    end
    return v;
  endfunction

  task automatic fail(input string what, input int got, input int want);
    errors++;
    $error("cycle %0d: %s is %0d, expected %0d", tsc, what, got, want);
    if (errors >= 20) begin
      $display("BENCH FAIL errors=%0d", errors);
      $finish;
    end
  endtask

  task automatic check(input string what, input int got, input int want);
    checks++;
    if (got != want) begin
      fail(what, got, want);
    end
  endtask

  // One cycle: drive the cycle's inputs, compare the DUT with the model, step the model.
  task automatic model_cycle();
    int  s;
    bit  above;
    bit  trigger;
    bit  lost_trig;
    bit  update;
    bit  stuck;
    bit  done;
    bit  pending;
    int  ready_cycle;
    int  age;
    int  m;
    int  y;
    int  diff;
    bit  base_read;
    int  lost_start;
    int  tmo_start;

    lost_start = m_lost;
    tmo_start  = m_tmo;

    // sample and comparator
    s = m_x - ((m_base + 128) >>> 8);
    m_s[tsc & 255] = s;
    above     = (s > m_thr);
    trigger   = m_enable && !m_busy && above && m_armed;
    lost_trig = m_enable && m_busy && above && !m_above_prev;
    stuck     = (m_run == STUCK_LEN - 1);
    update    = !m_enable || (!m_busy && (!above || stuck));
    done      = 1'b0;

    // pulse
    pending = 1'b0;
    age     = tsc - p_cross;
    if (m_busy) begin
      m = tsc - 2;
      if (!p_found && m >= p_nt && m <= p_nt + CFD_SEARCH - 1) begin
        y = y_at(m);
        if (m == p_nt) begin
          if (y < 0) begin
            done = 1'b1;
            m_tmo++;
          end
        end else if (y < 0) begin
          p_found       = 1'b1;
          p_found_cycle = tsc;
          p_cross       = m - 1;
          p_y0          = y_at(m - 1);
          p_y1          = y;
        end else if (m == p_nt + CFD_SEARCH - 1) begin
          done = 1'b1;
          m_tmo++;
        end
      end
      if (tsc == p_nt + m_l + 2) begin
        p_energy = energy_of(p_nt);
      end
      ready_cycle = (p_found_cycle > p_nt + m_l + 2) ? p_found_cycle : p_nt + m_l + 2;
      pending = p_found && !p_granted && (tsc > ready_cycle) && (tsc > p_found_cycle);
      age     = tsc - p_cross;
    end

    // arbiter and walk of the bench
    grant  = pending && (age >= LAT_REL) && (age <= AGE_MAX - 1) && !grant_off;
    accept = p_granted && (tsc >= p_grant_cycle + ACCEPT_DELAY);

    // ports of the cycle
    #0.1;
    checks++;
    if ($isunknown({chan_clk_en, req_pending, req_active, cfg_rdata})) begin
      errors++;
      $error("cycle %0d: unknown control output or read data", tsc);
    end
    if (req_active && $isunknown({req_age, req_y0, req_y1, req_energy})) begin
      errors++;
      $error("cycle %0d: unknown request field", tsc);
    end
    check("chan_clk_en", int'(chan_clk_en), int'(m_busy));
    check("req_pending", int'(req_pending), int'(pending));
    check("req_active", int'(req_active), int'(pending || p_granted));
    if (m_busy && p_found && tsc > p_found_cycle) begin
      check("req_age", int'(req_age), age);
    end
    if (pending || p_granted) begin
      check("req_y0", int'(req_y0), p_y0);
      check("req_y1", int'(req_y1), p_y1);
      check("req_energy", int'(req_energy), p_energy);
    end
    base_read = (cfg_reg == 3'd6);
    if (base_read) begin
      check("CH_BASE", int'(cfg_rdata), m_base);
    end

    // end of the pulse
    if (pending) begin
      p_seen_pending = 1'b1;
      if (!grant && age == AGE_MAX) begin
        done = 1'b1;
        m_lost++;
        discards++;
      end
    end
    if (accept) begin
      done        = 1'b1;
      events++;
      event_done  = 1'b1;
      last_cross  = p_cross;
      last_y0     = p_y0;
      last_y1     = p_y1;
      last_energy = p_energy;
      last_nt     = p_nt;
    end
    if (grant) begin
      p_granted     = 1'b1;
      p_grant_cycle = tsc;
    end
    if (lost_trig) begin
      m_lost++;
    end
    m_lost_add = m_lost - lost_start;
    m_tmo_add  = m_tmo - tmo_start;

    // state for the next cycle
    if (update) begin
      diff   = m_x * 256 - m_base;
      m_base = m_base + (diff >>> m_shift);
    end
    if (!m_enable) begin
      m_run = 0;
    end else if (!m_busy) begin
      if (!above) begin
        m_run = 0;
      end else if (!stuck) begin
        m_run++;
      end
    end
    m_armed      = !above || m_busy || !m_enable;
    m_above_prev = above;
    if (trigger) begin
      m_busy         = 1'b1;
      p_nt           = tsc;
      p_found        = 1'b0;
      p_found_cycle  = 0;
      p_granted      = 1'b0;
      p_seen_pending = 1'b0;
      p_cross        = 0;
      pulses++;
    end else if (done) begin
      m_busy    = 1'b0;
      p_granted = 1'b0;
      p_found   = 1'b0;
    end

  endtask

  // A write in cycle c acts from cycle c+1, as the model's state now stands for c+1.
  // A counter write clears the counter and keeps the increments of cycle c.
  task automatic apply_write(input logic [2:0] r, input logic [31:0] d);
    case (r)
      3'd0: begin
        m_enable = d[0];
        m_shift  = clampi(int'(d[7:4]), 1, 8);
      end
      3'd1: m_thr = int'(d[9:0]);
      3'd2: begin
        m_f = int'(d[7:0]);
        m_d = clampi(int'(d[11:8]), 1, 14);
      end
      3'd3: begin
        m_p = int'(d[2:0]);
        m_l = clampi(int'(d[13:8]), 1, 32);
      end
      3'd4: m_lost = m_lost_add;
      3'd5: m_tmo = m_tmo_add;
      default: ;
    endcase
  endtask

  // One clock: the model's cycle, then the next sample and the next cycle's access.
  task automatic tick(input int x_next);
    @(posedge clk_smp);
    #1;
    tsc++;
    model_cycle();
    cfg_wr    = 1'b0;
    cfg_reg   = 3'd6;
    cfg_wdata = 32'd0;
    adc_word  = 10'(x_next);
    m_x       = x_next;
  endtask

  // the write takes effect at the end of the next cycle
  task automatic write_reg(input logic [2:0] r, input logic [31:0] d, input int x_next);
    @(posedge clk_smp);
    #1;
    tsc++;
    model_cycle();
    adc_word  = 10'(x_next);
    m_x       = x_next;
    apply_write(r, d);
    cfg_wr    = 1'b1;
    cfg_reg   = r;
    cfg_wdata = d;
  endtask

  // read in the cycle after the next edge
  task automatic read_reg(input logic [2:0] r, input int x_next, output int value);
    @(posedge clk_smp);
    #1;
    tsc++;
    model_cycle();
    adc_word  = 10'(x_next);
    m_x       = x_next;
    cfg_wr    = 1'b0;
    cfg_reg   = r;
    cfg_wdata = 32'd0;
    #0.2;
    value = int'(cfg_rdata);
  endtask

  task automatic hold(input int x, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      tick(x);
    end
  endtask

  // run until the channel is idle, with the sample held at x
  task automatic drain(input int x);
    int guard;
    guard = 0;
    while ((m_busy || chan_clk_en) && guard < 2000) begin
      tick(x);
      guard++;
    end
    hold(x, 4);
  endtask

  task automatic expect_true(input string what, input bit cond);
    checks++;
    if (!cond) begin
      errors++;
      $error("cycle %0d: %s does not hold", tsc, what);
    end
  endtask

  // ---- scenarios -------------------------------------------------------------
  int value;
  int value2;
  int base_before;
  int nt;
  int lost_before;
  int tmo_before;
  int pulses_before;
  int seed;
  int quiet;
  int stim [0:7];
  int sample;
  int wait_cycles;

  initial begin
    errors        = 0;
    checks        = 0;
    tsc           = 0;
    scan_en       = 1'b0;
    rst_smp_n     = 1'b1;
    adc_word      = 10'd0;
    cfg_wr        = 1'b0;
    cfg_reg       = 3'd6;
    cfg_wdata     = 32'd0;
    grant         = 1'b0;
    accept        = 1'b0;
    grant_off     = 1'b0;
    pulses        = 0;
    events        = 0;
    discards      = 0;
    event_done    = 1'b0;
    m_x           = 0;
    m_base        = 0;
    m_run         = 0;
    m_armed       = 1'b1;
    m_above_prev  = 1'b0;
    m_busy        = 1'b0;
    m_enable      = 1'b0;
    m_shift       = 4;
    m_thr         = 20;
    m_f           = 128;
    m_d           = 4;
    m_p           = 2;
    m_l           = 16;
    m_lost        = 0;
    m_tmo         = 0;
    m_lost_add    = 0;
    m_tmo_add     = 0;
    p_nt          = 0;
    p_found       = 1'b0;
    p_found_cycle = 0;
    p_granted     = 1'b0;
    p_grant_cycle = 0;
    p_cross       = 0;
    p_y0          = 0;
    p_y1          = 0;
    p_energy      = 0;
    p_seen_pending = 1'b0;
    for (int i = 0; i < 256; i++) begin
      m_s[i] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // reset, asserted by an edge of its own and released between clock edges
    #1;
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #1;
    rst_smp_n = 1'b1;
    adc_word  = 10'd100;
    m_x       = 100;

    // Sample numbering: cap holds sample k in the cycle in which tsc is k, the model's x is
    // the word driven before that edge.
    // ---- reset values ----
    read_reg(3'd0, 100, value);
    check("CH_CTRL reset", value, 32'h40);
    read_reg(3'd1, 100, value);
    check("CH_THR reset", value, 20);
    read_reg(3'd2, 100, value);
    check("CH_CFD reset", value, 32'h480);
    read_reg(3'd3, 100, value);
    check("CH_WIN reset", value, 32'h1002);

    // ---- zero baseline after reset, disabled-channel rule ----
    hold(100, 300);
    check("round(base) after reset", (m_base + 128) >>> 8, 100);
    read_reg(3'd6, 100, value);
    check("CH_BASE round after reset", (value + 128) >>> 8, 100);

    // ---- clamps read back as in effect ----
    write_reg(3'd0, 32'h0000_00f1, 100);
    read_reg(3'd0, 100, value);
    check("CH_CTRL shift 15 clamps to 8", value, 32'h81);
    write_reg(3'd0, 32'h0000_0001, 100);
    read_reg(3'd0, 100, value);
    check("CH_CTRL shift 0 clamps to 1", value, 32'h11);
    write_reg(3'd2, 32'h0000_0f80, 100);
    read_reg(3'd2, 100, value);
    check("CH_CFD D 15 clamps to 14", value, 32'he80);
    write_reg(3'd2, 32'h0000_0080, 100);
    read_reg(3'd2, 100, value);
    check("CH_CFD D 0 clamps to 1", value, 32'h180);
    write_reg(3'd3, 32'h0000_3f07, 100);
    read_reg(3'd3, 100, value);
    check("CH_WIN L 63 clamps to 32", value, 32'h2007);
    write_reg(3'd3, 32'h0000_0000, 100);
    read_reg(3'd3, 100, value);
    check("CH_WIN L 0 clamps to 1", value, 32'h0100);

    // ---- DR-08: flat x = 100, shift 4, x(n_t) = 420 ----
    write_reg(3'd0, 32'h41, 100);
    write_reg(3'd1, 20, 100);
    write_reg(3'd2, 32'h480, 100);
    write_reg(3'd3, 32'h1002, 100);
    hold(100, 40);
    base_before = m_base;
    // pulse 420, 600, 500, 300, 150, then flat
    tick(420);
    nt = tsc + 1;
    tick(600);
    expect_true("DR-08 sample 420 triggers", m_busy == 1'b1);
    check("DR-08 baseline at the trigger edge", m_base, base_before);
    tick(500);
    expect_true("DR-08 busy after the trigger", chan_clk_en == 1'b1);
    check("DR-08 base not taking the trigger sample", m_base, base_before);
    tick(300);
    tick(150);
    event_done = 1'b0;
    drain(100);
    expect_true("DR-08 event", event_done);
    check("DR-08 trigger sample", last_nt, nt);
    // s = 0, 0, 320, 500, 400, 200, 50, 0 ... with B = 100
    check("DR-08 energy, hand sum", last_energy, 1470);
    // D = 4, f = 0.5: y(n_t+4) = 25 - 320 is the first negative y
    check("DR-08 crossing sample", last_cross, nt + 3);
    check("DR-08 y0", last_y0, 8 * 100 - 8 * 0);
    check("DR-08 y1", last_y1, 8 * 25 - 8 * 320);
    check("DR-08 baseline after the pulse", m_base, base_before);

    // ---- DR-07: D = 1, f = 0.5, s = 0, 500, 800, 700 ----
    write_reg(3'd2, 32'h180, 100);
    hold(100, 20);
    tick(600);
    nt = tsc + 1;
    tick(900);
    tick(800);
    tick(400);
    event_done = 1'b0;
    drain(100);
    expect_true("DR-07 event", event_done);
    check("DR-07 crossing at n_t", last_cross, nt);
    check("DR-07 y0 = 250", last_y0, 2000);
    check("DR-07 y1 = -100", last_y1, -800);
    // fine = round(2^12 * y0 / (y0 - y1))
    value = ((2000 * 8192) / 2800 + 1) >>> 1;
    check("DR-07 fine", value, 2926);
    check("DR-07 energy", last_energy, 500 + 800 + 700 + 300);

    // ---- first y below zero ends the pulse and counts a timeout ----
    write_reg(3'd5, 0, 100);
    // s(n_t-4) = 4 or 5 below threshold, f = 1/16, s(n_t) about 35
    write_reg(3'd2, 32'h410, 100);
    hold(100, 20);
    hold(105, 6);
    pulses_before = pulses;
    tick(135);
    tick(105);
    hold(100, 12);
    read_reg(3'd5, 100, value);
    check("first y < 0: pulses", pulses - pulses_before, 1);
    check("first y < 0: CH_TMO", value, 1);
    expect_true("first y < 0: no request", !p_seen_pending);

    // ---- no crossing within the search ends the pulse ----
    write_reg(3'd2, 32'hefd, 100);
    hold(100, 20);
    // the ramp goes on one sample past the search, so a y >= 0 stays held
    for (int k = 0; k < CFD_SEARCH + 1; k++) begin
      tick(130 + 20 * k);
    end
    drain(100);
    read_reg(3'd5, 100, value);
    check("no crossing: CH_TMO", value, 2);
    write_reg(3'd5, 0, 100);
    read_reg(3'd5, 100, value);
    check("CH_TMO cleared by a write", value, 0);

    // ---- DR-07 again, after a pulse that ended with y >= 0 held ----
    expect_true("y >= 0 held from the last pulse", req_y1 >= 0);
    write_reg(3'd2, 32'h180, 100);
    hold(100, 20);
    tick(600);
    nt = tsc + 1;
    tick(900);
    tick(800);
    tick(400);
    event_done = 1'b0;
    drain(100);
    expect_true("DR-07 after y >= 0: event", event_done);
    check("DR-07 after y >= 0: crossing at n_t", last_cross, nt);
    check("DR-07 after y >= 0: y0", last_y0, 2000);
    check("DR-07 after y >= 0: y1", last_y1, -800);

    // ---- trigger while busy is lost ----
    write_reg(3'd2, 32'h480, 100);
    hold(100, 20);
    read_reg(3'd4, 100, lost_before);
    tick(500);
    tick(300);
    tick(100);
    tick(100);
    tick(400);
    tick(100);
    drain(100);
    read_reg(3'd4, 100, value);
    check("second edge while busy: CH_LOST", value - lost_before, 1);

    // ---- held event discarded at AGE_MAX ----
    grant_off = 1'b1;
    read_reg(3'd4, 100, lost_before);
    tick(500);
    tick(300);
    hold(100, AGE_MAX + 20);
    grant_off = 1'b0;
    drain(100);
    read_reg(3'd4, 100, value);
    check("discard at AGE_MAX: CH_LOST", value - lost_before, 1);
    check("discards", discards, 1);

    // ---- CH_LOST write in the cycle of a lost trigger ----
    // Call i below models cycle t0 + 1 + i and drives stim[i] as the sample of cycle
    // t0 + 2 + i. stim[3] is a rising edge while busy, counted in the cycle that call 4
    // models. The write lands in that cycle + offset.
    stim = '{500, 300, 100, 400, 100, 100, 100, 100};
    for (int offset = -2; offset <= 2; offset++) begin
      hold(100, 20);
      for (int i = 0; i < 8; i++) begin
        if (i == 4 + offset) begin
          write_reg(3'd4, 32'd0, stim[i]);
          if (offset == 0) begin
            expect_true("lost trigger in the cycle of the CH_LOST write", m_lost_add == 1);
          end
        end else if (offset == 0 && i == 5) begin
          read_reg(3'd4, stim[i], value);
          check("CH_LOST written in the cycle of a lost trigger", value, 1);
        end else begin
          tick(stim[i]);
        end
      end
      drain(100);
      read_reg(3'd4, 100, value);
      check($sformatf("CH_LOST written %0d cycles from a lost trigger", offset), value, m_lost);
    end

    // ---- CH_LOST write in a cycle that adds 2 ----
    // A held request reaches AGE_MAX in cycle c, and a rising edge while busy counts in
    // the same cycle. Calls 0, 1 and 2 below model cycles c - 1, c and c + 1. The write
    // lands in cycle c + offset.
    for (int offset = -1; offset <= 1; offset++) begin
      grant_off = 1'b1;
      hold(100, 20);
      tick(500);
      tick(300);
      wait_cycles = 0;
      while (!(p_found && tsc + 2 == p_cross + AGE_MAX) && wait_cycles < 2000) begin
        tick(100);
        wait_cycles++;
      end
      expect_true("held request two cycles before AGE_MAX", wait_cycles < 2000);
      for (int i = 0; i < 3; i++) begin
        sample = (i == 0) ? 500 : 100;
        if (i == 1 + offset) begin
          write_reg(3'd4, 32'd0, sample);
          if (offset == 0) begin
            expect_true("discard and lost trigger in the cycle of the CH_LOST write",
                        m_lost_add == 2);
          end
        end else if (offset == 0 && i == 2) begin
          read_reg(3'd4, sample, value);
          check("CH_LOST written in a cycle that adds 2", value, 2);
        end else begin
          tick(sample);
        end
      end
      grant_off = 1'b0;
      drain(100);
      read_reg(3'd4, 100, value);
      check($sformatf("CH_LOST written %0d cycles from a cycle that adds 2", offset), value,
            m_lost);
    end

    // ---- CH_TMO write in the cycle of a timeout ----
    // f = 1/16 and D = 4 give y(n_t) < 0. stim[0] is the trigger sample n_t, and the
    // timeout counts in cycle n_t + 2, which call 3 models. The write lands in that
    // cycle + offset.
    write_reg(3'd2, 32'h410, 100);
    stim = '{135, 105, 100, 100, 100, 100, 100, 100};
    for (int offset = -2; offset <= 2; offset++) begin
      hold(100, 20);
      hold(105, 6);
      for (int i = 0; i < 8; i++) begin
        if (i == 3 + offset) begin
          write_reg(3'd5, 32'd0, stim[i]);
          if (offset == 0) begin
            expect_true("timeout in the cycle of the CH_TMO write", m_tmo_add == 1);
          end
        end else if (offset == 0 && i == 4) begin
          read_reg(3'd5, stim[i], value);
          check("CH_TMO written in the cycle of a timeout", value, 1);
        end else begin
          tick(stim[i]);
        end
      end
      drain(100);
      read_reg(3'd5, 100, value);
      check($sformatf("CH_TMO written %0d cycles from a timeout", offset), value, m_tmo);
    end
    write_reg(3'd2, 32'h480, 100);

    // ---- pedestal moves above threshold: stuck rule ----
    read_reg(3'd5, 100, tmo_before);
    hold(300, 3000);
    check("round(base) follows the pedestal", (m_base + 128) >>> 8, 300);
    quiet = 0;
    for (int i = 0; i < 200; i++) begin
      tick(300);
      if (!chan_clk_en) begin
        quiet++;
      end
    end
    check("channel idle on the new pedestal", quiet, 200);
    read_reg(3'd5, 300, value);
    expect_true("stuck rule: timeouts while above threshold", value > tmo_before);
    read_reg(3'd6, 300, value);
    check("CH_BASE round on the new pedestal", (value + 128) >>> 8, 300);

    // ---- random pulses against the model ----
    hold(300, 50);
    for (int n = 0; n < 60; n++) begin
      int amp;
      int len;
      write_reg(3'd2, {20'd0, 4'($urandom_range(1, 14)), 8'($urandom_range(16, 255))}, 300);
      write_reg(3'd3, {18'd0, 6'($urandom_range(1, 32)), 5'd0, 3'($urandom_range(0, 7))}, 300);
      write_reg(3'd0, {24'd0, 4'($urandom_range(1, 8)), 3'd0, 1'b1}, 300);
      amp = $urandom_range(10, 700);
      len = $urandom_range(1, 12);
      for (int k = 0; k < len; k++) begin
        tick(300 + amp * (len - k) / len + $urandom_range(0, 6));
      end
      hold(300, $urandom_range(0, 150));
      drain(300);
    end

    // ---- counters against the model ----
    read_reg(3'd4, 300, value);
    check("CH_LOST", value, m_lost);
    read_reg(3'd5, 300, value2);
    check("CH_TMO", value2, m_tmo);

    $display("FIGURE chan_pulses %0d", pulses);
    $display("FIGURE chan_events %0d", events);
    $display("FIGURE chan_checks %0d", checks);
    if (errors == 0 && events > 20) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors=%0d events=%0d", errors, events);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 40000.0);
    $error("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
