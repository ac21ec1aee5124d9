# -----------------------------------------------------------------------------
# hist_top.toml : sign-off configuration of the block top
# -----------------------------------------------------------------------------
include = "signoff/hist_top.limits.toml"
design  = "designs/hist_top.json"

[files]
synth = "build/hist_top/synth/hist_top.v"
def   = "build/hist_top/final/hist_top.def"
gds   = "build/hist_top/final/hist_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "hist_part"
lef  = "build/hist_part/views/hist_part.lef"
gds  = "build/hist_part/final/hist_part.gds"
lib  = { slow = "build/hist_part/views/hist_part_slow.lib", typical = "build/hist_part/views/hist_part_typ.lib", fast = "build/hist_part/views/hist_part_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hist_top_func.sdc", "constraints/grade.tcl"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_top_shift.sdc", "constraints/grade.tcl"]

# -----------------------------------------------------------------------------
# Scan added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released through the two-stage reset synchroniser"
