// =============================================================================
// tpe_part_tb.sv  Self-checking testbench of one partition
// =============================================================================
`timescale 1ns/1ps

module tpe_part_tb;
  import tpe_pkg::*;

  // ---------------------------------------------------------------------------
  // case files
  // ---------------------------------------------------------------------------
  localparam int TMPL_LEN   = 64;
  localparam int TMPL_COUNT = 32;
  localparam int MAX_STIM   = 4096;
  localparam int MAX_CTL    = 4096;
  localparam int MAX_EXP    = 4096;

  // control record kinds, [159:156]
  localparam logic [3:0] K_END          = 4'h0;
  localparam logic [3:0] K_WRITE        = 4'h1;
  localparam logic [3:0] K_READ         = 4'h2;
  localparam logic [3:0] K_READ_RANGE   = 4'h3;
  localparam logic [3:0] K_WRITE_NORESP = 4'h4;
  localparam logic [3:0] K_FORWARD      = 4'h5;
  localparam logic [3:0] K_READ_EITHER  = 4'h6;
  localparam logic [3:0] K_PAIR         = 4'h7;
  localparam logic [3:0] K_READY        = 4'h8;
  localparam logic [3:0] K_SYNC         = 4'h9;
  localparam logic [3:0] K_RESET_SMP    = 4'hA;
  localparam logic [3:0] K_RESET_RING   = 4'hB;
  localparam logic [3:0] K_IDLE_HOR     = 4'hC;
  localparam logic [3:0] K_RESET_BOTH   = 4'hD;
  localparam logic [3:0] K_TEST_READ    = 4'hE;
  localparam logic [3:0] K_READ_AFTER   = 4'hF;

  // stimulus record kinds, [63:60]
  localparam logic [3:0] S_PULSE = 4'h1;
  localparam logic [3:0] S_PED   = 4'h2;
  localparam logic [3:0] S_TRAIN = 4'h3;    // the template repeated until the channel's next record
  localparam logic [3:0] S_END   = 4'hF;

  // expected event record: {alt T, flags, crossing, 2'b0, channel[3:0], T, energy}
  localparam int EXP_W   = 144;
  localparam int F_OPT   = 96;              // optional: passed over when it does not come
  localparam int F_LAT   = 97;              // the latency bound applies
  localparam int F_ALT   = 98;              // the alternative T in [143:100] is accepted too

  // horizon of an idle partition: LAT_REL + WALK_MAX samples behind tsc, from a state up to 2 cycles old;
  // in reset the H of tsc = 0 less that lag
  localparam int          HOR_LAG     = LAT_REL + WALK_MAX;
  localparam int          HOR_SLACK   = 2;
  localparam logic [43:0] HOR_RESET   = 44'hFFF_FFFC_E000;

  // latency at the port in cycles from edge c; ring response in clk_ring edges for a lone node
  localparam int          LATENCY_MAX = 105;
  localparam int          RESP_EDGES  = 7;

  // shortest reset pulse
  localparam real         RST_NS      = 20.0;

  logic [11:0]  tmpl [0:TMPL_COUNT*TMPL_LEN-1];   // W=(12,11,0)
  logic [63:0]  stim [0:MAX_STIM-1];
  logic [159:0] ctl  [0:MAX_CTL-1];
  logic [EXP_W-1:0] expv [0:MAX_EXP-1];

  string test;
  bit    trace;                                   // +trace prints every event handed over
  int    max_print;                               // misses printed, +max_print=N
  real   period_ns;
  real   drive_ns;

  // ---------------------------------------------------------------------------
  // ports
  // ---------------------------------------------------------------------------
  // clocks start low; the resets fall at 1 ns, so that every asynchronous reset sees an edge
  logic                  clk_smp   = 1'b0;
  logic                  clk_ring  = 1'b0;
  logic                  rst_n     = 1'b1;
  logic                  rst_smp_n = 1'b1;
  logic                  clk_adc;
  logic [10*NCH-1:0]     adc_data;
  logic                  sync_in;
  logic [RING_W-1:0]     ring_in;
  logic [RING_W-1:0]     ring_out;
  logic                  evt_valid;
  logic                  evt_ready;
  logic [EVT_W-1:0]      evt_data;
  logic [TW-1:0]         evt_horizon;
  logic                  scan_en;
  logic                  test_mode;
  logic [NSCAN_PART-1:0] scan_in;
  logic [NSCAN_PART-1:0] scan_out;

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
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .evt_horizon (evt_horizon),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // bench state
  // ---------------------------------------------------------------------------
  int          cyc;                 // clk_smp edges since the first release of rst_smp_n
  int          end_cycle;
  int          misses;
  int          pulses_in;
  int          events_out;
  int          events_ok;
  int          events_exp;
  int          ep;                  // next expected event
  bit          ring_done;
  bit          started;
  logic [31:0] tsc_b;               // tsc as the partition must hold it in this cycle
  logic [31:0] preset_b;
  bit          armed_b;
  int          after_preset;        // cycles since the last preset
  logic [43:0] hmax;                // latest evt_horizon since the last reset or preset
  bit          hvalid;
  int          adc_edges;
  int          smp_edges;
  int          ring_acc;
  int          ring_max_edges;
  int          lat_checked;
  int          lat_max;
  int          alt_exp;             // expected events with two values of T
  int          alt_taken;           // of those, events that took the entry from before the write
  bit          smp_in_reset;        // rst_smp_n low at the last edge, or low since the edge before
  bit          held_valid;          // evt_valid high and evt_ready low in the previous cycle
  realtime     smp_rst_ns;          // last fall of rst_smp_n
  int          smp_resets;          // falls of rst_smp_n after the first release
  int          resets_pos;          // smp_resets as the clk_smp edge logic last saw it
  int          resets_neg;          // smp_resets as the event checks last saw it
  realtime     smp_pause_ns;        // low phase stretched by this much before the next clk_smp edge
  realtime     ring_edge_ns;        // last clk_ring rising edge
  realtime     wr_taken_ns;         // clk_ring edge that sampled the last write
  realtime     wr_resp_ns;          // clk_ring edge that registered its response
  logic [EVT_W-1:0] held_data;

  // timed controls, in cycle order
  logic [3:0]  tm_kind [MAX_CTL];
  int          tm_at   [MAX_CTL];
  int          tm_val  [MAX_CTL];
  int          tm_n;
  int          tm_p;
  int          sy_at   [MAX_CTL];
  int          sy_n;
  int          sy_p;
  int          ih_at   [MAX_CTL];
  int          ih_n;
  int          ih_p;

  // per-channel stimulus
  int          ped    [NCH];
  int          pstart [NCH];
  int          ptmpl  [NCH];
  int          pamp   [NCH];
  bit          pact   [NCH];
  bit          ptrain [NCH];
  int          sp;
  int          case_nch;            // NCH that the case files were made for

  function automatic void miss(input string msg);
    misses++;
    if (misses <= max_print) begin
      $display("MISS cycle %0d: %s", cyc, msg);
    end
  endfunction

  // a before b, modulo 2^44
  function automatic bit t_before(input logic [43:0] a, input logic [43:0] b);
    logic [43:0] d;
    d = b - a;
    return (d != 44'd0) && !d[43];
  endfunction

  function automatic bit t_le(input logic [43:0] a, input logic [43:0] b);
    return (a == b) || t_before(a, b);
  endfunction

  // ADC word of one channel for sample cycle n
  function automatic int sample(input int ch, input int n);
    int k;
    int v;
    int tv;
    v = ped[ch];
    if (pact[ch]) begin
      k = n - pstart[ch];
      if (ptrain[ch] && k >= 0) k = k % TMPL_LEN;
      if (k >= 0 && k < TMPL_LEN) begin
        tv = int'($signed(tmpl[ptmpl[ch] * TMPL_LEN + k]));
        v = v + ((pamp[ch] * tv + 128) >>> 8);
      end
    end
    if (v < 0) v = 0;
    if (v > 1023) v = 1023;
    return v;
  endfunction

  // ---------------------------------------------------------------------------
  // clocks
  // ---------------------------------------------------------------------------
  initial begin
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      // a reset with the clock held still: the low phase is stretched over the pulse
      if (clk_smp == 1'b0 && smp_pause_ns > 0.0) begin
        #(smp_pause_ns);
        smp_pause_ns = 0.0;
      end
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    #3.1;
    forever #25.0 clk_ring = ~clk_ring;
  end

  // ---------------------------------------------------------------------------
  // set-up
  // ---------------------------------------------------------------------------
  initial begin
    string path;
    bit    bad_files;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.451;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_print=%d", max_print)) max_print = 40;
    drive_ns       = period_ns * 0.2;
    cyc            = -12;
    started        = 0;
    misses         = 0;
    pulses_in      = 0;
    events_out     = 0;
    events_ok      = 0;
    events_exp     = 0;
    ep             = 0;
    ring_done      = 0;
    tsc_b          = '0;
    preset_b       = '0;
    armed_b        = 0;
    after_preset   = 1000;
    hmax           = '0;
    hvalid         = 0;
    adc_edges      = 0;
    smp_edges      = 0;
    ring_acc       = 0;
    ring_max_edges = 0;
    lat_checked    = 0;
    lat_max        = 0;
    alt_exp        = 0;
    alt_taken      = 0;
    smp_in_reset   = 1;
    held_valid     = 0;
    held_data      = '0;
    smp_rst_ns     = 0.0;
    smp_resets     = 0;
    resets_pos     = 0;
    resets_neg     = 0;
    smp_pause_ns   = 0.0;
    ring_edge_ns   = 0.0;
    wr_taken_ns    = 0.0;
    wr_resp_ns     = 0.0;
    sp             = 0;
    adc_data       = '0;
    sync_in        = 1'b0;
    ring_in        = '0;
    evt_ready      = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    for (int ch = 0; ch < NCH; ch++) begin
      ped[ch]    = 100;
      pact[ch]   = 0;
      ptrain[ch] = 0;
      pstart[ch] = 0;
      ptmpl[ch]  = 0;
      pamp[ch]   = 0;
    end
    $readmemh("tests/cases/part/templates.hex", tmpl);
    path = {"tests/cases/part/", test, "_stim.hex"};
    $readmemh(path, stim);
    path = {"tests/cases/part/", test, "_ctl.hex"};
    $readmemh(path, ctl);
    path = {"tests/cases/part/", test, "_exp.hex"};
    $readmemh(path, expv);

    end_cycle = -1;
    case_nch  = -1;
    tm_n = 0;
    sy_n = 0;
    ih_n = 0;
    for (int i = 0; i < MAX_CTL; i++) begin
      if ($isunknown(ctl[i][159:100])) break;
      if (ctl[i][159:156] == K_END) begin
        end_cycle = int'(ctl[i][155:128]);
        case_nch  = int'(ctl[i][63:32]);
        break;
      end
      case (ctl[i][159:156])
        K_SYNC: begin
          sy_at[sy_n] = int'(ctl[i][155:128]);
          sy_n++;
        end
        K_IDLE_HOR: begin
          ih_at[ih_n] = int'(ctl[i][155:128]);
          ih_n++;
        end
        K_READY, K_RESET_SMP, K_RESET_RING, K_RESET_BOTH: begin
          tm_kind[tm_n] = ctl[i][159:156];
          tm_at[tm_n]   = int'(ctl[i][155:128]);
          tm_val[tm_n]  = int'(ctl[i][63:32]);
          tm_n++;
        end
        default: ;
      endcase
    end
    tm_p = 0;
    sy_p = 0;
    ih_p = 0;

    bad_files = (end_cycle <= 0) || $isunknown(tmpl[0]);
    for (int i = 0; i < MAX_STIM && !bad_files; i++) begin
      if (stim[i][63:60] === S_END) break;
      if ($isunknown(stim[i]) || int'(stim[i][31:28]) >= NCH) begin
        bad_files = 1;
      end else if (stim[i][63:60] === S_PULSE) begin
        pulses_in++;
      end else if (stim[i][63:60] !== S_PED && stim[i][63:60] !== S_TRAIN) begin
        bad_files = 1;
      end
    end
    for (int i = 0; i < MAX_EXP && !bad_files; i++) begin
      if (expv[i] === {EXP_W{1'b1}}) break;
      if ($isunknown(expv[i]) || int'(expv[i][61:58]) >= NCH || expv[i][63:62] != 2'b00) bad_files = 1;
      if (expv[i][F_ALT]) alt_exp++;
      events_exp++;
    end
    if (bad_files) begin
      $display("BENCH FAIL: case files of run %s missing or unreadable", test);
      $error("run %s has no case files", test);
      $finish;
    end
    if (case_nch != NCH) begin
      $display("BENCH FAIL: the cases of run %s are made for NCH = %0d, the package has NCH = %0d", test,
               case_nch, NCH);
      $error("run %s made for another NCH", test);
      $finish;
    end
    $display("run %s: %0d cycles, %0d pulses, %0d expected events, clk_smp %0.3f ns", test, end_cycle,
             pulses_in, events_exp, period_ns);
    #1.0;
    rst_n     = 1'b0;
    rst_smp_n = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // clk_smp side: cycle count, bench tsc, ADC words and timed controls
  // ---------------------------------------------------------------------------
  always @(posedge clk_smp) begin
    smp_edges++;
    cyc++;

    // tsc as the partition holds it after this edge; a reset between two edges counts as well
    smp_in_reset = !rst_smp_n || (smp_resets != resets_pos);
    if (smp_in_reset) begin
      tsc_b   = '0;
      armed_b = 0;
      hvalid  = 0;
    end
    resets_pos = smp_resets;
    if (rst_smp_n && sync_in && armed_b) begin
      tsc_b        = preset_b;
      armed_b      = 0;
      after_preset = 0;
      hvalid       = 0;
    end else if (rst_smp_n) begin
      tsc_b = tsc_b + 32'd1;
    end
    if (after_preset < 1000) after_preset++;

    #(drive_ns);

    if (cyc == 0) begin
      rst_smp_n = 1'b1;
      started   = 1;
    end

    // ADC words for the sample taken at the next edge
    while (stim[sp][63:60] != S_END && int'(stim[sp][59:32]) <= cyc + 1) begin
      if (stim[sp][63:60] == S_PULSE || stim[sp][63:60] == S_TRAIN) begin
        pact[stim[sp][31:28]]   = 1;
        ptrain[stim[sp][31:28]] = (stim[sp][63:60] == S_TRAIN);
        pstart[stim[sp][31:28]] = int'(stim[sp][59:32]);
        ptmpl[stim[sp][31:28]]  = int'(stim[sp][27:22]);
        pamp[stim[sp][31:28]]   = int'(stim[sp][21:10]);
      end else begin
        ped[stim[sp][31:28]] = int'(stim[sp][9:0]);
      end
      sp++;
    end
    for (int ch = 0; ch < NCH; ch++) begin
      adc_data[10*ch +: 10] = 10'(sample(ch, cyc + 1));
    end

    // sync_in is set in the cycle before the edge that samples it
    sync_in = 1'b0;
    while (sy_p < sy_n && sy_at[sy_p] <= cyc + 1) begin
      if (sy_at[sy_p] == cyc + 1) sync_in = 1'b1;
      sy_p++;
    end

    // timed controls of this cycle
    while (tm_p < tm_n && tm_at[tm_p] <= cyc) begin
      if (tm_at[tm_p] == cyc) begin
        case (tm_kind[tm_p])
          K_READY:      evt_ready = tm_val[tm_p][0];
          K_RESET_SMP:  smp_reset(int'(tm_val[tm_p][15:0]), 0, tm_val[tm_p][16]);
          K_RESET_BOTH: smp_reset(int'(tm_val[tm_p][15:0]), 1, tm_val[tm_p][16]);
          K_RESET_RING: ring_reset(real'(tm_val[tm_p]) / 1000.0);
          default: ;
        endcase
      end
      tm_p++;
    end
  end

  // A 20 ns pulse that ends where the bench drives after edge cyc + edges: edges cyc+1 .. cyc+edges see it.
  // With `still` the clock is held low over the pulse instead, in the cycle after edge cyc, and the
  // next edge, cyc + 1, is the first after the release.
  task automatic smp_reset(input int edges, input bit both, input bit still);
    real lead;
    lead = real'(edges) * period_ns + drive_ns - RST_NS;
    if (still) begin
      smp_pause_ns = RST_NS + 10.0;
      lead = period_ns / 2.0 - drive_ns + 2.0;
    end else if (lead <= 0.0 || lead >= drive_ns) begin
      miss($sformatf("a %0.1f ns reset does not fit %0d edges of %0.3f ns", RST_NS, edges, period_ns));
    end
    fork
      begin
        #(lead);
        rst_smp_n = 1'b0;
        smp_rst_ns = $realtime;
        smp_resets++;
        if (both) rst_n = 1'b0;
        #(RST_NS);
        rst_smp_n = 1'b1;
        if (both) rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic ring_reset(input real length_ns);
    fork
      begin
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // clk_smp side: events and horizon, sampled mid-cycle
  // ---------------------------------------------------------------------------
  always @(negedge clk_smp) begin
    if (started) begin
      if (smp_resets != resets_neg) held_valid = 0;
      resets_neg = smp_resets;
      if (rst_smp_n !== 1'b1) begin
        if (evt_valid !== 1'b0) miss("evt_valid not low in reset");
        if (evt_horizon !== HOR_RESET) miss($sformatf("evt_horizon %011h in reset", evt_horizon));
        held_valid = 0;
      end else begin
        if (evt_valid !== 1'b0 && evt_valid !== 1'b1) miss("evt_valid unknown");
        // while valid is 1 and ready is 0, valid stays 1 and the data do not change
        if (held_valid && (evt_valid !== 1'b1 || evt_data !== held_data)) begin
          miss($sformatf("event ch %0d T %011h withdrawn or changed while evt_ready was low",
                         held_data[58 +: CHW], held_data[57:14]));
        end
        held_valid = (evt_valid === 1'b1) && (evt_ready !== 1'b1);
        held_data  = evt_data;
        if ($isunknown(evt_horizon)) begin
          miss("evt_horizon unknown");
        end else begin
          check_horizon();
        end
        if (evt_valid === 1'b1 && evt_ready === 1'b1) take_event();
        while (ih_p < ih_n && ih_at[ih_p] <= cyc) begin
          if (ih_at[ih_p] == cyc) check_idle_horizon();
          ih_p++;
        end
      end
    end
  end

  // evt_horizon never ahead of H(t) with A(t) = LAT_REL, never decreasing between presets
  task automatic check_horizon();
    logic [43:0] bound;
    bound = {tsc_b - 32'(HOR_LAG), 12'd0};
    if (after_preset > HOR_SLACK && !t_le(evt_horizon, bound)) begin
      miss($sformatf("evt_horizon %011h ahead of (tsc - %0d) * 2^12 = %011h", evt_horizon, HOR_LAG, bound));
    end
    if (after_preset > HOR_SLACK) begin
      if (hvalid && t_before(evt_horizon, hmax)) begin
        miss($sformatf("evt_horizon fell from %011h to %011h", hmax, evt_horizon));
      end
      if (!hvalid || t_before(hmax, evt_horizon)) hmax = evt_horizon;
      hvalid = 1;
    end
  endtask

  task automatic check_idle_horizon();
    logic [43:0] lo;
    logic [43:0] hi;
    hi = {tsc_b - 32'(HOR_LAG), 12'd0};
    lo = {tsc_b - 32'(HOR_LAG + HOR_SLACK), 12'd0};
    if (!t_le(lo, evt_horizon) || !t_le(evt_horizon, hi)) begin
      miss($sformatf("idle evt_horizon %011h outside [%011h, %011h]", evt_horizon, lo, hi));
    end
  endtask

  // evt_data of an expected record, and the same with its alternative T
  function automatic logic [EVT_W-1:0] exp_word(input int i);
    return {expv[i][58 +: CHW], expv[i][57:0]};
  endfunction

  function automatic logic [EVT_W-1:0] exp_alt(input int i);
    return {expv[i][58 +: CHW], expv[i][143:100], expv[i][13:0]};
  endfunction

  function automatic bit exp_match(input int i, input logic [EVT_W-1:0] data);
    return (data == exp_word(i)) || (expv[i][F_ALT] && data == exp_alt(i));
  endfunction

  task automatic take_event();
    logic [EVT_W-1:0] want;
    bit               latency;
    logic [31:0]      crossing;
    int               lat;
    if ($isunknown(evt_data)) begin
      miss("evt_data unknown on a handshake");
      return;
    end
    events_out++;
    if (trace) $display("event cycle %0d tsc %08h: ch %0d T %011h E %0d", cyc, tsc_b, evt_data[58 +: CHW],
                        evt_data[57:14], evt_data[13:0]);
    if (hvalid && !t_le(hmax, evt_data[57:14])) begin
      miss($sformatf("event ch %0d T %011h below an earlier evt_horizon %011h", evt_data[58 +: CHW],
                     evt_data[57:14], hmax));
    end
    // optional events that did not come are passed over
    while (ep < events_exp && expv[ep][F_OPT] && !exp_match(ep, evt_data)) ep++;
    if (ep >= events_exp) begin
      miss($sformatf("event %0d not expected: ch %0d T %011h E %0d", events_out, evt_data[58 +: CHW],
                     evt_data[57:14], evt_data[13:0]));
      return;
    end
    want     = exp_word(ep);
    latency  = expv[ep][F_LAT];
    crossing = expv[ep][95:64];
    if (exp_match(ep, evt_data)) begin
      events_ok++;
      if (expv[ep][F_ALT]) alt_taken += (evt_data == want) ? 0 : 1;
      if (latency) begin
        lat = int'(tsc_b - crossing);
        lat_checked++;
        if (lat > lat_max) lat_max = lat;
        if (lat > LATENCY_MAX) begin
          miss($sformatf("event ch %0d crossing %08h out %0d cycles after its crossing", want[58 +: CHW],
                         crossing, lat));
        end
      end
    end else begin
      if (expv[ep][F_ALT]) begin
        miss($sformatf("event %0d: ch %0d T %011h E %0d, expected ch %0d T %011h or %011h E %0d", ep,
                       evt_data[58 +: CHW], evt_data[57:14], evt_data[13:0], want[58 +: CHW], want[57:14],
                       expv[ep][143:100], want[13:0]));
      end else begin
        miss($sformatf("event %0d: ch %0d T %011h E %0d, expected ch %0d T %011h E %0d", ep,
                       evt_data[58 +: CHW], evt_data[57:14], evt_data[13:0], want[58 +: CHW], want[57:14],
                       want[13:0]));
      end
      // go on from the expected event that matches, if any
      for (int j = ep + 1; j < events_exp && j < ep + 64; j++) begin
        if (exp_match(j, evt_data)) begin
          ep = j;
          break;
        end
      end
    end
    ep++;
  endtask

  always @(posedge clk_adc) begin
    if (started) adc_edges++;
  end

  // ---------------------------------------------------------------------------
  // ring host: one request outstanding
  // ---------------------------------------------------------------------------
  // clk_ring edges since rst_n last rose; the node leaves reset at the second
  int ring_edges_up = 0;
  always @(posedge clk_ring) begin
    ring_edge_ns = $realtime;
  end

  always @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      ring_edges_up <= 0;
    end else if (ring_edges_up < 1000) begin
      ring_edges_up <= ring_edges_up + 1;
    end
  end

  // Presents a word for one clk_ring cycle, at the earliest in the first cycle after the
  // node's release.
  task automatic ring_present(input logic [RING_W-1:0] word);
    if (rst_n !== 1'b1 || ring_edges_up < 2) begin
      wait (rst_n === 1'b1 && ring_edges_up >= 2);
    end else begin
      @(posedge clk_ring);
    end
    #1.0;
    ring_in = word;
    if (trace) $display("ring cycle %0d: request %013h", cyc, word);
    @(posedge clk_ring);
    #1.0;
    ring_in = '0;
  endtask

  // A write, and in the next clk_ring cycle a second word. A request for this node meets the held
  // access and is dropped; any other word is passed on at once. The write's response follows.
  task automatic ring_pair(input logic [RING_W-1:0] first, input logic [RING_W-1:0] second);
    logic [RING_W-1:0] passed;
    logic [RING_W-1:0] response;
    bit                mine;
    int                n_pass;
    int                n_resp;
    mine     = (second[49:48] == RING_WRITE || second[49:48] == RING_READ) && second[47:45] == 3'd0;
    passed   = (second[49:48] == RING_WRITE || second[49:48] == RING_READ) ?
               {second[49:48], second[47:45] - 3'd1, second[44:0]} : second;
    response = {RING_RESP, 3'd0, first[44:0]};
    ring_present(first);
    #1.0;
    ring_in = second;
    @(posedge clk_ring);
    #1.0;
    ring_in = '0;
    n_pass = 0;
    n_resp = 0;
    repeat (16) begin
      @(negedge clk_ring);
      if (ring_out === '0) begin
      end else if (ring_out === response && n_resp == 0) begin
        n_resp++;
        if (!mine && n_pass == 0 && passed != '0) miss("ring response came before the word passed on");
      end else if (!mine && ring_out === passed && n_pass == 0 && n_resp == 0) begin
        n_pass++;
      end else begin
        miss($sformatf("ring word %013h after the pair %013h, %013h", ring_out, first, second));
      end
    end
    if (n_resp != 1) miss($sformatf("no response to %013h, which %013h followed", first, second));
    if (!mine && passed != '0 && n_pass != 1) miss($sformatf("word %013h not passed on during an access", second));
    ring_acc++;
  endtask

  task automatic ring_access(input int idx);
    logic [3:0]        kind;
    int                start;
    int                deadline;
    logic [12:0]       addr;
    logic [31:0]       data;
    logic [31:0]       mask;
    logic [RING_W-1:0] word;
    logic [RING_W-1:0] expect_word;
    int                edges;
    bit                seen;
    bit                waited;
    int                resets0;
    kind     = ctl[idx][159:156];
    start    = int'(ctl[idx][155:128]);
    deadline = int'(ctl[idx][127:100]);
    addr     = ctl[idx][92:80];
    data     = ctl[idx][63:32];
    mask     = ctl[idx][31:0];
    wait (cyc >= start);

    if (kind == K_FORWARD) begin
      word        = ctl[idx][99:50];
      expect_word = ctl[idx][49:0];
      ring_present(word);
      @(negedge clk_ring);
      if (ring_out !== expect_word) begin
        miss($sformatf("ring word %013h passed on as %013h, expected %013h", word, ring_out, expect_word));
      end
      return;
    end

    if (kind == K_PAIR) begin
      ring_pair(ctl[idx][99:50], ctl[idx][49:0]);
      return;
    end

    word = {(kind == K_WRITE || kind == K_WRITE_NORESP) ? RING_WRITE : RING_READ, 3'd0, addr,
            (kind == K_WRITE || kind == K_WRITE_NORESP) ? data : 32'd0};
    if (kind == K_TEST_READ) begin
      // test_mode bypasses the reset synchroniser, so the node leaves reset as rst_n rises and
      // takes the word at the first clk_ring edge after it; no clk_ring edge falls inside the pulse
      @(posedge clk_ring);
      #2.0;
      test_mode = 1'b1;
      #2.0;
      rst_n = 1'b0;
      #(RST_NS);
      rst_n = 1'b1;
      #1.0;
      ring_in = word;
      @(posedge clk_ring);
      #1.0;
      ring_in = '0;
    end else begin
      ring_present(word);
    end
    if (kind == K_WRITE) wr_taken_ns = ring_edge_ns;
    if (kind == K_WRITE_NORESP) return;

    // the word was sampled at the edge before ring_in returned to idle: that is edge 0
    waited  = smp_in_reset || (rst_smp_n !== 1'b1);
    resets0 = smp_resets;
    seen    = 0;
    edges   = 0;
    while (!seen) begin
      @(negedge clk_ring);
      if (rst_smp_n !== 1'b1) waited = 1;
      if (trace && ring_out !== '0) $display("ring cycle %0d: ring_out %013h", cyc, ring_out);
      if (ring_out[49:48] === RING_RESP) begin
        seen = 1;
      end else begin
        edges++;
        if (ring_out !== '0) begin
          miss($sformatf("ring word %013h while waiting for the response to %04h", ring_out, addr));
        end
      end
      if (!seen && cyc > deadline + 200) begin
        miss($sformatf("no ring response to %04h by cycle %0d", addr, deadline));
        test_mode = 1'b0;
        return;
      end
    end
    test_mode = 1'b0;
    if (smp_resets != resets0) waited = 1;
    if (kind == K_WRITE) wr_resp_ns = ring_edge_ns;
    ring_acc++;
    if (!waited) begin
      if (edges > ring_max_edges) ring_max_edges = edges;
      if (edges > RESP_EDGES) miss($sformatf("ring response to %04h %0d clk_ring edges after the request", addr, edges));
    end
    if (cyc > deadline) begin
      miss($sformatf("ring response to %04h at cycle %0d, after cycle %0d that the case allows", addr, cyc, deadline));
    end
    if (ring_out[47:45] !== 3'd0 || ring_out[44:32] !== addr) begin
      miss($sformatf("ring response %013h to address %04h", ring_out, addr));
    end
    case (kind)
      K_WRITE: begin
        if (ring_out[31:0] !== data) miss($sformatf("write response %08h to %04h, wrote %08h", ring_out[31:0], addr, data));
        if (addr == 13'h101) preset_b = data;
        if (addr == 13'h102) armed_b = data[0];
      end
      K_READ, K_TEST_READ: begin
        if ((ring_out[31:0] & mask) !== (data & mask)) begin
          miss($sformatf("read %04h = %08h, expected %08h (mask %08h)", addr, ring_out[31:0], data, mask));
        end
      end
      K_READ_EITHER: begin
        if (ring_out[31:0] !== data && ring_out[31:0] !== mask) begin
          miss($sformatf("read %04h = %08h, expected %08h or %08h", addr, ring_out[31:0], data, mask));
        end
      end
      K_READ_AFTER: begin
        // after a write and a rst_smp_n pulse: data if the write was done before the reset, mask if
        // after it. A write answered before the reset fell was done before it and is not done again;
        // one that the node took after the reset fell waits for the release.
        if (smp_rst_ns > wr_resp_ns) begin
          if (ring_out[31:0] !== data) begin
            miss($sformatf("read %04h = %08h after a reset that followed the write's response, expected %08h",
                           addr, ring_out[31:0], data));
          end
        end else if (smp_rst_ns < wr_taken_ns) begin
          if (ring_out[31:0] !== mask) begin
            miss($sformatf("read %04h = %08h after a write sent during a reset, expected %08h", addr,
                           ring_out[31:0], mask));
          end
        end else if (ring_out[31:0] !== data && ring_out[31:0] !== mask) begin
          miss($sformatf("read %04h = %08h, expected %08h or %08h", addr, ring_out[31:0], data, mask));
        end
      end
      K_READ_RANGE: begin
        if ((ring_out[31:0] - data) > (mask - data)) begin
          miss($sformatf("read %04h = %08h, expected %08h to %08h", addr, ring_out[31:0], data, mask));
        end
      end
      default: ;
    endcase
  endtask

  initial begin
    wait (cyc >= -4);
    @(posedge clk_ring);
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    for (int i = 0; i < MAX_CTL; i++) begin
      logic [3:0] kind;
      kind = ctl[i][159:156];
      if (kind == K_END) break;
      if (kind == K_WRITE || kind == K_READ || kind == K_READ_RANGE || kind == K_READ_EITHER
          || kind == K_WRITE_NORESP || kind == K_FORWARD || kind == K_PAIR || kind == K_TEST_READ
          || kind == K_READ_AFTER) begin
        ring_access(i);
      end
    end
    ring_done = 1;
  end

  // ---------------------------------------------------------------------------
  // end of run and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    wait (started);
    wait (cyc >= end_cycle && ring_done);
    repeat (4) @(posedge clk_smp);
    while (ep < events_exp && expv[ep][F_OPT]) ep++;
    if (ep < events_exp) begin
      miss($sformatf("%0d expected events never came, first ch %0d T %011h", events_exp - ep,
                     expv[ep][61:58], expv[ep][57:14]));
    end
    if (adc_edges < smp_edges - 16 || adc_edges > smp_edges) begin
      miss($sformatf("clk_adc gave %0d edges against %0d of clk_smp", adc_edges, smp_edges));
    end
    $display("run %s: %0d events out, %0d pulses in, %0d checked against %0d cycles of latency (longest %0d),",
             test, events_out, pulses_in, lat_checked, LATENCY_MAX, lat_max);
    $display("run %s: %0d ring accesses, longest response %0d clk_ring edges", test, ring_acc, ring_max_edges);
    if (alt_exp > 0) begin
      $display("run %s: %0d events may take a walk entry from before or after a write, %0d took it from before",
               test, alt_exp, alt_taken);
    end
    if (test == "workload") begin
      $display("FIGURE accepted_pulse_fraction %0.6f", real'(events_ok) / real'(pulses_in));
    end
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses", misses);
    end
    $finish;
  end

  initial begin
    wait (started);
    wait (cyc >= end_cycle + 20000);
    $display("BENCH FAIL: watchdog at cycle %0d (ring %s, %0d of %0d events)", cyc, ring_done ? "done" : "busy",
             ep, events_exp);
    $error("run %s stopped by the watchdog", test);
    $finish;
  end

endmodule
