// =============================================================================
// tpe_horizon.sv  Release bound H and the partition's event horizon
// =============================================================================
module tpe_horizon
  import tpe_pkg::*;
(
  input  logic                          clk_smp,        // ungated: a quiet partition's horizon follows tsc
  input  logic                          rst_n,
  input  logic [NCH-1:0]                req_pending,
  input  logic [NCH-1:0][AGE_W-1:0]     req_age,        // U=(10,10,0)
  // events granted and not yet timed, oldest first: walk stages 3 to 1, then div
  input  logic [2:0]                    walk_valid,
  input  logic [2:0][AGE_W-1:0]         walk_age,       // U=(10,10,0)
  input  logic                          div_valid,
  input  logic [CHW-1:0]                div_ch,
  // oldest released request
  input  logic [NCH/4-1:0]              first_group,
  input  logic [NCH/4-1:0][AGE_W-1:0]   group_age,      // U=(10,10,0)
  input  logic [31:0]                   tsc,            // U=(32,32,0)
  // events timed
  input  logic                          head_valid,
  input  logic [TW-1:0]                 head_time,      // U=(44,32,12)
  input  logic                          out_valid,
  input  logic [TW-1:0]                 out_time,       // U=(44,32,12)
  output logic [TW-1:0]                 release_time,   // U=(44,32,12) H
  output logic [TW-1:0]                 evt_horizon     // U=(44,32,12)
);

  // H = (tsc - max(LAT_REL, oldest age) - WALK_MAX) * 2^12 over every event requested and not yet
  // timed. Grants go oldest first and the pipeline keeps their order, so that age is the one of the
  // event furthest along, else the arbiter's choice, else LAT_REL - 1 when a request is about to be
  // released. The ages of cycle t, two cycles later, give H = tsc(t+2) - max(LAT_REL, age + 2)
  // - WALK_MAX, registered in cycle t+2. A request made after cycle t had an age of at most
  // LAT_REL - 1 when made, so it crossed at tsc(t+2) - LAT_REL or later.
  localparam int NG = NCH / 4;
  localparam logic [31:0] H_RESET   = -32'(LAT_REL + WALK_MAX);       // H of tsc = 0
  localparam logic [31:0] HOR_RESET = -32'(LAT_REL + WALK_MAX + 2);   // and the lag of evt_horizon

  // a <= b in modular order: (b - a) mod 2^44 in [0, 2^43)
  function automatic logic time_le(input logic [TW-1:0] a, input logic [TW-1:0] b);
    logic [TW-1:0] gap;
    gap = b - a;
    return !gap[TW-1];
  endfunction

  logic                         flight_next;
  logic                         near_next;
  logic [AGE_W-1:0]             flight_age_next;   // U=(10,10,0)
  logic                         flight;
  logic [AGE_W-1:0]             flight_age;        // U=(10,10,0)
  logic                         near;              // a request reaches LAT_REL - 1 unreleased
  logic [NG-1:0]                released;
  logic [NG-1:0][AGE_W-1:0]     released_age;      // U=(10,10,0)
  logic [AGE_W-1:0]             oldest_released;   // U=(10,10,0)
  logic [AGE_W-1:0]             oldest;            // U=(10,10,0)
  logic [AGE_W-1:0]             oldest_now;        // U=(10,10,0) two cycles on
  logic [AGE_W-1:0]             bound_age;         // U=(10,10,0)
  logic [31:0]                  bound;             // U=(32,32,0)
  logic [31:0]                  h_sample;          // U=(32,32,0) H in samples
  logic                         head_first;
  logic [TW-1:0]                horizon_next;      // U=(44,32,12)

  // cycle t: oldest event in flight, and the arbiter's choice
  always_comb begin
    if (walk_valid[2]) begin
      flight_age_next = walk_age[2];
    end else if (walk_valid[1]) begin
      flight_age_next = walk_age[1];
    end else if (walk_valid[0]) begin
      flight_age_next = walk_age[0];
    end else begin
      flight_age_next = req_age[div_ch];
    end
  end

  assign flight_next = (|walk_valid) || div_valid;

  always_comb begin
    near_next = 1'b0;
    for (int c = 0; c < NCH; c++) begin
      near_next = near_next || (req_pending[c] && (req_age[c] == AGE_W'(LAT_REL - 1)));
    end
  end

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      flight       <= 1'b0;
      flight_age   <= '0;
      near         <= 1'b0;
      released     <= '0;
      released_age <= '0;
    end else begin
      flight       <= flight_next;
      flight_age   <= flight_age_next;
      near         <= near_next;
      released     <= first_group;
      released_age <= group_age;
    end
  end

  // cycle t+1: largest age two cycles on, at least LAT_REL
  always_comb begin
    oldest_released = '0;
    for (int g = 0; g < NG; g++) begin
      oldest_released = oldest_released | (released[g] ? released_age[g] : '0);
    end
  end

  always_comb begin
    if (flight) begin
      oldest = flight_age;
    end else if (|released) begin
      oldest = oldest_released;
    end else if (near) begin
      oldest = AGE_W'(LAT_REL - 1);
    end else begin
      oldest = '0;
    end
  end

  assign oldest_now = oldest + AGE_W'(2);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      bound_age <= AGE_W'(LAT_REL);
    end else begin
      bound_age <= (oldest_now > AGE_W'(LAT_REL)) ? oldest_now : AGE_W'(LAT_REL);
    end
  end

  // cycle t+2: H
  assign bound = tsc - 32'(bound_age) - 32'(WALK_MAX);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      h_sample <= H_RESET;
    end else begin
      h_sample <= bound;
    end
  end

  assign release_time = {h_sample, 12'd0};

  // Horizon: modular minimum of H and every T held after walk. An event on its way to the
  // queue has T > H. The output register holds the smallest T of all, since each release
  // takes the smallest T held, at most H, and H never decreases while events are held.
  assign head_first   = head_valid && time_le(head_time, release_time);
  assign horizon_next = out_valid ? out_time : (head_first ? head_time : release_time);

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      evt_horizon <= {HOR_RESET, 12'd0};
    end else begin
      evt_horizon <= horizon_next;
    end
  end

endmodule
