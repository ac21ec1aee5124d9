# -----------------------------------------------------------------------------
# pre_grt_part.tcl : routing layers, and the SDC at each repair of global route
# -----------------------------------------------------------------------------
source flow/scripts/route_layers.tcl
source flow/scripts/read_constraints.tcl
read_constraints_at_repair
