source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
source_hook route

# GLOBAL ROUTE
# The adjustments are set only here, since the placer would read them as crowding and spread cells.
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites

# Trunk nets are those on the trunk rule from the clock tree stage.
set trunk_nets {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
source_hook trunks

global_route -allow_congestion -congestion_report_file $results_dir/4_route_congestion.rpt \
  -guide_file $results_dir/4_route.guide

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_timing_summary "Timing on global routes at the slow corner"
repair_design_free_test -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# The replica flops' nets are kept from repair since the clock tree stage, but a scan hop from a
# replica flop to a gated data flop can miss hold at the slow corner. Hold repair only adds delay
# cells in front of the failing pin, so it may work on them.
set replica_nets {}
foreach inst [[block] getInsts] {
  if {[replica_of $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      lappend replica_nets [$iterm getNet]
    }
  }
}
repair_timing -hold -hold_margin $hold_margin
foreach net $replica_nets {
  $net setDoNotTouch 1
}
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# The macro inputs carry gate areas in the run-time LEF, so their nets are judged too.
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_timing_summary "Timing after repair on global routes at the slow corner"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
write_stage 4_groute

# DETAILED ROUTE
detailed_route -output_drc $results_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 \
  -verbose 1
check_antennas -report_file $results_dir/5_route_antenna.rpt

# ANTENNAS LEFT AFTER ROUTING
# Diodes do not cure every long net. Such a net gets a buffer halfway between its driver and each
# gate that breaks the rule, which halves the wire that charges that gate, and is routed again.
proc antenna_pins {report} {
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

set antenna_buffers 0
set touched_nets {}
global_route -start_incremental
foreach pin_name [antenna_pins $results_dir/5_route_antenna.rpt] {
  set plain_name [string map {\\ {}} $pin_name]
  set divider [string last / $plain_name]
  set inst [[block] findInst [string range $plain_name 0 [expr {$divider - 1}]]]
  set iterm [$inst findITerm [string range $plain_name [expr {$divider + 1}] end]]
  set pin [get_pins $pin_name]
  set net [$iterm getNet]
  lappend touched_nets $net
  lassign [$iterm getAvgXY] found x y
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[$term getObjectType] eq "dbBTerm" || [$term isOutputSignal]} {
      set driver_box [$term getBBox]
    }
  }
  set x [expr {($x + ([$driver_box xMin] + [$driver_box xMax]) / 2) / 2}]
  set y [expr {($y + ([$driver_box yMin] + [$driver_box yMax]) / 2) / 2}]
  insert_buffer -buffer_cell $antenna_buffer_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name antenna_buffer_$antenna_buffers -net_name antenna_net_$antenna_buffers
  incr antenna_buffers
}
detailed_placement
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Antenna buffers: $antenna_buffers"
if {$antenna_buffers > 0} {
  detailed_route -output_drc $results_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 \
    -verbose 1
  check_antennas -report_file $results_dir/5_route_antenna.rpt
}

# REPAIR ON EXTRACTED WIRES
set routed_setup_margin 0.15          ;# sign-off read 88 ps less than the router's extraction (pr3, round 1)
set clock_skew_aim 0.25               ;# the tree's own measure; the clock report reads more (pr3, round 5)

# The scan enable voters' nets are constant under the functional case analysis, yet sign-off holds
# them to the slew limit, and routing lengthens them. The test inputs are freed for this repair too.
set test_ports [get_ports {scan_en_i test_mode_i}]
unset_case_analysis $test_ports
source_hook routed
set_case_analysis 0 $test_ports
check_antennas -report_file $results_dir/5_route_antenna.rpt

global_connect
write_stage 5_route
