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
lassign [trunk_rule] trunk_nets leaf_count
source_hook trunks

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
route_details $results_dir/5_route_drc.rpt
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
set routed_setup_margin 0.15          ;# sign-off read 88 ps less than the router's extraction (pr3, round 1)
set routed_slew_margin 25             ;# percent, sign-off read slews up to 16% above the router (so-pr4a)
set limit_rounds 3
set limit_slew_margin 5               ;# percent, on the kit's slow-corner extraction rules
# The kit's extraction rules for the slow corner, which sign-off reads the slow corner with. The
# platform's nominal rules read slews up to 22% lower on long nets (so-pr4f).
set rcx_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set data_slew_limit 1.0               ;# ns, the space-grade view's limit on data nets
set limit_buffer_steps {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}

# The scan enable voters' nets are constant under the functional case analysis, yet sign-off holds
# them to the slew limit, and routing lengthens them. The test inputs are freed for this repair too.
set test_ports [get_ports {scan_en_i test_mode_i}]
unset_case_analysis $test_ports
source_hook routed

# LIMITS ON EXTRACTED WIRES
# The repair above undoes a round that loses slack, and its design repair judges nets by estimates,
# so a few long nets stayed over the slew limit on the extraction (up to 1.30 ns by sign-off,
# so-pr4c, on a port buffer's net that routing took round a macro). Each such net's driver takes the
# next buffer size, or a buffer of the largest size where the driver is no buffer, and only the nets
# that change are routed again.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The limit is judged on the slow corner's extraction rules with a small margin here, and restored
# after.
set_max_transition [expr {$data_slew_limit * (1.0 - $limit_slew_margin / 100.0)}] [current_design]
for {set round 1} {$round <= $limit_rounds} {incr round} {
  extract_parasitics -ext_model_file $rcx_rules_slow
  write_spef $results_dir/limits.spef
  read_spef $results_dir/limits.spef
  set violators [slew_violators]
  puts "Slew limit on extracted wires, round $round: [llength $violators] pins over"
  if {[llength $violators] == 0} {
    break
  }
  set pins_before [net_pins]
  source_hook trunks
  global_route -start_incremental
  set drivers {}
  set unreached {}
  foreach pin $violators {
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} {
      set object [get_ports $pin]
    }
    set net [[block] findNet [get_full_name [get_nets -of_objects $object]]]
    set driver [$net getFirstOutput]
    # Clock nets are the tree's own business, held to its sink slew aim.
    if {$driver ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend drivers [[$driver getInst] getName]
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst [[block] findInst $name]
    set master [[$inst getMaster] getName]
    set position [lsearch -exact $limit_buffer_steps $master]
    set output [output_iterm $inst]
    if {[$inst isDoNotTouch]} {
      # A macro pin's driver keeps its size and place (run fr7 stopped on one).
      lappend unreached $name
    } elseif {$position == [llength $limit_buffer_steps] - 1} {
      # The largest buffer already drives the net; no step of this repair reaches it.
      lappend unreached $name
    } elseif {$position >= 0} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $limit_buffer_steps [expr {$position + 1}]]]
    } elseif {[[$output getNet] isDoNotTouch]} {
      # A replica flop's net stays as it is, so the flop itself takes the next drive strength.
      if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
        foreach next {2 4} {
          set stronger [[ord::get_db] findMaster $family$next]
          if {$next > $strength && $stronger ne "NULL"} {
            $inst swapMaster $stronger
            break
          }
        }
      }
    } elseif {$position < 0} {
      insert_buffer -buffer_cell [lindex $limit_buffer_steps end] -net [get_nets [[$output getNet] getName]] \
        -location [list [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]] \
        -buffer_name limit_buffer -net_name limit_net
    }
  }
  if {[llength $unreached] > 0} {
    puts "WARNING: slew limit on extracted wires, round $round: drivers at the largest buffer: $unreached"
  }
  detailed_placement
  puts "Slew limit on extracted wires, round $round: [unroute_touched $pins_before] nets routed again"
  global_route -end_incremental
  route_details $results_dir/5_route_drc.rpt
}
set_max_transition $data_slew_limit [current_design]

# TRUNK WIDTH
# Where the router cannot keep a trunk net's double width and spacing it writes the wire at default
# width (taper): 21.6 um of one trunk in the band under a macro (so-cv2), beyond the 10 um per pin
# that the clock report allows for reaching pins. Such a net is routed again on its own, with the
# router's arguments for trunk repair from the trunks hook, and the other nets give way.
proc trunk_off_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return -1
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set layer ""
  set tapered 0
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set tapered 1
      set last {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set tapered 0
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2 && ($tapered || [lsearch -exact [split $::trunk_layers -] $layer] < 0)} {
        set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set layer [expr {[[$via getTopLayer] getName] eq $layer ? [[$via getBottomLayer] getName] : [[$via getTopLayer] getName]}]
    }
  }
  return [microns $total]
}

proc trunks_off_rule {} {
  set off {}
  foreach name $::trunk_nets {
    set net [[block] findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set length [trunk_off_length $net]
    if {$length < 0 || $length > $::trunk_access * $pins} {
      lappend off $name
      puts [format "Trunk %s: %.1f um off the trunk rule, %.0f allowed" $name $length [expr {$::trunk_access * $pins}]]
    }
  }
  return $off
}

lassign [trunk_rule] trunk_nets leaf_count
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  set off_rule [trunks_off_rule]
  puts "Trunk width, round $round: [llength $off_rule] nets off the trunk rule"
  if {[llength $off_rule] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $off_rule {
    odb::dbWire_destroy [[[block] findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $results_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 \
    {*}[trunk_route_args $off_rule] -verbose 1
}
set off_rule [trunks_off_rule]
if {[llength $off_rule] > 0} {
  puts "WARNING: trunk nets off the trunk rule after $trunk_rounds rounds: $off_rule"
}

set_case_analysis 0 $test_ports
check_antennas -report_file $results_dir/5_route_antenna.rpt

global_connect
write_stage 5_route
