// =============================================================================
// tpe_chan.sv  One channel: capture, trigger, CFD, energy, request
// =============================================================================
module tpe_chan
  import tpe_pkg::*;
(
  input  logic                 clk_smp,
  input  logic                 clk_chan,
  input  logic [15:0]          clk_hist,
  input  logic [3:0]           hist_wp,
  input  logic                 rst_smp_n,
  input  logic                 scan_en,
  input  logic [9:0]           adc_word,     // U=(10,10,0)
  // registers
  input  logic                 cfg_wr,
  input  logic [2:0]           cfg_reg,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,
  // channel clock enable
  output logic                 chan_clk_en,
  // event request
  output logic                 req_pending,
  output logic                 req_active,
  output logic [AGE_W-1:0]     req_age,      // U=(10,10,0)
  output logic signed [YW-1:0] req_y0,       // W=(15,11,3)
  output logic signed [YW-1:0] req_y1,       // W=(15,11,3)
  output logic [EW-1:0]        req_energy,   // U=(14,14,0)
  input  logic                 grant,
  input  logic                 accept
);

  // configuration
  logic        enable;
  logic [2:0]  shift_m1;
  logic [9:0]  threshold;   // U=(10,10,0)
  logic [7:0]  fraction;    // U=(8,0,8)
  logic [3:0]  delay;
  logic [2:0]  pre;
  logic [4:0]  length_m1;

  // always-clocked part
  logic [9:0]         x;          // U=(10,10,0)
  logic [17:0]        base;       // U=(18,10,8)
  logic signed [10:0] s;          // W=(11,10,0)
  logic signed [10:0] s_prev;     // W=(11,10,0)
  logic signed [10:0] tap_cfd;    // W=(11,10,0)
  logic signed [10:0] tap_energy; // W=(11,10,0)
  logic               above;
  logic               lost_trigger;
  logic               busy;

  // triggered part
  logic [5:0] step;
  logic       y_load;
  logic       search;
  logic       crossing;
  logic       timeout;
  logic       energy_done;
  logic       done;
  logic       discard;

  tpe_chan_regs u_regs (
    .clk_smp      (clk_smp),
    .rst_n        (rst_smp_n),
    .scan_en      (scan_en),
    .cfg_wr       (cfg_wr),
    .cfg_reg      (cfg_reg),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .lost_trigger (lost_trigger),
    .lost_discard (discard),
    .timeout      (timeout),
    .base         (base),
    .enable       (enable),
    .shift_m1     (shift_m1),
    .threshold    (threshold),
    .fraction     (fraction),
    .delay        (delay),
    .pre          (pre),
    .length_m1    (length_m1)
  );

  tpe_cap u_cap (
    .clk_smp  (clk_smp),
    .rst_n    (rst_smp_n),
    .adc_word (adc_word),
    .x        (x)
  );

  tpe_base u_base (
    .clk_smp  (clk_smp),
    .rst_n    (rst_smp_n),
    .x        (x),
    .enable   (enable),
    .shift_m1 (shift_m1),
    .busy     (busy),
    .above    (above),
    .base     (base),
    .s        (s)
  );

  tpe_trig u_trig (
    .clk_smp   (clk_smp),
    .rst_n     (rst_smp_n),
    .s         (s),
    .threshold (threshold),
    .enable    (enable),
    .done      (done),
    .above     (above),
    .lost      (lost_trigger),
    .busy      (busy)
  );

  // The regional gate at the clock entry sees its edge early, so its enable comes straight from a flop.
  assign chan_clk_en = busy;

  tpe_hist u_hist (
    .clk_smp    (clk_smp),
    .rst_n      (rst_smp_n),
    .clk_hist   (clk_hist),
    .hist_wp    (hist_wp),
    .s          (s),
    .delay      (delay),
    .pre        (pre),
    .s_prev     (s_prev),
    .tap_cfd    (tap_cfd),
    .tap_energy (tap_energy)
  );

  tpe_cfd u_cfd (
    .clk_chan (clk_chan),
    .rst_n    (rst_smp_n),
    .s_prev   (s_prev),
    .tap      (tap_cfd),
    .fraction (fraction),
    .load     (y_load),
    .search   (search),
    .step     (step),
    .y        (req_y1),
    .crossing (crossing),
    .timeout  (timeout)
  );

  tpe_energy u_energy (
    .clk_chan  (clk_chan),
    .rst_n     (rst_smp_n),
    .tap       (tap_energy),
    .step      (step),
    .length_m1 (length_m1),
    .done      (energy_done),
    .energy    (req_energy)
  );

  tpe_req u_req (
    .clk_chan    (clk_chan),
    .rst_n       (rst_smp_n),
    .y           (req_y1),
    .crossing    (crossing),
    .timeout     (timeout),
    .energy_done (energy_done),
    .grant       (grant),
    .accept      (accept),
    .step        (step),
    .y_load      (y_load),
    .search      (search),
    .done        (done),
    .discard     (discard),
    .req_pending (req_pending),
    .req_active  (req_active),
    .req_age     (req_age),
    .req_y0      (req_y0)
  );

endmodule
