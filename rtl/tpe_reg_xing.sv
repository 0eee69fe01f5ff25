// =============================================================================
// tpe_reg_xing.sv  Register access crossing from clk_ring to clk_smp
// =============================================================================
module tpe_reg_xing (
  // clk_ring side
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        acc_hold,
  input  logic        acc_write,
  input  logic [12:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  // clk_smp side
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [12:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  // Four-phase handshake: req and ack are levels, so a reset of either side alone leaves no
  // stray access. The address and data stay held by the ring node from before req rises until
  // after ack is seen, and the read data stay held from before ack rises until req falls.

  logic req;
  logic ack;
  logic ack_ring;
  logic req_smp;
  logic pend;
  logic [31:0] rdata_hold;

  // ring side
  tpe_sync u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (ack),
    .q     (ack_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      req <= 1'b0;
    end else if (!req && acc_hold && !acc_done && !ack_ring) begin
      req <= 1'b1;
    end else if (req && ack_ring) begin
      req <= 1'b0;
    end
  end

  assign acc_done  = req && ack_ring;
  assign acc_rdata = rdata_hold;

  // clk_smp side
  tpe_sync u_req_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (req),
    .q     (req_smp)
  );

  // The access is captured into clk_smp registers on the synchronised request and issued a
  // cycle later, so decodes and clock-gate enables behind cfg_* start from clk_smp flops.
  logic        take;
  logic        issue;
  logic        held_write;
  logic [12:0] held_addr;
  logic [31:0] held_wdata;

  assign take      = req_smp && !ack && !pend && !issue;
  assign cfg_wr    = issue && held_write;
  assign cfg_rd    = issue && !held_write;
  assign cfg_addr  = held_addr;
  assign cfg_wdata = held_wdata;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      held_write <= 1'b0;
      held_addr  <= '0;
      held_wdata <= '0;
    end else if (take) begin
      held_write <= acc_write;
      held_addr  <= acc_addr;
      held_wdata <= acc_wdata;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      issue      <= 1'b0;
      pend       <= 1'b0;
      ack        <= 1'b0;
      rdata_hold <= '0;
    end else begin
      issue <= take;
      if ((issue || pend) && cfg_done) begin
        pend       <= 1'b0;
        ack        <= 1'b1;
        rdata_hold <= cfg_rdata;
      end else if (issue) begin
        pend <= 1'b1;
      end else if (ack && !req_smp) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
