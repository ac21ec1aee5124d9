# -----------------------------------------------------------------------------
# hist_part.toml : sign-off configuration of the histogram partition
# -----------------------------------------------------------------------------
include = "signoff/hist_part.limits.toml"
design  = "designs/hist_part.json"

[files]
synth = "build/hist_part/synth/hist_part.v"
def   = "build/hist_part/final/hist_part.def"
gds   = "build/hist_part/final/hist_part.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hist_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_part_shift.sdc"]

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
reason = "released synchronously by the top's reset synchroniser; recovery and removal are timed"
