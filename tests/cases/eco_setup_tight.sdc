source constraints/mesh_router_func.sdc

# Another 0.30 ns of setup uncertainty leaves the latest endpoints of the released layout failing,
# so the ECO stage must repair them.
set_clock_uncertainty -setup 0.68 [all_clocks]
