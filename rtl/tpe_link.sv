// =============================================================================
// tpe_link.sv  Readout link ports on clk_link
// =============================================================================
module tpe_link (
  input  logic        clk_link,
  input  logic        rst_link_n,
  // events from the event FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,
  // link ports
  output logic        link_evt_valid,
  output logic [63:0] link_evt_data,
  input  logic        link_evt_ready,
  input  logic        link_res_valid,
  input  logic [31:0] link_res_data,
  output logic        link_res_ready,
  // residuals on clk_smp: [21:16] block channel, [15:0] residual W=(16,3,12)
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic        res_valid,
  output logic [21:0] res_data,
  input  logic        res_ready
);

  // event output register
  assign fifo_ready = !link_evt_valid || link_evt_ready;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_evt_valid <= 1'b0;
      link_evt_data  <= '0;
    end else if (fifo_ready) begin
      link_evt_valid <= fifo_valid;
      if (fifo_valid) begin
        link_evt_data <= fifo_data;
      end
    end
  end

  // residual input: bits [31:22] of the word carry nothing
  logic unused_res_bits;

  assign unused_res_bits = ^link_res_data[31:22];

  tpe_rfifo #(
    .WIDTH (22)
  ) u_rfifo (
    .clk_link  (clk_link),
    .rst_link_n(rst_link_n),
    .wr_valid  (link_res_valid),
    .wr_ready  (link_res_ready),
    .wr_data   (link_res_data[21:0]),
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .rd_valid  (res_valid),
    .rd_data   (res_data),
    .rd_ready  (res_ready)
  );

endmodule
