# The codeword nets keep to M6 between their pins; pin access may leave it.
set_net_routing -layers M6 [get_nets $codeword_nets]
