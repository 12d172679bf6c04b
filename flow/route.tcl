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

# Trunk nets are those on the trunk rule from the clock tree stage. The trunks hook may give the
# detailed router arguments of its own for routing given trunk nets again (trunk_route_args).
proc trunk_route_args {nets} {
  return {}
}
set trunk_nets {}
foreach net [[block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets [$net getName]
  }
}
source_hook trunks

global_route -allow_congestion -congestion_report_file $results_dir/4_route_congestion.rpt \
  -guide_file $results_dir/4_route.guide

# CLOCK BALANCE ON GLOBAL ROUTES
# The tree's cells were sized on placement estimates. They are sized again on the global routes,
# which are nearer the routed wires, before repair works on the data paths.
source $flow_dir/clock_tree.tcl
set clock_balance_parasitics -global_routing
set clock_balance_delays 1
set clock_delay_index [llength [matching_insts *_delay_*]]
balance_clock_tree
if {$clock_cfg_align_on_routes} {
  set clock_balance_index [llength [matching_insts cfg_clk_balance_*]]
  align_configuration_clock -global_routing
}
lassign [trunk_rule] trunk_nets leaf_count
source_hook trunks

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_timing_summary "Timing on global routes at the slow corner"
repair_design_free_test -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

# SRAM PIN DRIVERS
# The drivers and their nets are kept from repair, so a driver whose macro pin misses the view's
# limit less the margin takes the next buffer size here, before detailed routing. In run fr9, 23 of
# them were still over the limit after routing, where no step could reach them.
set sram_driver_steps 0
foreach inst [[block] getInsts] {
  if {![$inst isDoNotTouch] || ![string match *_driver [$inst getName]]} {
    continue
  }
  set position [lsearch -exact $limit_buffer_steps [[$inst getMaster] getName]]
  if {$position < 0 || $position == [llength $limit_buffer_steps] - 1} {
    continue
  }
  set worst 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  # Two steps at most, from the 4x buffer to the 8x.
  if {$worst > $sram_pin_slew_limit * (1.0 - $slew_margin / 100.0)} {
    set step [expr {min($position + 2, [llength $limit_buffer_steps] - 1)}]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $limit_buffer_steps $step]]
    $inst setDoNotTouch 1
    incr sram_driver_steps
  }
}
puts "SRAM pin drivers sized up on global routes: $sram_driver_steps"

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
report_tree_levels clk_i
report_tree_levels clk_cfg_i
report_register_arrivals "Tree on global routes"
report_timing_summary "Timing after repair on global routes at the slow corner"
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_utilization
write_stage 4_groute

# DETAILED ROUTE
route_details $results_dir/5_route_drc.rpt
check_antennas -report_file $results_dir/5_route_antenna.rpt

# ANTENNAS LEFT AFTER ROUTING
# Diodes do not cure every long net. Such a net gets a buffer halfway between its driver and each
# gate that breaks the rule, which halves the wire that charges that gate, and is routed again.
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
  # A replica flop's net is kept from repair, but its antenna buffer must go in.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $antenna_buffer_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name antenna_buffer_$antenna_buffers -net_name antenna_net_$antenna_buffers
  $net setDoNotTouch $kept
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
  route_details $results_dir/5_route_drc.rpt
  check_antennas -report_file $results_dir/5_route_antenna.rpt
}

# CLOCK BALANCE ON EXTRACTED WIRES
# The estimates before routing leave the registers' clock arrivals spread wider than the routed
# wires do. The tree's cells are sized once more on the extraction of the routed design, and the
# nets that the resized cells touch are routed again. No delay cell is added here, since each one
# moves its neighbours and their nets must be routed again.
set clock_balance_parasitics {}
set clock_balance_delays 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  # The timer reads the extraction through a SPEF file.
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results_dir/clock_balance.spef
  read_spef $results_dir/clock_balance.spef
  set pins_before [net_pins]
  set masters_before [lmap inst [[block] getInsts] {[$inst getMaster] getName}]
  global_route -start_incremental
  balance_clock_tree
  set changed [expr {[lmap inst [[block] getInsts] {[$inst getMaster] getName}] ne $masters_before}]
  if {$changed} {
    lassign [trunk_rule] trunk_nets leaf_count
    source_hook trunks
    detailed_placement
    puts "Clock balance round $round: [unroute_touched $pins_before] nets routed again"
  }
  global_route -end_incremental
  if {!$changed} {
    break
  }
  route_details $results_dir/5_route_drc.rpt
}

# REPAIR ON EXTRACTED WIRES
# The repair times on the extraction engine that the ECO and finish stages use, which read setup
# within 25 ps of sign-off (run eco1); the engine that the clock balance uses read 0.12 ns below it.
source_hook extraction

# The scan enable voters' nets are constant under the functional case analysis, yet sign-off holds
# them to the slew limit, and routing lengthens them. The test inputs are freed for this repair too.
set test_ports [get_ports {scan_en_i test_mode_i}]
unset_case_analysis $test_ports
source_hook routed
set_case_analysis 0 $test_ports

global_connect
write_db $results_dir/5_1_route.odb
