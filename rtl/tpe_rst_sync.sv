// =============================================================================
// tpe_rst_sync.sv  Reset synchroniser, bypassed in test mode
// =============================================================================
module tpe_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // the tester drives the reset pin directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
