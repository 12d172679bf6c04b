# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_net -pin_pattern {^VPB$}
add_global_connection -net $supply_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Straps start half a pitch in, so that none lands on the core edge. The met4 pitch leaves about
# 38 of every 44 tracks free for the clock trunks.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset [expr {$met5_strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' vertical met4 bars take the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell -orient {R0 MX MY R180} \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
global_connect
