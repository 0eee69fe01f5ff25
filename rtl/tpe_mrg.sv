// =============================================================================
// tpe_mrg.sv  Time-ordered merge of the four partition streams
// =============================================================================
module tpe_mrg
  import tpe_pkg::*;
(
  input  logic                        clk_smp,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // input queues
  input  logic [NPART-1:0]            head_valid,
  input  logic [NPART-1:0][EVT_W-1:0] head_data,   // local channel, T, energy
  input  logic [NPART-1:0][TW-1:0]    horizon,     // U=(44,32,12)
  output logic [NPART-1:0]            pop,
  // event FIFO reservation
  input  logic                        room,
  input  logic [7:0]                  res_addr,
  output logic                        retire,
  // merged event
  output logic                        mrg_valid,
  output logic [63:0]                 mrg_data,    // [63:58] block channel, [57:14] T U=(44,32,12), [13:0] energy
  output logic [7:0]                  mrg_addr
);

  // modular order: a <= b when (b - a) mod 2^44 is below 2^43
  function automatic logic time_le(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] diff;
    diff = b - a;
    return !diff[TW-1];
  endfunction

  logic [NPART-1:0][TW-1:0] head_time;   // U=(44,32,12)
  logic [NPART-1:0][63:0]   head_word;   // event word with the block channel

  // The block channel p * NCH + c is formed beside the compares, off the pop path: it is
  // wiring at NCH = 8 and 16 and a 4-bit constant add at 12.
  for (genvar i = 0; i < NPART; i++) begin : g_time
    assign head_time[i] = head_data[i][EW +: TW];
    assign head_word[i] = {6'(i * NCH) + 6'(head_data[i][EVT_W-1 -: CHW]), head_data[i][TW+EW-1:0]};
  end

  // pairwise order of the heads, ties to the lower partition
  logic [NPART-1:0][NPART-1:0] before_head;
  logic [NPART-1:0][NPART-1:0] before_horizon;
  logic [NPART-1:0]            eligible;

  for (genvar i = 0; i < NPART; i++) begin : g_row
    for (genvar j = 0; j < NPART; j++) begin : g_col
      if (i < j) begin : g_lower
        assign before_head[i][j] = time_le(head_time[i], head_time[j]);
      end else if (i > j) begin : g_upper
        assign before_head[i][j] = !before_head[j][i];
      end else begin : g_self
        assign before_head[i][j] = 1'b1;
      end

      // A lower stream may still deliver an event with T equal to its horizon, and that event
      // wins the tie, so a head passes a lower stream's horizon only when strictly before it.
      if (j < i) begin : g_below
        assign before_horizon[i][j] = !time_le(horizon[j], head_time[i]);
      end else if (j > i) begin : g_above
        assign before_horizon[i][j] = time_le(head_time[i], horizon[j]);
      end else begin : g_same
        assign before_horizon[i][j] = 1'b1;
      end
    end
  end

  // a head retires when it goes before every other head and horizon
  always_comb begin
    for (int i = 0; i < NPART; i++) begin
      eligible[i] = head_valid[i];
      for (int j = 0; j < NPART; j++) begin
        if (j != i) begin
          eligible[i] = eligible[i] && (head_valid[j] ? before_head[i][j] : before_horizon[i][j]);
        end
      end
    end
  end

  assign pop    = room ? eligible : '0;
  assign retire = |pop;

  // selected event
  logic [63:0] pick;

  always_comb begin
    pick = '0;
    for (int i = 0; i < NPART; i++) begin
      if (pop[i]) begin
        pick = pick | head_word[i];
      end
    end
  end

  // merge register
  logic clk_merge;

  tpe_cg u_cg_merge (
    .clk     (clk_smp),
    .en      (retire),
    .scan_en (scan_en),
    .gclk    (clk_merge)
  );

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
    end else begin
      mrg_valid <= retire;
    end
  end

  always_ff @(posedge clk_merge) begin
    mrg_data <= pick;
    mrg_addr <= res_addr;
  end

  // at most one head retires in a cycle
  assert property (@(posedge clk_smp) disable iff (!rst_n) $onehot0(pop));

endmodule
