// =============================================================================
// tb_efifo.sv  Unit test: event FIFO full and empty, residual FIFO
// =============================================================================
`timescale 1ns/1ps
module tb_efifo;

  localparam int NEVT = 1200;
  localparam int NRES = 300;

  logic clk_smp = 1'b0;
  logic clk_link = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_link_n = 1'b0;

  always #3.2255 clk_smp = ~clk_smp;
  always #5.0 clk_link = ~clk_link;

  // event FIFO and link
  logic        reserve = 1'b0;
  logic [7:0]  res_addr;
  logic        room;
  logic [8:0]  fill;
  logic        wr_valid;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_ready;

  tpe_efifo u_efifo (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .reserve    (reserve),
    .res_addr   (res_addr),
    .room       (room),
    .fill       (fill),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .rd_valid   (fifo_valid),
    .rd_data    (fifo_data),
    .rd_ready   (fifo_ready)
  );

  logic        link_evt_valid;
  logic [63:0] link_evt_data;
  logic        link_evt_ready = 1'b0;
  logic        link_res_valid = 1'b0;
  logic [31:0] link_res_data = '0;
  logic        link_res_ready;
  logic        res_valid;
  logic [21:0] res_data;
  logic        res_ready = 1'b0;

  tpe_link u_link (
    .clk_link       (clk_link),
    .rst_link_n     (rst_link_n),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_ready     (fifo_ready),
    .link_evt_valid (link_evt_valid),
    .link_evt_data  (link_evt_data),
    .link_evt_ready (link_evt_ready),
    .link_res_valid (link_res_valid),
    .link_res_data  (link_res_data),
    .link_res_ready (link_res_ready),
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  function automatic logic [63:0] word(input int n);
    return {32'(n) ^ 32'h5A5A_5A5A, 32'(n)};
  endfunction

  int errors = 0;

  // writer: reserve at retire, carry the address through two stages, then write
  int          reserved = 0;
  logic        m_valid = 1'b0;
  logic [7:0]  m_addr;
  logic [63:0] m_data;
  logic        s_valid = 1'b0;
  logic [7:0]  s_addr;
  logic [63:0] s_data;
  bit          writing = 1'b0;
  int          max_fill = 0;
  bit          room_low = 1'b0;

  always @(negedge clk_smp) begin
    reserve = writing && room && (reserved < NEVT) && ($urandom_range(0, 9) < 9);
    if (int'(fill) > max_fill) max_fill = int'(fill);
    if (rst_smp_n && !room && writing) room_low = 1'b1;
  end

  always @(posedge clk_smp) begin
    if (!rst_smp_n) begin
      reserved = 0;
    end
    m_valid <= reserve && rst_smp_n;
    if (reserve && rst_smp_n) begin
      m_addr   <= res_addr;
      m_data   <= word(reserved);
      reserved <= reserved + 1;
    end
    s_valid <= m_valid && rst_smp_n;
    s_addr  <= m_addr;
    s_data  <= m_data;
  end

  assign wr_valid = s_valid;
  assign wr_addr  = s_addr;
  assign wr_data  = s_data;

  // reader: the output register holds between rising edges, so the transfer is known at the falling edge
  int received = 0;
  int mode = 0;                       // 0 random, 1 stalled, 2 always ready

  always @(negedge clk_link) begin
    if (rst_link_n) begin
      case (mode)
        0:       link_evt_ready = ($urandom_range(0, 1) == 0);
        1:       link_evt_ready = 1'b0;
        default: link_evt_ready = 1'b1;
      endcase
      if (link_evt_valid && link_evt_ready) begin
        if (link_evt_data != word(received)) begin
          $error("event %0d: %h, expected %h", received, link_evt_data, word(received));
          errors++;
        end
        received++;
      end
    end
  end

  // residuals: clk_link in, clk_smp out, in order
  bit res_taking = 1'b0;
  int res_sent = 0;
  int res_got = 0;
  bit res_stall = 1'b0;
  bit res_was_full = 1'b0;


  always @(negedge clk_link) begin
    if (rst_link_n) begin
      if (res_taking) begin
        res_sent++;
        link_res_valid = 1'b0;
      end
      if (link_res_valid && !link_res_ready) res_was_full = 1'b1;
      if (!link_res_valid && res_sent < NRES && $urandom_range(0, 3) != 0) begin
        link_res_valid = 1'b1;
        link_res_data  = {10'($urandom), 22'(res_sent * 7919)};
      end
      res_taking = link_res_valid && link_res_ready;
    end
  end

  always @(negedge clk_smp) begin
    if (rst_smp_n) begin
      res_ready = !res_stall && ($urandom_range(0, 3) != 0);
      if (res_valid && res_ready) begin
        if (res_data != 22'(res_got * 7919)) begin
          $error("residual %0d: %h, expected %h", res_got, res_data, 22'(res_got * 7919));
          errors++;
        end
        res_got++;
      end
    end
  end

  // Both sides enter reset together, as from the one reset pin, and the clk_link side leaves
  // first: nothing is offered or taken until the clk_smp side has left too.
  task automatic reset_both();
    #($urandom_range(0, 9000) * 1ps);
    rst_smp_n  = 1'b0;
    rst_link_n = 1'b0;
    repeat (4) @(negedge clk_link);
    received       = 0;
    res_sent       = 0;
    res_got        = 0;
    res_taking     = 1'b0;
    link_res_valid = 1'b0;
    rst_link_n     = 1'b1;
    repeat (20) begin
      @(negedge clk_link);
      if (link_res_ready || link_evt_valid) begin
        $error("link port active while clk_smp side is in reset");
        errors++;
      end
    end
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    reset_both();

    // traffic, then a reset in mid-traffic with both FIFOs holding words
    writing = 1'b1;
    while (received < 100) @(negedge clk_link);
    mode = 1;
    res_stall = 1'b1;
    repeat (50) @(negedge clk_link);
    if (fill == 9'd0 || !res_valid) begin
      $error("FIFOs empty before the reset in traffic");
      errors++;
    end
    reset_both();
    mode = 0;

    // random reader
    while (received < 300) @(negedge clk_link);
    res_stall = 1'b0;

    // reader stalled for 600 cycles: the FIFO fills and the writer stops
    mode = 1;
    repeat (600) @(negedge clk_link);
    if (max_fill != 256 || !room_low) begin
      $error("stalled reader: fill reached %0d, room low %0b", max_fill, room_low);
      errors++;
    end

    // drain
    mode = 2;
    while ((received < NEVT || res_got < NRES) && $time < 100us) @(negedge clk_link);
    repeat (20) begin
      @(negedge clk_link);
      if (link_evt_valid) begin
        $error("event offered from an empty FIFO");
        errors++;
      end
    end
    if (received != NEVT || fill != 9'd0) begin
      $error("%0d of %0d events, fill %0d at the end", received, NEVT, fill);
      errors++;
    end
    if (res_got != NRES || !res_was_full) begin
      $error("%0d of %0d residuals, residual FIFO full seen %0b", res_got, NRES, res_was_full);
      errors++;
    end
    $display("efifo: %0d events, fill up to %0d; %0d residuals", received, max_fill, res_got);
    if (errors == 0) $display("UNIT PASS tb_efifo");
    else $display("UNIT FAIL tb_efifo (%0d errors)", errors);
    $finish;
  end

endmodule
