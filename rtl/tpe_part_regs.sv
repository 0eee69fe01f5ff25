// =============================================================================
// tpe_part_regs.sv  Partition registers and register address decode
// =============================================================================
module tpe_part_regs
  import tpe_pkg::*;
(
  input  logic                 clk_smp,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // access from the clock crossing
  input  logic                 cfg_wr,
  input  logic [12:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_done,
  output logic [31:0]          cfg_rdata,
  // channel registers
  output logic [NCH-1:0]       chan_cfg_wr,
  output logic [2:0]           chan_cfg_reg,
  input  logic [NCH-1:0][31:0] chan_cfg_rdata,
  // walk table writes
  output logic                 walk_wr_start,
  input  logic                 walk_wr_pend,
  output logic [2:0]           walk_shift,
  // timestamp
  input  logic [31:0]          tsc,            // U=(32,32,0)
  input  logic                 preset_applied,
  output logic                 preset_armed,
  output logic [31:0]          preset          // U=(32,32,0)
);

  localparam logic [12:0] PART_CTRL  = 13'h100;
  localparam logic [12:0] TSC_PRESET = 13'h101;
  localparam logic [12:0] TSC_ARM    = 13'h102;
  localparam logic [12:0] TSC        = 13'h103;

  logic            chan_space;
  logic [4:0]      chan_index;     // 0 to 31; NCH and above read 0 and ignore writes
  logic            walk_chan_valid;
  logic            hit_ctrl;
  logic            hit_preset;
  logic            clk_cfg;
  logic [31:0]     chan_rdata;

  // address decode
  assign chan_space      = (cfg_addr[12:8] == 5'd0);
  assign chan_index      = cfg_addr[7:3];
  assign chan_cfg_reg    = cfg_addr[2:0];
  assign walk_chan_valid = ({1'b0, cfg_addr[11:8]} < 5'(NCH));
  assign walk_wr_start   = cfg_wr && cfg_addr[12] && walk_chan_valid;
  assign hit_ctrl        = cfg_wr && (cfg_addr == PART_CTRL);
  assign hit_preset      = cfg_wr && (cfg_addr == TSC_PRESET);

  for (genvar c = 0; c < NCH; c++) begin : g_chan_wr
    assign chan_cfg_wr[c] = cfg_wr && chan_space && (chan_index == 5'(c));
  end

  // A walk table write is acknowledged once the walk unit has written it; all else at once.
  assign cfg_done = !walk_wr_start && !walk_wr_pend;

  // configuration behind its own gate
  tpe_cg u_cg_cfg (
    .clk     (clk_smp),
    .en      (hit_ctrl || hit_preset),
    .scan_en (scan_en),
    .gclk    (clk_cfg)
  );

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      walk_shift <= 3'd0;
      preset     <= 32'd0;
    end else begin
      if (hit_ctrl) begin
        walk_shift <= cfg_wdata[2:0];
      end
      if (hit_preset) begin
        preset <= cfg_wdata;
      end
    end
  end

  // A write in the cycle of the sync strobe wins over the clear.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      preset_armed <= 1'b0;
    end else if (cfg_wr && (cfg_addr == TSC_ARM)) begin
      preset_armed <= cfg_wdata[0];
    end else if (preset_applied) begin
      preset_armed <= 1'b0;
    end
  end

  // read back
  assign chan_rdata = (chan_index < 5'(NCH)) ? chan_cfg_rdata[chan_index[CHW-1:0]] : 32'd0;

  always_comb begin
    if (chan_space) begin
      cfg_rdata = chan_rdata;
    end else begin
      case (cfg_addr)
        PART_CTRL:  cfg_rdata = {29'd0, walk_shift};
        TSC_PRESET: cfg_rdata = preset;
        TSC_ARM:    cfg_rdata = {31'd0, preset_armed};
        TSC:        cfg_rdata = tsc;
        default:    cfg_rdata = 32'd0;
      endcase
    end
  end

endmodule
