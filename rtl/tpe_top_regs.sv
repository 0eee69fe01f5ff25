// =============================================================================
// tpe_top_regs.sv  Top configuration and status registers on clk_smp
// =============================================================================
module tpe_top_regs (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        scan_en,
  // access from the ring crossing
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [12:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  // skew table
  output logic        skew_wr,
  output logic [5:0]  skew_ch,
  output logic [15:0] skew_wdata,     // W=(16,3,12)
  input  logic [15:0] skew_rdata,     // W=(16,3,12)
  // residual accumulator
  output logic [3:0]  racc_k,
  output logic [1:0]  racc_g,
  output logic        racc_en,
  // time base
  input  logic        sync,
  output logic        preset_armed,
  output logic        base_armed,
  output logic [31:0] tsc_preset,     // U=(32,32,0)
  output logic [31:0] tb_start,       // U=(32,32,0)
  // status
  input  logic [8:0]  fifo_fill,      // U=(9,9,0)
  input  logic [15:0] res_dropped,    // U=(16,16,0)
  output logic        dropped_clear
);

  // address map
  localparam logic [12:0] ADDR_RACC_CTRL  = 13'h040;
  localparam logic [12:0] ADDR_TSC_PRESET = 13'h041;
  localparam logic [12:0] ADDR_TB_START   = 13'h042;
  localparam logic [12:0] ADDR_SYNC_ARM   = 13'h043;
  localparam logic [12:0] ADDR_STATUS     = 13'h044;

  logic hit_skew;
  logic wr_racc;
  logic wr_preset;
  logic wr_start;
  logic wr_arm;

  assign hit_skew  = (cfg_addr[12:6] == 7'd0);
  assign wr_racc   = cfg_wr && (cfg_addr == ADDR_RACC_CTRL);
  assign wr_preset = cfg_wr && (cfg_addr == ADDR_TSC_PRESET);
  assign wr_start  = cfg_wr && (cfg_addr == ADDR_TB_START);
  assign wr_arm    = cfg_wr && (cfg_addr == ADDR_SYNC_ARM);

  // STATUS: a write clears the dropped-residual count
  assign dropped_clear = cfg_wr && (cfg_addr == ADDR_STATUS);

  // skew write port: SKEW spans 0x000 to 0x03F, and the table holds only the block
  // channels below NCH_BLOCK; it ignores a write above them and reads 0 there
  // The raw value -32768 lies outside the symmetric range and is stored as -32767.
  assign skew_wr    = cfg_wr && hit_skew;
  assign skew_ch    = cfg_addr[5:0];
  assign skew_wdata = (cfg_wdata[15:0] == 16'h8000) ? 16'h8001 : cfg_wdata[15:0];

  // RACC_CTRL: K above 8 is stored as 8, the bound that keeps the accumulator exact
  logic       clk_racc;
  logic [3:0] k_written;              // U=(4,4,0)

  assign k_written = (cfg_wdata[3:0] > 4'd8) ? 4'd8 : cfg_wdata[3:0];

  tpe_cg u_cg_racc (
    .clk     (clk_smp),
    .en      (wr_racc),
    .scan_en (scan_en),
    .gclk    (clk_racc)
  );

  always_ff @(posedge clk_racc or negedge rst_n) begin
    if (!rst_n) begin
      racc_k  <= '0;
      racc_g  <= '0;
      racc_en <= 1'b0;
    end else begin
      racc_k  <= k_written;
      racc_g  <= cfg_wdata[5:4];
      racc_en <= cfg_wdata[8];
    end
  end

  // TSC_PRESET
  logic clk_preset;

  tpe_cg u_cg_preset (
    .clk     (clk_smp),
    .en      (wr_preset),
    .scan_en (scan_en),
    .gclk    (clk_preset)
  );

  always_ff @(posedge clk_preset or negedge rst_n) begin
    if (!rst_n) begin
      tsc_preset <= '0;
    end else begin
      tsc_preset <= cfg_wdata;
    end
  end

  // TB_START
  logic clk_start;

  tpe_cg u_cg_start (
    .clk     (clk_smp),
    .en      (wr_start),
    .scan_en (scan_en),
    .gclk    (clk_start)
  );

  always_ff @(posedge clk_start or negedge rst_n) begin
    if (!rst_n) begin
      tb_start <= '0;
    end else begin
      tb_start <= cfg_wdata;
    end
  end

  // SYNC_ARM
  // A write in the cycle of a sync strobe is kept for the next strobe; the strobe acts on the
  // values armed before it.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      preset_armed <= 1'b0;
      base_armed   <= 1'b0;
    end else if (wr_arm) begin
      preset_armed <= cfg_wdata[0];
      base_armed   <= cfg_wdata[1];
    end else if (sync) begin
      preset_armed <= 1'b0;
      base_armed   <= 1'b0;
    end
  end

  // read data, registered; the access completes one cycle after it starts
  logic [31:0] rdata_next;

  always_comb begin
    rdata_next = '0;
    if (hit_skew) begin
      rdata_next = {16'd0, skew_rdata};
    end else begin
      case (cfg_addr)
        ADDR_RACC_CTRL:  rdata_next = {23'd0, racc_en, 2'd0, racc_g, racc_k};
        ADDR_TSC_PRESET: rdata_next = tsc_preset;
        ADDR_TB_START:   rdata_next = tb_start;
        ADDR_SYNC_ARM:   rdata_next = {30'd0, base_armed, preset_armed};
        ADDR_STATUS:     rdata_next = {res_dropped, 7'd0, fifo_fill};
        default:         rdata_next = '0;
      endcase
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done  <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done  <= cfg_wr || cfg_rd;
      cfg_rdata <= rdata_next;
    end
  end

endmodule
