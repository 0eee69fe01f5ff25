// =============================================================================
// tb_skew_sat.sv  Unit test: SKEW_SAT of skew unit and registers
// =============================================================================
`timescale 1ns/1ps
module tb_skew_sat;

  localparam logic [12:0] A_STATUS = 13'h044;
  localparam int          NCASES   = 19;
  localparam int          NWORDS   = 65535;
  localparam realtime     RESET_MIN = 20ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2255 clk = ~clk;

  // access and step inputs
  logic               cfg_wr = 1'b0;
  logic               cfg_rd = 1'b0;
  logic [12:0]        cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic               step_valid = 1'b0;
  logic [5:0]         step_ch = '0;
  logic signed [23:0] step = '0;           // W=(24,11,12)
  logic [8:0]         fifo_fill = '0;      // U=(9,9,0)
  logic [15:0]        res_dropped = '0;    // U=(16,16,0)

  // between the units, as the top wires them
  logic               skew_wr;
  logic [5:0]         skew_ch;
  logic [15:0]        skew_wdata;          // W=(16,3,12)
  logic [15:0]        skew_rdata;          // W=(16,3,12)
  logic               skew_saturated;
  logic               dropped_clear;

  // outputs
  logic               cfg_done;
  logic [31:0]        cfg_rdata;
  logic               evt_valid;
  logic [63:0]        evt_data;
  logic [7:0]         evt_addr;
  logic [3:0]         racc_k;
  logic [1:0]         racc_g;
  logic               racc_en;
  logic               preset_armed;
  logic               base_armed;
  logic [31:0]        tsc_preset;
  logic [31:0]        tb_start;

  tpe_skew u_skew (
    .clk_smp        (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .mrg_valid      (1'b0),
    .mrg_data       (64'd0),
    .mrg_addr       (8'd0),
    .tsc_offset     (32'd0),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .evt_addr       (evt_addr),
    .ring_wr        (skew_wr),
    .ring_ch        (skew_ch),
    .ring_wdata     (skew_wdata),
    .read_ch        (cfg_addr[5:0]),
    .read_data      (skew_rdata),
    .step_valid     (step_valid),
    .step_ch        (step_ch),
    .step           (step),
    .step_saturated (skew_saturated)
  );

  tpe_top_regs u_regs (
    .clk_smp        (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_done       (cfg_done),
    .cfg_rdata      (cfg_rdata),
    .skew_wr        (skew_wr),
    .skew_ch        (skew_ch),
    .skew_wdata     (skew_wdata),
    .skew_rdata     (skew_rdata),
    .racc_k         (racc_k),
    .racc_g         (racc_g),
    .racc_en        (racc_en),
    .sync           (1'b0),
    .preset_armed   (preset_armed),
    .base_armed     (base_armed),
    .tsc_preset     (tsc_preset),
    .tb_start       (tb_start),
    .fifo_fill      (fifo_fill),
    .res_dropped    (res_dropped),
    .dropped_clear  (dropped_clear),
    .skew_saturated (skew_saturated)
  );

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
  int errors = 0;
  int cycles = 0;
  int status_reads = 0;
  int status_ones = 0;
  int skew_reads = 0;
  int pulses = 0;
  int reset_cycles = 0;
  int at;                                  // vector of the cycle, for messages
  realtime reset_start;
  int cases [NCASES + 1];

  function automatic void fail(string msg);
    errors++;
    if (errors <= 20) $display("ERROR vector %0d: %s", at, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // vectors of the reference model: the count, then one word a cycle,
  // [127] reset, [126] write, [125] read, [124:112] address, [111:80] data,
  // [79] step_valid, [78:73] step_ch, [72:49] step, [48:40] fill, [39:24] dropped,
  // [23] step_saturated, [22] STATUS[9], [21:6] SKEW read value, [5:0] case
  // ---------------------------------------------------------------------------
  logic [127:0] vec [0:NWORDS];

  // One cycle from the falling edge before its rising edge to the falling edge after it.
  // The reset is asserted between the falling and the rising edge, so the rising edge of
  // a reset cycle takes none of its inputs; it is released at a falling edge.
  task automatic run_cycle(input logic [127:0] word);
    logic        reset;
    logic [31:0] want;
    reset = word[127];
    if (!reset && !rst_n) begin
      if ($realtime - reset_start < RESET_MIN)
        fail($sformatf("reset held %0.2f ns, below the specification's 20 ns", ($realtime - reset_start) / 1ns));
      rst_n = 1'b1;
    end

    // registers of this cycle, before its inputs act
    if (skew_saturated !== word[23])
      fail($sformatf("step_saturated %b, the model %b", skew_saturated, word[23]));
    if (skew_saturated === 1'b1) pulses++;

    cfg_wr      = word[126];
    cfg_rd      = word[125];
    cfg_addr    = word[124:112];
    cfg_wdata   = word[111:80];
    step_valid  = word[79];
    step_ch     = word[78:73];
    step        = word[72:49];
    fifo_fill   = word[48:40];
    res_dropped = word[39:24];
    if (word[5:0] > 6'(NCASES)) fail($sformatf("case %0d unknown", word[5:0]));
    else cases[word[5:0]]++;

    if (reset) begin
      reset_cycles++;
      if (rst_n) begin
        #(real'($urandom_range(300, 2800)) / 1000.0);
        rst_n = 1'b0;
        reset_start = $realtime;
      end
    end
    @(negedge clk);

    if (reset) begin
      if (cfg_rdata !== '0 || cfg_done !== 1'b0 || skew_saturated !== 1'b0)
        fail($sformatf("in reset: read data %08h, done %b, step_saturated %b", cfg_rdata, cfg_done, skew_saturated));
    end else begin
      if (cfg_done !== (word[126] || word[125]))
        fail($sformatf("cfg_done %b after an access %b", cfg_done, word[126] || word[125]));
      if (word[125]) begin
        if (word[124:112] == A_STATUS) begin
          want = {word[39:24], 6'd0, word[22], word[48:40]};
          status_reads++;
          if (word[22]) status_ones++;
        end else if (word[124:118] == 7'd0) begin
          want = {16'd0, word[21:6]};
          skew_reads++;
        end else begin
          want = 'x;
          fail($sformatf("read of %03h, an address that the vectors do not check", word[124:112]));
        end
        if (!$isunknown(want) && cfg_rdata !== want)
          fail($sformatf("read of %03h gave %08h, the model %08h", word[124:112], cfg_rdata, want));
      end
    end
    cycles++;
  endtask

  task automatic run_vectors(input string path);
    int n;
    // A word of all ones, a write and a read at once, marks an entry that the file left out.
    foreach (vec[i]) vec[i] = '1;
    vec[0] = '0;
    $readmemh(path, vec);
    n = int'(vec[0][31:0]);
    if (vec[0][127:32] !== '0 || n < 1000 || n > NWORDS) begin
      fail($sformatf("%s: count %h, expected 1,000 to 65,535 vectors", path, vec[0]));
      n = 0;
    end
    for (int i = 1; i <= n; i++) begin
      at = i;
      if ($isunknown(vec[i]) || vec[i][126:125] == 2'b11) begin
        fail("vector missing, unknown or with a write and a read");
        break;
      end
      run_cycle(vec[i]);
    end
    $display("tb_skew_sat: %0d vectors of the model, %0d cycles run", n, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // run
  // ---------------------------------------------------------------------------
  initial begin
    int    seed;
    string path;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (cases[i]) cases[i] = 0;
    at = 0;

    // The reset falls after time 0, so the asynchronous reset sees an edge in four states.
    #1;
    rst_n = 1'b0;
    reset_start = $realtime;
    repeat (2) @(negedge clk);

    if ($value$plusargs("vectors=%s", path)) run_vectors(path);
    else fail("no +vectors file");

    $display("tb_skew_sat: %0d STATUS reads (%0d of SKEW_SAT 1), %0d SKEW reads, %0d pulses, %0d reset cycles",
             status_reads, status_ones, skew_reads, pulses, reset_cycles);
    for (int i = 1; i <= NCASES; i++) begin
      $display("tb_skew_sat: case %0d run %0d times", i, cases[i]);
      if (cases[i] == 0) begin
        at = 0;
        fail($sformatf("case %0d is not in the vectors", i));
      end
    end
    if (status_reads == 0 || status_ones == 0 || status_ones == status_reads || skew_reads == 0 || pulses == 0) begin
      at = 0;
      fail("the vectors read no STATUS value of 0 and of 1, no skew value or no pulse");
    end

    if (errors == 0) $display("UNIT PASS tb_skew_sat");
    else $display("UNIT FAIL tb_skew_sat (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("UNIT FAIL tb_skew_sat (watchdog)");
    $finish;
  end

endmodule
