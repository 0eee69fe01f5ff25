// =============================================================================
// tpe_arb.sv  Event arbiter: oldest released request first
// =============================================================================
module tpe_arb
  import tpe_pkg::*;
(
  input  logic                          clk,            // regional clock
  input  logic                          rst_n,
  input  logic [NCH-1:0]                req_pending,
  input  logic [NCH-1:0][AGE_W-1:0]     req_age,        // U=(10,10,0)
  input  logic                          sq_out,         // an event enters the output register
  output logic [NCH-1:0]                grant,          // from the grant register
  output logic                          grant_valid,    // grant register, the input of div
  output logic [CHW-1:0]                grant_ch,
  // oldest released request, for the horizon
  output logic [NCH/4-1:0]              first_group,    // one-hot: the group that holds it
  output logic [NCH/4-1:0][AGE_W-1:0]   group_age       // U=(10,10,0) each group's oldest
);

  // The choice is registered and reaches the channel from the grant register, so the channel
  // drops its request one cycle after the choice; the register masks it for that cycle. A choice
  // is made up to age AGE_MAX - 2, so that the grant arrives before the channel's discard.
  localparam int NG = NCH / 4;                          // groups of four channels
  localparam int OW = $clog2(SQ_DEPTH + 1);

  // pair p of a group: (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair(input int a, input int b);
    if (a == 0) begin
      return b - 1;
    end else if (a == 1) begin
      return b + 1;
    end
    return 5;
  endfunction

  logic [NCH-1:0]           released;     // pending last cycle, age now in [LAT_REL, AGE_MAX-2]
  logic [NG-1:0][5:0]       older;        // in-group order of last cycle's ages, lower channel on ties
  logic [OW-1:0]            occupancy;    // events past the grant register, not yet in the output register
  logic [NCH-1:0]           eligible;
  logic [NCH-1:0]           group_win;    // best of its group
  logic [NG-1:0]            group_any;
  logic [NG-1:0][NG-1:0]    group_ge;
  logic [NG-1:0]            group_first;
  logic                     room;
  logic [NCH-1:0]           pick;
  logic [CHW-1:0]           pick_index;

  assign eligible = req_pending & released & ~grant;

  // Ages of held requests all count up together, so the order of last cycle's ages still holds
  // for every request that was pending then; only those can be released.
  always_ff @(posedge clk) begin
    for (int g = 0; g < NG; g++) begin
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          older[g][pair(a, b)] <= (req_age[4*g+a] >= req_age[4*g+b]);
        end
      end
    end
  end

  // best of each group
  always_comb begin
    for (int g = 0; g < NG; g++) begin
      for (int a = 0; a < 4; a++) begin
        group_win[4*g+a] = eligible[4*g+a];
        for (int b = 0; b < 4; b++) begin
          if (b < a) begin
            group_win[4*g+a] = group_win[4*g+a] && (!eligible[4*g+b] || !older[g][pair(b, a)]);
          end else if (b > a) begin
            group_win[4*g+a] = group_win[4*g+a] && (!eligible[4*g+b] || older[g][pair(a, b)]);
          end
        end
      end
    end
  end

  // across groups on the current ages, lower group on ties
  always_comb begin
    for (int g = 0; g < NG; g++) begin
      group_any[g] = |eligible[4*g +: 4];
      group_age[g] = '0;
      for (int a = 0; a < 4; a++) begin
        group_age[g] = group_age[g] | (group_win[4*g+a] ? req_age[4*g+a] : '0);
      end
    end
    for (int g = 0; g < NG; g++) begin
      for (int h = 0; h < NG; h++) begin
        group_ge[g][h] = (group_age[g] >= group_age[h]);
      end
    end
    for (int g = 0; g < NG; g++) begin
      group_first[g] = group_any[g];
      for (int h = 0; h < NG; h++) begin
        if (h < g) begin
          group_first[g] = group_first[g] && (!group_any[h] || !group_ge[h][g]);
        end else if (h > g) begin
          group_first[g] = group_first[g] && (!group_any[h] || group_ge[g][h]);
        end
      end
    end
  end

  assign first_group = group_first;

  // the sorting queue keeps room for every event granted
  assign room = ((occupancy + OW'(grant_valid)) < OW'(SQ_DEPTH));

  for (genvar c = 0; c < NCH; c++) begin : g_pick
    assign pick[c]  = group_win[c] && group_first[c / 4] && room;
    assign grant[c] = grant_valid && (grant_ch == CHW'(c));
  end

  always_comb begin
    pick_index = '0;
    for (int c = 0; c < NCH; c++) begin
      pick_index = pick_index | (pick[c] ? CHW'(c) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released    <= '0;
      occupancy   <= '0;
      grant_valid <= 1'b0;
      grant_ch    <= '0;
    end else begin
      for (int c = 0; c < NCH; c++) begin
        released[c] <= req_pending[c] && (req_age[c] >= AGE_W'(LAT_REL - 1)) && (req_age[c] <= AGE_W'(AGE_MAX - 3));
      end
      occupancy   <= occupancy + OW'(grant_valid) - OW'(sq_out);
      grant_valid <= |pick;
      grant_ch    <= pick_index;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick));
  assert property (@(posedge clk) disable iff (!rst_n) (occupancy + OW'(grant_valid)) <= OW'(SQ_DEPTH));
  for (genvar c = 0; c < NCH; c++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) $rose(req_pending[c]) |-> (req_age[c] < AGE_W'(LAT_REL)));
    assert property (@(posedge clk) disable iff (!rst_n) grant[c] |-> req_pending[c]);
  end

endmodule
