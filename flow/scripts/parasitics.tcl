# -----------------------------------------------------------------------------
# parasitics.tcl : wire values and grade derates after each SDC read
# -----------------------------------------------------------------------------
source flow/scripts/corner_rc.tcl
source constraints/grade.tcl
