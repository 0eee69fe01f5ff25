// =============================================================================
// tb_mrg.sv  Unit test: input queues and merge order with horizons
// =============================================================================
`timescale 1ns/1ps
module tb_mrg;
  import tpe_pkg::*;

  localparam int NP     = 4;
  localparam int NTIE   = 2;            // tie block: T = X for every stream, then X + 100
  localparam int NRAND  = 400;          // random block, stalls and horizons
  localparam int NBURST = 200;          // one stream at a time, full rate
  localparam int NEV    = NTIE + NRAND + NBURST;
  localparam logic [43:0] X = 44'hFFF_FFFF_F000;   // near the wrap of U=(44,32,12)
  localparam logic [43:0] SAMPLE = 44'd4096;       // one sample in U=(44,32,12)

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = ~clk;

  // streams
  logic [NP-1:0]         evt_valid = '0;
  logic [NP-1:0]         evt_ready;
  logic [NP-1:0][EVT_W-1:0] evt_data = '0;
  logic [NP-1:0][43:0]   evt_horizon = '0;
  logic [NP-1:0]         head_valid;
  logic [NP-1:0][EVT_W-1:0] head_data;
  logic [NP-1:0][43:0]   horizon;
  logic [NP-1:0]         pop;

  for (genvar p = 0; p < NP; p++) begin : g_inq
    localparam int FAR = ((p == 0) || (p == NP - 1)) ? 1 : 0;

    tpe_inq #(
      .LONG  (FAR),
      .DEPTH ((FAR != 0) ? 5 : 3)
    ) u_inq (
      .clk_smp     (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .evt_valid   (evt_valid[p]),
      .evt_ready   (evt_ready[p]),
      .evt_data    (evt_data[p]),
      .evt_horizon (evt_horizon[p]),
      .head_valid  (head_valid[p]),
      .head_data   (head_data[p]),
      .horizon     (horizon[p]),
      .pop         (pop[p])
    );
  end

  logic        room = 1'b0;
  logic [7:0]  res_addr = '0;
  logic        retire;
  logic        mrg_valid;
  logic [63:0] mrg_data;
  logic [7:0]  mrg_addr;

  tpe_mrg u_mrg (
    .clk_smp    (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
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

  // event lists, T nondecreasing in each stream
  logic [EVT_W-1:0] events [NP][NEV];
  int          sent [NP];
  int          seen [NP];
  int          errors = 0;

  function automatic logic [43:0] ev_time(input logic [EVT_W-1:0] e);
    return e[57:14];
  endfunction

  // the partition's event with the block channel p * NCH + c in place of its local channel
  function automatic logic [63:0] block_word(input int p, input logic [EVT_W-1:0] e);
    return {6'(p * NCH + int'(e[EVT_W-1 -: CHW])), e[57:0]};
  endfunction

  function automatic logic time_le(input logic [43:0] a, input logic [43:0] b);
    logic [43:0] d;
    d = b - a;
    return !d[43];
  endfunction

  initial begin
    logic [43:0] t;
    for (int p = 0; p < NP; p++) begin
      t = X;
      for (int n = 0; n < NEV; n++) begin
        if (n == 1) begin
          t = X + 44'd100;
        end else if (n == NTIE + NRAND) begin
          t = X + 44'd2000000 + 44'(p) * 44'd1000000;
        end else if (n > 0) begin
          // whole samples in half of the block, so that streams often tie
          if (n < NTIE + NRAND / 2) t = t + 44'($urandom_range(0, 2) * 4096);
          else t = t + 44'($urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 4000));
        end
        events[p][n] = {CHW'($urandom_range(0, NCH - 1)), t, 14'($urandom_range(0, 16383))};
      end
      sent[p] = 0;
      seen[p] = 0;
    end
  end

  // partition models: output register, valid held until taken, horizon at or below every T not sent
  // evt_ready holds from one rising edge to the next, so the transfer is known at the falling edge
  logic [NP-1:0] taking = '0;
  logic          directed = 1'b1;      // the directed cases drive the streams first

  always @(negedge clk) begin
    if (rst_n && !directed) begin
      for (int p = 0; p < NP; p++) begin
        int slack;
        if (taking[p]) begin
          sent[p]++;
          evt_valid[p] = 1'b0;
        end
        if (sent[p] < NEV) begin
          if (!evt_valid[p]) begin
            if (sent[p] >= NTIE + NRAND) evt_valid[p] = 1'b1;
            else if (sent[p] < NTIE + NRAND / 2) evt_valid[p] = ($urandom_range(0, 9) < 4);
            else evt_valid[p] = ($urandom_range(0, 9) < 7);
            evt_data[p] = events[p][sent[p]];
          end
          if (sent[p] < NTIE) slack = int'($urandom_range(1, 30));
          else if ($urandom_range(0, 3) != 0) slack = 0;
          else slack = int'($urandom_range(0, 30));
          evt_horizon[p] = ev_time(events[p][sent[p]]) - 44'(slack);
        end else begin
          evt_valid[p]   = 1'b0;
          evt_horizon[p] = ev_time(events[p][NEV-1]) + 44'h100_0000_0000;
        end
        taking[p] = evt_valid[p] && evt_ready[p];
      end
    end
  end

  // room of the event FIFO
  int outputs = 0;

  always @(negedge clk) begin
    if (rst_n && !directed) begin
      room = (outputs >= NP * (NTIE + NRAND)) || ($urandom_range(0, 9) < 8);
    end
  end

  // merged stream: every event once, in stream order, T nondecreasing
  logic [43:0] last_time;
  int          last_part = 0;
  int          first_out [NP];
  int          last_out [NP];
  int          cycle = 0;
  int          full_cycles = 0;
  int          full_retires = 0;

  // merge rate, read 1 ns after the falling edge when the inputs have settled
  always begin
    @(negedge clk);
    #1;
    if (rst_n && !directed && head_valid == '1 && room) begin
      full_cycles++;
      if (retire) full_retires++;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (rst_n && !directed && mrg_valid) begin
      int p;
      p = int'(mrg_data[63:58]) / NCH;
      if (int'(mrg_data[63:58]) >= NP * NCH) begin
        $error("block channel %0d beyond the %0d channels", mrg_data[63:58], NP * NCH);
        errors++;
        p = 0;
      end
      if (seen[p] >= NEV || mrg_data != block_word(p, events[p][seen[p]])) begin
        $error("stream %0d event %0d out of order or unknown", p, seen[p]);
        errors++;
      end
      if (outputs > 0 && !time_le(last_time, mrg_data[57:14])) begin
        $error("T %h after %h", mrg_data[57:14], last_time);
        errors++;
      end
      if (outputs > 0 && last_time == mrg_data[57:14] && p < last_part) begin
        $error("T %h: partition %0d after partition %0d", last_time, p, last_part);
        errors++;
      end
      if (outputs < NP && p != outputs) begin
        $error("tie: partition %0d came out as event %0d", p, outputs);
        errors++;
      end
      if (seen[p] == NTIE + NRAND) first_out[p] = cycle;
      if (seen[p] == NEV - 1) last_out[p] = cycle;
      last_time = mrg_data[57:14];
      last_part = p;
      seen[p]++;
      outputs++;
    end
  end

  // ---------------------------------------------------------------------------
  // directed cases: equal times at the heads and horizons
  // ---------------------------------------------------------------------------
  logic [63:0]   merged [$];           // merge register words of the directed cases
  logic [NP-1:0] offer_taken;

  always @(negedge clk) begin
    if (rst_n && directed && mrg_valid) begin
      merged.push_back(mrg_data);
    end
  end

  // n cycles; a transfer seen at a falling edge takes place at the next rising edge
  task automatic step_cycles(input int n);
    repeat (n) begin
      for (int p = 0; p < NP; p++) begin
        offer_taken[p] = evt_valid[p] && evt_ready[p];
      end
      @(negedge clk);
      #1;
      for (int p = 0; p < NP; p++) begin
        if (offer_taken[p]) evt_valid[p] = 1'b0;
      end
    end
  endtask

  task automatic offer(input int p, input logic [43:0] t, output logic [EVT_W-1:0] e);
    if (evt_valid[p]) begin
      $error("stream %0d offered a second event before the first was taken", p);
      errors++;
    end
    e            = {CHW'($urandom_range(0, NCH - 1)), t, 14'($urandom_range(0, 16383))};
    evt_valid[p] = 1'b1;
    evt_data[p]  = e;
  endtask

  task automatic expect_out(input string what, input int p, input logic [EVT_W-1:0] e);
    logic [63:0] w;
    if (merged.size() == 0) begin
      $error("%s: nothing merged, expected partition %0d", what, p);
      errors++;
    end else begin
      w = merged.pop_front();
      if (w != block_word(p, e)) begin
        $error("%s: merged %h, expected %h from partition %0d", what, w, block_word(p, e), p);
        errors++;
      end
    end
  endtask

  task automatic expect_none(input string what);
    if (merged.size() != 0) begin
      $error("%s: %0d events merged, expected none (first %h)", what, merged.size(), merged[0]);
      errors++;
      merged.delete();
    end
  endtask

  int directed_cases = 0;

  task automatic run_directed();
    logic [43:0]      t;
    logic [43:0]      ahead;
    logic [EVT_W-1:0] e0;
    logic [EVT_W-1:0] e1;
    room = 1'b1;

    // Partition 0 has no head and horizon 1000.0, partition 1 a head at T = 1000.0: it waits
    // until partition 0's horizon passes 1000.0, and partition 0's own T = 1000.0 leaves first.
    t     = 44'd1000 * SAMPLE;
    ahead = t + 44'd50 * SAMPLE;
    evt_horizon = {ahead, ahead, t, t};
    step_cycles(4);
    offer(1, t, e1);
    step_cycles(20);
    expect_none("partition 1 at 1000.0 beside partition 0's horizon 1000.0");
    offer(0, t, e0);
    step_cycles(20);
    expect_out("partition 0 at 1000.0", 0, e0);
    expect_none("partition 1 after partition 0 left, its horizon still 1000.0");
    evt_horizon[0] = t + 44'd1;
    step_cycles(20);
    expect_out("partition 1 once partition 0's horizon passed 1000.0", 1, e1);
    expect_none("after the two events at 1000.0");
    directed_cases++;

    // a higher stream's horizon that reaches T is enough
    t = 44'd1100 * SAMPLE;
    evt_horizon = {t, t, t, t};
    step_cycles(4);
    offer(0, t, e0);
    step_cycles(20);
    expect_out("partition 0 at 1100.0 with every other horizon at 1100.0", 0, e0);
    expect_none("after partition 0 at 1100.0");
    directed_cases++;

    // every pair at one time: higher first, lower first, both together; the lower leaves first
    for (int i = 0; i < NP; i++) begin
      for (int j = i + 1; j < NP; j++) begin
        for (int order = 0; order < 3; order++) begin
          string tag;
          tag   = $sformatf("pair %0d,%0d order %0d", i, j, order);
          t     = t + 44'd100 * SAMPLE;
          ahead = t + 44'd50 * SAMPLE;
          for (int q = 0; q < NP; q++) begin
            evt_horizon[q] = (q == i || q == j) ? t : ahead;
          end
          step_cycles(4);
          if (order == 0) begin
            offer(j, t, e1);
            step_cycles(20);
            expect_none({tag, ": higher stream waits for the lower one's horizon"});
            offer(i, t, e0);
          end else if (order == 1) begin
            offer(i, t, e0);
            step_cycles(20);
            expect_out({tag, ": lower stream beside the higher one's horizon"}, i, e0);
            offer(j, t, e1);
          end else begin
            offer(i, t, e0);
            offer(j, t, e1);
          end
          step_cycles(20);
          if (order != 1) begin
            expect_out({tag, ": lower stream first"}, i, e0);
          end
          expect_none({tag, ": higher stream while the lower one's horizon equals T"});
          evt_horizon[i] = ahead;
          step_cycles(20);
          expect_out({tag, ": higher stream"}, j, e1);
          expect_none(tag);
          directed_cases++;
        end
      end
    end

    // quiet streams with horizons before the random block's first event
    for (int q = 0; q < NP; q++) begin
      evt_horizon[q] = X - 44'd100;
    end
    step_cycles(10);
    expect_none("end of the directed cases");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    #1;
    run_directed();
    directed = 1'b0;
    while (outputs < NP * NEV && cycle < 20000) @(negedge clk);
    for (int p = 0; p < NP; p++) begin
      if (seen[p] != NEV) begin
        $error("stream %0d: %0d of %0d events out", p, seen[p], NEV);
        errors++;
      end else if (last_out[p] - first_out[p] != NBURST - 1) begin
        $error("stream %0d alone: %0d events took %0d cycles", p, NBURST, last_out[p] - first_out[p] + 1);
        errors++;
      end
    end
    if (full_retires != full_cycles || full_cycles == 0) begin
      $error("retired %0d in %0d cycles with every head and room", full_retires, full_cycles);
      errors++;
    end
    if (directed_cases != 20) begin
      $error("%0d of 20 directed cases ran", directed_cases);
      errors++;
    end
    $display("mrg: %0d directed cases, %0d events, %0d of %0d full cycles retired", directed_cases, outputs, full_retires, full_cycles);
    if (errors == 0) $display("UNIT PASS tb_mrg");
    else $display("UNIT FAIL tb_mrg (%0d errors)", errors);
    $finish;
  end

endmodule
