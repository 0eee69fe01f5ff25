// =============================================================================
// tb_top_regs.sv  Unit test: FIFO_PEAK of the top registers, cycle by cycle
// =============================================================================
`timescale 1ns/1ps
module tb_top_regs;

  localparam logic [12:0] A_STATUS    = 13'h044;
  localparam logic [12:0] A_FIFO_PEAK = 13'h045;
  localparam logic [12:0] A_UNUSED    = 13'h046;
  localparam int          FILL_MAX    = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = ~clk;

  logic        cfg_wr = 1'b0;
  logic        cfg_rd = 1'b0;
  logic [12:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        skew_wr;
  logic [5:0]  skew_ch;
  logic [15:0] skew_wdata;
  logic [3:0]  racc_k;
  logic [1:0]  racc_g;
  logic        racc_en;
  logic        preset_armed;
  logic        base_armed;
  logic [31:0] tsc_preset;
  logic [31:0] tb_start;
  logic [8:0]  fifo_fill = '0;
  logic [15:0] res_dropped = '0;
  logic        dropped_clear;

  tpe_top_regs dut (
    .clk_smp       (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .skew_wr       (skew_wr),
    .skew_ch       (skew_ch),
    .skew_wdata    (skew_wdata),
    .skew_rdata    (16'h0000),
    .racc_k        (racc_k),
    .racc_g        (racc_g),
    .racc_en       (racc_en),
    .sync          (1'b0),
    .preset_armed  (preset_armed),
    .base_armed    (base_armed),
    .tsc_preset    (tsc_preset),
    .tb_start      (tb_start),
    .fifo_fill     (fifo_fill),
    .res_dropped   (res_dropped),
    .dropped_clear (dropped_clear)
  );

  // ---------------------------------------------------------------------------
  // reference from the register's rule
  // ---------------------------------------------------------------------------
  // Cycle c is the cycle whose inputs the rising edge c captures, counted from 0, the first
  // edge after the release of rst_n. A read of FIFO_PEAK in cycle r returns the largest fill
  // of cycles w to r - 2, or 0 when that range is empty, where w is the cycle of the last
  // write to FIFO_PEAK, or 0.
  int     fills [$];                  // fifo_fill of every cycle since the release
  int     window_start;
  int     cyc;
  int     at;                         // cycle of the last access, for messages
  int     errors = 0;
  int     reads = 0;
  int     model_reads = 0;

  function automatic int peak_rule(int r);
    int peak;
    peak = 0;
    for (int c = window_start; c <= r - 2; c++)
      if (fills[c] > peak) peak = fills[c];
    return peak;
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", at, msg);
  endfunction

  // one cycle: inputs set at the falling edge, the read data checked at the next falling edge
  task automatic step(input bit wr, input bit rd, input logic [12:0] addr, input int fill,
                      input int model_peak = -1);
    logic [31:0] want;
    at          = cyc;
    cfg_wr      = wr;
    cfg_rd      = rd;
    cfg_addr    = addr;
    cfg_wdata   = $urandom;
    fifo_fill   = 9'(fill);
    res_dropped = 16'($urandom);
    want = '0;
    if (addr == A_FIFO_PEAK) want = 32'(peak_rule(cyc));
    else if (addr == A_STATUS) want = {res_dropped, 7'd0, 9'(fill)};
    fills.push_back(fill);
    if (wr && addr == A_FIFO_PEAK) window_start = cyc;
    @(negedge clk);
    if (rd) begin
      reads++;
      if (cfg_rdata !== want) fail($sformatf("read of %03h gave %08h, expected %08h", addr, cfg_rdata, want));
      if (model_peak >= 0) begin
        model_reads++;
        if (cfg_rdata !== 32'(model_peak))
          fail($sformatf("FIFO_PEAK %08h, the model's vector %0d", cfg_rdata, model_peak));
      end
    end
    if (cfg_done !== (wr || rd)) fail($sformatf("cfg_done %b after an access %b", cfg_done, wr || rd));
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    cyc++;
  endtask

  task automatic peak_read(input int fill, input int want);
    step(1'b0, 1'b1, A_FIFO_PEAK, fill);
    if (cfg_rdata !== 32'(want)) fail($sformatf("FIFO_PEAK %0d, the case expects %0d", cfg_rdata, want));
  endtask

  task automatic peak_write(input int fill);
    step(1'b1, 1'b0, A_FIFO_PEAK, fill);
  endtask

  task automatic idle(input int fill);
    step(1'b0, 1'b0, A_FIFO_PEAK, fill);
  endtask

  // rst_n falls between edges and rises at a falling edge; the next rising edge is cycle 0
  task automatic reset(input int low, input int fill);
    #(real'($urandom_range(1, 5)));
    rst_n = 1'b0;
    fifo_fill = 9'(fill);
    repeat (low) @(negedge clk);
    if (cfg_rdata !== '0 || cfg_done !== 1'b0) fail($sformatf("read data %08h in reset", cfg_rdata));
    rst_n = 1'b1;
    fills.delete();
    window_start = 0;
    cyc = 0;
  endtask

  // ---------------------------------------------------------------------------
  // random fill: holds, steps of a few entries and jumps, from 0 to 256
  // ---------------------------------------------------------------------------
  int level;

  function automatic int next_fill();
    int pick;
    pick = int'($urandom_range(0, 99));
    if (pick >= 97) level = FILL_MAX;
    else if (pick >= 95) level = 0;
    else if (pick >= 90) level = int'($urandom_range(0, FILL_MAX));
    else if (pick >= 75) level = level - int'($urandom_range(0, 6));
    else if (pick >= 40) level = level + int'($urandom_range(0, 3)) - 1;
    if (level < 0) level = 0;
    if (level > FILL_MAX) level = FILL_MAX;
    return level;
  endfunction

  // ---------------------------------------------------------------------------
  // vectors of the reference model: the count, then one word a cycle,
  // [31] reset, [30] write, [29] read, [28:20] fill, [19:11] the model's read value
  // ---------------------------------------------------------------------------
  logic [31:0] vec [0:65535];

  task automatic run_vectors(input string path);
    int n;
    int at_reset;
    vec[0] = '0;
    $readmemh(path, vec);
    n = int'(vec[0]);
    if (n < 1000 || n > 65535) begin
      fail($sformatf("%s: %0d vectors, expected 1,000 to 65,535", path, n));
      n = 0;
    end
    at_reset = 0;
    for (int i = 1; i <= n; i++) begin
      if (vec[i][31]) begin
        at_reset++;
        continue;
      end
      if (at_reset > 0) reset(at_reset, 0);
      at_reset = 0;
      step(vec[i][30], vec[i][29], A_FIFO_PEAK, int'(vec[i][28:20]), vec[i][29] ? int'(vec[i][19:11]) : -1);
    end
    $display("tb_top_regs: %0d vectors of the model, %0d of its reads", n, model_reads);
  endtask

  // ---------------------------------------------------------------------------
  // cases
  // ---------------------------------------------------------------------------
  initial begin
    int    seed;
    string path;
    int    fill;
    int    pick;
    int    resets;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    level = 0;
    window_start = 0;
    cyc = 0;
    resets = 0;
    repeat (2) @(negedge clk);

    // reads in the first two cycles after the reset, with a fill above 0 from the first cycle
    reset(3, 200);
    peak_read(17, 0);
    peak_read(30, 0);
    peak_read(25, 17);
    peak_read(25, 30);
    peak_read(25, 30);

    // link stalled, one event a cycle: a read lags the fill by two cycles
    idle(31);
    idle(32);
    for (int f = 33; f <= 41; f++) peak_read(f, f - 2);

    // a write in the cycle of a new peak keeps it: 0 in the cycle after, the peak after that
    idle(5);
    idle(5);
    idle(40);
    peak_write(60);
    peak_read(60, 0);
    peak_read(3, 60);
    peak_read(3, 60);
    peak_read(3, 60);

    // reads in the first two cycles after a write, with the fill falling; the write clears
    // the higher fills before it
    idle(200);
    idle(150);
    peak_write(120);
    peak_read(90, 0);
    peak_read(80, 120);
    peak_read(70, 120);
    peak_write(100);
    peak_read(100, 0);
    peak_read(100, 100);

    // fill 0
    for (int i = 0; i < 4; i++) idle(0);
    peak_write(0);
    for (int i = 0; i < 6; i++) peak_read(0, 0);

    // fill 256, the ninth bit alone
    for (int i = 0; i < 2; i++) peak_read(FILL_MAX, 0);
    for (int i = 0; i < 4; i++) peak_read(FILL_MAX, FILL_MAX);
    peak_write(FILL_MAX);
    peak_read(FILL_MAX, 0);
    peak_read(FILL_MAX, FILL_MAX);
    peak_write(255);
    peak_read(255, 0);
    peak_read(FILL_MAX, 255);
    peak_read(0, 255);
    peak_read(0, FILL_MAX);
    peak_write(0);
    peak_read(0, 0);
    peak_read(0, 0);

    // other addresses: a write to STATUS, to SKEW or to an unused address leaves the peak, a
    // STATUS read gives the fill of its own cycle, and 0x046 reads 0
    idle(77);
    step(1'b1, 1'b0, A_STATUS, 12);
    step(1'b1, 1'b0, 13'h000, 12);
    step(1'b1, 1'b0, A_UNUSED, 12);
    step(1'b1, 1'b0, 13'h1FFF, 12);
    step(1'b0, 1'b1, A_STATUS, 12);
    step(1'b0, 1'b1, A_UNUSED, 12);
    peak_read(12, 77);

    // reset in mid-window with the peak above 0, and reads in every cycle after it
    idle(180);
    idle(180);
    peak_read(180, 180);
    reset(1, 256);
    resets++;
    peak_read(44, 0);
    peak_read(9, 0);
    peak_read(9, 44);
    peak_read(9, 44);

    // random fills and accesses, with a reset now and then
    for (int i = 0; i < 20000; i++) begin
      fill = next_fill();
      pick = int'($urandom_range(0, 999));
      if (pick < 2) begin
        reset(int'($urandom_range(1, 3)), next_fill());
        resets++;
      end else if (pick < 350) step(1'b0, 1'b1, A_FIFO_PEAK, fill);
      else if (pick < 370) step(1'b1, 1'b0, A_FIFO_PEAK, fill);
      else if (pick < 420) step(1'b0, 1'b1, A_STATUS, fill);
      else if (pick < 430) step(1'b1, 1'b0, A_STATUS, fill);
      else if (pick < 440) step(1'b0, 1'b1, A_UNUSED, fill);
      // an even address is never FIFO_PEAK's
      else if (pick < 450) step(1'b1, 1'b0, 13'($urandom_range(0, 8191) & ~32'h1), fill);
      else step(1'b0, 1'b0, A_FIFO_PEAK, fill);
    end

    // vectors of the patched reference model, when the script has written them
    if ($value$plusargs("vectors=%s", path)) run_vectors(path);

    $display("tb_top_regs: %0d reads checked, %0d resets", reads, resets);
    if (errors == 0) $display("UNIT PASS tb_top_regs");
    else $display("UNIT FAIL tb_top_regs (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("UNIT FAIL tb_top_regs (watchdog)");
    $finish;
  end

endmodule
