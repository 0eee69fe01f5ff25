// =============================================================================
// tb_racc.sv  Unit test: residual accumulator loop and skew steps
// =============================================================================
`timescale 1ns/1ps
module tb_racc;
  import tpe_pkg::*;

  localparam int NB = NCH_BLOCK;          // channels with an entry; the field reaches 63

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = ~clk;

  // accumulator
  logic               res_valid = 1'b0;
  logic [21:0]        res_data = '0;
  logic               res_ready;
  logic [3:0]         k = 4'd8;
  logic [1:0]         g = 2'd0;
  logic               enable = 1'b1;
  logic               step_valid;
  logic [5:0]         step_ch;
  logic signed [23:0] step;
  logic [15:0]        dropped;
  logic               dropped_clear = 1'b0;

  tpe_racc u_racc (
    .clk_smp    (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .k          (k),
    .g          (g),
    .enable     (enable),
    .step_valid (step_valid),
    .step_ch    (step_ch),
    .step       (step),
    .dropped       (dropped),
    .dropped_clear (dropped_clear)
  );

  // skew table
  logic        ring_wr = 1'b0;
  logic [5:0]  ring_ch = '0;
  logic [15:0] ring_wdata = '0;
  logic [5:0]  read_ch = '0;
  logic [15:0] read_data;
  logic        evt_valid;
  logic [63:0] evt_data;
  logic [7:0]  evt_addr;

  tpe_skew u_skew (
    .clk_smp    (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .mrg_valid  (1'b0),
    .mrg_data   (64'd0),
    .mrg_addr   (8'd0),
    .tsc_offset (32'd0),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_addr   (evt_addr),
    .ring_wr    (ring_wr),
    .ring_ch    (ring_ch),
    .ring_wdata (ring_wdata),
    .read_ch    (read_ch),
    .read_data  (read_data),
    .step_valid (step_valid),
    .step_ch    (step_ch),
    .step       (step)
  );

  // reference model
  longint model_acc [64];
  int     model_count [64];
  int     model_skew [64];
  int     exp_ch [$];
  longint exp_step [$];
  int     errors = 0;
  int     steps_seen = 0;
  int     collisions = 0;
  int     model_dropped = 0;
  bit     collide = 1'b0;

  function automatic int sat_skew(input longint v);
    if (v > 32767) return 32767;
    if (v < -32767) return -32767;
    return int'(v);
  endfunction

  // drive one residual at the falling edge; the model takes it at once
  task automatic send(input int ch, input int value);
    int r;
    longint half;
    int shift;
    res_valid = 1'b1;
    res_data  = {ch[5:0], value[15:0]};
    if (dropped_clear) begin
      model_dropped = (!enable || ch >= NB) ? 1 : 0;
    end else if (!enable || ch >= NB) begin
      if (model_dropped < 65535) model_dropped++;
    end else begin
      r = (value == -32768) ? -32767 : value;
      model_acc[ch] += r;
      if (model_count[ch] >= (1 << k) - 1) begin
        shift = int'(k) + int'(g);
        half  = (shift == 0) ? 0 : (longint'(1) << (shift - 1));
        exp_ch.push_back(ch);
        exp_step.push_back((model_acc[ch] + half) >>> shift);
        model_acc[ch]   = 0;
        model_count[ch] = 0;
      end else begin
        model_count[ch]++;
      end
    end
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  task automatic idle(input int n);
    repeat (n) @(negedge clk);
  endtask

  // steps and ring writes, checked at the falling edge before the edge that applies them
  always @(negedge clk) begin
    if (rst_n) begin
      ring_wr = 1'b0;
      if (step_valid) begin
        steps_seen++;
        if (exp_ch.size() == 0) begin
          $error("unexpected step ch %0d value %0d", step_ch, step);
          errors++;
        end else begin
          if ((int'(step_ch) != exp_ch[0]) || (longint'(step) != exp_step[0])) begin
            $error("step ch %0d value %0d, expected ch %0d value %0d", step_ch, step, exp_ch[0], exp_step[0]);
            errors++;
          end
          void'(exp_ch.pop_front());
          void'(exp_step.pop_front());
        end
        if (collide) begin
          // a ring write to the stepped channel in the same cycle is kept, the step is lost
          ring_wr    = 1'b1;
          ring_ch    = step_ch;
          ring_wdata = 16'h0123;
          model_skew[step_ch] = 'h0123;
          collide    = 1'b0;
          collisions++;
        end else begin
          model_skew[step_ch] = sat_skew(longint'(model_skew[step_ch]) - longint'(step));
        end
      end
    end
  end

  // every address of the field: the channels without an entry read 0
  task automatic check_skew(input string what);
    for (int c = 0; c < 64; c++) begin
      read_ch = 6'(c);
      #0.1;
      if (int'($signed(read_data)) != ((c < NB) ? model_skew[c] : 0)) begin
        $error("%s: skew[%0d] = %0d, expected %0d", what, c, $signed(read_data), model_skew[c]);
        errors++;
      end
    end
    @(negedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (model_acc[c]) begin
      model_acc[c]   = 0;
      model_count[c] = 0;
      model_skew[c]  = 0;
    end

    idle(3);
    rst_n = 1'b1;
    idle(3);
    if (!res_ready) begin
      $error("res_ready low after reset");
      errors++;
    end

    // full scale, back to back, one channel: K = 8, G = 0
    k = 4'd8;
    g = 2'd0;
    for (int n = 0; n < 512; n++) send(9, 32767);
    for (int n = 0; n < 256; n++) send(9, -32768);
    idle(6);
    check_skew("full scale");

    // back to back with every shift, interleaved channels
    for (int kk = 0; kk <= 8; kk++) begin
      for (int gg = 0; gg < 4; gg++) begin
        k = 4'(kk);
        g = 2'(gg);
        for (int n = 0; n < (1 << kk) + 3; n++) begin
          send((n % 3 == 0) ? 20 : 21, (n % 2 == 0) ? 32767 : -32768 + int'($urandom_range(0, 3)));
        end
        idle(2);
        // leave every entry empty before K changes
        for (int c = 0; c < NB; c++) begin
          while (model_count[c] != 0) send(c, int'($urandom_range(0, 65535)) - 32768);
        end
        idle(6);
      end
    end
    check_skew("all shifts");

    // random residuals over the whole channel field, a step that meets a ring write
    k = 4'd1;
    g = 2'd2;
    for (int n = 0; n < 3000; n++) begin
      if (n == 1500) collide = 1'b1;
      if ($urandom_range(0, 3) == 0) begin
        idle(1);
      end else begin
        send(int'($urandom_range(0, 63)), int'($urandom_range(0, 65535)) - 32768);
      end
    end
    idle(6);
    check_skew("random");

    // Residuals for channels NB and 63, which have no entry, amid valid ones: each is counted
    // as dropped and leaves every entry as it was. With K = 1, channels 0 and NB - 1 wait one
    // residual short of a step, so that at NCH = 8 channel 32 or 63 folded onto its low five
    // bits would step them at once. At NCH = 16 every channel number has an entry.
    for (int c = 0; c < NB; c++) begin
      while (model_count[c] != 0) send(c, int'($urandom_range(0, 65535)) - 32768);
    end
    idle(6);
    k = 4'd1;
    g = 2'd0;
    check_skew("before the absent channels");
    if (NB < 64) begin
      int dropped_before;
      int steps_before;
      dropped_before = int'(dropped);
      steps_before   = steps_seen;
      send(0, 4000);
      send(NB - 1, -4000);
      send(NB, 32767);
      send(5, 100);
      send(63, -32768);
      send(NB, 32767);
      send(63, 32767);
      send(5, 100);
      idle(6);
      if (steps_seen != steps_before + 1) begin
        $error("%0d steps amid the absent channels, expected 1 (channel 5)", steps_seen - steps_before);
        errors++;
      end
      // four residuals went to channels without an entry
      if (int'(dropped) != dropped_before + 4 || int'(dropped) != model_dropped) begin
        $error("dropped %0d, expected %0d", dropped, dropped_before + 4);
        errors++;
      end
      check_skew("absent channels");
      send(0, 4000);
      send(NB - 1, -4000);
      idle(6);
      if (steps_seen != steps_before + 3) begin
        $error("channels 0 and %0d did not step after their second residual", NB - 1);
        errors++;
      end
      check_skew("after the absent channels");

      // a clear in the cycle of a dropped residual leaves a count of one
      dropped_clear = 1'b1;
      send(63, 1);
      dropped_clear = 1'b0;
      idle(2);
      if (dropped != 16'd1 || model_dropped != 1) begin
        $error("dropped %0d after a clear with a dropped residual, expected 1", dropped);
        errors++;
      end
    end

    // disabled: taken and dropped
    enable = 1'b0;
    for (int n = 0; n < 10; n++) send(3, 1000);
    idle(4);
    if (int'(dropped) != model_dropped) begin
      $error("dropped %0d, expected %0d", dropped, model_dropped);
      errors++;
    end
    check_skew("disabled");

    if (exp_ch.size() != 0) begin
      $error("%0d steps missing", exp_ch.size());
      errors++;
    end
    if (collisions != 1) begin
      $error("ring write and step never met");
      errors++;
    end
    $display("racc: %0d steps checked", steps_seen);
    if (errors == 0) $display("UNIT PASS tb_racc");
    else $display("UNIT FAIL tb_racc (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
