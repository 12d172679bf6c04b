source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
source $flow_dir/clock_tree.tcl
source_hook eco
source_hook extraction

# PARASITICS
# Each corner is extracted with the kit's rules for it, the slow corner with the max rules and the
# fast corner with the min rules, as sign-off does. The platform's technology LEF gives the vias no
# resistance, so they get the kit's before extraction. Sign-off's own parasitics of an earlier run can
# be read in their place (PNR_ECO_PARASITICS), but only while they describe this routing, which holds
# as long as that run's ECO found nothing to repair.
foreach {layer ohms} $::env(PNR_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

proc extract_corners {} {
  foreach {corner rules} [list slow $::env(PNR_RCX_MAX) fast $::env(PNR_RCX_MIN)] {
    if {![file readable $rules]} {
      error "ECO: no extraction rules for the $corner corner at $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $::results_dir/5_eco_$corner.spef
    read_spef -corner $corner $::results_dir/5_eco_$corner.spef
  }
}

# JUDGEMENT
# Each corner is judged with its own derates. Setup below the margin counts as failing, since the
# flow's extraction and sign-off's differ by a few tens of ps. A corner without a timed path stops
# the stage.
set eco_setup_margin 0.03

# The copy takes the time of its writing, as make expects of a stage's output.
proc pass_input_on {} {
  file copy -force $::results_dir/5_route.odb $::results_dir/5_eco.odb
  file mtime $::results_dir/5_eco.odb [clock seconds]
}

proc corner_slack {corner side} {
  set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
  if {abs($slack) > 1.0} {
    error "ECO: no $side path is timed at the $corner corner"
  }
  return [expr {$slack * 1e9}]
}

proc timing_faults {title} {
  set faults {}
  foreach corner {fast slow} {
    set ::env(SIGNOFF_ROLE) $corner
    source $::derate_script
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] * 1e9}]
    puts [format "ECO %s, %s corner: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
      $title $corner $setup $setup_tns $hold $hold_tns]
    if {$setup < $::eco_setup_margin} {
      lappend faults "setup at the $corner corner"
    }
    if {$hold < 0.0} {
      lappend faults "hold at the $corner corner"
    }
  }

  # The test inputs are freed as for repair, since sign-off holds their nets to the limits in shift mode.
  set test_ports [get_ports {scan_en_i test_mode_i}]
  unset_case_analysis $test_ports
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "ECO $title: $slews pins over the slew limit, $loads over the capacitance limit"
  if {$slews + $loads > 0} {
    report_check_types -max_slew -max_capacitance -violators -digits 3
  }
  set_case_analysis 0 $test_ports
  if {$slews > 0} {
    lappend faults "slew limit"
  }
  if {$loads > 0} {
    lappend faults "capacitance limit"
  }
  return $faults
}

if {$::env(PNR_ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(PNR_ECO_PARASITICS)/ss_100C_1v60.spef
  read_spef -corner fast $::env(PNR_ECO_PARASITICS)/ff_n40C_1v95.spef
} else {
  extract_corners
}
set ::env(SIGNOFF_ROLE) slow
read_constraints
report_timing_summary "Timing before the ECO at the slow corner"
set faults [timing_faults "before repair"]

# A gate that still breaks the antenna rule after routing gets a buffer beside it, so that its own net
# is short and the long wire ends at the buffer's input gate, five times a flop's. The route stage
# puts such a buffer halfway, which can fall over a macro: there the legalizer moved one 209 um and
# the met5 wire across the macro still broke the rule (run rf6).
set antenna_gates [antenna_pins $results_dir/5_route_antenna.rpt]
puts "ECO before repair: [llength $antenna_gates] gates over the antenna rule"
if {[llength $antenna_gates] > 0} {
  lappend faults "antenna rule"
}

if {[llength $faults] == 0} {
  puts "ECO: nothing to repair"
  pass_input_on
} else {
  puts "ECO: repairing [join $faults {, }]"

  # EDITS
  # Repair sees both corners under the slow corner's derates, as the route stage does, which leaves
  # hold at the fast corner a little pessimistic. Fill, if any, comes out so that new cells find room.
  # Only the new and resized cells are placed, and only their nets are routed again.
  set ::env(SIGNOFF_ROLE) slow
  source $derate_script
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
  set pins_before [net_pins]
  set masters_before [inst_masters]
  global_route -start_incremental
  set antenna_buffers 0
  foreach pin_name $antenna_gates {
    set plain_name [string map {\\ {}} $pin_name]
    set divider [string last / $plain_name]
    set inst [[block] findInst [string range $plain_name 0 [expr {$divider - 1}]]]
    set iterm [$inst findITerm [string range $plain_name [expr {$divider + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $eco_antenna_buffer_cell -load_pins [get_pins $pin_name] \
      -location [list [microns $x] [microns $y]] -buffer_name eco_antenna_buffer_$antenna_buffers \
      -net_name eco_antenna_net_$antenna_buffers
    $net setDoNotTouch $kept
    incr antenna_buffers
  }
  puts "ECO antenna buffers: $antenna_buffers"
  repair_design_free_test
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin 0.0
  place_changed_cells $masters_before
  check_placement

  set touched [unroute_touched $pins_before]
  global_route -end_incremental
  puts "ECO nets routed again: $touched"

  # The repair leaves clock nets to the tree, so it can find nothing to change. The input then goes
  # on byte for byte, since a detailed route with nothing to route still rewrote the database.
  if {$touched == 0} {
    puts "WARNING: ECO: the repair changed nothing, still failing: [join $faults {, }]"
    pass_input_on
  } else {

    # ROUTE
    # Routing goes on while violations are left, as in the route stage: one call left 5 shorts at
    # the corner of a macro and extraction stopped on them (run fr15).
    if {[route_details $results_dir/5_eco_drc.rpt] > 0} {
      puts "WARNING: ECO: detailed routing left violations, see $results_dir/5_eco_drc.rpt"
    }
    check_antennas -report_file $results_dir/5_eco_antenna.rpt
    set antenna_left [llength [antenna_pins $results_dir/5_eco_antenna.rpt]]
    if {$antenna_left > 0} {
      puts "WARNING: ECO: $antenna_left gates still over the antenna rule, see $results_dir/5_eco_antenna.rpt"
    }
    global_connect

    # TIMING AFTER
    extract_corners
    set faults [timing_faults "after repair"]
    if {[llength $faults] > 0} {
      puts "WARNING: ECO: still failing after repair: [join $faults {, }]"
    }
    write_db $results_dir/5_eco.odb
  }
}
