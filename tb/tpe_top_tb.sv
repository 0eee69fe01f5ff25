// =============================================================================
// tpe_top_tb.sv  Self-checking testbench of the engine's top
// =============================================================================
`timescale 1ns/1ps

module tpe_top_tb;

  import tpe_pkg::*;

  // ===========================================================================
  // Figures of the specification
  // ===========================================================================
  localparam real    LINK_NS      = 10.0;
  localparam real    RING_NS      = 50.0;
  localparam int     NTOP         = NPART * NCH; // block channels p * NCH + c
  localparam int     TLEN         = 96;          // template samples
  localparam longint TMOD         = 64'h1000_0000_0000;   // 2^44
  localparam longint TSC_MOD      = 64'h1_0000_0000;      // 2^32
  localparam longint WALK_LIM     = 32767;       // 8 - 2^-12 in W=(16,3,12)
  localparam longint REORDER      = 16 * 4096;   // link-time reorder bound, 16 samples

  // sync_in sampled high at edge e acts at edge e + SYNC_LAT
  localparam int     SYNC_LAT     = 3;
  // clk_smp reset released at the RST_SMP_STAGES-th edge after rst_n rises; tsc is 1 one edge later
  localparam int     RST_SMP_STAGES = 4;
  localparam real    RST_MIN_NS   = 20.0;
  // clk_ring reset released at the second edge; the host waits 4 cycles before a partition access
  localparam int     RING_REL     = 2;
  localparam int     RING_WAIT    = 4;
  // ring response leaves ring_out by 12 edges after the edge that samples the request
  localparam int     RING_EDGES   = 12;
  // event on the link at most 1.30 us after edge c of its crossing sample, link ready
  localparam real    LAT_NS       = 1300.0;
  localparam int     FIFO_DEPTH   = 256;
  // bench bound, clk_smp cycles from a residual taken on the link to its skew step
  localparam int     RES_LAT      = 32;

  // top registers
  localparam int     A_RACC_CTRL  = 'h040;
  localparam int     A_TSC_PRESET = 'h041;
  localparam int     A_TB_START   = 'h042;
  localparam int     A_SYNC_ARM   = 'h043;
  localparam int     A_STATUS     = 'h044;
  // partition registers
  localparam int     A_PART_CTRL  = 'h100;
  localparam int     A_PTSC_PRE   = 'h101;
  localparam int     A_TSC_ARM    = 'h102;
  localparam int     A_TSC        = 'h103;
  localparam int     A_WALK       = 'h1000;

  // walk entry states in the bench
  localparam int     W_NONE       = 0;           // never written: a pulse that reads it is a bench fault
  localparam int     W_KNOWN      = 1;           // written, or learned from an event
  localparam int     W_LEARN      = 2;           // not written: learned from the first event that reads it

  // ===========================================================================
  // Ports
  // ===========================================================================
  logic              clk_smp;
  logic              clk_link;
  logic              clk_ring;
  logic              rst_n;
  logic [3:0]        clk_adc;
  logic [10*NCH-1:0] adc0_data;
  logic [10*NCH-1:0] adc1_data;
  logic [10*NCH-1:0] adc2_data;
  logic [10*NCH-1:0] adc3_data;
  logic              sync_in;
  logic [RING_W-1:0] ring_in;
  logic [RING_W-1:0] ring_out;
  logic [63:0]       link_evt_data;
  logic              link_evt_valid;
  logic              link_evt_ready;
  logic [31:0]       link_res_data;
  logic              link_res_valid;
  logic              link_res_ready;
  logic              scan_en;
  logic              test_mode;
  logic [tpe_pkg::NSCAN-1:0] scan_in;
  logic [tpe_pkg::NSCAN-1:0] scan_out;

  tpe_top dut (
    .clk_smp        (clk_smp),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .rst_n          (rst_n),
    .clk_adc        (clk_adc),
    .adc0_data      (adc0_data),
    .adc1_data      (adc1_data),
    .adc2_data      (adc2_data),
    .adc3_data      (adc3_data),
    .sync_in        (sync_in),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .link_evt_data  (link_evt_data),
    .link_evt_valid (link_evt_valid),
    .link_evt_ready (link_evt_ready),
    .link_res_data  (link_res_data),
    .link_res_valid (link_res_valid),
    .link_res_ready (link_res_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================
  string           test_name;
  int              seed;
  real             per_smp;
  real             watchdog_us;
  real             prereset_ns;
  int              walk_pick;         // 1: the bins in use written at random; 3: learned from events
  longint          cyc;               // clk_smp edges since time 0
  longint          lcyc;              // clk_link edges
  longint          rcyc;              // clk_ring edges
  int              errors;
  int              reported;
  longint unsigned rng;
  int              n_top;             // loop bounds held in variables: the simulator does not unroll them
  int              n_bins;

  // ---------------------------------------------------------------------------
  // messages
  // ---------------------------------------------------------------------------
  function automatic void fail(string msg);
    errors++;
    if (reported < 40) begin
      $display("ERROR %s cyc=%0d t=%0.1fns: %s", test_name, cyc, $realtime, msg);
      reported++;
    end
  endfunction

  function automatic void info(string msg);
    $display("INFO  %s cyc=%0d: %s", test_name, cyc, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // random numbers: xorshift64, the same in every simulator
  // ---------------------------------------------------------------------------
  function automatic int unsigned rnd32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int rnd(int lo, int hi);
    return lo + int'(rnd32() % (hi - lo + 1));
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  bit link_run;                       // clk_link stops low while this is 0
  bit smp_run;                        // clk_smp stops low while this is 0
  bit ring_run;                       // clk_ring stops low while this is 0

  initial begin
    clk_smp  = 1'b0;
    clk_link = 1'b0;
    clk_ring = 1'b0;
  end

  task automatic start_clocks();
    real ph_link;
    real ph_ring;
    ph_link = 0.37 + real'(rnd(0, 900)) / 100.0;
    ph_ring = 1.13 + real'(rnd(0, 4800)) / 100.0;
    fork
      forever begin
        #(per_smp / 2.0);
        if (smp_run || clk_smp) clk_smp = ~clk_smp;
      end
      begin
        #(ph_link);
        forever begin
          #(LINK_NS / 2.0);
          if (link_run || clk_link) clk_link = ~clk_link;
        end
      end
      begin
        #(ph_ring);
        forever begin
          #(RING_NS / 2.0);
          if (ring_run || clk_ring) clk_ring = ~clk_ring;
        end
      end
    join_none
  endtask

  always @(posedge clk_smp) cyc = cyc + 1;
  always @(posedge clk_link) lcyc = lcyc + 1;
  always @(posedge clk_ring) rcyc = rcyc + 1;

  // time of clk_smp edge k
  function automatic real edge_ns(longint k);
    return per_smp * (real'(k) - 0.5);
  endfunction

  task automatic smp_cycles(longint n);
    repeat (n) @(posedge clk_smp);
  endtask

  task automatic until_cyc(longint e);
    while (cyc < e) @(posedge clk_smp);
  endtask

  // ===========================================================================
  // Templates from the reference model
  // ===========================================================================
  localparam int TREC = TLEN + 16;    // words per template record
  localparam int NT   = 24;           // templates at most

  logic [31:0] tmem [0:8 + NT*TREC - 1];
  int          ntmpl;
  int          tmpl_s      [NT][TLEN];
  int          tmpl_cfd    [NT];
  int          tmpl_win    [NT];
  int          tmpl_thr    [NT];
  int          tmpl_xoff   [NT];
  int          tmpl_fine   [NT];
  int          tmpl_energy [NT];
  int          tmpl_safe   [NT];
  int          tmpl_tmo    [NT];        // 1: the pulse ends in a timeout, with no event
  int          tmpl_ped    [NT];        // baseline the template needs, 0 for any

  task automatic load_templates();
    int rec;
    $readmemh("tests/cases/top/templates.hex", tmem);
    ntmpl = int'(tmem[0]);
    if (ntmpl < 1 || ntmpl > NT || tmem[1] != TREC || tmem[2] != 8 || tmem[3] != TLEN) begin
      fail("templates.hex unreadable");
      ntmpl = 0;
    end
    for (int i = 0; i < ntmpl; i++) begin
      rec = 8 + i * TREC;
      for (int k = 0; k < TLEN; k++) tmpl_s[i][k] = int'(tmem[rec + k]);
      tmpl_cfd[i]    = int'(tmem[rec + TLEN + 0]);
      tmpl_win[i]    = int'(tmem[rec + TLEN + 1]);
      tmpl_thr[i]    = int'(tmem[rec + TLEN + 2]);
      tmpl_xoff[i]   = int'(tmem[rec + TLEN + 3]);
      tmpl_fine[i]   = int'(tmem[rec + TLEN + 4]);
      tmpl_energy[i] = int'(tmem[rec + TLEN + 5]);
      tmpl_safe[i]   = int'(tmem[rec + TLEN + 6]);
      tmpl_tmo[i]    = int'(tmem[rec + TLEN + 8]);
      tmpl_ped[i]    = int'(tmem[rec + TLEN + 9]);
    end
  endtask

  // templates for the channel configuration in use
  int cfg_cfd;                        // CH_CFD word of every enabled channel
  int tset [$];                       // templates that fit it
  int tset_safe [$];                  // of those, the ones safe against a retrigger

  // with_tmo also takes the templates that end in a timeout, with no event
  task automatic select_templates(int cfd_word, bit with_tmo = 1'b0);
    cfg_cfd = cfd_word;
    tset.delete();
    tset_safe.delete();
    for (int i = 0; i < ntmpl; i++) begin
      if (tmpl_cfd[i] == cfd_word && tmpl_win[i] == 'h1002 && tmpl_thr[i] == 20 && (with_tmo || tmpl_tmo[i] == 0) &&
          tmpl_ped[i] == 0) begin
        tset.push_back(i);
        if (tmpl_safe[i] != 0) tset_safe.push_back(i);
      end
    end
    if (tset.size() == 0) fail("no template for the configuration");
  endtask

  // ===========================================================================
  // Time base of the bench: tsc at a clk_smp edge, not reduced modulo 2^32
  // ===========================================================================
  longint tsc_e0;
  longint tsc_v0;

  function automatic longint tsc_at(longint e);
    return tsc_v0 + (e - tsc_e0);
  endfunction

  // ===========================================================================
  // Mirrors: walk tables, skew, tsc_offset, residual accumulator
  // ===========================================================================
  int          walk_v  [NTOP][256];   // entry value, W=(16,3,12)
  int          walk_st [NTOP][256];
  int          wshift  [4];
  int          learned;

  function automatic int walk_val(logic [15:0] raw);
    int v;
    v = int'($signed(raw));
    if (v == -32768) v = -32767;
    return v;
  endfunction

  function automatic longint sat16(longint v);
    if (v > WALK_LIM) return WALK_LIM;
    if (v < -WALK_LIM) return -WALK_LIM;
    return v;
  endfunction

  // signed value of a 44-bit difference
  function automatic longint sx44(longint v);
    longint m;
    m = v & (TMOD - 1);
    if (m >= TMOD / 2) m -= TMOD;
    return m;
  endfunction

  // One value of a channel's skew, or of tsc_offset, with the window in which it takes
  // effect: an event taken on the link before `eff` cannot carry it, and an event whose
  // crossing is at or after `late` carries it or a newer one.
  typedef struct {
    longint val;
    longint eff;
    longint late;
  } hist_t;

  hist_t  skew_h [NTOP][$];
  int     skew_lo [NTOP];
  hist_t  off_h [$];
  int     off_lo;

  function automatic longint skew_now(int ch);
    return skew_h[ch][skew_h[ch].size() - 1].val;
  endfunction

  // SKEW register as read: the 16 bits of the entry, zero above them
  function automatic logic [31:0] skew_word(int ch);
    return {16'h0, 16'(skew_now(ch))};
  endfunction

  function automatic void skew_push(int ch, longint v, longint eff, longint late);
    hist_t h;
    h.val  = v;
    h.eff  = eff;
    h.late = late;
    skew_h[ch].push_back(h);
  endfunction

  function automatic void off_push(longint v, longint eff, longint late);
    hist_t h;
    h.val  = v;
    h.eff  = eff;
    h.late = late;
    off_h.push_back(h);
  endfunction

  function automatic void mirrors_reset();
    for (int ch = 0; ch < n_top; ch++) begin
      skew_h[ch].delete();
      skew_push(ch, 0, 0, 0);
      skew_lo[ch] = 0;
    end
    off_h.delete();
    off_push(0, 0, 0);
    off_lo = 0;
  endfunction

  // residual accumulator
  int     rk;
  int     rg;
  bit     ren;
  longint racc_acc [NTOP];
  int     racc_cnt [NTOP];
  int     res_taken;
  int     res_dropped;

  function automatic longint skew_step(longint acc, int k, int g);
    if (k + g == 0) return acc;
    return (acc + (longint'(1) << (k + g - 1))) >>> (k + g);
  endfunction

  function automatic void racc_reset();
    rk = 0;
    rg = 0;
    ren = 1'b0;
    res_dropped = 0;
    for (int ch = 0; ch < n_top; ch++) begin
      racc_acc[ch] = 0;
      racc_cnt[ch] = 0;
    end
  endfunction

  // one residual as the loop takes it; returns 1 when the skew steps. A residual for a
  // channel above the block is dropped and counted like one taken with the enable at 0.
  function automatic bit racc_take(logic [31:0] word, longint at);
    int ch;
    ch = int'(word[21:16]);
    res_taken++;
    if (!ren || ch >= n_top) begin
      if (res_dropped < 65535) res_dropped++;
      return 1'b0;
    end
    racc_acc[ch] += longint'(walk_val(word[15:0]));
    racc_cnt[ch]++;
    if (racc_acc[ch] >= 64'sd8388608 || racc_acc[ch] < -64'sd8388608) fail("accumulator out of its word");
    if (racc_cnt[ch] < (1 << rk)) return 1'b0;
    skew_push(ch, sat16(skew_now(ch) - skew_step(racc_acc[ch], rk, rg)), at, at + RES_LAT);
    racc_acc[ch] = 0;
    racc_cnt[ch] = 0;
    return 1'b1;
  endfunction

  // pulse requests: a pulse is queued here and taken in one place, which keeps the
  // simulator's code small
  typedef struct {
    int     ch;
    longint at;
    int     tmpl;
    int     grp;
  } preq_t;

  preq_t preq [$];

  // ===========================================================================
  // ADC stimulus
  // ===========================================================================
  typedef struct {
    longint at;                       // edge that captures the trigger sample
    int     tmpl;
  } pulse_t;

  pulse_t pq [NTOP][$];
  int     base_x [NTOP];
  longint last_pulse [NTOP];
  // a pedestal of step_amp on every channel for edges step_from to step_to - 1
  int     step_amp;
  longint step_from;
  longint step_to;
  // every channel at full scale for edges below full_until
  longint full_until;
  // a pedestal of ped_amp[ch] on channel ch for edges ped_from[ch] to ped_from[ch] + PED_LEN - 1
  localparam int PED_LEN = 1500;
  int     ped_amp [NTOP];
  longint ped_from [NTOP];
  longint ped_end;                    // no pedestal from this edge on

  function automatic void drive_adc(longint e);
    int                x;
    int                k;
    int                ch;
    bit                extra;
    logic [10*NCH-1:0] bus;
    extra = (e < full_until) || (e < ped_end);
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < NCH; c++) begin
        ch = p * NCH + c;
        x = base_x[ch];
        if (e >= step_from && e < step_to) x += step_amp;
        if (extra && e >= ped_from[ch] && e < ped_from[ch] + PED_LEN) x += ped_amp[ch];
        if (extra && e < full_until) x = 1023;
        // the latest pulse started replaces the one before it
        while (pq[ch].size() > 0 && (pq[ch][0].at + TLEN <= e || (pq[ch].size() > 1 && pq[ch][1].at <= e)))
          void'(pq[ch].pop_front());
        if (pq[ch].size() > 0 && pq[ch][0].at <= e) begin
          k = int'(e - pq[ch][0].at);
          x += tmpl_s[pq[ch][0].tmpl][k];
        end
        bus[10 * c +: 10] = x[9:0];
      end
      // a bus is written only when it changes, which keeps the simulation quick
      case (p)
        0: if (adc0_data != bus) adc0_data = bus;
        1: if (adc1_data != bus) adc1_data = bus;
        2: if (adc2_data != bus) adc2_data = bus;
        default: if (adc3_data != bus) adc3_data = bus;
      endcase
    end
  endfunction

  // the word for edge cyc+1 is set half a cycle ahead of it
  always @(negedge clk_smp) begin
    while (preq.size() > 0) begin
      take_pulse(preq[0].ch, preq[0].at, preq[0].tmpl, preq[0].grp);
      void'(preq.pop_front());
    end
    drive_adc(cyc + 1);
  end

  // ===========================================================================
  // Expected events
  // ===========================================================================
  typedef struct {
    longint t;                        // T, not reduced modulo 2^44; without walk while learning
    longint xedge;                    // edge of the crossing sample
    int     energy;
    int     bin;
    bit     learn;                    // walk entry still to be learned
    int     grp;
    bit     alt;                      // in flight at a preset of its partition's tsc: T or t_alt
    longint t_alt;
  } exp_t;

  exp_t   expq [NTOP][$];
  int     n_sched [NTOP];
  int     n_seen [NTOP];
  int     n_missing [NTOP];
  int     n_events;
  longint last_t;                     // T and partition of the last event
  int     last_p;
  bit     have_last;
  bit     mono_check;                 // link time of the words must not decrease
  bit     mono_have;
  longint mono_last;
  longint mono_count;
  longint last_pt [4];                // T and channel of each partition's last event
  int     last_pc [4];
  longint link_max;                   // largest T + skew in the current time base
  int     link_max_off;
  bit     loss_mode;                  // events may be missing; the lost counters account for them
  bit     lat_check;
  longint lat_from;                   // latency is held for crossings from this edge on
  real    lat_max_seen;
  bit     log_words;
  logic [63:0] seen_log [$];
  int     grp_old [64];
  int     grp_new [64];
  int     grp_oldidx [64];
  bit     closed_loop;
  bit     order_free;                 // events may leave in any order; each is matched alone
  longint part_shift [4];             // a partition's tsc less the bench's time base
  longint cl_target [NTOP];
  bit     cl_on [NTOP];
  real    cl_delay_ns;

  function automatic int bin_of(int ch, int tmpl);
    int b;
    b = tmpl_energy[tmpl] >> wshift[ch / NCH];
    return (b > 255) ? 255 : b;
  endfunction



  function automatic void schedule_pulse(int ch, longint at, int tmpl, int grp);
    preq_t r;
    // grp -2: a pulse that the specification counts as lost, with no event
    if (grp != -2 && at < last_pulse[ch] + 128) fail($sformatf("bench: pulses closer than 128 samples on %0d", ch));
    last_pulse[ch] = at;
    r.ch = ch;
    r.at = at;
    r.tmpl = tmpl;
    r.grp = grp;
    preq.push_back(r);
  endfunction

  function automatic void take_pulse(int ch, longint at, int tmpl, int grp);
    exp_t   e;
    pulse_t pu;
    int     b;
    if (at <= cyc + 1) fail($sformatf("bench: pulse on channel %0d scheduled too late", ch));
    pu.at = at;
    pu.tmpl = tmpl;
    pq[ch].push_back(pu);
    // grp -2 and timeout templates give no event
    if (grp == -2 || tmpl_tmo[tmpl] != 0) return;
    b = bin_of(ch, tmpl);
    if (walk_st[ch][b] == W_NONE) fail($sformatf("bench: walk entry %0d of channel %0d unknown", b, ch));
    e.xedge  = at + tmpl_xoff[tmpl];
    e.t      = (tsc_at(e.xedge) + part_shift[ch / NCH]) * 4096 + tmpl_fine[tmpl];
    e.alt    = 1'b0;
    e.learn  = (walk_st[ch][b] == W_LEARN);
    if (!e.learn) e.t -= walk_v[ch][b];
    e.energy = tmpl_energy[tmpl];
    e.bin    = b;
    e.grp    = grp;
    expq[ch].push_back(e);
    n_sched[ch]++;
  endfunction

  // is an outstanding event certainly ahead of (t, ch) in link order
  function automatic bit surely_ahead(exp_t d, int dch, longint t, int ch);
    // an entry still to be learned lies within the walk range of its T without walk
    if (d.learn) return d.t + WALK_LIM < t;
    return d.t < t || (d.t == t && dch < ch);
  endfunction

  function automatic void check_event(logic [63:0] w, longint seen, real seen_ns);
    int          ch;
    int          p;
    int          c;
    int          found;
    bit          fa;
    int          fs;
    int          fo;
    int          lim;
    longint      wv;
    longint      fw;
    exp_t        e;
    logic [43:0] tw;
    int          energy;
    longint      lt;

    ch = int'(w[63:58]);
    p = ch / NCH;
    c = ch % NCH;
    tw = w[57:14];
    energy = int'(w[13:0]);
    n_events++;
    if (log_words) seen_log.push_back(w);
    if (ch >= n_top) begin
      fail($sformatf("event of block channel %0d, above the block's %0d: %016h", ch, n_top, w));
      return;
    end
    if (expq[ch].size() == 0) begin
      fail($sformatf("unexpected event p%0d ch%0d time %011h energy %0d", p, c, tw, energy));
      return;
    end

    // the channel's expected events, in order; a lost one may be skipped in loss mode
    found = -1;
    fs = -1;
    fo = -1;
    fw = 0;
    lim = loss_mode ? expq[ch].size() : 1;
    for (int i = 0; i < lim && found < 0; i++) begin
      e = expq[ch][i];
      if (e.energy != energy) continue;
      if (e.learn && walk_st[ch][e.bin] == W_KNOWN) begin
        e.t -= walk_v[ch][e.bin];
        e.learn = 1'b0;
        expq[ch][i] = e;
      end
      for (int si = skew_lo[ch]; si < skew_h[ch].size() && found < 0; si++) begin
        if (skew_h[ch][si].eff > seen) continue;
        if (si + 1 < skew_h[ch].size() && skew_h[ch][si + 1].late <= e.xedge) continue;
        for (int oi = off_lo; oi < off_h.size() && found < 0; oi++) begin
          if (off_h[oi].eff > seen) continue;
          if (oi + 1 < off_h.size() && off_h[oi + 1].late <= e.xedge) continue;
          wv = sx44(e.t + skew_h[ch][si].val + off_h[oi].val * 4096 - longint'(tw));
          if ((!e.learn && wv == 0) || (e.learn && wv >= -WALK_LIM && wv <= WALK_LIM)) begin
            found = i;
            fa = 1'b0;
            fs = si;
            fo = oi;
            fw = wv;
          end else if (e.alt && !e.learn &&
                       sx44(e.t_alt + skew_h[ch][si].val + off_h[oi].val * 4096 - longint'(tw)) == 0) begin
            found = i;
            fa = 1'b1;
            fs = si;
            fo = oi;
            fw = 0;
          end
        end
      end
      // a walk entry is learned only where one skew and one time base can apply
      if (found >= 0 && e.learn) begin
        for (int si = skew_lo[ch]; si < skew_h[ch].size(); si++) begin
          if (skew_h[ch][si].eff > seen) continue;
          if (si + 1 < skew_h[ch].size() && skew_h[ch][si + 1].late <= e.xedge) continue;
          for (int oi = off_lo; oi < off_h.size(); oi++) begin
            if (off_h[oi].eff > seen) continue;
            if (oi + 1 < off_h.size() && off_h[oi + 1].late <= e.xedge) continue;
            wv = sx44(e.t + skew_h[ch][si].val + off_h[oi].val * 4096 - longint'(tw));
            if (wv != fw && wv >= -WALK_LIM && wv <= WALK_LIM)
              fail($sformatf("bench: walk entry of p%0d ch%0d cannot be learned from one event", p, c));
          end
        end
      end
    end
    if (found < 0) begin
      e = expq[ch][0];
      fail($sformatf("event p%0d ch%0d: time %011h energy %0d, expected time %011h%s energy %0d",
                     p, c, tw, energy, 44'(e.t + skew_now(ch) + off_h[off_h.size() - 1].val * 4096),
                     e.learn ? " less the walk entry" : "", e.energy));
      if (skew_h[ch].size() > 1) begin
        string hs;
        hs = "";
        for (int i = skew_lo[ch]; i < skew_h[ch].size(); i++)
          hs = {hs, $sformatf(" %0d@%0d..%0d", skew_h[ch][i].val, skew_h[ch][i].eff, skew_h[ch][i].late)};
        fail($sformatf("  crossing at cycle %0d, taken at cycle %0d; skew values of the channel:%s", e.xedge, seen, hs));
      end
      void'(expq[ch].pop_front());
      return;
    end

    e = expq[ch][found];
    if (fa) e.t = e.t_alt;
    if (e.learn) begin
      walk_v[ch][e.bin] = int'(fw);
      walk_st[ch][e.bin] = W_KNOWN;
      e.t -= fw;
      learned++;
    end
    // in free order only the matched event leaves the list; the rest count at the end
    if (order_free) begin
      expq[ch].delete(found);
    end else begin
      for (int i = 0; i <= found; i++) void'(expq[ch].pop_front());
      n_missing[ch] += found;
    end
    n_seen[ch]++;
    skew_lo[ch] = fs;
    off_lo = fo;
    if (e.grp >= 0 && e.grp < 64) begin
      if (fo <= grp_oldidx[e.grp]) grp_old[e.grp]++;
      else grp_new[e.grp]++;
    end

    // link order: exactly (T, partition, channel)
    if (!order_free && have_last && e.t < last_t)
      fail($sformatf("order: p%0d ch%0d T %011h after T %011h", p, c, 44'(e.t), 44'(last_t)));
    if (!order_free && have_last && e.t == last_t && p < last_p)
      fail($sformatf("order: p%0d ch%0d after p%0d, both at T %011h", p, c, last_p, 44'(e.t)));
    if (!order_free && last_pc[p] >= 0 && (e.t < last_pt[p] || (e.t == last_pt[p] && c <= last_pc[p])))
      fail($sformatf("partition order: p%0d ch%0d T %011h after ch%0d T %011h", p, c, 44'(e.t),
                     last_pc[p], 44'(last_pt[p])));
    have_last = 1'b1;
    last_t = e.t;
    last_p = p;
    last_pt[p] = e.t;
    last_pc[p] = c;

    // with every skew 0 and one time base, the time field of the link words never decreases;
    // this reads the words alone, not the expected T
    if (mono_check) begin
      if (mono_have && sx44(longint'(tw) - mono_last) < 0)
        fail($sformatf("p%0d ch%0d: link time %011h after %011h", p, c, tw, 44'(mono_last)));
      mono_have = 1'b1;
      mono_last = longint'(tw);
      mono_count++;
    end

    // link time out of order by less than 16 samples within a time base
    lt = e.t + skew_h[ch][fs].val;
    if (link_max_off != fo) begin
      link_max_off = fo;
      link_max = lt;
    end
    if (!order_free && lt <= link_max - REORDER)
      fail($sformatf("p%0d ch%0d: link time 16 samples or more behind an earlier event", p, c));
    if (lt > link_max) link_max = lt;

    // nothing certainly ahead of it may still be outstanding
    if (!loss_mode) begin
      for (int d = 0; d < n_top; d++) begin
        if (d != ch && expq[d].size() > 0 && surely_ahead(expq[d][0], d, e.t, ch))
          fail($sformatf("event p%0d ch%0d T %011h passed by p%0d ch%0d T %011h", d / NCH, d % NCH,
                         44'(expq[d][0].t), p, c, 44'(e.t)));
      end
    end

    // latency from edge c of the crossing sample
    if (e.xedge >= lat_from) begin
      if (seen_ns - edge_ns(e.xedge) > lat_max_seen) lat_max_seen = seen_ns - edge_ns(e.xedge);
      if (lat_check && seen_ns - edge_ns(e.xedge) > LAT_NS)
        fail($sformatf("event p%0d ch%0d left %0.1f ns after its crossing", p, c, seen_ns - edge_ns(e.xedge)));
    end

    // closed loop: the scanner's residual, the link time seen less the reference
    if (closed_loop && cl_on[ch]) begin
      longint d;
      d = sx44(longint'(tw) - (e.t + cl_target[ch] + off_h[fo].val * 4096));
      res_send({10'd0, 6'(ch), 16'(sat16(d))}, seen_ns + cl_delay_ns);
    end
  endfunction

  function automatic int outstanding();
    int n;
    n = preq.size();
    for (int ch = 0; ch < n_top; ch++) n += expq[ch].size();
    return n;
  endfunction

  // ===========================================================================
  // Link: events out
  // ===========================================================================
  int          rdy_pct;               // percent of clk_link cycles with ready high
  longint      stall_from;            // clk_link cycles with ready low
  longint      stall_to;
  bit          evt_hold;
  logic [63:0] evt_hold_data;
  bit          in_reset;
  bit          armed;                 // the bench has applied its first reset
  bit          link_in_reset;         // the bench holds the clk_link domain in reset
  longint      link_idle;             // last clk_smp cycle at which the link was ready with nothing to send
  logic [63:0] evt_last;              // last event word taken, 0 after the clk_link reset
  longint      smp_release;           // clk_smp edge that releases the clk_smp logic
  real         res_ready_ns;          // link_res_ready is 1 from this time on
  int          res_rise_in;           // clk_link edges until link_res_ready must read 1, when counting

  function automatic bit smp_in_reset();
    return in_reset || rst_n !== 1'b1 || cyc < smp_release;
  endfunction

  always @(posedge clk_link) begin
    if (!armed) begin
      evt_hold = 1'b0;
    end else if (in_reset || link_in_reset || rst_n !== 1'b1) begin
      if (link_evt_valid !== 1'b0) fail("link_evt_valid not low in reset");
      if (link_evt_data !== '0) fail($sformatf("link_evt_data %016h in reset", link_evt_data));
      if (link_res_ready !== 1'b0) fail("link_res_ready not low in reset");
      evt_hold = 1'b0;
      evt_last = '0;
    end else begin
      if (link_evt_valid === 1'bx || link_res_ready === 1'bx) fail("link handshake unknown");
      // the clk_smp logic in reset alone: the event FIFO is empty and no residual is taken
      if (cyc < smp_release && (link_evt_valid !== 1'b0 || link_res_ready !== 1'b0))
        fail($sformatf("link_evt_valid %b, link_res_ready %b with the clk_smp logic in reset", link_evt_valid, link_res_ready));
      // link_res_ready follows the rfifo's clk_smp side out of reset through two clk_link
      // stages, so it is due by the third clk_link edge after that side's first edge out of
      // reset; the first clk_link edge that sees that edge passed is taken as the second
      // stage, with one cycle of margin. rfifo never fills, so ready then stays high.
      if (res_ready_ns > 1.0e15 && cyc > smp_release) res_ready_ns = $realtime + 3.0 * LINK_NS;
      if ($realtime >= res_ready_ns && link_res_ready !== 1'b1) fail("link_res_ready low with both sides out of reset");
      // the clk_link logic released alone, at its second edge: ready follows two edges later
      if (res_rise_in > 0) begin
        res_rise_in--;
        if ((res_rise_in == 0) != (link_res_ready === 1'b1))
          fail($sformatf("link_res_ready %b at clk_link edge %0d after the clock started again", link_res_ready, 5 - res_rise_in));
      end
      if (evt_hold && !(link_evt_valid === 1'b1 && link_evt_data == evt_hold_data))
        fail("link event withdrawn or changed before it was taken");
      if (link_evt_valid === 1'b0 && link_evt_data !== evt_last)
        fail($sformatf("link_evt_data %016h with link_evt_valid low, last word taken %016h", link_evt_data, evt_last));
      if (link_evt_valid === 1'b1 && link_evt_ready) begin
        check_event(link_evt_data, cyc, $realtime);
        evt_last = link_evt_data;
      end
      if (link_evt_valid === 1'b0 && link_evt_ready) link_idle = cyc;
      evt_hold = (link_evt_valid === 1'b1) && !link_evt_ready;
      evt_hold_data = link_evt_data;
    end
  end

  always @(negedge clk_link) begin
    if (lcyc + 1 >= stall_from && lcyc + 1 < stall_to) link_evt_ready = 1'b0;
    else link_evt_ready = (rdy_pct >= 100) || (rnd(0, 99) < rdy_pct);
  end

  // ===========================================================================
  // Link: residuals in
  // ===========================================================================
  typedef struct {
    logic [31:0] word;
    real         not_before;
  } res_t;

  res_t   resq [$];
  bit     res_on;
  int     res_steps;

  function automatic void res_send(logic [31:0] word, real at);
    res_t r;
    r.word = word;
    r.not_before = at;
    resq.push_back(r);
  endfunction

  always @(posedge clk_link) begin
    if (armed && link_res_valid && link_res_ready === 1'b1) begin
      if (in_reset || link_in_reset || smp_in_reset()) fail("residual taken in reset");
      if (racc_take(link_res_data, cyc)) res_steps++;
      void'(resq.pop_front());
    end
  end

  always @(negedge clk_link) begin
    if (res_on && resq.size() > 0 && resq[0].not_before <= $realtime) begin
      link_res_valid = 1'b1;
      link_res_data = resq[0].word;
    end else if (link_res_valid) begin
      link_res_valid = 1'b0;
      link_res_data = rnd32();
    end
  end

  // ===========================================================================
  // Register ring host
  // ===========================================================================
  logic [RING_W-1:0] resp_word;
  int                resp_count;
  bit                resp_logging;
  logic [RING_W-1:0] resp_log [$];
  bit                ring_busy;
  longint            fwd_seen;        // requests that came back unanswered, expected ones
  bit                fwd_expect;

  always @(posedge clk_ring) begin
    if (!armed) begin
      resp_word = '0;
    end else if (in_reset || rst_n !== 1'b1) begin
      if (ring_out !== '0) fail("ring_out not idle in reset");
    end else if (ring_out[49:48] == RING_RESP) begin
      if (!ring_busy) fail($sformatf("ring response with no request outstanding: %013h", ring_out));
      resp_word = ring_out;
      resp_count++;
      if (resp_logging) resp_log.push_back(ring_out);
    end else if (ring_out[49:48] != RING_IDLE) begin
      if (!fwd_expect) fail($sformatf("ring request came back unanswered: %013h", ring_out));
      resp_word = ring_out;
      fwd_seen++;
    end else if (ring_out !== '0) begin
      // the host sends idle words as all 0, and the nodes pass them on
      fail($sformatf("idle ring word %013h", ring_out));
    end
  end

  // One process makes every access, so that callers only queue a request and wait. The
  // response must leave ring_out within RING_EDGES edges of the edge that samples the request.
  typedef struct {
    bit          wr;
    int          hop;
    int          addr;
    logic [31:0] wdata;
  } rreq_t;

  rreq_t       ring_q [$];
  int          ring_issued;
  int          ring_done;
  logic [31:0] ring_rdata;

  initial begin : ring_host
    rreq_t       q;
    int          n_before;
    longint      r0;
    ring_issued = 0;
    ring_done = 0;
    forever begin
      wait (ring_q.size() > 0);
      q = ring_q[0];
      ring_busy = 1'b1;
      n_before = resp_count;
      @(negedge clk_ring);
      ring_in = {(q.wr ? RING_WRITE : RING_READ), 3'(q.hop), 13'(q.addr), q.wdata};
      r0 = rcyc + 1;
      @(negedge clk_ring);
      ring_in = '0;
      while (resp_count == n_before && rcyc < r0 + 200) @(negedge clk_ring);
      ring_busy = 1'b0;
      ring_rdata = resp_word[31:0];
      if (resp_count == n_before) begin
        fail($sformatf("no ring response to %s hop %0d addr %03h", q.wr ? "write" : "read", q.hop, q.addr));
        ring_rdata = '0;
      end else begin
        // the monitor samples ring_out one edge after the register takes the response
        if (rcyc > r0 + RING_EDGES + 1)
          fail($sformatf("ring response to hop %0d addr %03h after %0d edges", q.hop, q.addr, rcyc - 1 - r0));
        if (resp_word[47:45] != 3'd0 || resp_word[44:32] != 13'(q.addr))
          fail($sformatf("ring response %013h to hop %0d addr %03h", resp_word, q.hop, q.addr));
        else if (q.wr && resp_word[31:0] != q.wdata)
          fail($sformatf("ring write response data %08h, written %08h", resp_word[31:0], q.wdata));
      end
      void'(ring_q.pop_front());
      ring_done++;
    end
  end

  task automatic ring_access(input bit wr, input int hop, input int addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    rreq_t q;
    int    me;
    q.wr = wr;
    q.hop = hop;
    q.addr = addr;
    q.wdata = wdata;
    ring_q.push_back(q);
    ring_issued++;
    me = ring_issued;
    wait (ring_done >= me);
    rdata = ring_rdata;
  endtask

  task automatic top_wr(int addr, logic [31:0] d);
    logic [31:0] r;
    ring_access(1'b1, 0, addr, d, r);
  endtask

  task automatic top_rd(int addr, output logic [31:0] d);
    ring_access(1'b0, 0, addr, '0, d);
  endtask

  task automatic part_wr(int p, int addr, logic [31:0] d);
    logic [31:0] r;
    ring_access(1'b1, p + 1, addr, d, r);
  endtask

  task automatic part_rd(int p, int addr, output logic [31:0] d);
    ring_access(1'b0, p + 1, addr, '0, d);
  endtask

  task automatic expect_top(int addr, logic [31:0] want, string what);
    logic [31:0] d;
    top_rd(addr, d);
    if (d != want) fail($sformatf("%s: read %08h, expected %08h", what, d, want));
  endtask

  task automatic expect_part(int p, int addr, logic [31:0] want, string what);
    logic [31:0] d;
    part_rd(p, addr, d);
    if (d != want) fail($sformatf("%s of partition %0d: read %08h, expected %08h", what, p, d, want));
  endtask

  // register writes that the mirrors follow
  task automatic walk_wr(int ch, int b, logic [15:0] raw);
    part_wr(ch / NCH, A_WALK + (ch % NCH) * 256 + b, {16'd0, raw});
    walk_v[ch][b] = walk_val(raw);
    walk_st[ch][b] = W_KNOWN;
  endtask

  task automatic skew_wr(int ch, logic [15:0] raw);
    skew_push(ch, walk_val(raw), cyc, 64'h7FFF_FFFF_FFFF_FFFF);
    top_wr(ch, {16'd0, raw});
    skew_h[ch][skew_h[ch].size() - 1].late = cyc;
  endtask

  // K and G change only while the enable is 0
  task automatic racc_ctrl_wr(int k, int g, bit en);
    top_wr(A_RACC_CTRL, 32'(k | (g << 4)));
    ren = 1'b0;
    rk = k;
    rg = g;
    for (int ch = 0; ch < n_top; ch++) begin
      racc_acc[ch] = 0;
      racc_cnt[ch] = 0;
    end
    if (en) begin
      top_wr(A_RACC_CTRL, 32'(k | (g << 4) | 'h100));
      ren = 1'b1;
    end
  endtask

  // ===========================================================================
  // Reset, time base and configuration
  // ===========================================================================
  longint rst_release_edge;
  longint rst_release_ring;

  // rst_n low for len_ns, released away from a clk_smp edge. The block first runs from its
  // start state with rst_n high for prereset_ns, three clk_ring cycles unless a plusarg sets
  // it, so that every internal reset leaves its start value and sees the fall of rst_n in a
  // two-state simulator, which gives no edge at time 0.
  task automatic apply_reset(real len_ns);
    armed = 1'b0;
    in_reset = 1'b0;
    rst_n = 1'b1;
    #(prereset_ns);
    armed = 1'b1;
    in_reset = 1'b1;
    rst_n = 1'b0;
    #(len_ns);
    @(negedge clk_smp);
    release_reset();
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    in_reset = 1'b0;
    rst_release_edge = cyc;
    rst_release_ring = rcyc;
    smp_release = cyc + RST_SMP_STAGES;
    res_ready_ns = 1.0e30;
    tsc_e0 = cyc + RST_SMP_STAGES;
    tsc_v0 = 0;
  endtask

  // sync_in for one clk_smp cycle; returns the edge at which it acts
  task automatic pulse_sync(output longint e_act);
    @(negedge clk_smp);
    sync_in = 1'b1;
    e_act = cyc + 1 + SYNC_LAT;
    @(negedge clk_smp);
    sync_in = 1'b0;
  endtask

  // every tsc to `value`, with no event in the block
  task automatic preset_tsc(longint value);
    longint e_act;
    for (int p = 0; p < 4; p++) begin
      part_wr(p, A_PTSC_PRE, 32'(value));
      part_wr(p, A_TSC_ARM, 32'd1);
    end
    top_wr(A_TSC_PRESET, 32'(value));
    top_wr(A_SYNC_ARM, 32'd1);
    pulse_sync(e_act);
    tsc_e0 = e_act;
    tsc_v0 = value;
    for (int p = 0; p < 4; p++) part_shift[p] = 0;
    // a preset moves every key: the link order starts anew
    have_last = 1'b0;
    for (int p = 0; p < 4; p++) last_pc[p] = -1;
    link_max_off = -1;
    smp_cycles(SYNC_LAT + 2);
    expect_top(A_SYNC_ARM, 32'h0, "SYNC_ARM after the sync");
    expect_part(rnd(0, 3), A_TSC_ARM, 32'h0, "TSC_ARM after the sync");
  endtask

  // the event time base: tsc_offset = start - tsc(new)
  task automatic load_time_base(longint start, output longint e_act);
    top_wr(A_TB_START, 32'(start));
    top_wr(A_SYNC_ARM, 32'd2);
    pulse_sync(e_act);
    off_push((start - tsc_at(e_act)) & (TSC_MOD - 1), e_act, e_act);
  endtask

  // a partition's tsc against the bench's time base
  task automatic check_tsc(int p);
    logic [31:0] d;
    longint      a;
    longint      b;
    a = tsc_at(cyc) & (TSC_MOD - 1);
    part_rd(p, A_TSC, d);
    b = tsc_at(cyc) & (TSC_MOD - 1);
    if (((longint'(d) - a) & (TSC_MOD - 1)) > ((b - a) & (TSC_MOD - 1)))
      fail($sformatf("TSC of partition %0d read %08h, outside %08h..%08h", p, d, 32'(a), 32'(b)));
  endtask

  // walk bins that the templates in use reach: 0 written as 0, 1 written random,
  // 2 written to interleave the partitions, 4 written (2c - 7) samples for channel c of each
  // group of eight, so that T falls from channel to channel across a chain of crossings,
  // 3 learned from the first event
  task automatic setup_walk(bit chmask [NTOP], int walk_mode);
    int b;
    for (int ch = 0; ch < n_top; ch++) begin
      if (!chmask[ch]) continue;
      for (int i = 0; i < tset.size(); i++) begin
        if (tmpl_tmo[tset[i]] != 0) continue;
        b = bin_of(ch, tset[i]);
        if (walk_st[ch][b] != W_NONE) continue;
        case (walk_mode)
          0: walk_wr(ch, b, 16'h0000);
          1: walk_wr(ch, b, 16'(rnd(-32768, 32767)));
          2: walk_wr(ch, b, 16'(-(((ch % NCH) * 4 + ch / NCH) * 64)));
          4: walk_wr(ch, b, 16'((2 * (ch % NCH % 8) - 7) * 4096));
          default: walk_st[ch][b] = W_LEARN;
        endcase
      end
    end
  endtask

  // a channel already enabled with the configuration in use is not written again
  bit ch_on [NTOP];

  task automatic enable_channels(bit chmask [NTOP], bit on);
    for (int ch = 0; ch < n_top; ch++) begin
      if (!chmask[ch]) continue;
      if (on && ch_on[ch] && cfg_cfd == 'h480) continue;
      if (on && cfg_cfd != 'h480) part_wr(ch / NCH, (ch % NCH) * 8 + 2, 32'(cfg_cfd));
      part_wr(ch / NCH, (ch % NCH) * 8, on ? 32'h41 : 32'h40);
      ch_on[ch] = on && cfg_cfd == 'h480;
    end
  endtask

  function automatic void all_channels(output bit m [NTOP]);
    for (int ch = 0; ch < n_top; ch++) m[ch] = 1'b1;
  endfunction

  function automatic void some_channels(output bit m [NTOP], input int per_part);
    for (int ch = 0; ch < n_top; ch++) m[ch] = (ch % NCH) < per_part;
  endfunction

  // B from 0 under a constant input x, by the rule of the specification, once it stands still
  function automatic int base_settled(int x, int sh);
    int b;
    int step;
    b = 0;
    for (int i = 0; i < 2000; i++) begin
      step = (x * 256 - b) >>> sh;
      if (step == 0) break;
      b += step;
    end
    return b;
  endfunction

  function automatic void bench_clear();
    evt_last = '0;
    for (int ch = 0; ch < n_top; ch++) begin
      pq[ch].delete();
      expq[ch].delete();
      last_pulse[ch] = -1000;
      ch_on[ch] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      last_pc[p] = -1;
      part_shift[p] = 0;
    end
    mirrors_reset();
    racc_reset();
    have_last = 1'b0;
    link_max_off = -1;
  endfunction

  // bring-up of every run: reset, walk tables, tsc preset when asked, baselines
  // settled, channels enabled
  task automatic bring_up(real rst_ns, bit preset, longint value, bit chmask [NTOP], int walk_mode);
    for (int ch = 0; ch < n_top; ch++) begin
      base_x[ch] = rnd(40, 200);
      for (int b = 0; b < n_bins; b++) walk_st[ch][b] = W_NONE;
    end
    for (int p = 0; p < 4; p++) wshift[p] = 0;
    bench_clear();
    apply_reset(rst_ns);
    repeat (RING_WAIT) @(posedge clk_ring);
    setup_walk(chmask, walk_mode);
    if (preset) preset_tsc(value);
    // the baseline settles within 160 samples of the release at shift 4
    until_cyc(rst_release_edge + 300);
    enable_channels(chmask, 1'b1);
    // the input moves by 4 to 12 counts, under the threshold, while the channels are enabled:
    // the baseline follows it, and settles within 160 samples at shift 4
    for (int ch = 0; ch < n_top; ch++) base_x[ch] = base_x[ch] + (rnd(0, 1) == 1 ? 1 : -1) * rnd(4, 12);
    smp_cycles(300);
    info($sformatf("bring-up done, %0d cycles", cyc));
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================
  // every channel of the mask pulses in [from, to) from a random phase: every 128 samples for
  // a period of 128, else 128 to `period` samples apart at random, so that the channels' pulses
  // meet at every distance
  task automatic traffic(bit chmask [NTOP], longint from, longint to, int period, bit safe_only, int grp);
    longint e;
    int     t;
    for (int ch = 0; ch < n_top; ch++) begin
      if (!chmask[ch]) continue;
      e = from + rnd(0, period - 1);
      if (e < last_pulse[ch] + 128) e = last_pulse[ch] + 128;
      while (e < to) begin
        if (safe_only) t = tset_safe[rnd(0, tset_safe.size() - 1)];
        else t = tset[rnd(0, tset.size() - 1)];
        schedule_pulse(ch, e, t, grp);
        e += (period > 128) ? rnd(128, period) : period;
      end
    end
  endtask

  // after a stall the backlog leaves at the link's rate; the latency bound holds again for
  // crossings after the link has first been idle
  task automatic resume_latency();
    longint t0;
    t0 = cyc;
    while (link_idle < t0 && cyc < t0 + 20000) @(posedge clk_smp);
    lat_from = cyc;
  endtask

  // wait until every expected event has left, or `limit` cycles
  task automatic drain(longint limit, string what);
    longint stop;
    stop = cyc + limit;
    while (outstanding() > 0 && cyc < stop) smp_cycles(16);
    if (!loss_mode && outstanding() > 0) begin
      for (int ch = 0; ch < n_top; ch++) begin
        if (expq[ch].size() > 0)
          fail($sformatf("%s: %0d events of p%0d ch%0d never left, first crossing at cycle %0d",
                         what, expq[ch].size(), ch / NCH, ch % NCH, expq[ch][0].xedge));
        expq[ch].delete();
      end
    end
  endtask

  // lost counters against the events missing from the link; timeouts come only from retriggers
  task automatic check_lost_counters(bit chmask [NTOP]);
    logic [31:0] lost;
    logic [31:0] tmo;
    int others;
    int tmo_reads;
    others = 0;
    tmo_reads = 0;
    for (int ch = 0; ch < n_top; ch++) begin
      if (!chmask[ch]) continue;
      n_missing[ch] += expq[ch].size();
      expq[ch].delete();
      // every channel that missed an event, and a few that did not
      if (n_missing[ch] == 0 && (others >= 4 || rnd(0, 3) != 0)) continue;
      if (n_missing[ch] == 0) others++;
      part_rd(ch / NCH, (ch % NCH) * 8 + 4, lost);
      if (int'(lost) != n_missing[ch])
        fail($sformatf("p%0d ch%0d: %0d pulses, %0d events, %0d missing, lost count %0d",
                       ch / NCH, ch % NCH, n_sched[ch], n_seen[ch], n_missing[ch], lost));
      // the timeout count of a few channels that missed events
      if (n_missing[ch] > 0 && tmo_reads < 4) begin
        tmo_reads++;
        part_rd(ch / NCH, (ch % NCH) * 8 + 5, tmo);
        if (int'(tmo) > int'(lost))
          fail($sformatf("p%0d ch%0d: timeout count %0d above lost count %0d", ch / NCH, ch % NCH, tmo, lost));
      end
    end
  endtask

  // Workers: bring-up and drain run in processes of their own and the runs call them
  // through a request, which keeps the simulator's code small.
  bit     bu_req;
  real    bu_rst;
  bit     bu_preset;
  longint bu_value;
  bit     bu_mask [NTOP];
  int     bu_walk;
  bit     dr_req;
  longint dr_limit;
  string  dr_what;

  initial begin : bring_up_worker
    bu_req = 1'b0;
    forever begin
      wait (bu_req);
      bring_up(bu_rst, bu_preset, bu_value, bu_mask, bu_walk);
      bu_req = 1'b0;
    end
  end

  initial begin : drain_worker
    dr_req = 1'b0;
    forever begin
      wait (dr_req);
      drain(dr_limit, dr_what);
      dr_req = 1'b0;
    end
  end

  task automatic bring_up_call(real rst_ns, bit preset, longint value, bit chmask [NTOP], int walk_mode);
    bu_rst = rst_ns;
    bu_preset = preset;
    bu_value = value;
    bu_mask = chmask;
    bu_walk = walk_mode;
    bu_req = 1'b1;
    wait (!bu_req);
  endtask

  task automatic drain_call(longint limit, string what);
    dr_limit = limit;
    dr_what = what;
    dr_req = 1'b1;
    wait (!dr_req);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // workload: merge rate from bursts against time-base switches, bursts every 128
  // samples for the latency, then sustained traffic with residuals; last, a reset with every
  // clock stopped
  task automatic run_workload();
    bit          m [NTOP];
    longint      s;
    longint      e_act;
    logic [31:0] tb;
    int          nb;
    int          k [64];
    int          kfirst;
    int          klast;
    int          nfirst;
    int          nlast;
    int          npts;
    real         rate;
    real         t0;
    int          len;
    int          kbase;
    longint      first_seen;
    int          n_before;
    all_channels(m);
    select_templates('h480);
    // one template for the bursts, with walk entries that interleave the partitions: the
    // burst's T rises with c * 4 + p, so every stream holds an event until the burst ends
    tset.delete();
    tset.push_back(0);
    bring_up_call(200.0, 1'b0, 0, m, 2);
    rdy_pct = 100;
    lat_check = 1'b1;
    lat_from = 64'h7FFF_FFFF_FFFF_FFFF;

    // bursts: every channel triggers on one edge, and a time-base switch at a swept
    // cycle shows how many of the burst's events the merger has retired by then; the
    // first burst switches before the crossing and finds where the link sees the burst.
    // The link is stalled across every later burst, so that the link plays no part: the
    // FIFO has room for the whole burst.
    if (!$value$plusargs("bursts=%d", nb)) nb = 11;
    kbase = 0;
    for (int b = 0; b < nb; b++) begin
      s = cyc + 260;
      k[b] = (b == 0) ? 0 : kbase + 4 * (b - 1);
      grp_oldidx[b] = off_h.size() - 1;
      grp_old[b] = 0;
      grp_new[b] = 0;
      if (b > 0) begin
        stall_from = lcyc + 2;
        stall_to = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      for (int ch = 0; ch < n_top; ch++) if (m[ch]) schedule_pulse(ch, s, 0, b);
      n_before = n_events;
      tb = rnd32();
      top_wr(A_TB_START, tb);
      top_wr(A_SYNC_ARM, 32'd2);
      if (cyc >= s + k[b] - SYNC_LAT - 2) fail("bench: time-base load armed too late");
      until_cyc(s + k[b] - SYNC_LAT - 2);
      pulse_sync(e_act);
      off_push((longint'(tb) - tsc_at(e_act)) & (TSC_MOD - 1), e_act, e_act);
      if (b > 0) begin
        until_cyc(s + 200);
        if (n_events != n_before) fail("burst left on a stalled link");
        stall_to = lcyc + 2;
      end
      first_seen = -1;
      while (outstanding() > 0 && cyc < s + 2000) begin
        @(posedge clk_smp);
        if (first_seen < 0 && n_events > 0 && outstanding() < 4 * NCH) first_seen = cyc;
      end
      drain_call(10, "burst");
      // the link shows an event about 9 cycles after its retire: start the sweep 16 before
      if (b == 0) kbase = int'(first_seen - s) - 16;
    end
    kfirst = -1;
    npts = 0;
    for (int b = 1; b < nb; b++) begin
      info($sformatf("burst %0d: time base switched %0d cycles after the crossing, %0d events before, %0d after",
                     b, k[b] - tmpl_xoff[0], grp_old[b], grp_new[b]));
      if (grp_old[b] >= 4 && grp_old[b] <= 4 * NCH - 4) begin
        if (kfirst < 0) begin
          kfirst = k[b];
          nfirst = grp_old[b];
        end
        klast = k[b];
        nlast = grp_old[b];
        npts++;
      end
    end
    if (npts < 2) begin
      fail("merge rate: fewer than two switches fell inside a burst");
      rate = 0.0;
    end else begin
      rate = real'(nlast - nfirst) / real'(klast - kfirst);
    end
    $display("FIGURE merge_events_per_cycle %0.3f", rate);
    if (rate < 1.0) fail($sformatf("the merger retires %0.3f events a cycle, under 1.0", rate));

    // every channel crossing together every 128 samples: each event within the latency
    lat_from = cyc;
    s = cyc + 40;
    for (int r = 0; r < 6; r++)
      for (int ch = 0; ch < n_top; ch++) if (m[ch]) schedule_pulse(ch, s + r * 128, 0, -1);
    until_cyc(s + 6 * 128);
    drain_call(2000, "bursts every 128 samples");
    info($sformatf("bursts every 128 samples: latency at most %0.1f ns", lat_max_seen));

    // sustained traffic: every channel every 128 samples, residuals flowing
    select_templates('h480);
    setup_walk(m, walk_pick);
    racc_ctrl_wr(3, 2, 1'b1);
    res_on = 1'b1;
    if (!$value$plusargs("sustain=%d", len)) len = 1200;
    s = cyc + 60;
    t0 = edge_ns(s);
    traffic(m, s, s + len, 128, 1'b0, -1);
    for (int i = 0; i < len / 16; i++)
      res_send({10'd0, 6'(rnd(0, n_top - 1)), 16'(rnd(-400, 400))}, t0 + real'(i) * 16.0 * per_smp);
    until_cyc(s + len);
    $display("FIGURE sustained_from_ns %0.1f", t0);
    $display("FIGURE sustained_to_ns %0.1f", edge_ns(s + len));
    drain_call(2000, "sustained traffic");
    while (resq.size() > 0) @(posedge clk_link);
    smp_cycles(RES_LAT);
    expect_top(5, skew_word(5), "SKEW[5] after the residuals");
    expect_top(A_STATUS, 32'h0, "STATUS after the workload");

    // DR-19: every block channel p * NCH + c reached the link under its own number, which
    // check_event matched against that channel's pulses
    for (int ch = 0; ch < n_top; ch++)
      if (n_seen[ch] == 0) fail($sformatf("block channel %0d: no event on the link", ch));
    info($sformatf("every one of the %0d block channels seen on the link", n_top));
    $display("FIGURE cycles %0d", cyc);
    reset_still();
  endtask

  // rst_n with every clock stopped and test_mode high, which takes the reset synchronisers out
  // of the path, so that the assertion alone must clear every control flop, synchroniser and
  // pointer pair (interface specification, section 8.2). The event FIFO's write pointer is
  // first brought 256 to 511 entries past the reset, which sets the top bit of its Gray code on
  // both sides. After the release: no event, link_res_ready rising, STATUS 0 in the first
  // clk_ring cycle, and tsc counting from the first clk_smp edge.
  task automatic reset_still();
    bit          m [NTOP];
    longint      s;
    int          rounds;
    logic [31:0] d;
    all_channels(m);
    rounds = ((384 - n_events % 512 + 512) % 512 + 31) / 32;
    if (n_events % 512 >= 272 && n_events % 512 < 496) rounds = 0;
    s = cyc + 40;
    traffic(m, s, s + 128 * rounds, 128, 1'b0, -1);
    until_cyc(s + 128 * rounds);
    drain_call(2000, "events before the reset with the clocks stopped");
    if (n_events % 512 < 256) fail($sformatf("bench: %0d events written before the reset, top bit of the pointer clear", n_events));
    smp_cycles(100);
    smp_run = 1'b0;
    link_run = 1'b0;
    ring_run = 1'b0;
    #(RING_NS);
    test_mode = 1'b1;
    #(1.0);
    in_reset = 1'b1;
    rst_n = 1'b0;
    bench_clear();
    #(RST_MIN_NS);
    rst_n = 1'b1;
    in_reset = 1'b0;
    rst_release_edge = cyc;
    rst_release_ring = rcyc;
    smp_release = cyc;
    res_ready_ns = 1.0e30;
    tsc_e0 = cyc;
    tsc_v0 = 0;
    // a read of STATUS waits at ring_in for the first clk_ring edge
    ring_busy = 1'b1;
    ring_in = {RING_READ, 3'd0, 13'(A_STATUS), 32'h0};
    #(1.0);
    smp_run = 1'b1;
    link_run = 1'b1;
    ring_run = 1'b1;
    ring_access_now(1'b0, 0, A_STATUS, '0, d);
    if (d !== 32'h0) fail($sformatf("STATUS %08h in the first access after a reset with the clocks stopped", d));
    repeat (3) @(posedge clk_ring);
    test_mode = 1'b0;
    check_tsc(rnd(0, 3));
    smp_cycles(200);
    info($sformatf("reset with the clocks stopped after %0d events", n_events));
  endtask

  // wrap: every channel at full rate across the 32-bit wrap of tsc with a time-base load at a
  // random cycle (DR-02, DR-03); one pulse in each partition with the three others silent, and
  // each partition alone at full rate for 6,000 cycles (DR-01); a preset once the block is
  // empty. The cases share one bring-up to keep the runs within their time.
  task automatic run_wrap();
    bit     m [NTOP];
    bit     one [NTOP];
    longint s;
    longint wrap;
    longint e_act;
    int     len;
    all_channels(m);
    select_templates('h480);
    if (!$value$plusargs("alone=%d", len)) len = 6000;
    // the preset leaves time for the rest of the bring-up, about 110 cycles a channel enable
    bring_up_call(200.0, 1'b1, TSC_MOD - 64'd3000 - 130 * n_top, m, walk_pick);
    rdy_pct = 100;
    lat_check = 1'b1;
    lat_from = cyc;
    wrap = tsc_e0 + (TSC_MOD - tsc_v0);

    // every channel across the wrap, which falls 1,600 cycles into the traffic
    info($sformatf("tsc wraps at cycle %0d", wrap));
    s = cyc + 20;
    if (s < wrap - 1600) s = wrap - 1600;
    if (wrap < s + 800 || wrap > s + 2400) fail("bench: the wrap falls outside the full-rate traffic");
    traffic(m, s, s + 3200, 128, 1'b0, -1);
    until_cyc(s + rnd(400, 2800));
    load_time_base(longint'(rnd32()), e_act);
    info($sformatf("time base loaded at edge %0d, tsc_offset %08h", e_act, 32'(off_h[off_h.size() - 1].val)));
    until_cyc(s + 3200);
    drain_call(400, "across the wrap");
    if (off_lo != off_h.size() - 1) fail("no event carried the new time base");
    check_tsc(rnd(0, 3));

    // quiet: a single pulse in each partition, the others silent
    for (int p = 0; p < 4; p++) begin
      s = cyc + 20;
      schedule_pulse(p * NCH + rnd(0, NCH - 1), s, tset[rnd(0, tset.size() - 1)], -1);
      drain_call(400, "single pulse");
      info($sformatf("single pulse in partition %0d alone: latency at most %0.1f ns", p, lat_max_seen));
    end
    // quiet: each partition alone at full rate, every event within the latency bound
    for (int p = 0; p < 4; p++) begin
      for (int ch = 0; ch < n_top; ch++) one[ch] = m[ch] && (ch / NCH == p);
      s = cyc + 20;
      traffic(one, s, s + len, 128, 1'b0, -1);
      until_cyc(s + len);
      drain_call(400, "partition alone");
      check_lost_counters(one);
      info($sformatf("partition %0d alone for %0d cycles: %0d events so far, latency at most %0.1f ns",
                     p, len, n_events, lat_max_seen));
    end

    // preset by the procedure of the interface specification once every event has left:
    // no pulse for 2,000 cycles, then every tsc to a new value, and traffic in it
    smp_cycles(2000);
    preset_tsc(longint'(rnd32()));
    s = cyc + 20;
    traffic(m, s, s + 400, 128, 1'b0, -1);
    until_cyc(s + 400);
    drain_call(400, "after the preset");
  endtask

  // link_stall: link ready low under full traffic, first long enough to fill the FIFO with the
  // queues holding the rest and nothing lost, then long enough to lose pulses. The events that
  // arrive in a stall scale with 4 x NCH channels, so the stalls scale with 16 / NCH: 760 and
  // 1,200 clk_link cycles at NCH = 8, 380 and 600 at NCH = 16. In the second stall the
  // channels of each partition pulse in chains of crossings one sample apart whose T falls
  // along the chain, so that the full sorting queues take each new event ahead of the others.
  // Last, a preset of partition 3 alone in a stall strands its full sorting queue.
  task automatic run_link_stall();
    bit          m [NTOP];
    longint      s;
    longint      len;
    logic [31:0] st;
    int          fill;
    int          stall_short;
    int          stall_long;
    stall_short = 6080 / NCH;
    stall_long = 9600 / NCH;
    // clk_smp cycles: 400 before the first stall, each stall, 1,100 after the first and 1,200
    // after the second for the backlog to leave
    len = 400 + longint'(real'(stall_short + stall_long) * LINK_NS / per_smp) + 2300;
    all_channels(m);
    select_templates('h480);
    bring_up_call(200.0, 1'b0, 0, m, 4);
    rdy_pct = 100;
    loss_mode = 1'b1;
    lat_check = 1'b1;
    lat_from = cyc;
    s = cyc + 20;
    traffic(m, s, s + 400 + longint'(real'(stall_short) * LINK_NS / per_smp) + 1400, 128, 1'b1, -1);
    // the first stall: the FIFO fills, the queues hold the rest and nothing is lost; the
    // merger must not pass an event held in a queue stage
    loss_mode = 1'b0;
    until_cyc(s + 400);
    stall_from = lcyc + 2;
    stall_to = stall_from + stall_short;
    lat_from = 64'h7FFF_FFFF_FFFF_FFFF;
    info($sformatf("link stalled for %0d cycles from clk_link cycle %0d", stall_short, stall_from));
    // STATUS is sampled about 20 clk_link cycles after the access starts
    while (lcyc < stall_to - 40) @(posedge clk_link);
    top_rd(A_STATUS, st);
    fill = int'(st[8:0]);
    if (fill != FIFO_DEPTH) fail($sformatf("FIFO fill %0d at the end of the first stall, expected %0d", fill, FIFO_DEPTH));
    while (lcyc < stall_to) @(posedge clk_link);
    resume_latency();
    info($sformatf("backlog of the first stall gone at cycle %0d", cyc));
    smp_cycles(300);
    for (int ch = 0; ch < n_top; ch++)
      if (expq[ch].size() > 0 && expq[ch][0].xedge < cyc - 1000) fail($sformatf("p%0d ch%0d: event held after the stall", ch / NCH, ch % NCH));
    // the second stall loses pulses: the lost counters account for every missing event
    loss_mode = 1'b1;
    chain_traffic(s + len);
    stall_from = lcyc + 2;
    stall_to = stall_from + stall_long;
    lat_from = 64'h7FFF_FFFF_FFFF_FFFF;
    info($sformatf("link stalled for %0d cycles from clk_link cycle %0d", stall_long, stall_from));
    // the FIFO fills late in the stall and never holds more than 256
    while (lcyc < stall_to - 80) @(posedge clk_link);
    top_rd(A_STATUS, st);
    fill = int'(st[8:0]);
    if (fill != FIFO_DEPTH) fail($sformatf("FIFO fill %0d late in the stall, expected %0d", fill, FIFO_DEPTH));
    while (lcyc < stall_to) @(posedge clk_link);
    resume_latency();
    info($sformatf("backlog of the second stall gone at cycle %0d", cyc));
    if (cyc > s + len - 400) fail("bench: the traffic ends before the backlog of the second stall has left");
    until_cyc(s + len);
    drain_call(1500, "after the stall");
    smp_cycles(200);
    check_lost_counters(m);
    stranded_preset();
  endtask

  // A tsc preset of partition 3 alone, PRE_BACK cycles back, while a stalled link holds its
  // sorting queue full: the events in the queue keep their T and wait for the new horizon, so
  // that once the link runs again each new event is taken ahead of all 11 of them. Only
  // partition 3 pulses. The order is free until the block is empty; no event may be lost
  // without a count or duplicated. A full preset then brings the partitions back to one time.
  localparam longint PRE_BACK = 2400;

  task automatic stranded_preset();
    bit          one [NTOP];
    bit          m [NTOP];
    longint      s;
    longint      e_plan;
    longint      e_act;
    logic [31:0] st;
    logic [31:0] pre_value;
    longint      back;
    exp_t        e;
    for (int ch = 0; ch < n_top; ch++) one[ch] = (ch / NCH == 3);
    // 8 pulses every 128 cycles fill the FIFO, the top's queue, the output pair and 11 entries
    // of the sorting queue in about 4,600 cycles
    s = cyc + 20;
    e_plan = s + 5600;
    stall_from = lcyc + 2;
    stall_to = 64'h7FFF_FFFF_FFFF_FFFF;
    lat_from = 64'h7FFF_FFFF_FFFF_FFFF;
    traffic(one, s, e_plan + 1200, 128, 1'b1, -1);
    until_cyc(e_plan - 1000);
    top_rd(A_STATUS, st);
    if (int'(st[8:0]) != FIFO_DEPTH)
      fail($sformatf("FIFO fill %0d before the preset of partition 3, expected %0d", st[8:0], FIFO_DEPTH));
    pre_value = 32'(tsc_at(e_plan + 1 + SYNC_LAT) - PRE_BACK);
    part_wr(3, A_PTSC_PRE, pre_value);
    part_wr(3, A_TSC_ARM, 32'd1);
    if (cyc >= e_plan) fail("bench: the preset of partition 3 armed too late");
    until_cyc(e_plan);
    pulse_sync(e_act);
    back = tsc_at(e_act) - longint'(pre_value);
    if (back < PRE_BACK - 2 || back > PRE_BACK + 2) fail("bench: the preset of partition 3 missed its edge");
    // crossings from the preset edge on carry the new tsc; events in flight at it carry either
    part_shift[3] = -back;
    order_free = 1'b1;
    for (int ch = 3 * NCH; ch < 4 * NCH; ch++) begin
      for (int i = 0; i < expq[ch].size(); i++) begin
        e = expq[ch][i];
        if (e.xedge >= e_act) begin
          e.t -= back * 4096;
        end else begin
          e.alt = 1'b1;
          e.t_alt = e.t - back * 4096;
        end
        expq[ch][i] = e;
      end
    end
    info($sformatf("partition 3 preset %0d cycles back at edge %0d, link stalled since clk_link cycle %0d",
                   back, e_act, stall_from));
    smp_cycles(100);
    stall_to = lcyc + 2;
    until_cyc(e_plan + 1200);
    drain_call(PRE_BACK + 2000, "after the preset of partition 3");
    smp_cycles(200);
    check_lost_counters(one);
    order_free = 1'b0;

    // every tsc back to one time base by the procedure
    smp_cycles(2000);
    preset_tsc(longint'(rnd32()));
    loss_mode = 1'b0;
    lat_from = cyc;
    s = cyc + 20;
    all_channels(m);
    traffic(m, s, s + 400, 128, 1'b0, -1);
    until_cyc(s + 400);
    drain_call(400, "after the preset of every partition");
  endtask

  // channel c of partition p pulses at 32p + c every 128 samples until `to`, from the first
  // edge at which every channel is free of its last pulse
  task automatic chain_traffic(longint to);
    longint from;
    longint e;
    from = cyc + 20;
    for (int ch = 0; ch < n_top; ch++) if (last_pulse[ch] + 128 > from) from = last_pulse[ch] + 128;
    for (int ch = 0; ch < n_top; ch++) begin
      e = from + 32 * (ch / NCH) + ch % NCH;
      while (e < to) begin
        schedule_pulse(ch, e, tset_safe[rnd(0, tset_safe.size() - 1)], -1);
        e += 128;
      end
    end
  endtask

  // order: three cases of the model against its link words, exactly in (T, partition, channel)
  // order: equal crossings across partitions with walk tables loaded (DR-06), equal T from
  // every pair of partitions in each arrival order (DR-21), and in each partition eight
  // events whose T falls as their crossings rise, each inserted ahead of all that wait. Then
  // random traffic with random walk entries and every skew 0, in which the time field of the
  // link words never decreases (DR-06), and random traffic with random skews.
  logic [31:0] dmem [0:1023];

  task automatic run_case(string file, string what);
    bit          m [NTOP];
    int          nw;
    int          np;
    int          ne;
    int          ix;
    int          ch;
    int          e0;
    longint      p0;
    longint      s;
    longint      shift;
    logic [63:0] want;
    for (int i = 0; i < 1024; i++) dmem[i] = '0;
    $readmemh(file, dmem);
    nw = int'(dmem[0]);
    np = int'(dmem[1]);
    ne = int'(dmem[2]);
    p0 = longint'(dmem[3]);
    if (int'(dmem[8]) != NCH || nw == 0 || np == 0 || ne != np) begin
      fail($sformatf("%s: %s made for NCH = %0d, or unreadable", what, file, dmem[8]));
      return;
    end
    for (int p = 0; p < 4; p++) begin
      wshift[p] = int'(dmem[4 + p]);
      part_wr(p, A_PART_CTRL, 32'(wshift[p]));
    end
    ix = 9;
    for (int i = 0; i < nw; i++) begin
      walk_wr(int'(dmem[ix][29:24]), int'(dmem[ix][23:16]), dmem[ix][15:0]);
      ix++;
    end
    for (int c = 0; c < n_top; c++) m[c] = 1'b0;
    for (int i = 0; i < np; i++) m[int'(dmem[ix + i][29:24])] = 1'b1;
    enable_channels(m, 1'b1);
    // the model's case starts at tsc = p0; here it starts at edge s, and its link times
    // move by the difference
    s = cyc + 20;
    shift = ((tsc_at(s) - p0) * 4096) & (TMOD - 1);
    for (int i = 0; i < np; i++) begin
      ch = int'(dmem[ix][29:24]);
      schedule_pulse(ch, s + longint'(dmem[ix][19:0]), int'(dmem[ix][23:20]), -1);
      ix++;
    end
    seen_log.delete();
    e0 = errors;
    log_words = 1'b1;
    drain_call(2000, what);
    log_words = 1'b0;
    if (seen_log.size() != ne) fail($sformatf("%s: %0d link words, the model gives %0d", what, seen_log.size(), ne));
    for (int i = 0; i < ne && i < seen_log.size(); i++) begin
      want = {dmem[ix + 2 * i], dmem[ix + 2 * i + 1]};
      want[57:14] = 44'((longint'(want[57:14]) + shift) & (TMOD - 1));
      if (seen_log[i] != want)
        fail($sformatf("%s: link word %0d is %016h, the model gives %016h", what, i, seen_log[i], want));
    end
    if (errors == e0) info($sformatf("%s: %0d link words in the model's order", what, ne));
  endtask

  task automatic run_order();
    bit          m [NTOP];
    bit          none [NTOP];
    int          ch;
    int          len;
    longint      s;
    select_templates('h480);
    for (int c = 0; c < n_top; c++) none[c] = 1'b0;
    bring_up_call(200.0, 1'b0, 0, none, 0);
    rdy_pct = 100;
    lat_check = 1'b1;
    lat_from = cyc;
    run_case("tests/cases/top/dr06.hex", "equal crossings");
    run_case("tests/cases/top/dr21.hex", "equal T from pairs of partitions");
    run_case("tests/cases/top/swap.hex", "the events of each partition reversed by walk");

    // random traffic on every channel with fresh random walk entries and every skew 0: the
    // link time never decreases. Each partition takes a random walk_shift from 3 to 7, so that
    // each channel reads a bin of its own for each template.
    all_channels(m);
    for (int p = 0; p < 4; p++) begin
      wshift[p] = rnd(3, 7);
      part_wr(p, A_PART_CTRL, 32'(wshift[p]));
    end
    for (int p = 0; p < 4; p++) expect_part(p, A_PART_CTRL, 32'(wshift[p]), "PART_CTRL before random traffic");
    for (int ch = 0; ch < n_top; ch++)
      for (int b = 0; b < n_bins; b++) walk_st[ch][b] = W_NONE;
    setup_walk(m, walk_pick);
    enable_channels(m, 1'b1);
    for (int c = 0; c < n_top; c++)
      if (skew_now(c) != 0) fail("bench: a skew is not 0 for the monotonic link-time case");
    if (!$value$plusargs("random0=%d", len)) len = 24000;
    mono_check = 1'b1;
    mono_have = 1'b0;
    mono_count = 0;
    s = cyc + 20;
    traffic(m, s, s + len, 144, 1'b0, -1);
    until_cyc(s + len);
    drain_call(400, "random traffic with skew 0");
    mono_check = 1'b0;
    info($sformatf("skew 0: %0d events, link time never decreasing", mono_count));
    if (mono_count < longint'(len) * n_top / 144 - n_top)
      fail($sformatf("skew 0: %0d events checked for %0d cycles of traffic", mono_count, len));
    $display("FIGURE monotonic_events %0d", mono_count);

    // random traffic with random skews: link time out of order by less than 16 samples. The
    // channels take D = 1 and pulses with y(n_t) < 0 among the others, which end in timeouts.
    for (int i = 0; i < 6; i++) begin
      ch = rnd(0, n_top - 1);
      skew_wr(ch, (i < 2) ? ((i == 0) ? 16'h7FFF : 16'h8001) : 16'(rnd(-32768, 32767)));
    end
    select_templates('h180, 1'b1);
    setup_walk(m, walk_pick);
    enable_channels(m, 1'b1);
    if (!$value$plusargs("random=%d", len)) len = 1500;
    s = cyc + 20;
    traffic(m, s, s + len, 144, 1'b0, -1);
    until_cyc(s + len);
    drain_call(400, "random traffic");
  endtask

  // racc: back-to-back residuals at full scale against the model; closed loop
  logic [31:0] rmem [0:16383];

  task automatic run_racc();
    bit          m [NTOP];
    int          nb;
    int          ix;
    int          nres;
    int          ca;
    int          cb;
    int          len;
    logic [31:0] ctrl;
    logic [31:0] d;
    longint      s;
    longint      err;
    bit          settled;
    $readmemh("tests/cases/top/racc.hex", rmem);
    for (int ch = 0; ch < n_top; ch++) m[ch] = (ch == 5 || ch == n_top - 1 || ch % NCH == 2);
    select_templates('h480);
    // walk entries written: the skews move too fast to learn them from events
    bring_up_call(200.0, 1'b0, 0, m, 1);
    rdy_pct = 100;
    lat_check = 1'b1;
    lat_from = cyc;
    res_on = 1'b1;

    // batches from the model: back-to-back residuals, the skew read after each
    nb = int'(rmem[0]);
    ix = 1;
    for (int b = 0; b < nb; b++) begin
      ctrl = rmem[ix];
      nres = int'(rmem[ix + 1]);
      ca = int'(rmem[ix + 2]);
      cb = int'(rmem[ix + 5]);
      racc_ctrl_wr(int'(ctrl[3:0]), int'(ctrl[5:4]), ctrl[8]);
      skew_wr(ca, rmem[ix + 3][15:0]);
      skew_wr(cb, rmem[ix + 6][15:0]);
      for (int i = 0; i < nres; i++) res_send(rmem[ix + 8 + i], 0.0);
      if (b % 3 == 0) begin
        s = cyc + 20;
        schedule_pulse(ca, s + rnd(0, 100), tset[rnd(0, tset.size() - 1)], -1);
        schedule_pulse(cb, s + rnd(0, 100), tset[rnd(0, tset.size() - 1)], -1);
      end
      while (resq.size() > 0) @(posedge clk_link);
      smp_cycles(RES_LAT);
      if (skew_now(ca) != walk_val(rmem[ix + 4][15:0]) || skew_now(cb) != walk_val(rmem[ix + 7][15:0]))
        fail($sformatf("bench: accumulator mirror disagrees with the model in batch %0d", b));
      expect_top(ca, 32'(rmem[ix + 4][15:0]), $sformatf("SKEW[%0d] after batch %0d", ca, b));
      expect_top(cb, 32'(rmem[ix + 7][15:0]), $sformatf("SKEW[%0d] after batch %0d", cb, b));
      ix += 8 + nres;
    end
    drain_call(400, "residual batches");
    expect_top(A_STATUS, 32'h0, "STATUS after the batches");

    // DR-20: residuals for channels 4 x NCH to 63 amid valid ones for the channels they would
    // fold onto: the dropped count rises by exactly those, and every skew is the model's
    $readmemh("tests/cases/top/dr20.hex", rmem);
    nb = int'(rmem[0]);
    if (int'(rmem[1]) != n_top) fail($sformatf("dr20.hex made for %0d block channels", rmem[1]));
    ix = 2;
    for (int b = 0; b < nb && int'(rmem[1]) == n_top; b++) begin
      ctrl = rmem[ix];
      nres = int'(rmem[ix + 1]);
      racc_ctrl_wr(int'(ctrl[3:0]), int'(ctrl[5:4]), ctrl[8]);
      top_wr(A_STATUS, 32'h0);
      res_dropped = 0;
      for (int ch = 0; ch < n_top; ch++)
        if (skew_now(ch) != walk_val(rmem[ix + 2 + ch][15:0])) skew_wr(ch, rmem[ix + 2 + ch][15:0]);
      ix += 2 + n_top;
      for (int i = 0; i < nres; i++) res_send(rmem[ix + i], 0.0);
      ix += nres;
      while (resq.size() > 0) @(posedge clk_link);
      smp_cycles(RES_LAT);
      for (int ch = 0; ch < n_top; ch++) begin
        if (skew_now(ch) != walk_val(rmem[ix + ch][15:0]))
          fail($sformatf("bench: accumulator mirror disagrees with the model on channel %0d", ch));
        expect_top(ch, 32'(rmem[ix + ch][15:0]), $sformatf("SKEW[%0d] after residuals above the block", ch));
      end
      ix += n_top;
      if (res_dropped != int'(rmem[ix])) fail("bench: dropped count of the mirror disagrees with the model");
      expect_top(A_STATUS, {rmem[ix][15:0], 16'h0}, $sformatf("STATUS after %0d residuals above the block", rmem[ix]));
      ix++;
    end
    top_wr(A_STATUS, 32'h0);

    // dropped while the enable is 0, counted, and a write clears the count
    racc_ctrl_wr(0, 0, 1'b0);
    for (int i = 0; i < 5; i++) res_send({10'd0, 6'd5, 16'h0100}, 0.0);
    while (resq.size() > 0) @(posedge clk_link);
    smp_cycles(RES_LAT);
    expect_top(A_STATUS, 32'h0005_0000, "STATUS with five residuals dropped");
    top_wr(A_STATUS, 32'hFFFF_FFFF);
    expect_top(A_STATUS, 32'h0, "STATUS after a write");
    expect_top(5, skew_word(5), "SKEW[5] after dropped residuals");

    // closed loop at the settling delay: K = 0, G = 1, one residual late (R = 1)
    for (int ch = 0; ch < n_top; ch++) begin
      if (!m[ch] || ch % NCH != 2) continue;
      cl_target[ch] = rnd(-3000, 3000);
      skew_wr(ch, 16'(cl_target[ch] + rnd(-4000, 4000)));
      cl_on[ch] = 1'b1;
    end
    racc_ctrl_wr(0, 1, 1'b1);
    cl_delay_ns = 128.0 * per_smp * 1.4;
    closed_loop = 1'b1;
    if (!$value$plusargs("loop=%d", len)) len = 4200;
    s = cyc + 20;
    for (int ch = 0; ch < n_top; ch++) if (cl_on[ch]) traffic_one(ch, s, s + len);
    until_cyc(s + len);
    drain_call(400, "closed loop");
    closed_loop = 1'b0;
    while (resq.size() > 0) @(posedge clk_link);
    smp_cycles(RES_LAT);
    for (int ch = 0; ch < n_top; ch++) begin
      if (!cl_on[ch]) continue;
      top_rd(ch, d);
      err = longint'(walk_val(d[15:0])) - cl_target[ch];
      if (walk_val(d[15:0]) != skew_now(ch))
        fail($sformatf("SKEW[%0d] %04h, the accumulator model gives %04h", ch, d[15:0], 16'(skew_now(ch))));
      // the dead band at G = 1: the step is 0 while the error lies in [-1, 1)
      if (err < -1 || err > 0)
        fail($sformatf("closed loop: SKEW[%0d] settled %0d LSB from its target", ch, err));
      cl_on[ch] = 1'b0;
    end

    // K = 0, G = 0 one residual late oscillates: the error keeps its size
    ca = 2;
    cl_target[ca] = 0;
    skew_wr(ca, 16'd2000);
    racc_ctrl_wr(0, 0, 1'b1);
    cl_on[ca] = 1'b1;
    closed_loop = 1'b1;
    s = cyc + 20;
    traffic_one(ca, s, s + 128 * 10);
    until_cyc(s + 128 * 10);
    drain_call(400, "oscillating loop");
    closed_loop = 1'b0;
    cl_on[ca] = 1'b0;
    while (resq.size() > 0) @(posedge clk_link);
    settled = 1'b1;
    for (int i = skew_h[ca].size() - 6; i < skew_h[ca].size(); i++)
      if (i >= 0 && (skew_h[ca][i].val > 100 || skew_h[ca][i].val < -100)) settled = 1'b0;
    if (settled) fail("K = 0, G = 0 one residual late settled; the specification gives an oscillation");
    expect_top(ca, skew_word(ca), "SKEW[2] after the oscillating loop");
  endtask

  task automatic traffic_one(int ch, longint from, longint to);
    bit one [NTOP];
    for (int c = 0; c < n_top; c++) one[c] = (c == ch);
    traffic(one, from, to, 128, 1'b0, -1);
  endtask

  // resets: rst_n at its minimum length in mid-traffic and in each cycle of a ring access,
  // the clk_link domain held in reset alone, an access on every port in the first cycle after,
  // the baseline of every channel after a reset, and the clk_smp domain held in reset alone
  // with a residual offered
  task automatic run_resets();
    bit          m [NTOP];
    longint      s;
    logic [31:0] d;
    int          held;
    int          wa;
    some_channels(m, 2);
    select_templates('h480);
    bring_up_call(RST_MIN_NS, 1'b0, 0, m, walk_pick);
    rdy_pct = 70;
    racc_ctrl_wr(1, 0, 1'b1);
    res_on = 1'b1;

    for (int r = 0; r < 2; r++) begin
      // mid-traffic, with residuals and events crossing the clocks
      s = cyc + 20;
      traffic(m, s, s + 1500, 128, 1'b0, -1);
      for (int i = 0; i < 60; i++) res_send({10'd0, 6'(rnd(0, 63)), 16'(rnd(-2000, 2000))}, edge_ns(s) + real'(i) * 60.0);
      until_cyc(s + rnd(500, 1200));
      #(real'(rnd(0, 6000)) / 1000.0);
      in_reset = 1'b1;
      rst_n = 1'b0;
      // a residual offered and a ring write sent while the reset lasts
      resq.delete();
      res_send({10'd0, 6'd9, 16'h0123}, 0.0);
      bench_clear();
      ring_in = {RING_WRITE, 3'd0, 13'd3, 32'h0000_1111};
      // Every input at full scale up to the release edge, then a level under 64 counts from
      // sample 1: the baseline of a disabled channel then climbs from 0 and stops 15/256 below
      // the level, where a sample taken before the release would start it from above.
      full_until = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int ch = 0; ch < n_top; ch++) base_x[ch] = rnd(40, 60);
      #(RST_MIN_NS);
      // the clk_link domain stays in reset while its clock is held still
      if (r == 1) begin
        link_run = 1'b0;
        link_in_reset = 1'b1;
      end
      @(negedge clk_smp);
      release_reset();
      full_until = smp_release + 1;
      // a ring word in the first clk_ring cycle after the release: a read of SKEW[3]
      ring_in = '0;
      while (rcyc < rst_release_ring + RING_REL) @(posedge clk_ring);
      @(negedge clk_ring);
      ring_busy = 1'b1;
      ring_access_now(1'b0, 0, 3, '0, d);
      if (d != 32'h0) fail($sformatf("SKEW[3] after a write in reset: %08h", d));
      if (r == 0) begin
        expect_top(A_RACC_CTRL, 32'h0, "RACC_CTRL after reset");
        expect_top(A_SYNC_ARM, 32'h0, "SYNC_ARM after reset");
        expect_part(rnd(0, 3), rnd(0, NCH - 1) * 8 + 0, 32'h40, "CH_CTRL after reset");
        expect_part(rnd(0, 3), rnd(0, NCH - 1) * 8 + 2, 32'h480, "CH_CFD after reset");
        expect_part(rnd(0, 3), rnd(0, NCH - 1) * 8 + 3, 32'h1002, "CH_WIN after reset");
        until_cyc(rst_release_edge + 200);
        for (int ch = 0; ch < n_top; ch++)
          expect_part(ch / NCH, (ch % NCH) * 8 + 6, 32'(base_settled(base_x[ch], 4)), $sformatf("CH_BASE of channel %0d after reset", ch % NCH));
      end
      check_tsc(rnd(0, 3));
      until_cyc(rst_release_edge + 300);
      enable_channels(m, 1'b1);
      if (r == 1) begin
        // events reach the FIFO while clk_link is still; none may show on the link
        s = cyc + 20;
        traffic(m, s, s + 300, 128, 1'b0, -1);
        until_cyc(s + 500);
        top_rd(A_STATUS, d);
        held = int'(d[8:0]);
        if (held == 0) fail("no event reached the FIFO while the clk_link domain was in reset");
        link_in_reset = 1'b0;
        link_run = 1'b1;
        res_rise_in = 5;
        res_ready_ns = $realtime + 6.0 * LINK_NS;
        resume_latency();
      end
      // the residual held through the reset is taken once and dropped: the enable is 0
      while (resq.size() > 0) @(posedge clk_link);
      smp_cycles(RES_LAT);
      expect_top(9, 32'h0, "SKEW[9] after a residual with the accumulator off");
      top_rd(A_STATUS, d);
      if (d[31:16] != 16'd1) fail($sformatf("STATUS after a residual with the accumulator off: %08h", d));
      top_wr(A_STATUS, 32'h0);
      racc_reset();
      racc_ctrl_wr(1, 0, 1'b1);
      lat_check = 1'b1;
      if (r == 0) lat_from = cyc;
      s = cyc + 20;
      traffic(m, s, s + 800, 128, 1'b0, -1);
      until_cyc(s + 800);
      drain_call(1500, "after reset");
    end

    // reset in each clk_ring cycle of a ring access
    for (int k = 0; k < 12; k++) begin
      ring_busy = 1'b1;
      @(negedge clk_ring);
      wa = (k % 5 == 0) ? 7 : 8 * rnd(0, NCH - 1) + 1;
      ring_in = {RING_WRITE, 3'(k % 5), 13'(wa), 32'h0000_0155};
      @(negedge clk_ring);
      ring_in = '0;
      repeat (k) @(negedge clk_ring);
      #(real'(rnd(0, 40000)) / 1000.0);
      in_reset = 1'b1;
      rst_n = 1'b0;
      bench_clear();
      #(RST_MIN_NS);
      release_reset();
      ring_busy = 1'b0;
      repeat (RING_WAIT) @(posedge clk_ring);
      if (k % 5 == 0) expect_top(7, 32'h0, "SKEW[7] after a reset during its write");
      else expect_part(k % 5 - 1, wa, 32'd20, "CH_THR after a reset during its write");
    end
    all_channels(m);
    info($sformatf("%0d resets in ring accesses", 12));

    // the clk_smp domain held in reset alone, its clock stopped: a write to a top register and
    // one to a partition register wait in their nodes and are done after the release, applied
    // to the registers as they stand after the reset; the waits differ by one clk_ring cycle
    for (int w = 0; w < 4; w++) begin
      @(negedge clk_smp);
      smp_run = 1'b0;
      in_reset = 1'b1;
      rst_n = 1'b0;
      bench_clear();
      #(RST_MIN_NS);
      release_reset();
      // a residual offered while only the clk_smp logic is in reset waits for its release
      res_send({10'd0, 6'(rnd(0, n_top - 1)), 16'(rnd32())}, 0.0);
      repeat (RING_WAIT) @(posedge clk_ring);
      d = rnd32() | 32'h0000_0800;
      if (w < 2) begin
        ring_held_access(0, 5 + w, d, 6 + w);
        skew_push(5 + w, walk_val(d[15:0]), cyc, cyc);
        expect_top(5 + w, skew_word(5 + w), "SKEW written while the clk_smp domain was in reset");
      end else begin
        ring_held_access(4, 8 * w + 1, d, 6 + w);
        expect_part(3, 8 * w + 1, {22'd0, d[9:0]}, "CH_THR written while the clk_smp domain was in reset");
        part_wr(3, 8 * w + 1, 32'd20);
      end
    end
    while (resq.size() > 0) @(posedge clk_link);
    info("ring writes held through a clk_smp reset alone");
  endtask

  // A write that reaches its node while the clk_smp domain is held in reset: no response
  // until clk_smp runs again, `hold` clk_ring cycles after the request, then the response
  // within the bound.
  task automatic ring_held_access(int hop, int addr, logic [31:0] wdata, int hold);
    int     n0;
    longint r0;
    n0 = resp_count;
    ring_busy = 1'b1;
    @(negedge clk_ring);
    ring_in = {RING_WRITE, 3'(hop), 13'(addr), wdata};
    @(negedge clk_ring);
    ring_in = '0;
    repeat (hold) @(negedge clk_ring);
    if (resp_count != n0) fail("ring response while the clk_smp domain is in reset");
    smp_run = 1'b1;
    r0 = rcyc;
    while (resp_count == n0 && rcyc < r0 + 40) @(negedge clk_ring);
    ring_busy = 1'b0;
    if (resp_count == n0) fail($sformatf("no response to a write held through a clk_smp reset, hop %0d", hop));
    else if (resp_word != {RING_RESP, 3'd0, 13'(addr), wdata})
      fail($sformatf("response %013h to a write held through a clk_smp reset, hop %0d addr %03h data %08h",
                     resp_word, hop, addr, wdata));
  endtask

  // a ring access whose request word is put on ring_in at once
  task automatic ring_access_now(input bit wr, input int hop, input int addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    int     n_before;
    longint r0;
    n_before = resp_count;
    ring_in = {(wr ? RING_WRITE : RING_READ), 3'(hop), 13'(addr), wdata};
    r0 = rcyc + 1;
    @(negedge clk_ring);
    ring_in = '0;
    while (resp_count == n_before && rcyc < r0 + 200) @(negedge clk_ring);
    ring_busy = 1'b0;
    rdata = resp_word[31:0];
    if (resp_count == n_before) begin
      fail("no ring response to the access in the first cycle after reset");
      rdata = 32'hDEAD_BEEF;
    end else if (rcyc > r0 + RING_EDGES + 1) begin
      fail($sformatf("ring response after %0d edges", rcyc - 1 - r0));
    end
  endtask

  // ring: every top register, one channel's and the shared registers of each partition,
  // unused addresses, the response bound, an unanswered request, requests passing a node
  // that holds an access, the counters of every channel on a pedestal, and the horizon of a
  // quiet pipeline
  task automatic run_ring();
    bit          m [NTOP];
    bit          none [NTOP];
    logic [31:0] d;
    logic [31:0] v;
    logic [31:0] tsp [4];
    int          c;
    int          n0;
    int          pfull;
    for (int ch = 0; ch < n_top; ch++) none[ch] = 1'b0;
    select_templates('h480);
    bring_up_call(200.0, 1'b0, 0, none, 0);

    // top: reset values, then write and read back
    for (int i = 0; i < 2; i++) begin
      c = (i == 0) ? 0 : n_top - 1;
      expect_top(c, 32'h0, $sformatf("SKEW[%0d] reset", c));
      v = rnd32();
      // bits above the field are ignored; the skew mirror follows every write
      top_wr(c, v);
      skew_push(c, walk_val(v[15:0]), cyc, cyc);
      expect_top(c, 32'(v[15:0] == 16'h8000 ? 16'h8001 : v[15:0]), $sformatf("SKEW[%0d]", c));
    end
    skew_wr(9, 16'h8000);
    expect_top(9, 32'h0000_8001, "SKEW written 0x8000");
    skew_wr(10, 16'h7FFF);
    expect_top(10, 32'h0000_7FFF, "SKEW written 0x7fff");
    expect_top(A_RACC_CTRL, 32'h0, "RACC_CTRL reset");
    top_wr(A_RACC_CTRL, 32'hFFFF_FFFF);
    expect_top(A_RACC_CTRL, 32'h0000_0138, "RACC_CTRL with K above 8");
    top_wr(A_RACC_CTRL, 32'h0000_0025);
    expect_top(A_RACC_CTRL, 32'h0000_0025, "RACC_CTRL");
    top_wr(A_RACC_CTRL, 32'h0);
    for (int a = A_TSC_PRESET; a <= A_TB_START; a++) begin
      expect_top(a, 32'h0, $sformatf("top register %03h reset", a));
      v = rnd32();
      top_wr(a, v);
      expect_top(a, v, $sformatf("top register %03h", a));
    end
    expect_top(A_SYNC_ARM, 32'h0, "SYNC_ARM reset");
    top_wr(A_SYNC_ARM, 32'hFFFF_FFFE);
    expect_top(A_SYNC_ARM, 32'h2, "SYNC_ARM");
    top_wr(A_SYNC_ARM, 32'h0);
    expect_top(A_STATUS, 32'h0, "STATUS reset");
    top_wr(A_STATUS, 32'hFFFF_FFFF);
    expect_top(A_STATUS, 32'h0, "STATUS after a write");
    expect_top('h045, 32'h0, "unused top address");
    top_wr('h1FFF, 32'hFFFF_FFFF);
    expect_top('h1FFF, 32'h0, "unused top address after a write");

    // partitions: reset values, write and read back, read-only and write-only registers;
    // every register in one partition, the node and a few in the others
    pfull = rnd(0, 3);
    for (int p = 0; p < 4; p++) begin
      c = rnd(0, NCH - 1);
      if (p != pfull) begin
        expect_part(p, c * 8 + 1, 32'd20, "CH_THR reset");
        part_wr(p, c * 8 + 1, 32'hFFFF_FC15);
        expect_part(p, c * 8 + 1, 32'h0000_0015, "CH_THR");
        part_wr(p, c * 8 + 1, 32'd20);
        check_tsc(p);
        continue;
      end
      expect_part(p, c * 8 + 0, 32'h40, "CH_CTRL reset");
      expect_part(p, c * 8 + 1, 32'd20, "CH_THR reset");
      expect_part(p, c * 8 + 2, 32'h480, "CH_CFD reset");
      expect_part(p, c * 8 + 3, 32'h1002, "CH_WIN reset");
      expect_part(p, c * 8 + 4, 32'h0, "CH_LOST reset");
      expect_part(p, c * 8 + 5, 32'h0, "CH_TMO reset");
      part_rd(p, c * 8 + 6, d);
      if (d[31:18] != 0 || (int'(d[17:0]) >> 8) > base_x[p * NCH + c] || (int'(d[17:0]) + 255) >> 8 < base_x[p * NCH + c])
        fail($sformatf("CH_BASE of p%0d ch%0d %08h with the input at %0d", p, c, d, base_x[p * NCH + c]));
      expect_part(p, c * 8 + 7, 32'h0, "unused channel address");
      part_wr(p, c * 8 + 0, 32'hFFFF_FFF0);
      expect_part(p, c * 8 + 0, 32'h0000_0080, "CH_CTRL with the shift clamped");
      part_wr(p, c * 8 + 1, 32'hFFFF_FFFF);
      expect_part(p, c * 8 + 1, 32'h0000_03FF, "CH_THR");
      part_wr(p, c * 8 + 2, 32'hFFFF_FFFF);
      expect_part(p, c * 8 + 2, 32'h0000_0EFF, "CH_CFD with D clamped");
      part_wr(p, c * 8 + 3, 32'hFFFF_FFFF);
      expect_part(p, c * 8 + 3, 32'h0000_2007, "CH_WIN with L clamped");
      part_wr(p, c * 8 + 0, 32'h0);
      expect_part(p, c * 8 + 0, 32'h0000_0010, "CH_CTRL with the shift 0 clamped");
      part_wr(p, c * 8 + 2, 32'h0);
      expect_part(p, c * 8 + 2, 32'h0000_0100, "CH_CFD with D = 0 clamped");
      part_wr(p, c * 8 + 3, 32'h0);
      expect_part(p, c * 8 + 3, 32'h0000_0100, "CH_WIN with L = 0 clamped");
      part_wr(p, c * 8 + 6, 32'hFFFF_FFFF);
      part_rd(p, c * 8 + 6, d);
      if (d[31:18] != 0) fail("CH_BASE written");
      expect_part(p, A_PART_CTRL, 32'h0, "PART_CTRL reset");
      part_wr(p, A_PART_CTRL, 32'hFFFF_FFFD);
      expect_part(p, A_PART_CTRL, 32'h5, "PART_CTRL");
      part_wr(p, A_PART_CTRL, 32'h0);
      v = rnd32();
      part_wr(p, A_PTSC_PRE, v);
      expect_part(p, A_PTSC_PRE, v, "TSC_PRESET");
      part_wr(p, A_TSC_ARM, 32'hFFFF_FFFE);
      expect_part(p, A_TSC_ARM, 32'h0, "TSC_ARM written 0");
      check_tsc(p);
      part_wr(p, A_WALK + c * 256 + rnd(0, 255), 32'h0000_1234);
      expect_part(p, A_WALK + c * 256 + rnd(0, 255), 32'h0, "WALK read");
      expect_part(p, 'h104, 32'h0, "unused partition address");
      if (NCH < 16) expect_part(p, NCH * 8 + 1, 32'h0, "channel address above NCH");
      part_wr(p, c * 8 + 0, 32'h40);
      part_wr(p, c * 8 + 1, 32'd20);
      part_wr(p, c * 8 + 2, 32'h480);
      part_wr(p, c * 8 + 3, 32'h1002);
    end

    // every channel of every partition: CH_CTRL written with a shift of its own (channels stay
    // disabled), then read back, so that each write reaches its own channel and no other;
    // TSC_ARM of every partition reads 0 with no preset armed
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < n_top / 4; k++) part_wr(p, k * 8 + 0, 32'((8 - (k + p) % 8) << 4));
      for (int k = 0; k < n_top / 4; k++) begin
        expect_part(p, k * 8 + 0, 32'((8 - (k + p) % 8) << 4), $sformatf("CH_CTRL of channel %0d", k));
      end
      expect_part(p, A_TSC_ARM, 32'h0, "TSC_ARM with no preset armed");
      // left disabled at baseline shift 8 for the pedestal below
      for (int k = 0; k < n_top / 4; k++) part_wr(p, k * 8 + 0, 32'h80);
    end

    // every SKEW entry written, then every SKEW address above the block, which holds no entry;
    // all 64 addresses read back, at the varying phases of clk_ring to clk_smp: each write
    // reached its own entry and no other
    for (int k = 0; k < n_top; k++) begin
      v = rnd32();
      skew_wr(k, v[15:0]);
    end
    for (int k = n_top; k < 64; k++) top_wr(k, rnd32() | 32'h0000_0001);
    for (int k = 0; k < 64; k++) begin
      if (k < n_top) expect_top(k, skew_word(k), $sformatf("SKEW[%0d]", k));
      else expect_top(k, 32'h0, $sformatf("SKEW address %0d above the block", k));
    end

    // a request with hop 5 passes every node and leaves with hop 0
    n0 = resp_count;
    fwd_expect = 1'b1;
    fwd_seen = 0;
    @(negedge clk_ring);
    ring_in = {RING_READ, 3'd5, 13'h044, 32'h0};
    @(negedge clk_ring);
    ring_in = '0;
    repeat (12) @(negedge clk_ring);
    fwd_expect = 1'b0;
    if (fwd_seen != 1 || resp_word != {RING_READ, 3'd0, 13'h044, 32'h0})
      fail($sformatf("hop 5 request: %0d words back, last %013h", fwd_seen, resp_word));
    if (resp_count != n0) fail("hop 5 request answered");

    // while the top's node holds a write to SKEW[3], a request for it is dropped and one for
    // u_part1 passes on: two responses, SKEW[4] unchanged
    resp_log.delete();
    resp_logging = 1'b1;
    ring_busy = 1'b1;
    v = rnd32();
    d = skew_word(4);
    @(negedge clk_ring);
    ring_in = {RING_WRITE, 3'd0, 13'd3, v};
    @(negedge clk_ring);
    ring_in = {RING_WRITE, 3'd0, 13'd4, ~d};
    @(negedge clk_ring);
    ring_in = {RING_READ, 3'd2, 13'd1, 32'h0};
    @(negedge clk_ring);
    ring_in = '0;
    repeat (30) @(negedge clk_ring);
    ring_busy = 1'b0;
    resp_logging = 1'b0;
    skew_push(3, walk_val(v[15:0]), cyc, cyc);
    // the two responses may leave in either order
    if (resp_log.size() != 2 ||
        !((resp_log[0] == {RING_RESP, 3'd0, 13'd3, v} && resp_log[1] == {RING_RESP, 3'd0, 13'd1, 32'd20}) ||
          (resp_log[1] == {RING_RESP, 3'd0, 13'd3, v} && resp_log[0] == {RING_RESP, 3'd0, 13'd1, 32'd20})))
      fail($sformatf("requests while the top's node holds an access: %0d responses, first %013h",
                     resp_log.size(), resp_log.size() > 0 ? resp_log[0] : '0));
    expect_top(3, skew_word(3), "SKEW[3] written while a second request came");
    expect_top(4, d, "SKEW[4] after a request dropped while the node held an access");

    // while partition p's node holds a write, a read for partition p + 1 passes it with its hop
    // less one and is answered there; TSC_PRESET holds a value of its own in each partition
    for (int p = 0; p < 4; p++) begin
      tsp[p] = rnd32();
      part_wr(p, A_PTSC_PRE, tsp[p]);
    end
    for (int p = 0; p < 3; p++) begin
      resp_log.delete();
      resp_logging = 1'b1;
      ring_busy = 1'b1;
      v = rnd32();
      @(negedge clk_ring);
      ring_in = {RING_WRITE, 3'(p + 1), 13'(A_PTSC_PRE), v};
      @(negedge clk_ring);
      ring_in = {RING_READ, 3'(p + 2), 13'(A_PTSC_PRE), 32'h0};
      @(negedge clk_ring);
      ring_in = '0;
      repeat (20) @(negedge clk_ring);
      ring_busy = 1'b0;
      resp_logging = 1'b0;
      if (resp_log.size() != 2 ||
          !((resp_log[0] == {RING_RESP, 3'd0, 13'(A_PTSC_PRE), v} && resp_log[1] == {RING_RESP, 3'd0, 13'(A_PTSC_PRE), tsp[p + 1]}) ||
            (resp_log[1] == {RING_RESP, 3'd0, 13'(A_PTSC_PRE), v} && resp_log[0] == {RING_RESP, 3'd0, 13'(A_PTSC_PRE), tsp[p + 1]})))
        fail($sformatf("read of partition %0d passing partition %0d's node while it holds a write: %0d responses, first %013h",
                       p + 1, p, resp_log.size(), resp_log.size() > 0 ? resp_log[0] : '0));
      tsp[p] = v;
    end

    // a lost and a timeout count, cleared by a write, with events checked
    m = none;
    m[rnd(0, NCH - 1)] = 1'b1;
    enable_channels(m, 1'b1);
    for (int ch = 0; ch < n_top; ch++) begin
      if (!m[ch]) continue;
      walk_wr(ch, 255, 16'h0000);
      schedule_pulse(ch, cyc + 40, tset[0], -1);
      // one sample above threshold 40 samples later, while the channel is busy: lost, no event
      schedule_pulse(ch, last_pulse[ch] + 40, 5, -2);
      drain_call(400, "counter pulse");
      smp_cycles(200);
      expect_part(0, ch * 8 + 4, 32'h1, "CH_LOST after a rising edge while busy");
      part_wr(0, ch * 8 + 4, 32'h0);
      expect_part(0, ch * 8 + 4, 32'h0, "CH_LOST after a write");
      part_wr(0, ch * 8, 32'h80);
      ch_on[ch] = 1'b0;
    end
    smp_cycles(200);
    pedestal_enable();
    pedestal_step();
    edge_pulses();
    quiet_horizon();
  endtask

  // Every channel disabled at baseline shift 8; one at a time, its input steps up by a
  // pedestal a few samples before a write enables it at shift 1. The disabled samples arm the
  // channel and count in no run, so it triggers on its first enabled sample and then on each
  // free sample, every pulse ending in a timeout, until 256 free samples above the threshold
  // let the baseline follow. The count of timeouts comes from the baseline rule: it must be
  // the same for every cycle in which the write can take effect and for any baseline a shift
  // up to 8 leaves, else the next smaller pedestal is taken.
  localparam int PED_WAIT = 120;      // clk_smp cycles from the pedestal's edge to the write's effect, at most
  int ped_tmo [NTOP];

  // timeouts of a channel on input x with baseline b, enabled after j disabled samples
  function automatic int ped_count(int x, longint b, int j);
    int s;
    int k;
    for (int i = 0; i < j; i++) b = b + ((longint'(x) * 256 - b) >>> 8);
    k = 0;
    for (int i = 0; i < 64; i++) begin
      s = x - int'((b + 128) >>> 8);
      if (s <= 20) break;
      k++;
      b = b + ((longint'(x) * 256 - b) >>> 1);
    end
    return 255 + k;
  endfunction

  task automatic pedestal_enable();
    int     amp;
    int     x0;
    longint s;
    for (int ch = 0; ch < n_top; ch++) begin
      x0 = base_x[ch];
      amp = 0;
      for (int a = 600; a >= 150 && amp == 0; a -= 25) begin
        if (x0 + a > 1023) continue;
        if (ped_count(x0 + a, longint'(x0) * 256 - 255, 1) == ped_count(x0 + a, longint'(x0) * 256, PED_WAIT)) amp = a;
      end
      if (amp == 0) fail($sformatf("bench: no pedestal gives one count of timeouts on channel %0d", ch));
      ped_tmo[ch] = ped_count(x0 + amp, longint'(x0) * 256, 1);
      ped_amp[ch] = amp;
      // read just before the enable, so that a write left behind by the read would show in
      // the count
      expect_part(ch / NCH, (ch % NCH) * 8, 32'h80, $sformatf("CH_CTRL of channel %0d before its pedestal", ch % NCH));
      s = cyc + 2;
      ped_from[ch] = s;
      ped_end = s + PED_LEN;
      part_wr(ch / NCH, (ch % NCH) * 8, 32'h11);
      if (cyc >= s + PED_WAIT) fail("bench: the enable took effect too late after the pedestal");
    end
    // the pulses end about 1,100 cycles after the enable, and the pedestal 1,500 after its
    // start, after which the baseline follows the input down within 20 samples at shift 1
    for (int ch = 0; ch < n_top; ch++) begin
      until_cyc(ped_from[ch] + PED_LEN + 40);
      part_wr(ch / NCH, (ch % NCH) * 8, 32'h41);
      ch_on[ch] = 1'b1;
    end
    info("pedestal under every channel before its enable");
  endtask

  // With nothing in its pipeline, a partition's horizon follows tsc whatever its channels did
  // before. Channel 0 of each partition ends six pulses with no crossing in the search, which
  // leave its request register counting, and then one pulse on another channel of each
  // partition must leave within the latency bound.
  task automatic quiet_horizon();
    int     tq;
    int     c;
    longint s;
    tq = -1;
    for (int i = 0; i < ntmpl; i++) if (tmpl_tmo[i] != 0 && tmpl_cfd[i] == 'hEFF && tq < 0) tq = i;
    if (tq < 0) fail("bench: no template without a crossing in the search");
    for (int p = 0; p < 4 && tq >= 0; p++) begin
      part_wr(p, 2, 32'(tmpl_cfd[tq]));
      part_wr(p, 3, 32'(tmpl_win[tq]));
    end
    s = cyc + 40;
    for (int p = 0; p < 4 && tq >= 0; p++) begin
      if (s < last_pulse[p * NCH] + 128) s = last_pulse[p * NCH] + 128;
    end
    for (int p = 0; p < 4 && tq >= 0; p++)
      for (int i = 0; i < 6; i++) schedule_pulse(p * NCH, s + 128 * i, tq, -1);
    until_cyc(s + 6 * 128 + 40);
    lat_check = 1'b1;
    lat_from = cyc;
    for (int p = 0; p < 4; p++) begin
      c = -1;
      for (int k = 1; k < NCH && c < 0; k++) if (tmpl_tmo[edge_pick[p * NCH + k]] == 0) c = p * NCH + k;
      if (c < 0) fail($sformatf("bench: no channel of partition %0d with an event template", p));
      else schedule_pulse(c, cyc + 20 + 40 * p, edge_pick[c], -1);
    end
    drain_call(1000, "pulses after a quiet pipeline");
    lat_check = 1'b0;
    info($sformatf("pulses after six with no crossing: latency at most %0.1f ns", lat_max_seen));
  endtask

  // Every channel enabled, and the input of every channel steps up by a pedestal above the
  // threshold: one event, then a pulse on each free sample, each ending in a timeout, until
  // 256 free samples above the threshold let the baseline follow. Each channel counts the
  // model's number of timeouts and no lost pulse.
  logic [31:0] pmem [0:7];

  task automatic pedestal_step();
    bit          m [NTOP];
    exp_t        e;
    int          b;
    longint      s;
    $readmemh("tests/cases/top/pedestal.hex", pmem);
    all_channels(m);
    select_templates('h480);
    enable_channels(m, 1'b1);
    s = cyc + 40;
    for (int ch = 0; ch < n_top; ch++) begin
      b = int'(pmem[4]) >> wshift[ch / NCH];
      if (b > 255) b = 255;
      if (walk_st[ch][b] == W_NONE) walk_wr(ch, b, 16'(rnd(-32768, 32767)));
      if (cyc + 20 > s) s = cyc + 20;
    end
    for (int ch = 0; ch < n_top; ch++) begin
      if (s < last_pulse[ch] + 128) s = last_pulse[ch] + 128;
    end
    for (int ch = 0; ch < n_top; ch++) begin
      e.xedge  = s + longint'(pmem[2]);
      e.t      = tsc_at(e.xedge) * 4096 + longint'(pmem[3]);
      b        = int'(pmem[4]) >> wshift[ch / NCH];
      e.bin    = (b > 255) ? 255 : b;
      e.t     -= walk_v[ch][e.bin];
      e.learn  = 1'b0;
      e.energy = int'(pmem[4]);
      e.grp    = -1;
      expq[ch].push_back(e);
      n_sched[ch]++;
      last_pulse[ch] = s + longint'(pmem[1]);
    end
    step_amp = int'(pmem[0]);
    step_from = s;
    step_to = s + longint'(pmem[1]);
    until_cyc(step_to);
    drain_call(400, "pedestal step");
    smp_cycles(100);
    for (int ch = 0; ch < n_top; ch++) begin
      expect_part(ch / NCH, (ch % NCH) * 8 + 5, pmem[5] + 32'(ped_tmo[ch]),
                  $sformatf("CH_TMO of channel %0d after both pedestals (%0d before the enable)", ch % NCH, ped_tmo[ch]));
      expect_part(ch / NCH, (ch % NCH) * 8 + 4, pmem[6], $sformatf("CH_LOST of channel %0d after both pedestals", ch % NCH));
      part_wr(ch / NCH, (ch % NCH) * 8 + 5, 32'h0);
    end
    info($sformatf("pedestal step on every channel: %0d timeouts each", pmem[5]));
  endtask

  // Templates of the other channel configurations: D = 1, P = 0 (the energy window starts at
  // the trigger sample), y(n_t) < 0 on the first search step, the crossing on the last search
  // step, no crossing in the search, energy sums above 16383 and below 0, an odd window, and
  // the fine time saturated on its own pedestal. In each of two passes every channel takes one
  // of them, rotated so that each template runs in every partition, and pulses twice, 200
  // samples apart. Events are checked. After both passes CH_TMO of every channel, cleared by a
  // write after the pedestal, must count exactly two timeouts for each pass in which the
  // channel took a timeout template. CH_THR is written after CH_CTRL, so that a write that
  // reached another register of the channel shows in its events.
  function automatic bit edge_template(int i);
    return !(tmpl_cfd[i] == 'h480 && tmpl_win[i] == 'h1002 && tmpl_tmo[i] == 0 && tmpl_ped[i] == 0);
  endfunction

  int edge_pick [NTOP];               // each channel's template in the last pass

  task automatic edge_pulses();
    int          etmpl [$];
    int          pick [NTOP];
    int          ch_cfd [NTOP];
    int          ch_win [NTOP];
    int          ch_ped [NTOP];
    int          t;
    int          ne;
    bit          settle;
    longint      s;
    int          tmo_want [NTOP];
    for (int i = 0; i < ntmpl; i++) if (edge_template(i)) etmpl.push_back(i);
    ne = etmpl.size();
    for (int ch = 0; ch < n_top; ch++) begin
      ch_cfd[ch] = 'h480;
      ch_win[ch] = 'h1002;
      ch_ped[ch] = 0;
      tmo_want[ch] = 0;
    end
    for (int q = 0; q < 2; q++) begin
      // a channel whose pedestal changes is disabled, so that its baseline follows at once
      settle = 1'b0;
      for (int ch = 0; ch < n_top; ch++) begin
        pick[ch] = etmpl[(2 + 5 * q + ne * n_top - ch) % ne];
        if (tmpl_ped[pick[ch]] != ch_ped[ch]) begin
          part_wr(ch / NCH, (ch % NCH) * 8, 32'h40);
          ch_on[ch] = 1'b0;
          base_x[ch] = (tmpl_ped[pick[ch]] != 0) ? tmpl_ped[pick[ch]] : rnd(40, 200);
          ch_ped[ch] = tmpl_ped[pick[ch]];
          settle = 1'b1;
        end
      end
      if (settle) smp_cycles(300);
      for (int ch = 0; ch < n_top; ch++) begin
        t = pick[ch];
        if (!ch_on[ch]) part_wr(ch / NCH, (ch % NCH) * 8, 32'h41);
        ch_on[ch] = 1'b0;
        part_wr(ch / NCH, (ch % NCH) * 8 + 1, 32'(tmpl_thr[t]));
        if (tmpl_cfd[t] != ch_cfd[ch]) part_wr(ch / NCH, (ch % NCH) * 8 + 2, 32'(tmpl_cfd[t]));
        if (tmpl_win[t] != ch_win[ch]) part_wr(ch / NCH, (ch % NCH) * 8 + 3, 32'(tmpl_win[t]));
        ch_cfd[ch] = tmpl_cfd[t];
        ch_win[ch] = tmpl_win[t];
        if (tmpl_tmo[t] == 0 && walk_st[ch][bin_of(ch, t)] == W_NONE) walk_wr(ch, bin_of(ch, t), 16'(rnd(-32768, 32767)));
      end
      s = cyc + 40;
      for (int ch = 0; ch < n_top; ch++) begin
        schedule_pulse(ch, s + ch, pick[ch], -1);
        schedule_pulse(ch, s + 200 + ch, pick[ch], -1);
      end
      drain_call(1000, "edge pulses");
      for (int ch = 0; ch < n_top; ch++) if (tmpl_tmo[pick[ch]] != 0) tmo_want[ch] += 2;
    end
    smp_cycles(100);
    for (int ch = 0; ch < n_top; ch++)
      expect_part(ch / NCH, (ch % NCH) * 8 + 5, 32'(tmo_want[ch]), $sformatf("CH_TMO of channel %0d after the edge pulses", ch % NCH));
    edge_pick = pick;
    info($sformatf("edge pulses: %0d templates of other configurations on every channel, two passes", ne));
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin : watchdog
    #1.0;
    #(watchdog_us * 1000.0);
    $display("ERROR %s: watchdog at %0.1f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", per_smp)) per_smp = 6.451;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 1000.0;
    if (!$value$plusargs("prereset_ns=%f", prereset_ns)) prereset_ns = 3.0 * RING_NS;
    // +learn_walk skips the table writes of the traffic runs and learns each entry from its
    // first event; it is for two-state simulators, in which the tables start defined
    walk_pick = $test$plusargs("learn_walk") ? 3 : 1;
    n_top = NTOP;
    n_bins = 256;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    for (int i = 0; i < 8; i++) void'(rnd32());
    cyc = 0;
    lcyc = 0;
    rcyc = 0;
    errors = 0;
    reported = 0;
    rst_n = 1'b1;
    in_reset = 1'b0;
    armed = 1'b0;
    link_in_reset = 1'b0;
    link_run = 1'b1;
    smp_run = 1'b1;
    ring_run = 1'b1;
    res_rise_in = 0;
    sync_in = 1'b0;
    ring_in = '0;
    link_evt_ready = 1'b0;
    link_res_valid = 1'b0;
    link_res_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    adc0_data = '0;
    adc1_data = '0;
    adc2_data = '0;
    adc3_data = '0;
    rdy_pct = 100;
    stall_from = 0;
    stall_to = 0;
    step_amp = 0;
    step_from = 0;
    step_to = 0;
    full_until = 0;
    ped_end = 0;
    smp_release = 0;
    res_ready_ns = 1.0e30;
    evt_last = '0;
    res_on = 1'b0;
    res_steps = 0;
    loss_mode = 1'b0;
    lat_check = 1'b0;
    lat_from = 0;
    lat_max_seen = 0.0;
    log_words = 1'b0;
    mono_check = 1'b0;
    mono_have = 1'b0;
    mono_count = 0;
    last_p = 0;
    closed_loop = 1'b0;
    fwd_expect = 1'b0;
    resp_logging = 1'b0;
    n_events = 0;
    res_taken = 0;
    learned = 0;
    link_idle = 0;
    resp_count = 0;
    ring_busy = 1'b0;
    for (int ch = 0; ch < n_top; ch++) begin
      n_sched[ch] = 0;
      n_seen[ch] = 0;
      n_missing[ch] = 0;
      cl_on[ch] = 1'b0;
      cl_target[ch] = 0;
      ped_amp[ch] = 0;
      ped_from[ch] = -PED_LEN;
    end
    load_templates();
    // Power-on: test_mode bypasses every reset synchroniser, so the fall of rst_n reaches every
    // reset of the block at once, before the first clock edge. A two-state simulator then applies
    // every asynchronous reset, and no register runs from its start state while unreset.
    test_mode = 1'b1;
    #(0.2);
    rst_n = 1'b0;
    #(0.2);
    test_mode = 1'b0;
    #(0.2);
    start_clocks();
    info($sformatf("seed %0d, clk_smp %0.3f ns, NCH %0d", seed, per_smp, NCH));

    case (test_name)
      "workload":   run_workload();
      "wrap":       run_wrap();
      "link_stall": run_link_stall();
      "order":      run_order();
      "racc":       run_racc();
      "resets":     run_resets();
      "ring":       run_ring();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase

    smp_cycles(100);
    if (outstanding() > 0 && !loss_mode) fail($sformatf("%0d events still expected at the end", outstanding()));
    info($sformatf("%0d events checked, %0d walk entries learned, %0d residuals taken, %0d skew steps, latency at most %0.1f ns, %0d errors",
                   n_events, learned, res_taken, res_steps, lat_max_seen, errors));
    if (n_events == 0) fail("no event was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
