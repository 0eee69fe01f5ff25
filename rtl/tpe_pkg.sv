// =============================================================================
// tpe_pkg.sv  Sizes and constants of the time-pickoff engine
// =============================================================================
package tpe_pkg;

  // size
  localparam int NCH        = 8;           // channels per partition: 8, 12 or 16
  localparam int CHW        = $clog2(NCH); // local channel number width
  localparam int NWALK      = NCH / 4;     // walk SRAMs: one word holds four channels
  localparam int NPART      = 4;
  localparam int NCH_BLOCK  = NPART * NCH; // block channels p * NCH + c, below 64

  // timing of the pickoff, in sample periods
  localparam int LAT_REL    = 40;          // release latency, longer than any crossing-to-request time
  localparam int AGE_W      = 10;          // width of a held event's age
  localparam int AGE_MAX    = 960;         // a pending event is discarded at this age
  localparam int CFD_SEARCH = 32;          // y values searched after a trigger
  localparam int WALK_MAX   = 8;           // bound on the walk correction's magnitude
  localparam int STUCK_LEN  = 256;         // above-threshold run that lets the baseline follow
  localparam int SQ_DEPTH   = NCH + 4;     // sorting queue entries

  // words
  localparam int TW         = 44;          // time U=(44,32,12)
  localparam int EW         = 14;          // energy U=(14,14,0)
  localparam int YW         = 15;          // y W=(15,11,3)
  localparam int EVT_W      = CHW + TW + EW; // partition event: local channel, T, energy

  // ring and scan
  localparam int RING_W     = 50;          // op[49:48] hop[47:45] addr[44:32] data[31:0]
  localparam int NSCAN_PART = 7;           // six clk_smp chains of about 800 flops, one clk_ring chain
  localparam int NSCAN_TOP  = 8;
  localparam int NSCAN      = NSCAN_TOP + NPART * NSCAN_PART;

  localparam logic [1:0] RING_IDLE  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_READ  = 2'd2;
  localparam logic [1:0] RING_RESP  = 2'd3;

endpackage
