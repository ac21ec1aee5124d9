# -----------------------------------------------------------------------------
# hist_top.settings.toml : sign-off settings of the top, files aside
# -----------------------------------------------------------------------------
include = "signoff/hist_top.limits.toml"

# -----------------------------------------------------------------------------
# Graded partition views
# -----------------------------------------------------------------------------
[timing]
depth_derates = "the hist_part views carry the grade's derates in their arcs, so constraints/grade.tcl sets the cell delay derate of the hist_part library cell to 1.0, which keeps the four partitions from being derated twice"

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's locked ones
# -----------------------------------------------------------------------------
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name     = "dl_ready"
modes    = ["func", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = "pix_busy"
modes     = ["func", "shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name     = "hresetn"
modes    = ["func", "shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name     = ["pix_row_valid", "pix_row*", "pix_sf_end", "pix_valid*", "pix_time*"]
modes    = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = "dl_*"
modes     = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["func", "shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 3.5]

# The scan outputs carry no function in the functional mode.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.3]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The shift views carry every arc of the functional ones and those of
# scan_en, so both modes read them.
[[macro]]
name = "hist_part"
lef  = "build/hist_part/views/hist_part.lef"
gds  = "build/hist_part/final/hist_part.gds"
lib  = { slow = "build/hist_part/views/hist_part_shift_slow.lib", typical = "build/hist_part/views/hist_part_shift_typ.lib", fast = "build/hist_part/views/hist_part_shift_fast.lib" }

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

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchroniser, so rst_n reaches the clk registers directly; the tester holds rst_n at 1 for the whole shift and capture (integration notes, section 7), so it never switches while clk runs"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "hist_ahb_bridge"
text   = ["default: begin"]
reason = "the bridge state register is reset to IDLE and only ever loaded with the six named codes, so no input reaches the default arm"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.hs_req", "u_frame_ctrl.clk_ready", "u_regs.hs_ack", "u_regs.irq_level"]
reason = "four-phase request and acknowledge, the clk domain's ready level and the interrupt level, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.hs_addr", "u_ahb_bridge.hs_write", "u_ahb_bridge.hs_wdata"]
to     = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "loaded before the request rises and held until the acknowledge returns; the clk side copies them only when the synchronised request starts an access"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hs_rdata"]
to     = ["u_ahb_bridge.hrdata"]
reason = "loaded before the acknowledge rises and held until the next request; the hclk side copies it only when the synchronised acknowledge completes a read"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded, and sequential and non-sequential transfers are served alike (interface specification, AHB-Lite port)"
