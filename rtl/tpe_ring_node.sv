// =============================================================================
// tpe_ring_node.sv  Register ring node on clk_ring
// =============================================================================
module tpe_ring_node
  import tpe_pkg::*;
(
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,
  // access held for the clock crossing
  output logic              acc_hold,
  output logic              acc_write,
  output logic [12:0]       acc_addr,
  output logic [31:0]       acc_wdata,
  input  logic              acc_done,
  input  logic [31:0]       acc_rdata
);

  // ring word fields
  logic [1:0]  in_op;
  logic [2:0]  in_hop;
  logic [12:0] in_addr;
  logic [31:0] in_data;
  logic        in_request;
  logic        in_mine;

  assign in_op      = ring_in[49:48];
  assign in_hop     = ring_in[47:45];
  assign in_addr    = ring_in[44:32];
  assign in_data    = ring_in[31:0];
  assign in_request = (in_op == RING_WRITE) || (in_op == RING_READ);
  assign in_mine    = in_request && (in_hop == 3'd0);

  // forwarding and the response slot
  // Only one request is outstanding on the ring, so nothing else arrives while an access is held;
  // a request for this node that arrives then is dropped.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out  <= '0;
      acc_hold  <= 1'b0;
      acc_write <= 1'b0;
      acc_addr  <= '0;
      acc_wdata <= '0;
    end else if (acc_hold) begin
      if (acc_done) begin
        acc_hold <= 1'b0;
        ring_out <= {RING_RESP, 3'd0, acc_addr, acc_write ? acc_wdata : acc_rdata};
      end else if (in_mine) begin
        ring_out <= '0;
      end else if (in_request) begin
        ring_out <= {in_op, in_hop - 3'd1, in_addr, in_data};
      end else begin
        ring_out <= ring_in;
      end
    end else if (in_mine) begin
      acc_hold  <= 1'b1;
      acc_write <= (in_op == RING_WRITE);
      acc_addr  <= in_addr;
      acc_wdata <= in_data;
      ring_out  <= '0;
    end else if (in_request) begin
      ring_out <= {in_op, in_hop - 3'd1, in_addr, in_data};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
