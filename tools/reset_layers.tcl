# routing layers of the reset trees' nets above the leaves, which both routers and the repairs'
# crosstalk estimate keep to; reset_tree.tcl sets reset_upper_nets and reset_upper_layers
foreach net $reset_upper_nets {
  set_net_routing -layers $reset_upper_layers [get_nets $net]
}
