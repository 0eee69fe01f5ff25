// =============================================================================
// tpe_top_tsc.sv  Top timestamp counter and event time base offset
// =============================================================================
module tpe_top_tsc (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sync,
  input  logic        preset_armed,
  input  logic        base_armed,
  input  logic [31:0] tsc_preset,     // U=(32,32,0)
  input  logic [31:0] tb_start,       // U=(32,32,0)
  output logic [31:0] tsc_offset      // U=(32,32,0)
);

  // counter, equal to every partition's
  logic [31:0] tsc;                   // U=(32,32,0)
  logic [31:0] tsc_next;              // U=(32,32,0)

  assign tsc_next = (sync && preset_armed) ? tsc_preset : tsc + 32'd1;

  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      tsc <= '0;
    end else begin
      tsc <= tsc_next;
    end
  end

  // time base offset, loaded at the sync edge against the counter's new value
  logic load_offset;
  logic clk_offset;

  assign load_offset = sync && base_armed;

  tpe_cg u_cg_offset (
    .clk     (clk_smp),
    .en      (load_offset),
    .scan_en (scan_en),
    .gclk    (clk_offset)
  );

  always_ff @(posedge clk_offset or negedge rst_n) begin
    if (!rst_n) begin
      tsc_offset <= '0;
    end else begin
      tsc_offset <= tb_start - tsc_next;
    end
  end

endmodule
