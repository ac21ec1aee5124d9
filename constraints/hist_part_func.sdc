# -----------------------------------------------------------------------------
# hist_part_func.sdc : partition constraints, functional mode
# -----------------------------------------------------------------------------
set sdc_mode   func
set clk_period 8.695

source constraints/hist_part.sdc
