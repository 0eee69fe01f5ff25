// =============================================================================
// tpe_sq.sv  Sorting output queue keyed on event time
// =============================================================================
module tpe_sq
  import tpe_pkg::*;
(
  input  logic              clk,            // regional clock
  input  logic              rst_n,
  input  logic              scan_en,
  // from walk
  input  logic              ins_valid,
  input  logic [TW-1:0]     ins_time,       // U=(44,32,12)
  input  logic [CHW-1:0]    ins_ch,
  input  logic [EW-1:0]     ins_energy,     // U=(14,14,0)
  // release bound
  input  logic [TW-1:0]     release_time,   // U=(44,32,12) H
  // event port
  output logic              evt_valid,
  input  logic              evt_ready,
  output logic [EVT_W-1:0]  evt_data,
  // state for the horizon and the arbiter
  output logic              out_load,       // an event enters the output register
  output logic              head_valid,
  output logic [TW-1:0]     head_time,      // U=(44,32,12)
  output logic [TW-1:0]     out_time,       // U=(44,32,12)
  output logic              busy
);

  // Entries are kept in order, smallest key at entry 0, valid entries packed from entry 0.
  // Key = {T, channel}: (b - a) mod 2^KW in [1, 2^(KW-1)) orders T modulo 2^44, then the channel.
  localparam int N  = SQ_DEPTH;
  localparam int KW = TW + CHW;

  logic [N-1:0]          valid;
  logic [KW-1:0]         key    [N];
  logic [EW-1:0]         energy [N];
  logic [N-1:0]          entry_clk;
  logic [KW-1:0]         ins_key;
  logic [N:0]            ahead;        // the new key goes before entry i
  logic [N-1:0]          load;
  logic [N-1:0]          take_new;
  // verilator lint_off UNUSEDSIGNAL
  logic [N-1:0]          take_prev;    // entry 0 has no previous entry
  // verilator lint_on UNUSEDSIGNAL
  logic [N-1:0]          next_valid;
  logic [KW-1:0]         next_key    [N];
  logic [EW-1:0]         next_energy [N];
  logic [TW-1:0]         head_wait;    // U=(44,32,12) H - T of entry 0
  logic                  head_due;
  logic                  pop;
  logic                  room_out;
  logic                  out_clk;
  logic                  spare_clk;
  logic                  spare_valid;
  logic [EVT_W-1:0]      spare_data;
  logic [EVT_W-1:0]      head_data;

  assign ins_key = {ins_time, ins_ch};

  // insertion compare against every entry; an empty entry comes after any key
  for (genvar i = 0; i < N; i++) begin : g_cmp
    logic [KW-1:0] gap;
    assign gap      = key[i] - ins_key;
    assign ahead[i] = !valid[i] || !gap[KW-1];
  end
  assign ahead[N] = 1'b1;

  // release of entry 0 once T <= H
  assign head_wait = release_time - key[0][KW-1:CHW];
  assign head_due  = valid[0] && !head_wait[TW-1];
  assign pop       = head_due && room_out;

  // Per entry: with a pop the entries before the new key move up one place; without, the
  // entries after it move down one place. The others keep their clock off.
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic          first;
    logic          prev_valid;
    logic          prev_ahead;
    logic          valid_q;
    logic [KW-1:0] key_q;
    logic [EW-1:0] energy_q;     // U=(14,14,0)

    if (i == 0) begin : g_head
      assign first       = 1'b1;
      assign prev_valid  = 1'b1;
      assign prev_ahead  = 1'b0;
    end else begin : g_body
      assign first       = 1'b0;
      assign prev_valid  = valid[i-1];
      assign prev_ahead  = ahead[i-1];
    end

    always_comb begin
      if (pop) begin
        load[i]      = ins_valid ? (first || !ahead[i]) : valid[i];
        take_new[i]  = ins_valid && ahead[i+1];
        take_prev[i] = 1'b0;
      end else begin
        load[i]      = ins_valid && ahead[i] && prev_valid;
        take_new[i]  = !prev_ahead;
        take_prev[i] = prev_ahead;
      end
    end

    if (i == 0) begin : g_src_head
      always_comb begin
        if (take_new[i]) begin
          next_valid[i]  = 1'b1;
          next_key[i]    = ins_key;
          next_energy[i] = ins_energy;
        end else begin
          next_valid[i]  = valid[i+1];
          next_key[i]    = key[i+1];
          next_energy[i] = energy[i+1];
        end
      end
    end else if (i == N - 1) begin : g_src_tail
      always_comb begin
        if (take_new[i]) begin
          next_valid[i]  = 1'b1;
          next_key[i]    = ins_key;
          next_energy[i] = ins_energy;
        end else if (take_prev[i]) begin
          next_valid[i]  = valid[i-1];
          next_key[i]    = key[i-1];
          next_energy[i] = energy[i-1];
        end else begin
          next_valid[i]  = 1'b0;
          next_key[i]    = key[i];
          next_energy[i] = energy[i];
        end
      end
    end else begin : g_src_body
      always_comb begin
        if (take_new[i]) begin
          next_valid[i]  = 1'b1;
          next_key[i]    = ins_key;
          next_energy[i] = ins_energy;
        end else if (take_prev[i]) begin
          next_valid[i]  = valid[i-1];
          next_key[i]    = key[i-1];
          next_energy[i] = energy[i-1];
        end else begin
          next_valid[i]  = valid[i+1];
          next_key[i]    = key[i+1];
          next_energy[i] = energy[i+1];
        end
      end
    end

    tpe_cg u_cg (
      .clk     (clk),
      .en      (load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= next_valid[i];
      end
    end

    always_ff @(posedge entry_clk[i]) begin
      key_q    <= next_key[i];
      energy_q <= next_energy[i];
    end

    assign valid[i]  = valid_q;
    assign key[i]    = key_q;
    assign energy[i] = energy_q;
  end

  // Output pair: evt_* leave from the first register; the second takes a release while the
  // first waits, so that evt_ready only steers these two. The arbiter counts an event held
  // until it enters the first register, as if the second were still the queue's head.
  assign room_out = !spare_valid;
  assign out_load = (pop && (!evt_valid || evt_ready)) || (spare_valid && evt_ready);

  tpe_cg u_cg_out (
    .clk     (clk),
    .en      (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  tpe_cg u_cg_spare (
    .clk     (clk),
    .en      (pop && evt_valid && !evt_ready),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      evt_valid   <= pop || spare_valid || (evt_valid && !evt_ready);
      spare_valid <= evt_valid && !evt_ready && (pop || spare_valid);
    end
  end

  assign head_data = {key[0][CHW-1:0], key[0][KW-1:CHW], energy[0]};

  always_ff @(posedge out_clk) begin
    evt_data <= spare_valid ? spare_data : head_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= head_data;
  end

  assign head_valid = valid[0];
  assign head_time  = key[0][KW-1:CHW];
  assign out_time   = evt_data[EW +: TW];
  assign busy       = valid[0] || evt_valid;

  // the arbiter keeps room for every event in flight
  assert property (@(posedge clk) disable iff (!rst_n) (ins_valid && !pop) |-> !valid[N-1]);

endmodule
