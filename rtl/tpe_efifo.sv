// =============================================================================
// tpe_efifo.sv  Two-clock event FIFO from clk_smp to clk_link
// =============================================================================
module tpe_efifo (
  // clk_smp side
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        reserve,
  output logic [7:0]  res_addr,
  output logic        room,
  output logic [8:0]  fill,           // U=(9,9,0) entries reserved and not yet freed
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  // clk_link side
  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready
);

  localparam int DEPTH = 256;

  function automatic logic [8:0] bin_to_gray(input logic [8:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [8:0] gray_to_bin(input logic [8:0] g);
    logic [8:0] b;
    b[8] = g[8];
    for (int i = 7; i >= 0; i--) begin
      b[i] = b[i+1] ^ g[i];
    end
    return b;
  endfunction

  // ---------------------------------------------------------------------------
  // clk_smp side: reservation and write
  // ---------------------------------------------------------------------------
  logic [8:0] res_ptr;                // entries reserved, with wrap bit
  logic [8:0] wr_ptr;                 // entries written
  logic [8:0] wr_gray;
  logic [8:0] free_gray;              // from clk_link
  logic [8:0] free_gray_smp;
  logic [8:0] free_smp;

  for (genvar i = 0; i < 9; i++) begin : g_free_sync
    tpe_sync u_sync (
      .clk   (clk_smp),
      .rst_n (rst_smp_n),
      .d     (free_gray[i]),
      .q     (free_gray_smp[i])
    );
  end

  assign free_smp = gray_to_bin(free_gray_smp);
  assign fill     = res_ptr - free_smp;
  assign res_addr = res_ptr[7:0];

  // The free count from clk_link only grows, so the stale copy gives a fill that is never low.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      res_ptr <= '0;
      room    <= 1'b0;
    end else begin
      res_ptr <= res_ptr + 9'(reserve);
      room    <= reserve ? (fill < 9'(DEPTH - 1)) : (fill < 9'(DEPTH));
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_valid) begin
      wr_ptr  <= wr_ptr + 9'd1;
      wr_gray <= bin_to_gray(wr_ptr + 9'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // memory
  // ---------------------------------------------------------------------------
  logic       read;
  logic [8:0] rd_ptr;                 // entries read from the SRAM

  tpe_efifo_ram u_ram (
    .clk_wr  (clk_smp),
    .wr_en   (wr_valid),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .clk_rd  (clk_link),
    .rd_en   (read),
    .rd_addr (rd_ptr[7:0]),
    .rd_data (rd_data)
  );

  // ---------------------------------------------------------------------------
  // clk_link side: prefetch
  // ---------------------------------------------------------------------------
  // The SRAM output holds the last word read, so it serves as the prefetch register: the next
  // entry is read as soon as the output is empty or being taken. An entry is freed only when
  // its word has been taken, so a write never meets a read of the same entry.
  logic [8:0] wr_gray_link;
  logic [8:0] wr_link;
  logic [8:0] free_ptr;
  logic       empty;
  logic       take;

  for (genvar i = 0; i < 9; i++) begin : g_wr_sync
    tpe_sync u_sync (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_link[i])
    );
  end

  assign wr_link = gray_to_bin(wr_gray_link);
  assign empty   = (rd_ptr == wr_link);
  assign take    = rd_valid && rd_ready;
  assign read    = !empty && (!rd_valid || rd_ready);

  always_ff @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rd_ptr    <= '0;
      rd_valid  <= 1'b0;
      free_ptr  <= '0;
      free_gray <= '0;
    end else begin
      rd_ptr   <= rd_ptr + 9'(read);
      rd_valid <= read || (rd_valid && !rd_ready);
      if (take) begin
        free_ptr  <= free_ptr + 9'd1;
        free_gray <= bin_to_gray(free_ptr + 9'd1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
  // Every write lands on a free entry: the written entries not yet freed stay under 256.
  logic [8:0] write_lead;

  assign write_lead = wr_ptr - free_smp;

  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) wr_valid |-> (write_lead < 9'(DEPTH)));
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) wr_valid |-> (wr_addr == wr_ptr[7:0]));
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) fill <= 9'(DEPTH));
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) reserve |-> room);

endmodule
