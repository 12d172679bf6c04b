source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/5_1_route.odb
set ::clock_tree_built 1
read_constraints
source $flow_dir/clock_tree.tcl
source_hook extraction

set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
proc trunk_route_args {nets} {
  return {}
}
restore_trunk_rule

# The scan enable voters' nets are constant under the functional case analysis, yet sign-off holds
# them to the slew limit, so the test inputs are free here too.
set test_ports [get_ports {scan_en_i test_mode_i}]
unset_case_analysis $test_ports

# PINS AT A LIMIT BY CLASS
# Each pin over its slew limit is counted by what drives it, so that each class can be closed before
# detailed routing where that is cheap.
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

proc violator_net {pin} {
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} {
    set object [get_ports $pin]
  }
  return [[block] findNet [get_full_name [get_nets -of_objects $object]]]
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [microns [$wire getLength]]
}

proc limit_class {net} {
  set driver [$net getFirstOutput]
  if {[$net getNonDefaultRule] ne "NULL"} {
    return "clock trunk"
  }
  if {[$net getSigType] eq "CLOCK"} {
    return "clock leaf"
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return "macro pin"
    }
  }
  if {$driver ne "NULL" && [replica_of [$driver getInst]] >= 0} {
    return "replica flop"
  }
  if {[wire_length $net] > $::channel_net_length} {
    return "data net in a channel"
  }
  return "short data net"
}

proc report_limit_classes {title pins} {
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [limit_class [violator_net $pin]]
  }
  puts "$title: [llength $pins] pins over"
  dict for {class count} $counts {
    puts [format "  %-24s %5d" $class $count]
  }
}

proc extract_slow {} {
  extract_parasitics -ext_model_file $::rcx_rules_slow
  write_spef $::results_dir/limits.spef
  read_spef $::results_dir/limits.spef
}

# AREA RECOVERY
# Repair sizes cells up and buffers on the pessimistic estimates before routing. Once routed, cells
# with setup slack above the routed margin are taken back down or their buffers removed, and only the
# nets of the changed cells are routed again. Hold is left to the ECO stage, which times both corners.
if {$area_recovery > 0} {
  extract_slow
  report_worst_slack -max -digits 3
  report_utilization
  set pins_before [net_pins]
  set masters_before [inst_masters]
  global_route -start_incremental
  repair_timing -recover_power $area_recovery -setup_margin $routed_setup_margin
  place_changed_cells $masters_before
  puts "Area recovery: [unroute_touched $pins_before] nets routed again"
  global_route -end_incremental
  route_details $results_dir/5_route_drc.rpt
  extract_slow
  report_worst_slack -max -digits 3
  report_utilization
}

# LIMITS ON EXTRACTED WIRES
# The routed repair undoes a round that loses slack, and its design repair judges nets by estimates,
# so a few long nets stay over the slew limit on the extraction (up to 1.30 ns by sign-off, so-pr4c).
# Each such net's driver takes the next buffer size, or a buffer of the largest size where the driver
# is no buffer. This is an ECO: only the changed cells are placed, and only their nets are routed
# again. The limit is judged on the slow corner's extraction rules with a small margin here, and
# restored after.
set_max_transition [expr {$data_slew_limit * (1.0 - $limit_slew_margin / 100.0)}] [current_design]
set master_db [ord::get_db]
for {set round 1} {$round <= $limit_rounds} {incr round} {
  extract_slow
  set violators [slew_violators]
  report_limit_classes "Slew limit on extracted wires, round $round" $violators
  if {[llength $violators] == 0} {
    break
  }
  set pins_before [net_pins]
  set masters_before [inst_masters]
  global_route -start_incremental
  set drivers {}
  set unreached {}
  foreach pin $violators {
    set net [violator_net $pin]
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
    if {$position == [llength $limit_buffer_steps] - 1} {
      # The largest buffer already drives the net; no step of this repair reaches it.
      lappend unreached $name
    } elseif {$position >= 0} {
      # A macro pin's driver keeps its place, and takes the next size with its net kept.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$master_db findMaster [lindex $limit_buffer_steps [expr {$position + 1}]]]
      $inst setDoNotTouch $kept
    } elseif {[$inst isDoNotTouch]} {
      lappend unreached $name
    } elseif {[[$output getNet] isDoNotTouch]} {
      # A replica flop's net stays as it is, so the flop itself takes the next drive strength.
      if {[regexp {^(.*_)(\d+)$} $master -> family strength]} {
        foreach next {2 4} {
          set stronger [$master_db findMaster $family$next]
          if {$next > $strength && $stronger ne "NULL"} {
            $inst swapMaster $stronger
            break
          }
        }
      }
    } else {
      # The new buffer stands halfway between the driver and its loads' centre, so that it halves the
      # driver's wire, in an 8x size, which finds room in a crowded row (a 16x at the driver moved up
      # to 445 um in run fr10).
      set net [$output getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [$output getAvgXY] found driver_x driver_y
      set load_x $driver_x
      set load_y $driver_y
      if {[llength $loads] > 0} {
        set load_x 0.0
        set load_y 0.0
      }
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
      }
      set x [expr {($driver_x + $load_x) / 2}]
      set y [expr {($driver_y + $load_y) / 2}]
      # Over a macro the buffer would be legalized far off (260 um in run fr12), so it stays at
      # the driver there.
      foreach macro [sram_instances] {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set x $driver_x
          set y $driver_y
        }
      }
      insert_buffer -buffer_cell $limit_buffer_cell -net [get_nets [$net getName]] \
        -location [list [microns $x] [microns $y]] -buffer_name limit_buffer -net_name limit_net
    }
  }
  if {[llength $unreached] > 0} {
    puts "WARNING: slew limit on extracted wires, round $round: drivers that no step reaches: $unreached"
  }
  place_changed_cells $masters_before
  puts "Slew limit on extracted wires, round $round: [unroute_touched $pins_before] nets routed again"
  global_route -end_incremental
  route_details $results_dir/5_route_drc.rpt
}
set_max_transition $data_slew_limit [current_design]
extract_slow
report_limit_classes "Slew limit on extracted wires after the rounds" [slew_violators]

# CLOCK LEAF NETS
# Leaf nets are routed on met3 and met4 like the trunks, and in a crowded place one took 201 um of
# wire between pins 60 um apart, which put its two registers' clock pins at 0.279 ns at the slow
# corner and 156 ps at the typical one, against sign-off's 150 ps there (run fr13). A leaf net
# whose register clock pins stand over the aim at the slow corner is routed again, once.
proc slow_leaf_nets {} {
  set nets {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::clock_leaf_slew_aim} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    set net [[block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getNonDefaultRule] eq "NULL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  puts [format "Clock leaf nets over %.3f ns at the slow corner: %d, worst %.3f ns" $::clock_leaf_slew_aim \
    [llength $nets] $worst]
  return $nets
}

set leaf_nets [slow_leaf_nets]
if {[llength $leaf_nets] > 0} {
  global_route -start_incremental
  foreach net $leaf_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_details $results_dir/5_route_drc.rpt
  extract_slow
  slow_leaf_nets
}

# TRUNK RULE
# Trunk nets are routed first and under their rule, so this only checks them. A trunk net may leave
# the rule (another layer, default width written as taper, or a via to another layer) only within
# trunk_access um of one of its own pins, which is inside the outline of the pin's shapes grown by
# that much on every side, the same zone as the clock report's. Wire is measured along its centre
# line and a via at its centre. A net with any off-rule piece outside its zones is routed again with
# the router's arguments for trunk repair from the trunks hook.
proc pin_zones {net} {
  set reach [dbu $::trunk_access]
  set zones {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $zones
}

proc in_zones {x y zones} {
  foreach zone $zones {
    lassign $zone x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Splits a straight wire at the zone edges and returns its length inside the zones and the pieces
# outside them as {length x1 y1 x2 y2}.
proc clip_wire {start end zones} {
  lassign $start x1 y1
  lassign $end x2 y2
  if {$x1 != $x2 && $y1 != $y2} {
    error "diagonal wire from $start to $end"
  }
  if {$y1 == $y2} {
    set axis 0
    set level $y1
    set low [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
  } else {
    set axis 1
    set level $x1
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
  }
  set covered {}
  foreach zone $zones {
    lassign $zone zone_x1 zone_y1 zone_x2 zone_y2
    if {$axis == 0} {
      lassign [list $zone_x1 $zone_x2 $zone_y1 $zone_y2] along_low along_high across_low across_high
    } else {
      lassign [list $zone_y1 $zone_y2 $zone_x1 $zone_x2] along_low along_high across_low across_high
    }
    set first [expr {max($low, $along_low)}]
    set last [expr {min($high, $along_high)}]
    if {$level >= $across_low && $level <= $across_high && $first <= $last} {
      lappend covered [list $first $last]
    }
  }
  set inside 0
  set gaps {}
  set position $low
  foreach interval [lsort -integer -index 0 $covered] {
    lassign $interval first last
    if {$first > $position} {
      lappend gaps [list $position $first]
    }
    if {$last > $position} {
      set inside [expr {$inside + $last - max($first, $position)}]
      set position $last
    }
  }
  if {$position < $high} {
    lappend gaps [list $position $high]
  }
  set pieces {}
  foreach gap $gaps {
    lassign $gap first last
    if {$axis == 0} {
      lappend pieces [list [expr {$last - $first}] $first $level $last $level]
    } else {
      lappend pieces [list [expr {$last - $first}] $level $first $level $last]
    }
  }
  return [list $inside $pieces]
}

# Off-rule wire of a trunk net: the length inside its pin zones and the pieces outside them as
# {length layer x1 y1 x2 y2}, in database units. Returns an empty list for a net without wires.
proc trunk_off_rule {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set trunk_layers [split $::trunk_layers -]
  set zones [pin_zones $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set near 0
  set pieces {}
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
      if {[llength $last] == 2 && ($tapered || [lsearch -exact $trunk_layers $layer] < 0)} {
        lassign [clip_wire $last $point $zones] inside outside
        set near [expr {$near + $inside}]
        foreach piece $outside {
          lappend pieces [linsert $piece 1 $layer]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {[llength $last] == 2 && ([lsearch -exact $trunk_layers $bottom] < 0 || [lsearch -exact $trunk_layers $top] < 0)
          && ![in_zones {*}$last $zones]} {
        lappend pieces [list 0 [$via getName] {*}$last {*}$last]
      }
      set layer [expr {$top eq $layer ? $bottom : $top}]
    }
  }
  return [list $near $pieces]
}

proc describe_piece {piece} {
  lassign $piece length layer x1 y1 x2 y2
  set where [format "(%.3f, %.3f)" [microns $x1] [microns $y1]]
  if {$x1 != $x2 || $y1 != $y2} {
    append where [format " to (%.3f, %.3f)" [microns $x2] [microns $y2]]
  }
  return [format "%.3f um on %s at %s" [microns $length] $layer $where]
}

# Trunk nets off the rule, as a dict of their pieces away from their pins (none for a net without
# wires).
proc trunks_off_rule {} {
  set off [dict create]
  foreach name $::trunk_nets {
    set found [trunk_off_rule [[block] findNet $name]]
    if {[llength $found] == 0} {
      dict set off $name {}
      puts "Trunk $name: not routed"
      continue
    }
    lassign $found near pieces
    if {[llength $pieces] > 0} {
      dict set off $name $pieces
      set largest [lindex [lsort -integer -decreasing -index 0 $pieces] 0]
      puts [format "Trunk %s: %d off-rule pieces away from its pins, largest %s, %.1f um near its pins" $name \
        [llength $pieces] [describe_piece $largest] [microns $near]]
    }
  }
  return $off
}

proc report_trunk_round {title off} {
  set worst {}
  set owner ""
  dict for {name pieces} $off {
    foreach piece $pieces {
      if {[llength $worst] == 0 || [lindex $piece 0] > [lindex $worst 0]} {
        set worst $piece
        set owner $name
      }
    }
  }
  if {[llength $worst] == 0} {
    puts "$title: [dict size $off] nets off the trunk rule"
  } else {
    puts "$title: [dict size $off] nets off the trunk rule, worst piece [describe_piece $worst] ($owner)"
  }
}

source_hook trunks
restore_trunk_rule
# Each round routes the nets still off the rule again on their own. Taking up the other nets near
# their pieces as well crowded the tree's root channel further (run rf4).
for {set round 1} {$round <= $trunk_rounds} {incr round} {
  set off_rule [trunks_off_rule]
  report_trunk_round "Trunk rule, round $round" $off_rule
  if {[dict size $off_rule] == 0} {
    break
  }
  global_route -start_incremental
  foreach name [dict keys $off_rule] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  restore_trunk_rule
  detailed_route -output_drc $results_dir/5_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met5 \
    {*}[trunk_route_args [dict keys $off_rule]] -verbose 1
}
set off_rule [trunks_off_rule]
report_trunk_round "Trunk rule after the rounds" $off_rule
if {[dict size $off_rule] > 0} {
  puts "WARNING: trunk nets off the trunk rule after $trunk_rounds rounds: [dict keys $off_rule]"
}

# A trunk repair routes without timing and can end with violations against the nets that gave way
# (3 shorts in run fr12), so the routing goes on while any are left.
if {[route_details $results_dir/5_route_drc.rpt] > 0} {
  puts "WARNING: detailed routing left violations, see $results_dir/5_route_drc.rpt"
}

set_case_analysis 0 $test_ports
check_antennas -report_file $results_dir/5_route_antenna.rpt

global_connect
write_stage 5_route
