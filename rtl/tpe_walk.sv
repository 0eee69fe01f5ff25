// =============================================================================
// tpe_walk.sv  Time-walk correction and the event time T
// =============================================================================
module tpe_walk
  import tpe_pkg::*;
(
  input  logic                      clk_smp,        // ungated, for the table write request
  input  logic                      clk,            // regional clock
  input  logic                      rst_n,
  input  logic                      scan_en,
  // from the last stage of div
  input  logic                      in_valid,
  input  logic [CHW-1:0]            in_ch,
  input  logic [12:0]               in_q13,         // U=(13,0,13) truncated y0/(y0 - y1)
  // held by the channels until accept
  input  logic [NCH-1:0][AGE_W-1:0] req_age,        // U=(10,10,0)
  input  logic [NCH-1:0][EW-1:0]    req_energy,     // U=(14,14,0)
  output logic [NCH-1:0]            accept,
  input  logic [2:0]                walk_shift,
  input  logic [31:0]               tsc,            // U=(32,32,0)
  // table write from the register ring
  input  logic                      wr_start,
  input  logic [11:0]               wr_addr,        // channel*256 + bin, channel below NCH
  input  logic [15:0]               wr_data,        // W=(16,3,12)
  output logic                      wr_pend,
  // to the sorting queue
  output logic                      ins_valid,
  output logic [TW-1:0]             ins_time,       // U=(44,32,12)
  output logic [CHW-1:0]            ins_ch,
  output logic [EW-1:0]             ins_energy,     // U=(14,14,0)
  // events past accept, for the horizon
  output logic [2:0]                stage_valid,
  output logic [2:0][AGE_W-1:0]     stage_age,      // U=(10,10,0) current age
  output logic                      busy
);

  // Stage 0 is div's last stage: it accepts the event, rounds the fine time, reads energy and
  // age, and sets the SRAM input registers. The SRAM reads at the end of stage 1, its data are
  // captured at the end of stage 2 with no logic in between, and stage 3 selects the lane and
  // forms T.
  localparam int NR = NWALK;
  localparam int SW = CHW - 2;                      // SRAM select: channel / 4

  // table write request
  logic                  wr_clk;
  logic [CHW-1:0]        wr_ch;
  logic [7:0]            wr_bin;
  logic [15:0]           wr_word;          // W=(16,3,12)
  logic                  wr_go;
  logic                  wr_done;

  // stage 0
  logic [EW-1:0]         energy_in;        // U=(14,14,0)
  logic [AGE_W-1:0]      age_in;           // U=(10,10,0)
  logic [12:0]           fine_sum;         // U=(13,1,12)
  logic [11:0]           fine_in;          // U=(12,0,12)
  logic [EW-1:0]         energy_shifted;   // U=(14,14,0)
  logic [7:0]            bin;              // U=(8,8,0)
  logic [NR-1:0]         rd_hit;
  logic [NR-1:0]         wr_hit;

  // stages 1 to 3
  logic [3:1]            valid;
  logic [2:0]            live;             // valid of stages 0 to 2, the inputs of stages 1 to 3
  logic [3:1]            stage_clk;
  logic [CHW-1:0]        ch     [0:3];
  logic [11:0]           fine   [0:3];     // U=(12,0,12)
  logic [AGE_W-1:0]      age    [0:3];     // U=(10,10,0) current age, stage 0 as the channel holds it
  logic [EW-1:0]         energy [0:3];     // U=(14,14,0)

  // SRAMs
  logic [NR-1:0]         ram_clk;
  logic [NR-1:0]         cap_clk;
  logic [NR-1:0]         ram_men;
  logic [NR-1:0]         ram_wen;
  logic [NR-1:0][7:0]    ram_addr;
  logic [63:0]           ram_din;
  logic [63:0]           ram_bm;
  logic [NR-1:0][63:0]   ram_dout;
  logic [NR-1:0][63:0]   cap;

  // stage 3
  logic [63:0]           word;
  logic [15:0]           entry;            // W=(16,3,12)
  logic [15:0]           walk;             // W=(16,3,12) symmetric
  logic [31:0]           crossing;         // U=(32,32,0)
  logic                  ins_clk;

  // ---------------------------------------------------------------------------
  // Table write request: held until a cycle without a read of its SRAM
  // ---------------------------------------------------------------------------
  tpe_cg u_cg_wr (
    .clk     (clk_smp),
    .en      (wr_start),
    .scan_en (scan_en),
    .gclk    (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_ch   <= wr_addr[8 +: CHW];
    wr_bin  <= wr_addr[7:0];
    wr_word <= wr_data;
  end

  assign wr_go = wr_pend && !(in_valid && (in_ch[CHW-1:2] == wr_ch[CHW-1:2]));

  // wr_done marks the cycle whose closing edge writes the SRAM
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      wr_pend <= 1'b0;
      wr_done <= 1'b0;
    end else begin
      wr_pend <= wr_start || (wr_pend && !wr_go);
      wr_done <= wr_go;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 0: accept, bin, SRAM inputs
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < NCH; c++) begin : g_accept
    assign accept[c] = in_valid && (in_ch == CHW'(c));
  end

  // fine = min((q13 + 1) >> 1, 4095), round half up
  assign fine_sum = {1'b0, in_q13[12:1]} + 13'(in_q13[0]);
  assign fine_in  = fine_sum[12] ? 12'd4095 : fine_sum[11:0];

  assign energy_in      = req_energy[in_ch];
  assign age_in         = req_age[in_ch];
  assign energy_shifted = energy_in >> walk_shift;
  assign bin            = (energy_shifted[EW-1:8] != '0) ? 8'd255 : energy_shifted[7:0];

  for (genvar r = 0; r < NR; r++) begin : g_ram
    logic        men_q;
    logic        wen_q;
    logic [7:0]  addr_q;
    logic [63:0] cap_q;

    assign rd_hit[r] = in_valid && (in_ch[CHW-1:2] == SW'(r));
    assign wr_hit[r] = wr_go && (wr_ch[CHW-1:2] == SW'(r));

    tpe_cg u_cg_ram (
      .clk     (clk),
      .en      (rd_hit[r] || wr_hit[r] || ram_men[r]),
      .scan_en (scan_en),
      .gclk    (ram_clk[r])
    );

    always_ff @(posedge ram_clk[r] or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
      end else begin
        men_q <= rd_hit[r] || wr_hit[r];
        wen_q <= !rd_hit[r];
      end
    end

    always_ff @(posedge ram_clk[r]) begin
      addr_q <= rd_hit[r] ? bin : wr_bin;
    end

    assign ram_men[r]  = men_q;
    assign ram_wen[r]  = wen_q;
    assign ram_addr[r] = addr_q;

    tpe_walk_ram u_ram (
      .clk  (clk),
      .men  (ram_men[r]),
      .wen  (ram_wen[r]),
      .ren  (!ram_wen[r]),
      .addr (ram_addr[r]),
      .din  (ram_din),
      .bm   (ram_bm),
      .dout (ram_dout[r])
    );

    // read data straight into registers at the macro pins
    tpe_cg u_cg_cap (
      .clk     (clk),
      .en      (valid[2] && (ch[2][CHW-1:2] == SW'(r))),
      .scan_en (scan_en),
      .gclk    (cap_clk[r])
    );

    always_ff @(posedge cap_clk[r]) begin
      cap_q <= ram_dout[r];
    end

    assign cap[r] = cap_q;
  end

  // lane channel mod 4 of the word
  assign ram_din = {4{wr_word}};

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign ram_bm[16*l +: 16] = {16{wr_ch[1:0] == 2'(l)}};
  end

  // ---------------------------------------------------------------------------
  // Stages 1 to 3: the event's small fields; ages count on, as the channel's would
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid     <= '0;
      ins_valid <= 1'b0;
    end else begin
      valid     <= {valid[2:1], in_valid};
      ins_valid <= valid[3];
    end
  end

  assign live      = {valid[2:1], in_valid};
  assign ch[0]     = in_ch;
  assign fine[0]   = fine_in;
  assign age[0]    = age_in;
  assign energy[0] = energy_in;

  for (genvar k = 1; k <= 3; k++) begin : g_stage
    logic [CHW-1:0]   ch_q;
    logic [11:0]      fine_q;      // U=(12,0,12)
    logic [AGE_W-1:0] age_q;       // U=(10,10,0)
    logic [EW-1:0]    energy_q;    // U=(14,14,0)

    tpe_cg u_cg (
      .clk     (clk),
      .en      (live[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      ch_q     <= ch[k-1];
      fine_q   <= fine[k-1];
      age_q    <= age[k-1] + AGE_W'(1);
      energy_q <= energy[k-1];
    end

    assign ch[k]     = ch_q;
    assign fine[k]   = fine_q;
    assign age[k]    = age_q;
    assign energy[k] = energy_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: T = (tsc - age)*2^12 + fine - sext(walk), modulo 2^44
  // ---------------------------------------------------------------------------
  assign word     = cap[ch[3][CHW-1:2]];
  assign entry    = word[16*ch[3][1:0] +: 16];
  assign walk     = (entry == 16'h8000) ? 16'h8001 : entry;
  assign crossing = tsc - 32'(age[3]);

  tpe_cg u_cg_ins (
    .clk     (clk),
    .en      (valid[3]),
    .scan_en (scan_en),
    .gclk    (ins_clk)
  );

  always_ff @(posedge ins_clk) begin
    ins_time   <= {crossing, fine[3]} - {{(TW-16){walk[15]}}, walk};
    ins_ch     <= ch[3];
    ins_energy <= energy[3];
  end

  // horizon taps
  for (genvar k = 1; k <= 3; k++) begin : g_tap
    assign stage_valid[k-1] = valid[k];
    assign stage_age[k-1]   = age[k];
  end

  assign busy = (|valid) || ins_valid || wr_pend || wr_done;

  // the register decode starts no table write for a channel at or above NCH
  assert property (@(posedge clk_smp) disable iff (!rst_n) wr_start |-> ({1'b0, wr_addr[11:8]} < 5'(NCH)));

endmodule
