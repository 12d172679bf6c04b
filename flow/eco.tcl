source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints
source_hook eco

# SIGN-OFF PARASITICS
# The ECO repairs against sign-off's own extraction of the routed design, one file per corner.
set eco_parasitics $::env(PNR_ECO_PARASITICS)
read_spef -corner slow $eco_parasitics/ss_100C_1v60.spef
read_spef -corner fast $eco_parasitics/ff_n40C_1v95.spef
report_timing_summary "Timing before the ECO at the slow corner"

# EDITS
# Fillers and decap cells come out so that new cells find room, and only the nets whose pins change or move are
# routed again. On sign-off's parasitics hold needs only a small margin.
foreach inst [[block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
set pins_before [net_pins]
global_route -start_incremental
set eco_hold_margin 0.02
repair_design_free_test
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement

set touched [unroute_touched $pins_before]
global_route -end_incremental
puts "ECO nets routed again: $touched"

# ROUTE AND FILL
detailed_route -output_drc $results_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
check_antennas -report_file $results_dir/eco_antenna.rpt
filler_placement $fill_cells
global_connect

write_db $results_dir/eco.odb
write_def $results_dir/eco.def
write_verilog $results_dir/eco.v
