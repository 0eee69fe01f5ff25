// =============================================================================
// tpe_racc.sv  Per-channel residual accumulator and skew step
// =============================================================================
module tpe_racc
  import tpe_pkg::*;
(
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic               scan_en,
  // residuals: [21:16] block channel, [15:0] residual W=(16,3,12)
  input  logic               res_valid,
  input  logic [21:0]        res_data,
  output logic               res_ready,
  // configuration
  input  logic [3:0]         k,                // U=(4,4,0), 0..8
  input  logic [1:0]         g,                // U=(2,2,0)
  input  logic               enable,
  // skew step
  output logic               step_valid,
  output logic [5:0]         step_ch,          // below NCH_BLOCK
  output logic signed [23:0] step,             // W=(24,11,12)
  output logic [15:0]        dropped,          // U=(16,16,0) while disabled or channel NCH_BLOCK and above
  input  logic               dropped_clear
);

  localparam int NCHAN = NCH_BLOCK;
  localparam int IW    = $clog2(NCHAN);          // entry index width

  // ---------------------------------------------------------------------------
  // clamp stage, with the loop's write enables decoded a cycle early
  // ---------------------------------------------------------------------------
  logic               take;
  logic [5:0]         res_ch;
  logic               res_ch_valid;            // the channel has an entry
  logic               use_res;
  logic               drop;
  logic signed [15:0] res_in;                  // W=(16,3,12)
  logic [NCHAN-1:0]   sel_next;

  logic               c_valid;
  logic [IW-1:0]      c_ch;
  logic signed [15:0] c_res;                   // W=(16,3,12), within +/-(8 - 2^-12)
  logic [NCHAN-1:0]   c_sel;
  logic               clk_clamp;

  assign take         = res_valid && res_ready;
  assign res_ch       = res_data[21:16];
  assign res_ch_valid = ({1'b0, res_ch} < 7'(NCHAN));
  assign use_res      = take && enable && res_ch_valid;
  assign drop         = take && !(enable && res_ch_valid);
  assign res_in       = res_data[15:0];

  // A channel with no entry selects none, so that it is never folded onto another.
  for (genvar c = 0; c < NCHAN; c++) begin : g_sel
    assign sel_next[c] = use_res && (res_ch == 6'(c));
  end

  // taken whenever a residual comes; dropped while disabled or for a channel with no entry
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      res_ready <= 1'b0;
      c_valid   <= 1'b0;
      c_sel     <= '0;
      dropped   <= '0;
    end else begin
      res_ready <= 1'b1;
      c_valid   <= use_res;
      c_sel     <= sel_next;
      // a clear keeps the residual dropped in its own cycle
      if (dropped_clear) begin
        dropped <= {15'd0, drop};
      end else if (drop && (dropped != 16'hFFFF)) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  // The gate opens on every residual taken while enabled, whatever its channel: the channel
  // comes from the residual FIFO's words, a clk_link crossing under a path delay bound,
  // and no gate enable may sit under an exception.
  tpe_cg u_cg_clamp (
    .clk     (clk_smp),
    .en      (take && enable),
    .scan_en (scan_en),
    .gclk    (clk_clamp)
  );

  always_ff @(posedge clk_clamp) begin
    c_ch  <= res_ch[IW-1:0];
    c_res <= (res_in == 16'sh8000) ? 16'sh8001 : res_in;
  end

  // ---------------------------------------------------------------------------
  // loop: read, add, write back, in one cycle
  // ---------------------------------------------------------------------------
  // No bypass is needed: a residual for the same channel in the next cycle reads the entry
  // written at this edge. The add has no saturation: at most 256 residuals of magnitude
  // 8 - 2^-12 enter an entry between clears, under 2^11, so the sum always fits.
  logic signed [23:0] acc [NCHAN];             // W=(24,11,12)
  logic [7:0]         count [NCHAN];           // U=(8,8,0) residuals in the entry

  logic signed [23:0] acc_read;                // W=(24,11,12)
  logic [7:0]         count_read;              // U=(8,8,0)
  logic [7:0]         count_last;              // U=(8,8,0) 2^K - 1
  logic signed [23:0] sum;                     // W=(24,11,12)
  logic               last;
  logic signed [23:0] acc_write;               // W=(24,11,12)
  logic [7:0]         count_write;             // U=(8,8,0)

  assign acc_read    = acc[c_ch];
  assign count_read  = count[c_ch];
  assign count_last  = 8'((9'd1 << k) - 9'd1);
  assign sum         = acc_read + {{8{c_res[15]}}, c_res};
  assign last        = (count_read >= count_last);
  assign acc_write   = last ? 24'sd0 : sum;
  assign count_write = last ? 8'd0 : count_read + 8'd1;

  for (genvar c = 0; c < NCHAN; c++) begin : g_entry
    logic               clk_entry;
    logic signed [23:0] acc_value;    // W=(24,11,12)
    logic [7:0]         count_value;  // U=(8,8,0)

    tpe_cg u_cg_entry (
      .clk     (clk_smp),
      .en      (c_sel[c]),
      .scan_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        acc_value   <= '0;
        count_value <= '0;
      end else begin
        acc_value   <= acc_write;
        count_value <= count_write;
      end
    end

    assign acc[c]   = acc_value;
    assign count[c] = count_value;
  end

  assert property (@(posedge clk_smp) disable iff (!rst_n)
                   c_valid |-> (sum <= 24'sd8388352) && (sum >= -24'sd8388352));

  // ---------------------------------------------------------------------------
  // step: (acc + 2^(K+G-1)) >>> (K+G), acc itself for K+G = 0
  // ---------------------------------------------------------------------------
  logic               p_valid;
  logic [IW-1:0]      p_ch;
  logic signed [23:0] p_sum;                   // W=(24,11,12)
  logic               clk_sum;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= c_valid && last;
    end
  end

  tpe_cg u_cg_sum (
    .clk     (clk_smp),
    .en      (c_valid && last),
    .scan_en (scan_en),
    .gclk    (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    p_ch  <= c_ch;
    p_sum <= sum;
  end

  logic [3:0]         shift;                   // U=(4,4,0), 0..11
  logic signed [24:0] half;                    // W=(25,12,12)
  logic signed [24:0] rounded;                 // W=(25,12,12)
  logic signed [24:0] shifted;                 // W=(25,12,12)
  logic               clk_step;

  // The rounding add can pass 2^23, so it is one bit wider than the accumulator.
  assign shift   = k + {2'd0, g};
  assign half    = (shift == 4'd0) ? 25'sd0 : (25'sd1 <<< (shift - 4'd1));
  assign rounded = {p_sum[23], p_sum} + half;
  assign shifted = rounded >>> shift;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= p_valid;
    end
  end

  tpe_cg u_cg_step (
    .clk     (clk_smp),
    .en      (p_valid),
    .scan_en (scan_en),
    .gclk    (clk_step)
  );

  always_ff @(posedge clk_step) begin
    step_ch <= 6'(p_ch);
    step    <= shifted[23:0];
  end

  // the shifted step fits W=(24,11,12)
  assert property (@(posedge clk_smp) disable iff (!rst_n) p_valid |-> (shifted[24] == shifted[23]));

endmodule
