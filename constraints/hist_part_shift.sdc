# -----------------------------------------------------------------------------
# hist_part_shift.sdc : partition constraints, scan shift mode
# -----------------------------------------------------------------------------
set sdc_mode   shift
set clk_period 40.0

source constraints/hist_part.sdc
