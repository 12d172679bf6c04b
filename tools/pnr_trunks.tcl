# TRUNK LAYERS
# The tool's clock layer range covers only nets that reach no register, so the trunk nets that
# also feed a clock gate next to registers are held to met3 and met4 by name.
set_net_routing -layers met3-met4 $::trunk_nets

# TRUNK REPAIR
# A trunk net that the router left at default width is routed again first, and without timing, so
# that it keeps to its guides' layers and away from its neighbours.
proc ::trunk_route_args {nets} {
  return [list -first_nets $nets -no_timing]
}

# TRUNKS FIRST
# Trunk nets without wires are routed in a call of their own, first and without timing, and the
# other nets' wires of that call are taken off again; antennas are left to the calls that keep them.
proc ::trunk_first_args {nets} {
  return [list -first_nets $nets -no_timing -skip_antennas]
}
