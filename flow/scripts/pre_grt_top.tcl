# -----------------------------------------------------------------------------
# pre_grt_top.tcl : routing layers and partition pin diodes before routing
# -----------------------------------------------------------------------------
# The clock's layer range is not kept in the database, so it is set again.
source flow/scripts/fastroute.tcl
source flow/scripts/part_antennas.tcl
