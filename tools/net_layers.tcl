# -----------------------------------------------------------------------------
# net_layers.tcl : laypnr layer range of chosen nets
# -----------------------------------------------------------------------------
# Sourced with the net names in $layer_nets and the range in $layer_range.
# set_net_routing holds the routers and repairs to the range and passes it
# to the nets behind new buffers; pin access may leave it.
if {[llength $layer_nets]} {
  set_net_routing -layers $layer_range [get_nets $layer_nets]
}
