# TRUNK LAYERS
# The tool's clock layer range covers only nets that reach no register, so the trunk nets that
# also feed a clock gate next to registers are held to met3 and met4 by name.
set_net_routing -layers met3-met4 $::trunk_nets
