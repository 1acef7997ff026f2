# The codeword nets keep to M6 between their pins, and are routed first so
# that they find straight tracks; pin access may leave M6.
set_net_routing -layers M6 [get_nets $codeword_nets]
set ::env(DETAILED_ROUTE_ARGS) [list -first_nets $codeword_nets]
