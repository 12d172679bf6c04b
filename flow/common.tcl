source [file join [file dirname [info script]] settings.tcl]

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty $::slow_lib
  read_liberty $::sram_lib
}

# Sessions that repair hold read the fast corner too. The SRAM has a typical view only, which
# stands in at both corners.
proc read_views_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_liberty -corner slow $::slow_lib
  read_liberty -corner slow $::sram_lib
  read_liberty -corner fast $::fast_lib
  read_liberty -corner fast $::sram_lib
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::derate_script
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# The test inputs are constant under the functional case analysis, so repair would leave their
# nets alone, yet they switch in shift mode and sign-off holds them to the slew limit. Repair runs
# with the test inputs free.
proc repair_design_free_test {args} {
  set test_ports [get_ports {scan_en_i test_mode_i}]
  unset_case_analysis $test_ports
  repair_design {*}$args
  set_case_analysis 0 $test_ports
}

# Tool-specific additions are kept apart from the flow, in files named by the make include.
proc source_hook {stage} {
  set name PNR_HOOK_[string toupper $stage]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source $::env($name)
  }
}

# Pins of every net with their cells' masters and places, to find the nets that an edit touched.
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] \
          [$inst getOrient]
      }]]
    }
  }
  return $pins
}

# Removes the wires of the nets whose pins changed or moved since before, for an incremental route.
proc unroute_touched {before} {
  set touched 0
  dict for {name pins} [net_pins] {
    set net [[block] findNet $name]
    if {[$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  return $touched
}

# Mean late arrival of a clock at its registers' clock pins, in ns.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  return [expr {$total / $count}]
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc sram_instances {} {
  set srams {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_cell} {
      lappend srams $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
}

# Replica of a triplet flop (0, 1 or 2), or -1 for any other instance.
proc replica_of {inst} {
  if {[[$inst getMaster] isSequential]} {
    foreach pattern $::replica_flop_patterns {
      if {[regexp $pattern [$inst getName] -> replica]} {
        return $replica
      }
    }
  }
  return -1
}

# Utilization counts standard cells and taps over the core less the macros and the keep-out.
proc report_utilization {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set keepout_width [expr {min([$core xMax], [$die xMax]) - max([$core xMin], [$die xMax] - [dbu $::keepout_size])}]
  set keepout_height [expr {min([$core yMax], [$die yMax]) - max([$core yMin], [$die yMax] - [dbu $::keepout_size])}]
  set keepout_area [expr {[microns $keepout_width] * [microns $keepout_height]}]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area - $keepout_area}]
  puts [format "Utilization %.1f%%: cells and taps %.0f um2 over %.0f um2 of core less macros and keep-out" \
    [expr {100.0 * $cell_area / $free_area}] $cell_area $free_area]
}

proc report_timing_summary {title} {
  puts "\n$title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 5 -format end -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
}

# Cell masters by instance name, to find the cells that an edit added or resized.
proc inst_masters {} {
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes only the cells that an edit added or resized. Every other placed cell is locked for the
# call, so that no neighbour moves and no net is routed again merely because it was pushed aside
# (the slew rounds of run fr9 routed 834 to 1,406 nets again for about 100 changed drivers).
proc place_changed_cells {before} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Placement of changed cells: [llength $locked] cells held in place"
}

# The trunk rule is given back to every trunk net before detailed routing, since the global router
# drops it on nets in crowded gcells (GRT-0273 on 24 trunk nets in the first global route of run fr9,
# and on hundreds in the repairs after it).
proc restore_trunk_rule {} {
  lassign [trunk_rule] ::trunk_nets ::leaf_count
  source_hook trunks
}

# Trunk nets without wires, which detailed routing takes first.
proc unrouted_trunk_nets {} {
  set nets {}
  foreach name $::trunk_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend nets $name
    }
  }
  return $nets
}

# Detailed routing, called again while violations are left, since a call that ends with some
# continues from them in the next (seen after the repair rounds at the frozen outline, run fr1).
# Trunk nets without wires are routed first, in a call of their own without timing, so that they
# keep their rule and their guides' layers and stand clear of their neighbours; routed first with
# timing, the router chose their layers and spacing by slack and left 8 trunk nets off the rule (run
# fr12). The signal wires of that call are taken off again, and the signal nets are then routed with
# timing round the trunks, so that later steps only check the trunks. (In run fr9 the trunk repair
# after the signal nets ripped up whole trunks in a full layout and left 12 shorts.)
# The trunks hook may give the detailed router arguments of its own for routing given trunk nets
# first (trunk_first_args).
proc trunk_first_args {nets} {
  return {}
}

proc route_details {report} {
  restore_trunk_rule
  set first [unrouted_trunk_nets]
  puts "Detailed route: [llength $first] trunk nets routed first"
  if {[llength $first] > 0} {
    set waiting {}
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        lappend waiting $net
      }
    }
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1 \
      -droute_end_iter 1 {*}[trunk_first_args $first]
    set removed 0
    foreach net $waiting {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "Detailed route: trunks routed, [llength [unrouted_trunk_nets]] left without wires, $removed signal nets to route"
  }
  for {set call 1} {$call <= $::detail_route_calls} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met5 -verbose 1
    set violations 0
    if {[file exists $report]} {
      set channel [open $report]
      set violations [regexp -all -line {^\s*violation type:} [read $channel]]
      close $channel
    }
    puts "Detailed route, call $call: $violations violations"
    if {$violations == 0} {
      return 0
    }
  }
  return $violations
}

# Gate pins that break the antenna rule in a report of check_antennas.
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
