# =============================================================================
# tpe_top_eco4.toml  Sign-off configuration of the block after ECO 4
# =============================================================================
include = ["signoff/tpe_top_eco4.limits.toml", "signoff/tpe_top_eco4.sources.toml"]
design  = "designs/tpe_top_eco4.json"

# Release 1.3's top layout around the partition of ECO 4, and the netlist of
# the patched RTL synthesised with the release settings
[files]
synth = "build/tpe_top_eco4/synth.v"
def   = "build/tpe_top_eco4/final.def"
gds   = "build/tpe_top_eco4/final.gds"

# ---- macros ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Each partition is the hardened tpe_part of ECO 4, laid out and signed off
# at its own level (tpe_part_eco4).
[[macro]]
name   = "tpe_part"
lef    = "build/tpe_part_eco4/tpe_part.lef"
gds    = "build/tpe_part_eco4/final.gds"
lib    = { slow = "build/tpe_part_eco4/views/tpe_part_slow.lib", typical = "build/tpe_part_eco4/views/tpe_part_typ.lib", fast = "build/tpe_part_eco4/views/tpe_part_fast.lib" }
report = "build/signoff/tpe_part_eco4/report.json"

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_top_shift.sdc"]

# ---- scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ---- clock-domain crossings ---------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_efifo.free_gray", "u_efifo.wr_gray", "u_link.u_rfifo.rd_gray", "u_link.u_rfifo.wr_gray", "u_xing.ack", "u_xing.req"]
reason = "Gray pointers of the event FIFO (clk_smp to clk_link and back) and of the residual FIFO (clk_link to clk_smp and back), and the levels of the register access handshake, each bit through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_link.meta", "u_rst_link.sync", "u_rst_ring.meta", "u_rst_ring.sync", "u_rst_smp.meta", "u_rst_smp.sync"]
modes  = ["func"]
reason = "rst_n asserts each domain's reset asynchronously and is released through that domain's two-stage reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_link.u_rfifo.smp_alive"]
modes  = ["func"]
reason = "the residual FIFO's read side is out of reset; the clk_smp level rises once after rst_smp_n and reaches clk_link only through a two-stage synchroniser, which gates the link's ready"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.acc_write", "u_ring.acc_addr", "u_ring.acc_wdata"]
to     = ["u_xing.held_write", "u_xing.held_addr", "u_xing.held_wdata"]
reason = "the ring node holds the access from before the request rises until the acknowledge is seen; clk_smp captures it on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_xing.rdata_hold"]
to     = ["u_ring.ring_out"]
reason = "read data are held from before the acknowledge rises until the request falls; the ring node takes them on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_link.u_rfifo.mem"]
to     = ["u_racc.c_ch", "u_racc.c_res", "u_racc.c_sel", "u_racc.c_valid", "u_racc.dropped"]
reason = "residual FIFO words, written on clk_link before the write pointer moves; clk_smp reads a word, and checks its channel, only once the synchronised write pointer shows it"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_part*.rst_n"]
modes  = ["func"]
reason = "each partition takes rst_n as its asynchronous clk_ring reset and releases it through its own reset synchroniser, which the partition's own sign-off checks"

# ---- structure ----------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["link_res_data[22]", "link_res_data[23]", "link_res_data[24]", "link_res_data[25]", "link_res_data[26]", "link_res_data[27]", "link_res_data[28]", "link_res_data[29]", "link_res_data[30]", "link_res_data[31]"]
reason = "bits 31:22 of the residual word carry nothing; the interface specification says they are ignored"

# ---- ECO 4 around release 1.3's top ----------------------------------------
# The top's database and DEF are release 1.3's (run eco-3), which make
# rebuilds and holds to their signed-off hashes before it copies them; ECO 4
# changes the partitions alone. Sign-off's frozen check refuses a start that
# is the layout itself, so this configuration has no frozen table.
