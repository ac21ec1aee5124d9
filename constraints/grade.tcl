# -----------------------------------------------------------------------------
# grade.tcl : automotive grade 1 derates
# -----------------------------------------------------------------------------
# Grade 1 adds 5% of late cell delay on top of the 5% on-chip variation, on
# data and clock paths alike. It is sourced after the SDC of every mode.

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
set_timing_derate -late  1.10 -cell_delay
set_timing_derate -early 0.95 -cell_delay

# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
