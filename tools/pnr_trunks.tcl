# TRUNK LAYERS
# The tool's clock layer range covers only nets that reach no register, so the trunk nets that
# also feed a clock gate next to registers are held to met3 and met4 by name.
set_net_routing -layers met3-met4 $::trunk_nets

# TRUNK REPAIR
# A trunk net that the router left at default width is routed again first, and without timing, so
# that it keeps to its guides' layers and away from its neighbours.
# Each round of the repair draws the router's choices anew (-or_seed, counted by round from 1 in each
# stage), since a round with the same seed routes a net that it took up again the same way: 4 nets
# stayed off over rounds 2 to 8 (run tr0), against 1 with a seed for each round (run tr1).
proc ::trunk_route_args {nets} {
  incr ::trunk_seed
  return [list -first_nets $nets -no_timing -or_seed $::trunk_seed]
}
if {![info exists ::trunk_seed]} {
  set ::trunk_seed 0
}

# TRUNK LENGTH
# A trunk net routed again keeps within trunk_length_slack percent of its length before the repair;
# the tool's net routing command holds it, and the empty dict drops the bound. Without it the pin
# trunks came back up to 34 um longer and core_clk_branch4/A reached 0.608 ns of slew (run tr1).
proc ::trunk_route_bounds {lengths} {
  if {[info exists ::trunk_bound_nets] && [llength $::trunk_bound_nets] > 0} {
    set_net_routing -reset $::trunk_bound_nets
    set_net_routing -layers met3-met4 $::trunk_bound_nets
  }
  set ::trunk_bound_nets [dict keys $lengths]
  dict for {name length} $lengths {
    set bound [expr {[microns $length] * (1.0 + $::trunk_length_slack / 100.0)}]
    set_net_routing -layers met3-met4 -max_length [format %.1f $bound] [list $name]
  }
}

# TRUNKS FIRST
# Trunk nets without wires are routed in a call of their own, first and without timing, and the
# other nets' wires of that call are taken off again; antennas are left to the calls that keep them.
proc ::trunk_first_args {nets} {
  return [list -first_nets $nets -no_timing -skip_antennas]
}
