# -----------------------------------------------------------------------------
# route_layers.tcl : routing layers and clock trunk rules
# -----------------------------------------------------------------------------
# Neither the clock layer range nor the trunk nets' own ranges are kept in
# the database, and repairs make new clock nets, so every routing step reads
# them again.
source flow/scripts/fastroute.tcl
source constraints/clock_ndr.tcl
