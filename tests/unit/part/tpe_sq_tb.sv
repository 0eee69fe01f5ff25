// =============================================================================
// tpe_sq_tb.sv  Sorting queue order under random inserts and stalls
// =============================================================================
`timescale 1ns/1ps
module tpe_sq_tb;
  import tpe_pkg::*;

  localparam int NEVT = 5000;
  localparam int KW   = TW + CHW;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              ins_valid = 1'b0;
  logic [TW-1:0]     ins_time = '0;
  logic [CHW-1:0]    ins_ch = '0;
  logic [EW-1:0]     ins_energy = '0;
  logic [TW-1:0]     release_time;
  logic              evt_valid;
  logic              evt_ready = 1'b0;
  logic [EVT_W-1:0]  evt_data;
  logic              pop;
  logic              out_load;
  logic              head_valid;
  logic [TW-1:0]     head_time;
  logic [TW-1:0]     out_time;
  logic              busy;

  // reference: the keys held, and the energy that goes with each
  logic [KW-1:0]     held [$];
  logic [EW-1:0]     held_energy [$];
  logic [KW-1:0]     last_key;
  logic              have_last = 1'b0;
  logic [KW-1:0]     sent [$];
  logic [EW-1:0]     sent_energy [$];
  int                count = 0;
  int                inserted = 0;
  int                delivered = 0;
  int                errors = 0;

  always #3.2255 clk = ~clk;

  // the queue's own release, for the reference
  assign pop = dut.pop;

  tpe_sq dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ins_valid    (ins_valid),
    .ins_time     (ins_time),
    .ins_ch       (ins_ch),
    .ins_energy   (ins_energy),
    .release_time (release_time),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .out_load     (out_load),
    .head_valid   (head_valid),
    .head_time    (head_time),
    .out_time     (out_time),
    .busy         (busy)
  );

  // modular order of keys and times
  function automatic logic key_before(input logic [KW-1:0] a, input logic [KW-1:0] b);
    logic [KW-1:0] gap;
    gap = b - a;
    return (gap != '0) && !gap[KW-1];
  endfunction

  function automatic logic time_le(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] gap;
    gap = b - a;
    return !gap[TW-1];
  endfunction

  function automatic int smallest();
    int best = 0;
    for (int i = 1; i < held.size(); i++) begin
      if (key_before(held[i], held[best])) begin
        best = i;
      end
    end
    return best;
  endfunction

  // H starts near the 2^44 wrap and advances in random steps; new keys lie after H, as the
  // horizon guarantees in the partition
  logic [TW-1:0] h = TW'(44'hFFF_FFFF_0000);
  assign release_time = h;

  initial begin
    logic [TW-1:0]  t;
    logic [TW-1:0]  h_next;
    logic [CHW-1:0] c;
    int             j;
    // a falling edge, so that flops on stopped clocks reset too
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    while (inserted < NEVT) begin
      @(negedge clk);
      ins_valid <= 1'b0;
      h_next = h;
      if ($urandom_range(0, 3) == 0) begin
        h_next = h + TW'($urandom_range(0, 9000));
      end
      h <= h_next;
      if (count < SQ_DEPTH && $urandom_range(0, 2) != 0) begin
        t = h_next + TW'($urandom_range(1, 60000));
        c = CHW'($urandom_range(0, NCH - 1));
        if ($urandom_range(0, 7) == 0 && held.size() != 0) begin
          // equal time on another channel, ordered by channel
          j = $urandom_range(0, held.size() - 1);
          if (!time_le(held[j][KW-1:CHW], h_next)) begin
            t = held[j][KW-1:CHW];
            c = held[j][CHW-1:0] + CHW'($urandom_range(1, NCH - 1));
          end
        end
        foreach (held[i]) begin
          if (held[i] == {t, c}) begin
            t = t + TW'(1);
          end
        end
        ins_valid  <= 1'b1;
        ins_time   <= t;
        ins_ch     <= c;
        ins_energy <= EW'($urandom);
        inserted++;
      end
      evt_ready <= ($urandom_range(0, 4) != 0);
    end
    @(negedge clk);
    ins_valid <= 1'b0;
    h <= h + TW'(200000);
    evt_ready <= 1'b1;
    repeat (SQ_DEPTH + 10) @(negedge clk);
    if (held.size() != 0 || delivered != NEVT || busy) begin
      $error("not drained: %0d held, %0d of %0d delivered", held.size(), delivered, NEVT);
      errors++;
    end
    if (errors == 0) begin
      $display("SQ PASS %0d events in order", delivered);
    end else begin
      $error("SQ FAIL %0d errors", errors);
    end
    $finish;
  end

  // reference update and checks at each edge
  always @(posedge clk) begin
    int k;
    int waiting;
    if (rst_n) begin
      // every released event reaches the port once, in release order, from two output registers
      waiting = sent.size();
      if (evt_valid !== (waiting != 0)) begin
        $error("evt_valid %b with %0d events released", evt_valid, waiting);
        errors++;
      end
      if (evt_valid && evt_ready) begin
        if (sent.size() == 0) begin
          $error("event without release");
          errors++;
        end else begin
          if (evt_data != {sent[0][CHW-1:0], sent[0][KW-1:CHW], sent_energy[0]} || out_time != sent[0][KW-1:CHW]) begin
            $error("event %h, expected key %h", evt_data, sent[0]);
            errors++;
          end
          void'(sent.pop_front());
          void'(sent_energy.pop_front());
          delivered++;
        end
      end

      // the arbiter's count drops when an event enters the first output register
      if (out_load !== ((pop && (waiting == 0 || (waiting == 1 && evt_ready))) || (waiting == 2 && evt_ready))) begin
        $error("out_load %b with %0d events released, pop %b, ready %b", out_load, waiting, pop, evt_ready);
        errors++;
      end

      // a due head leaves whenever an output register is free
      if (held.size() != 0) begin
        k = smallest();
        if (head_valid !== 1'b1 || head_time !== held[k][KW-1:CHW]) begin
          $error("head %h, expected %h", head_time, held[k][KW-1:CHW]);
          errors++;
        end
        if (time_le(held[k][KW-1:CHW], h) && waiting < 2 && !pop) begin
          $error("due key %h not released", held[k]);
          errors++;
        end
        if (pop) begin
          if (!time_le(held[k][KW-1:CHW], h)) begin
            $error("key %h released before H %h", held[k], h);
            errors++;
          end
          if (have_last && key_before(held[k], last_key)) begin
            $error("key %h after %h", held[k], last_key);
            errors++;
          end
          sent.push_back(held[k]);
          sent_energy.push_back(held_energy[k]);
          last_key  = held[k];
          have_last = 1'b1;
          held.delete(k);
          held_energy.delete(k);
          count--;
        end
      end else if (pop || head_valid) begin
        $error("pop or head with an empty queue");
        errors++;
      end
      if (ins_valid) begin
        held.push_back({ins_time, ins_ch});
        held_energy.push_back(ins_energy);
        count++;
      end
    end
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
