// =============================================================================
// tpe_chan_regs.sv  Channel configuration registers and event counters
// =============================================================================
module tpe_chan_regs (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        scan_en,
  // register access
  input  logic        cfg_wr,
  input  logic [2:0]  cfg_reg,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,    // bits 31:14 belong to no field
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,
  // counted events
  input  logic        lost_trigger,
  input  logic        lost_discard,
  input  logic        timeout,
  input  logic [17:0] base,         // U=(18,10,8)
  // configuration in effect
  output logic        enable,
  output logic [2:0]  shift_m1,     // baseline shift - 1, shift 1..8
  output logic [9:0]  threshold,    // U=(10,10,0)
  output logic [7:0]  fraction,     // U=(8,0,8)
  output logic [3:0]  delay,        // D, 1..14
  output logic [2:0]  pre,          // P, 0..7
  output logic [4:0]  length_m1     // L - 1, L = 1..32
);

  localparam logic [2:0] CH_CTRL = 3'd0;
  localparam logic [2:0] CH_THR  = 3'd1;
  localparam logic [2:0] CH_CFD  = 3'd2;
  localparam logic [2:0] CH_WIN  = 3'd3;
  localparam logic [2:0] CH_LOST = 3'd4;
  localparam logic [2:0] CH_TMO  = 3'd5;
  localparam logic [2:0] CH_BASE = 3'd6;

  logic [3:0]  wr_cfg;   // one clock gate each for CH_CTRL .. CH_WIN
  logic [3:0]  clk_cfg;
  logic        clk_ctrl;
  logic        clk_thr;
  logic        clk_cfd;
  logic        clk_win;
  logic        clr_lost;
  logic        clr_tmo;
  logic        en_lost;
  logic        en_tmo;
  logic        clk_lost;
  logic        clk_tmo;
  logic [15:0] lost;     // U=(16,16,0)
  logic [15:0] tmo;      // U=(16,16,0)
  logic [16:0] lost_sum; // U=(17,17,0)
  logic [16:0] tmo_sum;  // U=(17,17,0)

  // write field clamps
  logic [3:0] wr_shift;
  logic [3:0] wr_delay;
  logic [5:0] wr_length;
  logic [3:0] shift;
  logic [5:0] length;

  assign wr_shift  = cfg_wdata[7:4];
  assign wr_delay  = cfg_wdata[11:8];
  assign wr_length = cfg_wdata[13:8];

  // clock gates
  for (genvar i = 0; i < 4; i++) begin : g_cfg_gate
    assign wr_cfg[i] = cfg_wr && (cfg_reg == 3'(i));
    tpe_cg u_cg (
      .clk     (clk_smp),
      .en      (wr_cfg[i]),
      .scan_en (scan_en),
      .gclk    (clk_cfg[i])
    );
  end

  assign clk_ctrl = clk_cfg[0];
  assign clk_thr  = clk_cfg[1];
  assign clk_cfd  = clk_cfg[2];
  assign clk_win  = clk_cfg[3];

  // CH_CTRL
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      enable   <= 1'b0;
      shift_m1 <= 3'd3;
    end else begin
      enable <= cfg_wdata[0];
      if (wr_shift == 4'd0) begin
        shift_m1 <= 3'd0;
      end else if (wr_shift > 4'd8) begin
        shift_m1 <= 3'd7;
      end else begin
        shift_m1 <= 3'(wr_shift - 4'd1);
      end
    end
  end

  // CH_THR
  always_ff @(posedge clk_thr or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 10'd20;
    end else begin
      threshold <= cfg_wdata[9:0];
    end
  end

  // CH_CFD
  always_ff @(posedge clk_cfd or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= 8'h80;
      delay    <= 4'd4;
    end else begin
      fraction <= cfg_wdata[7:0];
      if (wr_delay == 4'd0) begin
        delay <= 4'd1;
      end else if (wr_delay == 4'd15) begin
        delay <= 4'd14;
      end else begin
        delay <= wr_delay;
      end
    end
  end

  // CH_WIN
  always_ff @(posedge clk_win or negedge rst_n) begin
    if (!rst_n) begin
      pre       <= 3'd2;
      length_m1 <= 5'd15;
    end else begin
      pre <= cfg_wdata[2:0];
      if (wr_length == 6'd0) begin
        length_m1 <= 5'd0;
      end else if (wr_length > 6'd32) begin
        length_m1 <= 5'd31;
      end else begin
        length_m1 <= 5'(wr_length - 6'd1);
      end
    end
  end

  // counters, 16-bit saturating; a write clears them and keeps the increments of its own cycle
  assign clr_lost = cfg_wr && (cfg_reg == CH_LOST);
  assign clr_tmo  = cfg_wr && (cfg_reg == CH_TMO);
  assign en_lost  = clr_lost || lost_trigger || lost_discard;
  assign en_tmo   = clr_tmo || timeout;
  assign lost_sum = {1'b0, lost} + 17'(lost_trigger) + 17'(lost_discard);
  assign tmo_sum  = {1'b0, tmo} + 17'd1;

  tpe_cg u_cg_lost (
    .clk     (clk_smp),
    .en      (en_lost),
    .scan_en (scan_en),
    .gclk    (clk_lost)
  );

  tpe_cg u_cg_tmo (
    .clk     (clk_smp),
    .en      (en_tmo),
    .scan_en (scan_en),
    .gclk    (clk_tmo)
  );

  always_ff @(posedge clk_lost or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 16'd0;
    end else if (clr_lost) begin
      lost <= 16'(lost_trigger) + 16'(lost_discard);
    end else if (lost_sum[16]) begin
      lost <= 16'hffff;
    end else begin
      lost <= lost_sum[15:0];
    end
  end

  always_ff @(posedge clk_tmo or negedge rst_n) begin
    if (!rst_n) begin
      tmo <= 16'd0;
    end else if (clr_tmo) begin
      tmo <= 16'(timeout);
    end else if (tmo_sum[16]) begin
      tmo <= 16'hffff;
    end else begin
      tmo <= tmo_sum[15:0];
    end
  end

  // read-back; the clamped value in effect is read
  assign shift  = {1'b0, shift_m1} + 4'd1;
  assign length = {1'b0, length_m1} + 6'd1;

  always_comb begin
    cfg_rdata = 32'd0;
    case (cfg_reg)
      CH_CTRL: cfg_rdata = {24'd0, shift, 3'd0, enable};
      CH_THR:  cfg_rdata = {22'd0, threshold};
      CH_CFD:  cfg_rdata = {20'd0, delay, fraction};
      CH_WIN:  cfg_rdata = {18'd0, length, 5'd0, pre};
      CH_LOST: cfg_rdata = {16'd0, lost};
      CH_TMO:  cfg_rdata = {16'd0, tmo};
      CH_BASE: cfg_rdata = {14'd0, base};
      default: cfg_rdata = 32'd0;
    endcase
  end

endmodule
