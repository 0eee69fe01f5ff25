// =============================================================================
// tpe_rfifo.sv  Residual FIFO of eight words, clk_link to clk_smp
// =============================================================================
module tpe_rfifo #(
  parameter int WIDTH = 22
) (
  // clk_link side
  input  logic             clk_link,
  input  logic             rst_link_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  // clk_smp side
  input  logic             clk_smp,
  input  logic             rst_smp_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] bin_to_gray(input logic [3:0] b);
    return b ^ (b >> 1);
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  // ---------------------------------------------------------------------------
  // clk_link side
  // ---------------------------------------------------------------------------
  // The FIFO takes no word until the clk_smp side has left reset, so that no residual is
  // accepted while the logic behind the port is held.
  logic [3:0] wr_ptr;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_link;
  logic       smp_alive;
  logic       smp_alive_link;
  logic       full;
  logic       push;

  for (genvar i = 0; i < 4; i++) begin : g_rd_sync
    tpe_sync u_sync (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_link[i])
    );
  end

  tpe_sync u_alive_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (smp_alive),
    .q     (smp_alive_link)
  );

  assign full     = (wr_gray == {~rd_gray_link[3:2], rd_gray_link[1:0]});
  assign wr_ready = smp_alive_link && !full;
  assign push     = wr_valid && wr_ready;

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_ptr  <= wr_ptr + 4'd1;
      wr_gray <= bin_to_gray(wr_ptr + 4'd1);
    end
  end

  always_ff @(posedge clk_link) begin
    if (push) begin
      mem[wr_ptr[2:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // clk_smp side
  // ---------------------------------------------------------------------------
  logic [3:0] rd_ptr;
  logic [3:0] wr_gray_smp;
  logic       pop;

  for (genvar i = 0; i < 4; i++) begin : g_wr_sync
    tpe_sync u_sync (
      .clk   (clk_smp),
      .rst_n (rst_smp_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_smp[i])
    );
  end

  assign rd_valid = (rd_gray != wr_gray_smp);
  assign rd_data  = mem[rd_ptr[2:0]];
  assign pop      = rd_valid && rd_ready;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      smp_alive <= 1'b0;
    end else begin
      smp_alive <= 1'b1;
      if (pop) begin
        rd_ptr  <= rd_ptr + 4'd1;
        rd_gray <= bin_to_gray(rd_ptr + 4'd1);
      end
    end
  end

endmodule
