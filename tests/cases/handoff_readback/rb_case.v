// =============================================================================
// rb_case.v  Port list of the read-back test's small block
// =============================================================================
module rb_case (clk,
    dout,
    din);
 input clk;
 output dout;
 input [1:0] din;

 wire net1;

 assign dout = net1;
endmodule
