# -----------------------------------------------------------------------------
# hist_top_shift.sdc : block top constraints, scan shift mode
# -----------------------------------------------------------------------------
set sdc_mode    shift
set clk_period  40.0
set hclk_period 40.0

source constraints/hist_top.sdc
