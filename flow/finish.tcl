source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
source_hook finish

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DATABASE, DEF AND NETLIST
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_timing_summary "Extracted timing at the slow corner"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
