// =============================================================================
// tpe_skew.sv  Channel skew table and link time stage
// =============================================================================
module tpe_skew
  import tpe_pkg::*;
(
  input  logic               clk_smp,
  input  logic               rst_n,
  input  logic               scan_en,
  // merged event
  input  logic               mrg_valid,
  input  logic [63:0]        mrg_data,     // [63:58] block channel, [57:14] T U=(44,32,12), [13:0] energy
  input  logic [7:0]         mrg_addr,
  input  logic [31:0]        tsc_offset,   // U=(32,32,0)
  // event with link time, toward the event FIFO
  output logic               evt_valid,
  output logic [63:0]        evt_data,     // [63:58] channel, [57:14] link time U=(44,32,12), [13:0] energy
  output logic [7:0]         evt_addr,
  // ring access
  input  logic               ring_wr,
  input  logic [5:0]         ring_ch,      // NCH_BLOCK and above: ignored
  input  logic [15:0]        ring_wdata,   // W=(16,3,12)
  input  logic [5:0]         read_ch,
  output logic [15:0]        read_data,    // W=(16,3,12), 0 for NCH_BLOCK and above
  // step from the residual accumulator
  input  logic               step_valid,
  input  logic [5:0]         step_ch,      // below NCH_BLOCK
  input  logic signed [23:0] step          // W=(24,11,12)
);

  localparam int NSKEW = NCH_BLOCK;
  localparam int IW    = $clog2(NSKEW);  // entry index width
  localparam logic signed [24:0] SKEW_MAX = 25'sd32767;   // 8 - 2^-12

  logic signed [15:0] skew [NSKEW];       // W=(16,3,12)

  // ---------------------------------------------------------------------------
  // step: skew' = sat(skew - step)
  // ---------------------------------------------------------------------------
  logic signed [15:0] step_old;           // W=(16,3,12)
  logic signed [24:0] step_diff;          // W=(25,12,12)
  logic signed [15:0] step_new;           // W=(16,3,12)

  assign step_old  = skew[step_ch[IW-1:0]];
  assign step_diff = {{9{step_old[15]}}, step_old} - {step[23], step};

  always_comb begin
    if (step_diff > SKEW_MAX) begin
      step_new = 16'sd32767;
    end else if (step_diff < -SKEW_MAX) begin
      step_new = -16'sd32767;
    end else begin
      step_new = step_diff[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // table, one local gate an entry
  // ---------------------------------------------------------------------------
  // A ring write and a step of the same channel in one cycle: the write is kept and the
  // step is dropped.
  for (genvar c = 0; c < NSKEW; c++) begin : g_entry
    logic               sel_ring;
    logic               sel_step;
    logic               clk_entry;
    logic signed [15:0] value;        // W=(16,3,12)

    assign sel_ring = ring_wr && (ring_ch == 6'(c));
    assign sel_step = step_valid && (step_ch == 6'(c)) && !sel_ring;

    tpe_cg u_cg_entry (
      .clk     (clk_smp),
      .en      (sel_ring || sel_step),
      .scan_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sel_ring ? ring_wdata : step_new;
      end
    end

    assign skew[c] = value;
  end

  assign read_data = ({1'b0, read_ch} < 7'(NSKEW)) ? skew[read_ch[IW-1:0]] : 16'd0;

  // ---------------------------------------------------------------------------
  // link time = T + sext(skew[ch]) + tsc_offset * 2^12, modulo 2^44, in two stages:
  // the skew read beside T + tsc_offset * 2^12, then the skew add
  // ---------------------------------------------------------------------------
  logic               read_valid;
  logic [5:0]         read_chan;          // block channel
  logic [13:0]        read_energy;        // U=(14,14,0)
  logic [7:0]         read_addr;
  logic [TW-1:0]      read_base;          // U=(44,32,12) T + tsc_offset * 2^12
  logic signed [15:0] read_skew;          // W=(16,3,12)
  logic [TW-1:0]      link_time;          // U=(44,32,12)
  logic               clk_read;
  logic               clk_stage;

  tpe_cg u_cg_read (
    .clk     (clk_smp),
    .en      (mrg_valid),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      evt_valid  <= 1'b0;
    end else begin
      read_valid <= mrg_valid;
      evt_valid  <= read_valid;
    end
  end

  always_ff @(posedge clk_read) begin
    read_chan   <= mrg_data[63:58];
    read_energy <= mrg_data[13:0];
    read_addr   <= mrg_addr;
    read_base   <= mrg_data[57:14] + {tsc_offset, 12'd0};
    read_skew   <= skew[mrg_data[58 +: IW]];
  end

  assign link_time = read_base + {{(TW-16){read_skew[15]}}, read_skew};

  tpe_cg u_cg_stage (
    .clk     (clk_smp),
    .en      (read_valid),
    .scan_en (scan_en),
    .gclk    (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    evt_data <= {read_chan, link_time, read_energy};
    evt_addr <= read_addr;
  end

  // the merger and the accumulator send only channels that have an entry
  assert property (@(posedge clk_smp) disable iff (!rst_n) mrg_valid |-> ({1'b0, mrg_data[63:58]} < 7'(NSKEW)));
  assert property (@(posedge clk_smp) disable iff (!rst_n) step_valid |-> ({1'b0, step_ch} < 7'(NSKEW)));

endmodule
