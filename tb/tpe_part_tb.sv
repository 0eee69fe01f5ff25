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
  localparam real         RING_NS     = 50.0;

  // cycles after a clk_smp release in which no request can yet be 39 cycles old, so that the
  // partition is idle and its outputs have one value
  localparam int          FIRST_CYCLES = 32;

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
  realtime     wr_resp_ns;          // clk_ring edge that registered its response
  realtime     release_edge_ns;     // first clk_smp edge after the last release of rst_smp_n
  logic [EVT_W-1:0] held_data;
  int          since_release;       // clk_smp edges since the clk_smp reset was last released
  logic [31:0] tsc_back1;           // tsc one and two cycles back, 0 where the reset cleared it
  logic [31:0] tsc_back2;
  bit          shown_valid;         // an event has been presented since power-up
  logic [EVT_W-1:0] shown_data;     // the last event presented
  int          watchdog_cycle;

  // closing cases, driven by the bench after the case files' run
  bit          closing;             // events are counted here, not matched against the case
  bit          idle_check;          // the partition holds nothing: outputs checked exactly
  int          closing_sync;        // cycle whose edge samples sync_in high
  int          closing_events [NCH];
  bit          closing_seen   [NCH];
  logic [43:0] closing_last_t [NCH];
  bit          order_valid;
  logic [43:0] order_t;
  logic [CHW-1:0] order_ch;
  int          base_model [NCH];    // B of a disabled channel at shift 4, U=(18,10,8)
  int          x_model    [NCH];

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
    since_release  = 0;
    tsc_back1      = '0;
    tsc_back2      = '0;
    shown_valid    = 0;
    shown_data     = '0;
    smp_rst_ns     = 0.0;
    smp_resets     = 0;
    resets_pos     = 0;
    resets_neg     = 0;
    smp_pause_ns   = 0.0;
    ring_edge_ns   = 0.0;
    wr_resp_ns     = 0.0;
    release_edge_ns = 0.0;
    closing        = 0;
    idle_check     = 0;
    closing_sync   = -1;
    order_valid    = 0;
    order_t        = '0;
    order_ch       = '0;
    sp             = 0;
    adc_data       = '0;
    sync_in        = 1'b0;
    ring_in        = '0;
    evt_ready      = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    for (int ch = 0; ch < NCH; ch++) begin
      closing_events[ch] = 0;
      closing_seen[ch]   = 0;
      closing_last_t[ch] = '0;
      base_model[ch]     = 0;
      x_model[ch]        = 0;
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
    watchdog_cycle = end_cycle + 20000;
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
      tsc_back2 = '0;
      tsc_back1 = '0;
    end else begin
      tsc_back2 = tsc_back1;
      tsc_back1 = tsc_b;
    end
    if (!rst_smp_n) begin
      since_release = 0;
    end else if (smp_in_reset) begin
      since_release = 1;
    end else if (since_release < 1000000) begin
      since_release++;
    end
    if (since_release == 1) release_edge_ns = $realtime;

    // B and x of each channel as section 5.2 gives them while it is disabled at shift 4
    for (int ch = 0; ch < NCH; ch++) begin
      if (smp_in_reset) begin
        base_model[ch] = 0;
        x_model[ch]    = 0;
      end
      if (rst_smp_n) begin
        base_model[ch] = base_model[ch] + ((x_model[ch] * 256 - base_model[ch]) >>> 4);
        x_model[ch]    = int'(adc_data[10*ch +: 10]);
      end
    end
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
    if (closing_sync == cyc + 1) sync_in = 1'b1;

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
      // evt_data changes only with a new event, and a reset leaves it as it is
      if (evt_valid === 1'b1) begin
        shown_valid = 1;
        shown_data  = evt_data;
      end else if (shown_valid && evt_data !== shown_data) begin
        miss($sformatf("evt_data %016h while evt_valid is 0, after the event ch %0d T %011h", evt_data,
                       shown_data[58 +: CHW], shown_data[57:14]));
      end
      if (smp_resets != resets_neg) held_valid = 0;
      resets_neg = smp_resets;
      if (rst_smp_n !== 1'b1) begin
        if (evt_valid !== 1'b0) miss("evt_valid not low in reset");
        if (evt_horizon !== HOR_RESET) miss($sformatf("evt_horizon %011h in reset", evt_horizon));
        held_valid = 0;
      end else begin
        if (evt_valid !== 1'b0 && evt_valid !== 1'b1) miss("evt_valid unknown");
        // idle: the first cycles after a release, and closing cases without traffic
        if (idle_check || (since_release >= 1 && since_release <= FIRST_CYCLES)) begin
          if (evt_valid !== 1'b0) miss($sformatf("evt_valid high in an idle partition, %0d cycles after the release",
                                                 since_release));
          if (evt_horizon !== idle_horizon()) begin
            miss($sformatf("evt_horizon %011h of an idle partition %0d cycles after the release, expected %011h",
                           evt_horizon, since_release, idle_horizon()));
          end
        end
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
        if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
          if (closing) begin
            take_closing_event();
          end else begin
            take_event();
          end
        end
        while (ih_p < ih_n && ih_at[ih_p] <= cyc) begin
          if (ih_at[ih_p] == cyc) check_idle_horizon();
          ih_p++;
        end
      end
    end
  end

  // horizon of a partition that holds nothing: H formed from tsc two cycles back
  function automatic logic [43:0] idle_horizon();
    return {tsc_back2 - 32'(HOR_LAG), 12'd0};
  endfunction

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

  // the node sends idle words in reset and up to its release
  always @(negedge clk_ring) begin
    if ((rst_n !== 1'b1 || ring_edges_up <= 2) && ring_out !== '0) begin
      miss($sformatf("ring_out %013h with the node in reset", ring_out));
    end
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
        if (trace) begin
          $display("ring cycle %0d: read %04h = %08h, reset at %0.1f ns, first edge after it %0.1f ns, response %0.1f ns",
                   cyc, addr, ring_out[31:0], smp_rst_ns, release_edge_ns, wr_resp_ns);
        end
        // After a write and a rst_smp_n pulse: data if the write was done only before the reset, mask
        // if it was done after it. The node drops its request level at the edge that registers the
        // response. If the first clk_smp edge after the release comes later, the level is low and the
        // write is not done again. If it comes earlier, the synchroniser takes the level, which the
        // reset cleared on the clk_smp side together with any acknowledge, and the write is done after
        // the release. Within 1 ns of the response edge either is taken.
        if (release_edge_ns > wr_resp_ns + 1.0) begin
          if (ring_out[31:0] !== data) begin
            miss($sformatf("read %04h = %08h after a release that followed the write's response, expected %08h",
                           addr, ring_out[31:0], data));
          end
        end else if (release_edge_ns < wr_resp_ns - 1.0) begin
          if (ring_out[31:0] !== mask) begin
            miss($sformatf("read %04h = %08h after a release that came before the write's response, expected %08h",
                           addr, ring_out[31:0], mask));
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
  // closing cases
  // ---------------------------------------------------------------------------
  // Five runs go on after their case files with cases that the bench drives and checks itself,
  // from the specification's rules rather than the model. Their events are checked for order,
  // repeats and the horizon, and counted per channel against the counters.

  task automatic take_closing_event();
    logic [CHW-1:0] ch;
    logic [43:0]    t;
    if ($isunknown(evt_data)) begin
      miss("evt_data unknown on a handshake");
      return;
    end
    ch = evt_data[58 +: CHW];
    t  = evt_data[57:14];
    events_out++;
    if (trace) $display("event cycle %0d tsc %08h: ch %0d T %011h E %0d", cyc, tsc_b, ch, t, evt_data[13:0]);
    if (hvalid && !t_le(hmax, t)) miss($sformatf("event ch %0d T %011h below an earlier evt_horizon %011h", ch, t, hmax));
    if (order_valid && !(t_before(order_t, t) || (t == order_t && ch > order_ch))) begin
      miss($sformatf("event ch %0d T %011h after ch %0d T %011h", ch, t, order_ch, order_t));
    end
    // one channel's pulses are at least 128 samples apart
    if (closing_seen[ch] && !t_before(closing_last_t[ch] + 44'(64 << 12), t)) begin
      miss($sformatf("event ch %0d T %011h again or too soon after T %011h", ch, t, closing_last_t[ch]));
    end
    order_valid        = 1;
    order_t            = t;
    order_ch           = ch;
    closing_seen[ch]   = 1;
    closing_last_t[ch] = t;
    closing_events[ch]++;
  endtask

  task automatic closing_wait(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  // one access from the idle ring; a long clk_smp reset may hold it
  task automatic closing_access(input bit write, input logic [12:0] addr, input logic [31:0] data,
                                output logic [31:0] value);
    logic [RING_W-1:0] word;
    int                edges;
    word  = {write ? RING_WRITE : RING_READ, 3'd0, addr, write ? data : 32'd0};
    value = '0;
    ring_present(word);
    edges = 0;
    forever begin
      @(negedge clk_ring);
      if (ring_out[49:48] === RING_RESP) break;
      if (ring_out !== '0) miss($sformatf("ring word %013h while waiting for the response to %04h", ring_out, addr));
      edges++;
      if (edges > 200) begin
        miss($sformatf("no ring response to %04h", addr));
        return;
      end
    end
    ring_acc++;
    if (ring_out[47:32] !== {3'd0, addr}) miss($sformatf("ring response %013h to address %04h", ring_out, addr));
    value = ring_out[31:0];
    if (write && value !== data) miss($sformatf("write response %08h to %04h, wrote %08h", value, addr, data));
    if (write && addr == 13'h101) preset_b = data;
    if (write && addr == 13'h102) armed_b = data[0];
  endtask

  task automatic closing_write(input logic [12:0] addr, input logic [31:0] data);
    logic [31:0] value;
    closing_access(1, addr, data, value);
  endtask

  task automatic closing_read(input logic [12:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    closing_access(0, addr, 32'd0, value);
    if (value !== expected) miss($sformatf("read %04h = %08h, expected %08h: %s", addr, value, expected, what));
  endtask

  task automatic closing_read_range(input logic [12:0] addr, input logic [31:0] low, input logic [31:0] high,
                                    input string what);
    logic [31:0] value;
    closing_access(0, addr, 32'd0, value);
    if ((value - low) > (high - low)) begin
      miss($sformatf("read %04h = %08h, expected %08h to %08h: %s", addr, value, low, high, what));
    end
  endtask

  // a 20 ns rst_smp_n pulse, the clock running or held still, and the first cycles after it
  task automatic closing_reset(input bit still);
    @(posedge clk_smp);
    #(drive_ns);
    smp_reset(still ? 0 : 3, 0, still);
    closing_wait(FIRST_CYCLES + 4);
  endtask

  // the energies of the closing pulses saturate the walk bin at 255
  task automatic enable_channels();
    for (int ch = 0; ch < NCH; ch++) closing_write(13'h1000 + 13'(ch * 256 + 255), 32'd0);
    for (int ch = 0; ch < NCH; ch++) closing_write(13'(ch * 8), 32'h41);
  endtask

  task automatic set_pedestal(input int value);
    for (int ch = 0; ch < NCH; ch++) begin
      ped[ch]  = value;
      pact[ch] = 0;
    end
  endtask

  // Long rst_smp_n with the samples high, then flat and low: x must leave the reset at 0, so
  // that B of every channel climbs from 0 to the value that section 5.2 gives. A TSC read that
  // waits through the reset passes both synchroniser stages and the capture after the release,
  // and is done in cycle 3, where tsc = 3.
  task automatic closing_resets();
    logic [31:0] value;
    bit          answered;
    int          settled [NCH];
    set_pedestal(700);
    closing_wait(4);
    #(drive_ns);
    rst_smp_n  = 1'b0;
    smp_rst_ns = $realtime;
    smp_resets++;
    answered = 0;
    fork
      begin
        closing_access(0, 13'h103, 32'd0, value);
        answered = 1;
      end
    join_none
    closing_wait(60);
    #(drive_ns / 2.0);
    set_pedestal(20);
    #(drive_ns / 2.0);
    rst_smp_n = 1'b1;
    wait (answered);
    if (value !== 32'd3) miss($sformatf("TSC read through a clk_smp reset = %08h, expected 00000003", value));
    closing_wait(400);
    for (int ch = 0; ch < NCH; ch++) begin
      settled[ch] = base_model[ch];
      closing_read(13'(ch * 8 + 6), 32'(settled[ch]), $sformatf("CH_BASE of ch %0d after a reset with x high", ch));
      if (base_model[ch] != settled[ch]) miss($sformatf("bench: B of ch %0d not settled", ch));
    end

    // The clk_smp reset with the clock held still, while requests older than LAT_REL are held and
    // no event has yet reached sq: the first outputs after it show every lost reset there.
    enable_channels();
    @(posedge clk_smp);
    for (int ch = 0; ch < NCH; ch++) begin
      pstart[ch] = cyc + 4 + ch;
      ptmpl[ch]  = 0;
      pamp[ch]   = 600;
      ptrain[ch] = 0;
      pact[ch]   = 1;
    end
    closing_wait(4 + 46);
    closing_reset(1);
    set_pedestal(20);
  endtask

  // Presets that set and clear every bit of tsc, in an idle partition whose horizon follows them.
  task automatic closing_presets();
    logic [31:0] values [4] = '{32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFF0, 32'h0000_000F};
    closing_reset(0);
    idle_check = 1;
    foreach (values[i]) begin
      closing_write(13'h101, values[i]);
      closing_write(13'h102, 32'd1);
      closing_sync = cyc + 4;
      closing_wait(8);
      closing_read_range(13'h103, values[i] + 32'd4, values[i] + 32'd400, "TSC after a preset");
      closing_read(13'h102, 32'd0, "TSC_ARM after its preset");
      closing_wait(20);
    end
    idle_check = 0;
  endtask

  // every value of every clamped field, in every channel
  task automatic closing_clamps();
    int shift;
    int delay;
    int length;
    logic [7:0] fraction;
    closing_reset(0);
    for (int ch = 0; ch < NCH; ch++) begin
      for (int v = 0; v < 16; v++) begin
        shift = (v < 1) ? 1 : ((v > 8) ? 8 : v);
        closing_write(13'(ch * 8), 32'(v << 4));
        closing_read(13'(ch * 8), 32'(shift << 4), $sformatf("CH_CTRL of ch %0d written shift %0d", ch, v));
      end
      for (int v = 0; v < 16; v++) begin
        delay    = (v < 1) ? 1 : ((v > 14) ? 14 : v);
        fraction = 8'(v * 37 + ch);
        closing_write(13'(ch * 8 + 2), {20'd0, 4'(v), fraction});
        closing_read(13'(ch * 8 + 2), {20'd0, 4'(delay), fraction}, $sformatf("CH_CFD of ch %0d written D %0d", ch, v));
      end
      for (int v = 0; v < 64; v++) begin
        length = (v < 1) ? 1 : ((v > 32) ? 32 : v);
        closing_write(13'(ch * 8 + 3), {18'd0, 6'(v), 5'd0, 3'(v)});
        closing_read(13'(ch * 8 + 3), {18'd0, 6'(length), 5'd0, 3'(v)}, $sformatf("CH_WIN of ch %0d written L %0d", ch, v));
      end
    end
  endtask

  // Every channel enabled while its signal stands above threshold: armed because it was disabled
  // in the cycle before, it triggers on its first enabled sample, and the flat top times out.
  task automatic closing_enable_above();
    closing_reset(0);
    for (int ch = 0; ch < NCH; ch++) closing_write(13'(ch * 8), 32'h80);
    closing_wait(200);
    set_pedestal(600);
    closing_wait(20);
    for (int ch = 0; ch < NCH; ch++) closing_write(13'(ch * 8), 32'h81);
    closing_wait(100);
    set_pedestal(20);
    closing_wait(100);
    for (int ch = 0; ch < NCH; ch++) begin
      closing_read_range(13'(ch * 8 + 5), 32'd1, 32'hFFFF, $sformatf("CH_TMO of ch %0d enabled above threshold", ch));
      closing_read(13'(ch * 8 + 4), 32'd0, $sformatf("CH_LOST of ch %0d enabled above threshold", ch));
    end
  endtask

  // evt_ready as the case drives it, after the bench's drive point
  task automatic closing_ready(input bit value);
    @(posedge clk_smp);
    #(drive_ns);
    evt_ready = value;
  endtask

  task automatic start_pulse(input int ch, input int at);
    pstart[ch] = at;
    ptmpl[ch]  = 0;
    pamp[ch]   = 600;
    ptrain[ch] = 0;
    pact[ch]   = 1;
  endtask

  // Every trigger gives one event, one timeout or one lost count, and every rising edge while
  // busy a lost count: per channel, the events since `events0` and both counters (read and
  // cleared here) account for exactly `pulses` rising edges of an enabled channel.
  task automatic account(input int events0 [NCH], input int pulses [NCH], input string what);
    logic [31:0] lost;
    logic [31:0] timeouts;
    for (int ch = 0; ch < NCH; ch++) begin
      closing_access(0, 13'(ch * 8 + 4), 32'd0, lost);
      closing_access(0, 13'(ch * 8 + 5), 32'd0, timeouts);
      if (closing_events[ch] - events0[ch] + int'(lost) + int'(timeouts) != pulses[ch]) begin
        miss($sformatf("%s: ch %0d gave %0d events, %0d lost and %0d timeouts for %0d pulses", what, ch,
                       closing_events[ch] - events0[ch], lost, timeouts, pulses[ch]));
      end
      closing_write(13'(ch * 8 + 4), 32'd0);
      closing_write(13'(ch * 8 + 5), 32'd0);
    end
  endtask

  // Behind a long stall the sorting queue is full and two channels of one group wait with
  // requests two samples apart; one transfer makes room for one grant, which the older takes, and
  // the younger is discarded at AGE_MAX. Both are disabled while they wait and pulse again: a
  // rising edge of a disabled channel is not counted. Each pair runs with either channel older and
  // at two phases of the ages, four samples apart.
  task automatic closing_contention();
    int events0 [NCH];
    int pulses  [NCH];
    int start;
    int older;
    int younger;
    int first;
    int second;
    closing_reset(0);
    closing_wait(300);
    enable_channels();
    for (int k = 0; k < 8; k++) begin
      first   = (k < 4) ? 0 : 1;
      second  = (k < 4) ? 3 : 2;
      older   = (k % 2 == 0) ? first : second;
      younger = (k % 2 == 0) ? second : first;
      for (int ch = 0; ch < NCH; ch++) begin
        events0[ch] = closing_events[ch];
        pulses[ch]  = (ch == first || ch == second) ? 1 : 3;
      end
      closing_ready(0);
      start = cyc;
      for (int r = 0; r < 3; r++) begin
        for (int ch = 0; ch < NCH; ch++) begin
          if (ch != first && ch != second) start_pulse(ch, cyc + 4 + ch);
        end
        closing_wait(128);
      end
      wait (cyc >= start + 400);
      start_pulse(older, cyc + 4);
      start_pulse(younger, cyc + 6);
      start = cyc + 4;
      closing_wait(70);
      closing_write(13'(older * 8), 32'h40);
      closing_write(13'(younger * 8), 32'h40);
      start_pulse(older, cyc + 4);
      start_pulse(younger, cyc + 4);
      wait (cyc >= start + 905 + 4 * ((k / 2) % 2));
      closing_ready(1);
      closing_ready(0);
      wait (cyc >= start + 2 + 980);
      closing_ready(1);
      closing_wait(400);
      if (closing_events[older] - events0[older] != 1 || closing_events[younger] - events0[younger] != 0) begin
        miss($sformatf("one grant for ch %0d and ch %0d, two samples younger: %0d and %0d events", older,
                       younger, closing_events[older] - events0[older], closing_events[younger] - events0[younger]));
      end
      account(events0, pulses, $sformatf("contention case %0d", k));
      closing_write(13'(older * 8), 32'h41);
      closing_write(13'(younger * 8), 32'h41);
    end

    // Full rate behind stalls, each followed by evt_ready high for one cycle in every 12 to 15:
    // the queue holds about ten events and takes a new one in the cycle in which it releases one.
    for (int ch = 0; ch < NCH; ch++) begin
      events0[ch] = closing_events[ch];
      pulses[ch]  = 0;
    end
    start = cyc;
    for (int r = 0; r < 24; r++) begin
      for (int ch = 0; ch < NCH; ch++) begin
        start_pulse(ch, start + r * 128 + 4 + 16 * ch);
        pulses[ch]++;
      end
      for (int i = 0; i < 128; i++) begin
        @(posedge clk_smp);
        #(drive_ns);
        evt_ready = (r % 6 >= 4) && ((cyc - start) % (12 + (r / 6)) == 0);
      end
    end
    closing_ready(1);
    closing_wait(1200);
    account(events0, pulses, "stall with one transfer in every 12 to 15 cycles");
  endtask

  task automatic run_closing();
    if (test != "reset_smp" && test != "wrap" && test != "registers" && test != "baseline"
        && test != "backpressure") return;
    closing        = 1;
    hvalid         = 0;
    watchdog_cycle = cyc + 200000;
    set_pedestal(100);
    case (test)
      "reset_smp": closing_resets();
      "wrap":      closing_presets();
      "registers": closing_clamps();
      "baseline":  closing_enable_above();
      "backpressure": closing_contention();
      default: ;
    endcase
    closing_wait(50);
    if (test != "backpressure") begin
      for (int ch = 0; ch < NCH; ch++) begin
        if (closing_events[ch] != 0) miss($sformatf("%0d events of ch %0d in the closing cases", closing_events[ch], ch));
      end
    end
    $display("run %s: closing cases done at cycle %0d", test, cyc);
  endtask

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
    run_closing();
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
    wait (cyc >= watchdog_cycle);
    $display("BENCH FAIL: watchdog at cycle %0d (ring %s, %0d of %0d events)", cyc, ring_done ? "done" : "busy",
             ep, events_exp);
    $error("run %s stopped by the watchdog", test);
    $finish;
  end

endmodule
