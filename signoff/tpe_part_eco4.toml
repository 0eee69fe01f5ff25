# =============================================================================
# tpe_part_eco4.toml  Sign-off configuration of the partition after ECO 4
# =============================================================================
# The partition's pins, abstract and power feed points are release 1.0's.
include = ["signoff/tpe_part_eco4.limits.toml", "signoff/tpe_part.sources.toml", "signoff/tpe_part_eco4.frozen.toml"]
design  = "designs/tpe_part_eco4.json"

# The layout of the ECO, and the netlist of the patched RTL synthesised with
# the release settings
[files]
synth = "build/tpe_part_eco4/synth.v"
def   = "build/tpe_part_eco4/final.def"
gds   = "build/tpe_part_eco4/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tpe_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tpe_part_shift.sdc"]

# ---- scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ---- port budgets: the partition's share of the top's paths -----------------
# Events leave from registers and cross up to 1.7 mm of the top to its input
# queues: the top keeps 4.2 ns of each output and 2.5 ns of evt_ready.
[[timing.port]]
name      = ["evt_valid", "evt_data*", "evt_horizon*"]
modes     = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name     = ["evt_ready"]
modes    = ["func"]
input_ns = [0.0, 2.5]

# The last stages of the top's reset and sync pipelines stand at the partition's pins.
[[timing.port]]
name     = ["rst_smp_n", "sync_in"]
modes    = ["func"]
input_ns = [0.0, 1.5]

# ADC data: 1.0 to 3.2 ns after clk_adc leaves the block's pin, and 0.2 ns of the top's south-edge wire.
[[timing.port]]
name     = ["adc_data*"]
modes    = ["func"]
input_ns = [1.0, 3.4]
against  = "pin"

# Register ring on clk_ring: 20 ns each way, as at the block's pins.
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan data ports carry nothing in the functional mode. The top keeps 4.8 ns of
# each clk_smp scan input and 4.6 ns of each output for 3.5 mm of strip from
# the west-edge ports to partition 3; the clk_ring chain keeps half its period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.6]

# Scan shift: 12 ns of the 40 ns period each way, the top's wires included in the tester's 10 ns.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name    = ["clk_adc"]
modes   = ["func", "shift"]
load_ff = 20.0

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ---- clock-domain crossings ---------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_xing.req", "u_xing.ack"]
reason = "four-phase handshake of a register access: request and acknowledge levels through two-stage synchronisers"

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
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts the clk_ring reset asynchronously and is released through a two-stage reset synchroniser"

# ---- ECO 4 on release 1.2's partition --------------------------------------
# The start is release 1.2's partition as signed off (run eco-2), which make
# rebuilds byte for byte before the ECO.
[frozen]
start  = "build/tpe_part_eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 4 replaces the cone of each channel's baseline registers in release 1.2's partition by a script on its database; ports, pins, outline, the place of every start cell but the removed cone's and the clock tree stay as signed off"

# The ECO's own goals: the new cone, no start cell moved or resized.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
