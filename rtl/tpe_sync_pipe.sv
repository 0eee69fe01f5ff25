// =============================================================================
// tpe_sync_pipe.sv  Equal-stage sync and reset pipeline to partitions
// =============================================================================
module tpe_sync_pipe
  import tpe_pkg::*;
#(
  parameter int STAGES = 2
) (
  input  logic             clk_smp,
  input  logic             rst_sync_n,
  input  logic             test_mode,
  input  logic             sync_in,
  output logic [NPART-1:0] part_sync,
  output logic [NPART-1:0] part_rst_n,
  output logic             top_sync,
  output logic             top_rst_n
);

  // Destination NPART is the top's own logic (tsc, tsc_offset, queues, merger), so that it
  // leaves reset and sees the sync strobe on the same edge as the four partitions.
  localparam int NDEST = NPART + 1;

  // sync input register and rising-edge strobe
  logic sync_reg;
  logic sync_prev;
  logic strobe;

  always_ff @(posedge clk_smp or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      sync_reg  <= 1'b0;
      sync_prev <= 1'b0;
    end else begin
      sync_reg  <= sync_in;
      sync_prev <= sync_reg;
    end
  end

  assign strobe = sync_reg && !sync_prev;

  // one chain a destination, STAGES flops each
  logic [NDEST-1:0] sync_out;
  logic [NDEST-1:0] rst_out_n;

  for (genvar d = 0; d < NDEST; d++) begin : g_dest
    logic [STAGES-1:0] sync_stage;
    logic [STAGES-1:0] rst_stage;

    always_ff @(posedge clk_smp or negedge rst_sync_n) begin
      if (!rst_sync_n) begin
        sync_stage <= '0;
        rst_stage  <= '0;
      end else begin
        sync_stage <= {sync_stage[STAGES-2:0], strobe};
        rst_stage  <= {rst_stage[STAGES-2:0], 1'b1};
      end
    end

    assign sync_out[d] = sync_stage[STAGES-1];

    // The stage flops are scan flops: in test mode the reset pin reaches every
    // destination directly, so no scan flop drives an asynchronous reset.
    assign rst_out_n[d] = test_mode ? rst_sync_n : rst_stage[STAGES-1];
  end

  assign part_sync  = sync_out[NPART-1:0];
  assign part_rst_n = rst_out_n[NPART-1:0];
  assign top_sync   = sync_out[NPART];
  assign top_rst_n  = rst_out_n[NPART];

endmodule
