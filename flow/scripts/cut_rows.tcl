# -----------------------------------------------------------------------------
# cut_rows.tcl : rows cut back from the macros
# -----------------------------------------------------------------------------
source $::env(PLAN_TCL)

cut_rows -halo_width_x $fp_halo -halo_width_y $fp_halo
