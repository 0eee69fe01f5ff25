// =============================================================================
// tpe_div_tb.sv  Divider against a reference over random operands
// =============================================================================
`timescale 1ns/1ps
module tpe_div_tb;
  import tpe_pkg::*;

  localparam int NEVT = 4000;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   in_valid = 1'b0;
  logic [CHW-1:0]         in_ch = '0;
  logic [NCH-1:0][YW-1:0] req_y0 = '0;
  logic [NCH-1:0][YW-1:0] req_y1 = '0;
  logic                   out_valid;
  logic [CHW-1:0]         out_ch;
  logic [12:0]            out_q13;
  logic                   lead_valid;
  logic [CHW-1:0]         lead_ch;
  logic                   busy;

  int unsigned            exp_ch [$];
  int unsigned            exp_q13 [$];
  int                     checked = 0;
  int                     errors = 0;

  always #3.2255 clk = ~clk;

  tpe_div dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_ch     (in_ch),
    .req_y0    (req_y0),
    .req_y1    (req_y1),
    .out_valid  (out_valid),
    .out_ch     (out_ch),
    .out_q13    (out_q13),
    .lead_valid (lead_valid),
    .lead_ch    (lead_ch),
    .busy       (busy)
  );

  // q13 = floor(y0*2^13/(y0-y1))
  function automatic int unsigned q13_ref(input int y0, input int y1);
    return int'((longint'(y0) * 8192) / longint'(y0 - y1));
  endfunction

  // operands, with the edges of the range drawn often
  function automatic int pick_y0();
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 16383;
      2: return $urandom_range(0, 7);
      default: return $urandom_range(0, 16383);
    endcase
  endfunction

  function automatic int pick_y1();
    case ($urandom_range(0, 5))
      0: return -1;
      1: return -16384;
      2: return -int'($urandom_range(1, 7));
      default: return -int'($urandom_range(1, 16384));
    endcase
  endfunction

  // stimulus on the falling edge, random gaps, back to back most of the time
  initial begin
    int y0;
    int y1;
    int c;
    // a falling edge, so that flops on stopped clocks reset too
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    for (int n = 0; n < NEVT; n++) begin
      c  = $urandom_range(0, NCH - 1);
      y0 = pick_y0();
      y1 = pick_y1();
      req_y0[c] <= YW'(y0);
      req_y1[c] <= YW'(y1);
      in_ch     <= CHW'(c);
      in_valid  <= 1'b1;
      exp_ch.push_back(c);
      exp_q13.push_back(q13_ref(y0, y1));
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        in_valid <= 1'b0;
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (20) @(negedge clk);
    if (exp_ch.size() != 0) begin
      $error("%0d results missing", exp_ch.size());
      errors++;
    end
    if (busy) begin
      $error("divider still busy when drained");
      errors++;
    end
    if (errors == 0 && checked == NEVT) begin
      $display("DIV PASS %0d quotients", checked);
    end else begin
      $error("DIV FAIL %0d errors, %0d checked", errors, checked);
    end
    $finish;
  end

  // results in order, one per cycle; the oldest event in flight is reported
  always @(posedge clk) begin
    if (rst_n && (lead_valid != (exp_ch.size() != 0) || (lead_valid && lead_ch != CHW'(exp_ch[0])))) begin
      $error("lead %b ch %0d, %0d in flight", lead_valid, lead_ch, exp_ch.size());
      errors++;
    end
    if (rst_n && out_valid) begin
      if (exp_ch.size() == 0) begin
        $error("result without an operand");
        errors++;
      end else begin
        if (out_ch != CHW'(exp_ch[0]) || out_q13 != 13'(exp_q13[0])) begin
          $error("ch %0d q13 %0d, expected ch %0d q13 %0d", out_ch, out_q13, exp_ch[0], exp_q13[0]);
          errors++;
        end
        void'(exp_ch.pop_front());
        void'(exp_q13.pop_front());
        checked++;
      end
    end
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
