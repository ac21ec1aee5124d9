# -----------------------------------------------------------------------------
# hist_top_func.sdc : block top constraints, functional mode
# -----------------------------------------------------------------------------
set sdc_mode    func
set clk_period  8.695
set hclk_period 20.0

source constraints/hist_top.sdc
