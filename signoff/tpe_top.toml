# =============================================================================
# tpe_top.toml  Sign-off configuration of the block
# =============================================================================
include = "signoff/tpe_top.limits.toml"
design  = "designs/tpe_top.json"

[files]
synth = "build/tpe_top/synth.v"
def   = "build/tpe_top/final.def"
gds   = "build/tpe_top/final.gds"

# ---- macros ------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Each partition is the hardened tpe_part, laid out and signed off at its own level.
[[macro]]
name = "tpe_part"
lef  = "build/tpe_part/tpe_part.lef"
gds  = "build/tpe_part/final.gds"
lib  = { slow = "build/tpe_part/views/tpe_part_slow.lib", typical = "build/tpe_part/views/tpe_part_typ.lib", fast = "build/tpe_part/views/tpe_part_fast.lib" }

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
