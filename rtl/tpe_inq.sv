// =============================================================================
// tpe_inq.sv  Input queue of one partition event stream
// =============================================================================
module tpe_inq
  import tpe_pkg::*;
#(
  parameter int LONG  = 0,            // 1: one more stage each way, for a far partition
  parameter int DEPTH = 4
) (
  input  logic              clk_smp,
  input  logic              rst_n,
  input  logic              scan_en,
  // partition side
  input  logic              evt_valid,
  output logic              evt_ready,
  input  logic [EVT_W-1:0]  evt_data,     // [EVT_W-1:58] local channel, [57:14] T U=(44,32,12), [13:0] energy
  input  logic [TW-1:0]     evt_horizon,  // U=(44,32,12)
  // merger side
  output logic              head_valid,
  output logic [EVT_W-1:0]  head_data,
  output logic [TW-1:0]     horizon,      // U=(44,32,12)
  input  logic              pop
);

  localparam int NSTAGE = 1 + LONG;
  localparam int CW     = $clog2(DEPTH + NSTAGE + 2);

  // modular order: a <= b when (b - a) mod 2^44 is below 2^43
  function automatic logic time_le(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] diff;
    diff = b - a;
    return !diff[TW-1];
  endfunction

  // ---------------------------------------------------------------------------
  // pipeline stages, never stalled
  // ---------------------------------------------------------------------------
  logic              take;
  logic [TW-1:0]     take_time;       // U=(44,32,12)
  logic [TW-1:0]     take_horizon;    // U=(44,32,12)

  assign take         = evt_valid && evt_ready;
  assign take_time    = evt_data[57:14];
  assign take_horizon = (take && time_le(take_time, evt_horizon)) ? take_time : evt_horizon;

  logic [NSTAGE-1:0]            st_valid;
  logic [NSTAGE-1:0][EVT_W-1:0] st_data;
  logic [NSTAGE-1:0][TW-1:0]    st_horizon;   // U=(44,32,12)

  // The horizon passed on by a stage is the min of the horizon in and the T held there. The
  // first stage takes the min; each later stage receives a horizon already at or below the T
  // of the event it takes over, so it passes its input on.
  for (genvar k = 0; k < NSTAGE; k++) begin : g_stage
    logic             load;
    logic [EVT_W-1:0] load_data;
    logic [TW-1:0]    load_horizon;
    logic             clk_stage;
    logic [EVT_W-1:0] data;

    if (k == 0) begin : g_first
      assign load         = take;
      assign load_data    = evt_data;
      assign load_horizon = take_horizon;
    end else begin : g_next
      assign load         = st_valid[k-1];
      assign load_data    = st_data[k-1];
      assign load_horizon = st_horizon[k-1];
    end

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        st_valid[k]   <= 1'b0;
        st_horizon[k] <= '0;
      end else begin
        st_valid[k]   <= load;
        st_horizon[k] <= load_horizon;
      end
    end

    tpe_cg u_cg_stage (
      .clk     (clk_smp),
      .en      (load),
      .scan_en (scan_en),
      .gclk    (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      data <= load_data;
    end

    assign st_data[k] = data;
  end

  // ---------------------------------------------------------------------------
  // queue: entry 0 is the head, entries shift down on a pop
  // ---------------------------------------------------------------------------
  logic                        push;
  logic [EVT_W-1:0]            push_data;
  logic [DEPTH-1:0]            q_valid;
  logic [DEPTH-1:0]            q_valid_up;   // the entry above is valid
  logic [DEPTH-1:0][EVT_W-1:0] q_data;
  logic [DEPTH-1:0]            q_load;       // entry takes the pushed event
  logic [DEPTH-1:0]            q_en;

  assign push        = st_valid[NSTAGE-1];
  assign push_data   = st_data[NSTAGE-1];
  assign q_valid_up  = {1'b0, q_valid[DEPTH-1:1]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             below;          // every entry below this one is valid
    logic             clk_entry;
    logic [EVT_W-1:0] next_data;
    logic [EVT_W-1:0] data;

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_body
      assign below = q_valid[i-1];
    end

    // with a pop the pushed event goes to the last valid entry, else to the first free one
    assign q_load[i] = push && (pop ? (q_valid[i] && !q_valid_up[i])
                                    : (!q_valid[i] && below));
    assign q_en[i]   = q_load[i] || (pop && q_valid_up[i]);

    if (i == DEPTH - 1) begin : g_top
      assign next_data = push_data;
    end else begin : g_shift
      assign next_data = q_load[i] ? push_data : q_data[i+1];
    end

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        q_valid[i] <= 1'b0;
      end else if (pop) begin
        q_valid[i] <= q_valid_up[i] || q_load[i];
      end else begin
        q_valid[i] <= q_valid[i] || q_load[i];
      end
    end

    tpe_cg u_cg_entry (
      .clk     (clk_smp),
      .en      (q_en[i]),
      .scan_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= next_data;
    end

    assign q_data[i] = data;
  end

  assign head_valid = q_valid[0];
  assign head_data  = q_data[0];
  assign horizon    = st_horizon[NSTAGE-1];

  // ---------------------------------------------------------------------------
  // ready: a credit for every event that can still arrive
  // ---------------------------------------------------------------------------
  // Each ready cycle issued reserves an entry until its transfer lands in the queue or is
  // left unused. The pop comes late from the merger and only selects between two compares.
  logic          ready_issue;         // flop at the queue
  logic [CW-1:0] held;                // U=(CW,CW,0)
  logic [CW-1:0] stage_count;         // U=(CW,CW,0)
  logic [CW-1:0] queue_count;         // U=(CW,CW,0)
  logic [CW-1:0] outstanding;         // U=(CW,CW,0)

  always_comb begin
    stage_count = '0;
    for (int k = 0; k < NSTAGE; k++) begin
      stage_count = stage_count + CW'(st_valid[k]);
    end
    queue_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_count = queue_count + CW'(q_valid[i]);
    end
  end

  if (LONG != 0) begin : g_far
    // second ready flop, placed at the far partition
    logic ready_far;

    always_ff @(posedge clk_smp or negedge rst_n) begin
      if (!rst_n) begin
        ready_far <= 1'b0;
      end else begin
        ready_far <= ready_issue;
      end
    end

    assign outstanding = CW'(ready_issue);
    assign evt_ready   = ready_far;
  end else begin : g_near
    assign outstanding = '0;
    assign evt_ready   = ready_issue;
  end

  // A ready cycle counts as taken, so that the partition's valid, which arrives from far, stays
  // out of this path; a ready cycle left unused frees its entry one cycle later.
  assign held = queue_count + stage_count + CW'(evt_ready) + outstanding;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      ready_issue <= 1'b0;
    end else if (pop) begin
      ready_issue <= (held <= CW'(DEPTH));
    end else begin
      ready_issue <= (held < CW'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk_smp) disable iff (!rst_n) pop |-> q_valid[0]);
  assert property (@(posedge clk_smp) disable iff (!rst_n) push && !pop |-> !q_valid[DEPTH-1]);
  for (genvar k = 0; k < NSTAGE; k++) begin : g_check
    assert property (@(posedge clk_smp) disable iff (!rst_n)
                     st_valid[k] |-> time_le(st_horizon[k], st_data[k][57:14]));
  end

endmodule
