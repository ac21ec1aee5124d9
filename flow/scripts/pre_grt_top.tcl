# -----------------------------------------------------------------------------
# pre_grt_top.tcl : routing layers, partition pin diodes, and the SDC at each
# repair of global route
# -----------------------------------------------------------------------------
source flow/scripts/route_layers.tcl
source flow/scripts/part_antennas.tcl
source flow/scripts/clock_pin_keepout.tcl
source flow/scripts/read_constraints.tcl
read_constraints_at_repair
