// =============================================================================
// tpe_div.sv  Pipelined divider for the fine time
// =============================================================================
module tpe_div
  import tpe_pkg::*;
(
  input  logic                      clk,          // regional clock
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [CHW-1:0]            in_ch,
  input  logic [NCH-1:0][YW-1:0]    req_y0,       // W=(15,11,3) y(n-1) >= 0
  input  logic [NCH-1:0][YW-1:0]    req_y1,       // W=(15,11,3) y(n) < 0
  output logic                      out_valid,    // last stage
  output logic [CHW-1:0]            out_ch,
  output logic [12:0]               out_q13,      // U=(13,0,13) y0/(y0 - y1), truncated
  output logic                      lead_valid,   // an event is in div or at its input
  output logic [CHW-1:0]            lead_ch,      // the one furthest along, the oldest
  output logic                      busy
);

  // Restoring division q13 = floor(y0*2^13 / (y0 - y1)). Since 0 <= y0 < y0 - y1 <= 2^15 - 1, every
  // partial remainder stays below the divisor and fits 15 bits. Stage 1 takes the operands, stage 2
  // finds 3*den and the first quotient bit, stages 3 to 8 two bits each from 4*rem - k*den, k = 3..0,
  // found in parallel.
  localparam int NS = 8;
  localparam int QA = (NS - 1) * (NS - 1);        // quotient bits held in stages 2 to 8

  logic [NS:0]       valid;
  logic [NS:1]       stage_clk;
  logic [CHW-1:0]    ch   [0:NS];
  logic [14:0]       rem  [1:NS-1];               // U=(15,12,3) partial remainder, below den
  logic [14:0]       den  [1:NS-1];               // U=(15,12,3) y0 - y1
  logic [16:0]       den3 [2:NS-1];               // U=(17,14,3) 3*den
  logic [QA-1:0]     quo;
  logic [YW-1:0]     y0;                          // W=(15,11,3)
  logic [YW-1:0]     y1;                          // W=(15,11,3)
  logic [14:0]       den_in;                      // U=(15,12,3)
  logic [14:0]       rem_s1;                      // U=(15,12,3)
  logic [14:0]       den_s1;                      // U=(15,12,3)
  logic [15:0]       twice;                       // U=(16,13,3) 2*rem
  logic              first;
  logic [14:0]       rem_s2;                      // U=(15,12,3)
  logic [14:0]       den_s2;                      // U=(15,12,3)
  logic [16:0]       den3_s2;                     // U=(17,14,3)
  logic              quo_s2;

  assign valid[0] = in_valid;
  assign ch[0]    = in_ch;

  // valid chain on the regional clock, data behind one gate a stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[NS:1] <= '0;
    end else begin
      valid[NS:1] <= valid[NS-1:0];
    end
  end

  for (genvar k = 1; k <= NS; k++) begin : g_stage
    logic [CHW-1:0] ch_q;

    tpe_cg u_cg (
      .clk     (clk),
      .en      (valid[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      ch_q <= ch[k-1];
    end

    assign ch[k] = ch_q;
  end

  // stage 1: operands of the granted channel
  assign y0     = req_y0[in_ch];
  assign y1     = req_y1[in_ch];
  assign den_in = y0[14:0] - y1[14:0];           // exact, y0 - y1 lies in [1, 2^15 - 1]

  always_ff @(posedge stage_clk[1]) begin
    rem_s1 <= y0[14:0];
    den_s1 <= den_in;
  end

  assign rem[1] = rem_s1;
  assign den[1] = den_s1;

  // stage 2: 3*den and one bit
  assign twice = {rem[1], 1'b0};
  assign first = (twice >= {1'b0, den[1]});

  always_ff @(posedge stage_clk[2]) begin
    rem_s2  <= first ? (twice[14:0] - den[1]) : twice[14:0];
    den_s2  <= den[1];
    den3_s2 <= {2'b00, den[1]} + {1'b0, den[1], 1'b0};
    quo_s2  <= first;
  end

  assign rem[2]  = rem_s2;
  assign den[2]  = den_s2;
  assign den3[2] = den3_s2;
  assign quo[0]  = quo_s2;

  // stages 3 to 8: two bits each; stage k holds 2k-3 bits from quo[(k-2)^2]
  for (genvar k = 3; k <= NS; k++) begin : g_step
    localparam int OFF    = (k - 2) * (k - 2);
    localparam int W      = 2 * k - 3;
    localparam int OFF_IN = (k - 3) * (k - 3);
    logic [16:0]  four;       // U=(17,14,3) 4*rem
    // a difference that is kept is below den, so its bits 16:15 are 0
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0]  less1;      // W=(18,14,3) 4*rem - den
    logic [17:0]  less2;      // W=(18,14,3) 4*rem - 2*den
    logic [17:0]  less3;      // W=(18,14,3) 4*rem - 3*den
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0]   bits;
    logic [W-1:0] quo_q;

    assign four  = {rem[k-1], 2'b00};
    assign less1 = {1'b0, four} - {3'b000, den[k-1]};
    assign less2 = {1'b0, four} - {2'b00, den[k-1], 1'b0};
    assign less3 = {1'b0, four} - {1'b0, den3[k-1]};
    assign bits  = !less3[17] ? 2'd3 : (!less2[17] ? 2'd2 : (!less1[17] ? 2'd1 : 2'd0));

    always_ff @(posedge stage_clk[k]) begin
      quo_q <= {quo[OFF_IN +: W-2], bits};
    end

    assign quo[OFF +: W] = quo_q;

    if (k < NS) begin : g_carry
      logic [14:0] next;      // U=(15,12,3)
      logic [14:0] rem_q;
      logic [14:0] den_q;
      logic [16:0] den3_q;

      always_comb begin
        case (bits)
          2'd3:    next = less3[14:0];
          2'd2:    next = less2[14:0];
          2'd1:    next = less1[14:0];
          default: next = four[14:0];
        endcase
      end

      always_ff @(posedge stage_clk[k]) begin
        rem_q  <= next;
        den_q  <= den[k-1];
        den3_q <= den3[k-1];
      end

      assign rem[k]  = rem_q;
      assign den[k]  = den_q;
      assign den3[k] = den3_q;
    end
  end

  // events leave div in the order they entered it
  always_comb begin
    lead_ch = in_ch;
    for (int k = 1; k <= NS; k++) begin
      if (valid[k]) begin
        lead_ch = ch[k];
      end
    end
  end

  assign lead_valid = |valid;
  assign out_valid  = valid[NS];
  assign out_ch     = ch[NS];
  assign out_q13    = quo[QA-1 -: 13];
  assign busy       = |valid[NS:1];

  // operands as the crossing defines them
  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (!y0[YW-1] && y1[YW-1]));

endmodule
