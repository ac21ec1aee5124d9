# -----------------------------------------------------------------------------
# parasitics.tcl : wire values and grade derates after each SDC read
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
source constraints/grade.tcl
