# CLOCK TREE
# Each clock gets a tree of fixed depth, built here level by level and not by the tool's own
# builder. The leaf drivers are leaf buffers for the free sinks and the clock gates themselves, so a
# gated register sees no more stages than a free one. Above the leaves the drivers are split in four
# quarters by place, each fed by its own driver at the clock pin, and each quarter four ways, three
# times, or else in sixteen groups below a root at the sinks' centroid (clock_root_style). The branch
# levels are inverters, which take a quarter of a buffer's own delay; the inverting stages are even
# in number, so the leaf drivers see the clock's true edge. The levels are derived in the
# specification, section Clock tree.

# Sinks of a net: every input pin on it, as {iterm x y} in database units.
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Halves a set at the median, along the longer side of its bounding box unless an axis is given.
proc halve {items {axis {}}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  if {$axis ne ""} {
    set index [expr {$axis eq "x" ? 1 : 2}]
  }
  set sorted [lsort -integer -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Load of a group of sinks, in pF: their clock pins and a wire of 1.5 times their half perimeter.
proc sink_load {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set half_perimeter [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {[llength $items] * $::clock_pin_load + 1.5 * $half_perimeter * $::clock_wire_load}]
}

# Groups whose load stays within limit pF, each compact.
proc clusters {items limit} {
  if {[llength $items] == 1 || [sink_load $items] <= $limit} {
    return [list $items]
  }
  set groups {}
  foreach half [halve $items] {
    lappend groups {*}[clusters $half $limit]
  }
  return $groups
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# A clock buffer or inverter on parent_net at location, driving the given sinks.
proc clock_driver {master parent_net items name location} {
  set inst [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $parent_net
  [output_iterm $inst] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return [list [$inst findITerm A] {*}$location]
}

# A branch driver at the middle of its leaf drivers, or at a given place, and below it the four
# quarters, depth times.
proc branch {items depth parent_net name {location {}}} {
  set master [[ord::get_db] findMaster $::clock_branch_cell]
  if {$location eq ""} {
    set location [centroid $items]
  }
  if {$depth == 0} {
    return [clock_driver $master $parent_net $items $name $location]
  }
  # A split node has an inverter for each half of its drivers below, both at the node, so each
  # drives half the wire and the parent sees one more input.
  set driver [clock_driver $master $parent_net {} $name $location]
  set net [[output_iterm [[lindex $driver 0] getInst]] getNet]
  set index 0
  set half_index 0
  set halves {}
  foreach half [halve $items] {
    if {[llength $half] > 0} {
      lappend halves $half
    }
  }
  foreach half $halves {
    if {$::clock_branch_split && [incr half_index] > 1} {
      set half_driver [clock_driver $master $parent_net {} ${name}_half $location]
      set net [[output_iterm [[lindex $half_driver 0] getInst]] getNet]
    }
    foreach quarter [expr {[llength $half] > 1 ? [halve $half] : [list $half]}] {
      if {[llength $quarter] > 0} {
        branch $quarter [expr {$depth - 1}] $net ${name}_[incr index]
      }
    }
  }
  return $driver
}

# A data clock gate takes its test enable from a voter of its own, so that a transient in one voter
# reaches one word only. A copy of such a gate gets a copy of the voter on the same three inputs.
proc copy_test_voter {gate copy} {
  set enable [[$gate findITerm SCE] getNet]
  set source [$enable getFirstOutput]
  if {$source eq "NULL" || ![string match *maj3* [[[$source getInst] getMaster] getName]]} {
    return
  }
  set voter [$source getInst]
  set voter_copy [odb::dbInst_create [block] [$voter getMaster] [$copy getName]_test_vote]
  foreach pin {A B C} {
    [$voter_copy findITerm $pin] connect [[$voter findITerm $pin] getNet]
  }
  set net [odb::dbNet_create [block] [$voter_copy getName]_net]
  [$voter_copy findITerm X] connect $net
  [$copy findITerm SCE] disconnect
  [$copy findITerm SCE] connect $net
  $voter_copy setLocation {*}[$copy getLocation]
  $voter_copy setPlacementStatus PLACED
}

# GATE COPIES
# A clock gate is a leaf driver, so its registers must stay within one leaf's reach. A gate whose
# registers load it beyond that is copied, each copy taking a compact share of them with the same
# clock and enable and a copy of the test enable voter.
proc split_gates {root_net} {
  set copies 0
  foreach item [net_sinks $root_net] {
    set gate [[lindex $item 0] getInst]
    if {![string match $::clock_gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    set loads [net_sinks [[$gate findITerm GCLK] getNet]]
    set shares [clusters $loads $::clock_gate_load]
    set index 0
    foreach share [lrange $shares 1 end] {
      set name [$gate getName]_copy[incr index]
      set copy [odb::dbInst_create [block] [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create [block] ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $share {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      $copy setLocation {*}[centroid $share]
      $copy setPlacementStatus PLACED
      copy_test_voter $gate $copy
      incr copies
    }
    $gate setLocation {*}[centroid [lindex $shares 0]]
    $gate setPlacementStatus PLACED
  }
  return $copies
}

# TREE
proc build_clock_tree {port prefix} {
  set port_net [[[block] findBTerm $port] getNet]
  set leaf_master [[ord::get_db] findMaster $::clock_leaf_cell]
  set root_master [[ord::get_db] findMaster $::clock_root_cell]
  set copies [split_gates $port_net]
  if {$::clock_root_style eq "centroid" && ![info exists ::clock_root_location]} {
    set ::clock_root_location [centroid [final_sinks $port_net]]
  }

  # Leaf level: buffers for the free sinks, and the gates as they stand.
  set leaf_drivers {}
  set free_sinks {}
  foreach item [net_sinks $port_net] {
    set inst [[lindex $item 0] getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend leaf_drivers $item
    } else {
      lappend free_sinks $item
    }
  }
  set index 0
  foreach group [clusters $free_sinks $::clock_leaf_load] {
    lappend leaf_drivers [clock_driver $leaf_master $port_net $group ${prefix}_leaf_[incr index] [centroid $group]]
  }

  if {$::clock_root_style eq "centroid"} {
    return [concat [root_tree $port $prefix $leaf_drivers] $index $copies]
  }

  # The sinks are split in quarters, first across the pin's edge, then along it. Each quarter has a
  # driver of its own at the clock pin and a branch of inverter levels. The quarter's first inverter
  # stands part of the way from the pin to the quarter's middle, since an inverter drives a long
  # wire faster than the pin's buffer does.
  set pin_box [[[block] findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [[block] getCoreArea]
  set pin_y [expr {max([$pin_box yMax], [$core yMin]) + [dbu $::clock_pin_driver_offset]}]
  set across [expr {[$pin_box yMin] <= [$core yMin] || [$pin_box yMax] >= [$core yMax] ? "y" : "x"}]
  set along [expr {$across eq "y" ? "x" : "y"}]
  set quarter_index 0
  foreach half [halve $leaf_drivers $across] {
    foreach quarter [halve $half $along] {
      incr quarter_index
      set pin_driver [clock_driver $root_master $port_net {} ${prefix}_pin$quarter_index [list $pin_x $pin_y]]
      set pin_net [[output_iterm [[lindex $pin_driver 0] getInst]] getNet]
      lassign [centroid $quarter] middle_x middle_y
      # The pin's buffer reaches the clock slew limit at the slow corner on about 1.2 mm of trunk, so a
      # far quarter's first inverter comes nearer the pin (1,633 um gave 0.685 ns at the pin driver and
      # 0.732 ns at the inverter, run eco1).
      set share $::clock_quarter_root_share
      set trunk_length [expr {abs($middle_x - $pin_x) + abs($middle_y - $pin_y)}]
      if {$share * $trunk_length > [dbu $::clock_trunk_reach]} {
        set share [expr {double([dbu $::clock_trunk_reach]) / $trunk_length}]
      }
      set root_location [list [expr {round($pin_x + $share * ($middle_x - $pin_x))}] \
        [expr {round($pin_y + $share * ($middle_y - $pin_y))}]]
      branch $quarter $::clock_branch_levels $pin_net ${prefix}_branch$quarter_index $root_location
    }
  }
  return [list [llength $leaf_drivers] $index $copies]
}

# ROOT AT THE SINKS
# The root stands at the centroid of the clock's final sinks (registers behind the gates, free
# registers and macro clock pins), or at the core clock's root for the other clock. An inverter at
# the pin drives the one entry trunk to it, which every register pair of the clock then shares. At
# the root a buffer for each sixteenth of the leaf drivers drives a trunk to that group's middle,
# where its branch of inverter levels starts. Buffers load the entry with a fifth of an inverter's
# input capacitance each.
proc final_sinks {net} {
  set sinks {}
  foreach item [net_sinks $net] {
    set inst [[lindex $item 0] getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend sinks {*}[net_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $item
    }
  }
  return $sinks
}

proc split_groups {items levels across along} {
  set groups [list $items]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach group $groups {
      foreach half [halve $group $across] {
        foreach part [expr {[llength $half] > 1 ? [halve $half $along] : [list $half]}] {
          if {[llength $part] > 0} {
            lappend next $part
          }
        }
      }
    }
    set groups $next
  }
  return $groups
}

proc root_tree {port prefix leaf_drivers} {
  set port_net [[[block] findBTerm $port] getNet]
  set inverting [expr {1 + $::clock_root_branch_levels + 1}]
  if {$inverting % 2} {
    error "clock tree $prefix: $inverting inverting stages, the leaf drivers would see the falling edge"
  }

  set pin_box [[[block] findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set core [[block] getCoreArea]
  set pin_y [expr {max([$pin_box yMax], [$core yMin]) + [dbu $::clock_pin_driver_offset]}]
  set entry_master [[ord::get_db] findMaster $::clock_branch_cell]
  set entry [clock_driver $entry_master $port_net {} ${prefix}_entry [list $pin_x $pin_y]]
  set entry_net [[output_iterm [[lindex $entry 0] getInst]] getNet]

  set root_master [[ord::get_db] findMaster $::clock_root_cell]
  set across [expr {[$pin_box yMin] <= [$core yMin] || [$pin_box yMax] >= [$core yMax] ? "y" : "x"}]
  set along [expr {$across eq "y" ? "x" : "y"}]
  set group_index 0
  set split_levels $::clock_root_split_levels
  if {$prefix eq "cfg_clk"} {
    set split_levels $::clock_cfg_root_split_levels
  }
  foreach group [split_groups $leaf_drivers $split_levels $across $along] {
    incr group_index
    set root_driver [clock_driver $root_master $entry_net {} ${prefix}_root$group_index $::clock_root_location]
    set root_net [[output_iterm [[lindex $root_driver 0] getInst]] getNet]
    # A far group's first node comes nearer the root, as a pin driver's does (clock_trunk_reach).
    lassign $::clock_root_location root_x root_y
    lassign [centroid $group] middle_x middle_y
    set share 1.0
    set trunk_length [expr {abs($middle_x - $root_x) + abs($middle_y - $root_y)}]
    if {$trunk_length > [dbu $::clock_root_reach]} {
      set share [expr {double([dbu $::clock_root_reach]) / $trunk_length}]
    }
    set node [list [expr {round($root_x + $share * ($middle_x - $root_x))}] \
      [expr {round($root_y + $share * ($middle_y - $root_y))}]]
    branch $group $::clock_root_branch_levels $root_net ${prefix}_branch$group_index $node
  }
  puts [format "Clock root of %s at (%.1f, %.1f) um, entry from (%.1f, %.1f) um, %d groups" $prefix \
    {*}[lmap value $::clock_root_location {microns $value}] [microns $pin_x] [microns $pin_y] $group_index]
  return [list [llength $leaf_drivers]]
}

# A root buffer is judged by the latest clock input of the leaf drivers and delay cells below it,
# which see the rising edge, so that the groups' branches arrive together. Pin drivers have no
# probes, and a root buffer without any is left alone.
proc subtree_probes {drivers} {
  set probes [dict create]
  foreach inst $drivers {
    if {![string match *_root* [$inst getName]]} {
      continue
    }
    set pins {}
    set pending [list [[output_iterm $inst] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match *clkinv* [[$load getMaster] getName]]} {
          lappend pending [[output_iterm $load] getNet]
        } else {
          lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    if {[llength $pins] > 0} {
      dict set probes [$inst getName] $pins
    }
  }
  return $probes
}

# Drivers of the first trunks below the pin: the pin drivers of a tree rooted at the pin, or the
# root buffers of a tree rooted at the sinks.
proc trunk_drivers {prefix} {
  return [concat [matching_insts ${prefix}_pin*] [matching_insts ${prefix}_root*]]
}

# LEVEL REPORT
# Each level of the tree from the port down: its drivers, the largest load and the largest stage
# delay and output slew at the session's corner, with its derates.
proc report_tree_levels {port} {
  set net [[[block] findBTerm $port] getNet]
  set level 0
  set nets [list $net]
  puts "Clock tree levels of $port: level drivers masters largest_load_pF largest_delay_ns largest_slew_ns"
  while {[llength $nets] > 0} {
    set next {}
    set masters {}
    set drivers 0
    set load 0.0
    set delay 0.0
    set slew 0.0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![tree_cell $inst]} {
          continue
        }
        if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set out [output_iterm $inst]
        if {[$out getNet] eq "NULL"} {
          continue
        }
        incr drivers
        dict incr masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
        set output [output_pin $inst]
        set input [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set load [expr {max($load, [get_property [get_nets -of_objects $output] capacitance])}]
        set edges {rise rise fall fall}
        if {[string match *inv* [[$inst getMaster] getName]]} {
          set edges {rise fall fall rise}
        }
        foreach {out_edge in_edge} $edges {
          set delay [expr {max($delay, [get_property $output arrival_max_$out_edge] \
            - [get_property $input arrival_max_$in_edge])}]
        }
        set slew [expr {max($slew, [get_property $output slew_max_rise])}]
        if {[tree_cell $inst] && ![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
          lappend next [$out getNet]
        }
      }
    }
    if {$drivers == 0} {
      break
    }
    puts [format "  %d %d {%s} %.3f %.3f %.3f" $level $drivers $masters $load $delay $slew]
    set nets $next
    incr level
  }
}

# Skew is the spread of a clock's rising arrival over its registers, insertion delay the latest.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock $clock reaches no register"
  }
  set arrivals [lsort -real $arrivals]
  return [list [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals end] [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc report_register_arrivals {title} {
  foreach clock {core_clk cfg_clk} {
    puts [format "$title: clock %s skew %.3f ns, insertion %.3f ns over %d registers, mean %.3f ns" $clock \
      {*}[register_arrivals $clock]]
  }
}

# BALANCE
# Drivers of one level are resized a step at a time towards a reference arrival: down the list while
# their output arrives more than aim ns before it, to the next cell that keeps the slew within
# slew_limit and does not overtake the reference, and back up while it arrives after it. The pin drivers of the near quarters are
# matched to the far ones, the clock gates to the latest of them, and the leaf buffers to the latest
# clock gate output of their clock, down to clock delay cells for a leaf with few sinks.
proc latest_arrival {pins} {
  set latest -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Clock gates below the tree of the given prefix.
proc clock_gates {prefix} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {![string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![string match ${prefix}_* [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne "NULL"} {
      lappend gates $inst
    }
  }
  return $gates
}

proc matching_insts {pattern} {
  set insts {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc output_pin {inst} {
  return [get_pins [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
}

# A driver's arrival is that of its output, or with probes (a dictionary of pins by driver name) the
# latest of its probe pins.
proc driver_arrival {inst probes} {
  if {[dict exists $probes [$inst getName]]} {
    return [latest_arrival [dict get $probes [$inst getName]]]
  }
  return [get_property [output_pin $inst] arrival_max_rise]
}

proc balance_level {drivers steps reference aim slew_limit {probes {}}} {
  set resized 0
  if {$::clock_balance_parasitics ne ""} {
    estimate_parasitics {*}$::clock_balance_parasitics
  }
  for {set round 0} {$round < 2 * [llength $steps]} {incr round} {
    if {[dict size $probes] > 0} {
      set latest [tcl::mathfunc::max {*}[lmap inst $reference \
        {expr {[dict exists $probes [$inst getName]] ? [driver_arrival $inst $probes] : [continue]}}]]
    } else {
      set latest [latest_arrival [lmap inst $reference {output_pin $inst}]]
    }
    set changed 0
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      set position [lsearch -exact $steps $master]
      if {$position < 0 || ([dict size $probes] > 0 && ![dict exists $probes [$inst getName]])} {
        continue
      }
      set output [output_pin $inst]
      set early [expr {$latest - [driver_arrival $inst $probes]}]
      if {$early > $aim} {
        # The next cell down the list that keeps the slew and does not overtake the reference.
        foreach candidate [lrange $steps [expr {$position + 1}] end] {
          $inst swapMaster [[ord::get_db] findMaster $candidate]
          if {[get_property $output slew_max_rise] <= $slew_limit
              && [driver_arrival $inst $probes] <= $latest + $::clock_balance_tolerance} {
            incr changed
            break
          }
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
      } elseif {$early < -$::clock_balance_tolerance && $position > 0} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $steps [expr {$position - 1}]]]
        incr changed
      }
    }
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  return $resized
}

# A leaf driver that arrives more than aim ns before the reference after sizing gets a clock delay
# cell in front of its clock input, from the list of delay cells, whichever brings it nearest to aim
# ns before the reference without passing it by more than the balance tolerance. The reference is
# the latest arrival of the drivers
# without a delay cell. A delay cell is sized before routing on estimates in which the new delay
# nets have no route yet, so on the routed wires one can make its leaf the latest: at the frozen
# outline the latest register sat behind a 1.06 ns delay cell and insertion was 4.24 ns (run fr13).
# A delayed leaf that arrives after the reference therefore takes the delay cell that brings it
# nearest to aim/2 before the reference without passing it, or loses the cell where even the
# smallest passes it. Only such leaves change on the routed design (add off), since every change
# there routes the trunk nets round it again.
proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK]
  }
  return $iterm
}

proc delay_cell_of {inst prefix} {
  set source [[[clock_input $inst] getNet] getFirstOutput]
  if {$source ne "NULL" && [string match ${prefix}_delay_* [[$source getInst] getName]]} {
    return [$source getInst]
  }
  return NULL
}

# The master of the list that brings the driver's output nearest to goal without passing latest, or
# an empty string where none does.
proc delay_master {delay output masters goal latest} {
  set best {}
  foreach master $masters {
    $delay swapMaster $master
    set arrival [get_property $output arrival_max_rise]
    if {$arrival > $latest || [get_property [output_pin $delay] slew_max_rise] > $::clock_trunk_slew_aim} {
      continue
    }
    if {$best eq "" || abs($arrival - $goal) < abs([lindex $best 1] - $goal)} {
      set best [list $master $arrival]
    }
  }
  return [lindex $best 0]
}

proc delay_early {drivers aim prefix add} {
  set undelayed {}
  foreach inst $drivers {
    if {[delay_cell_of $inst $prefix] eq "NULL"} {
      lappend undelayed $inst
    }
  }
  set latest [latest_arrival [lmap inst $undelayed {output_pin $inst}]]
  set masters [lmap name $::clock_delay_cells {[ord::get_db] findMaster $name}]
  set added 0
  set shortened 0
  set removed 0
  foreach inst $drivers {
    set output [output_pin $inst]
    set arrival [get_property $output arrival_max_rise]
    set delay [delay_cell_of $inst $prefix]
    if {$delay ne "NULL" && $arrival > $latest} {
      # A late delayed leaf
      set master [delay_master $delay $output $masters [expr {$latest - $aim / 2}] $latest]
      if {$master ne ""} {
        $delay swapMaster $master
        incr shortened
      } else {
        set input [clock_input $inst]
        set parent [[$delay findITerm A] getNet]
        set net [$input getNet]
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr removed
      }
      continue
    }
    if {!$add || $latest - $arrival <= $aim} {
      continue
    }
    if {$delay eq "NULL"} {
      set input [clock_input $inst]
      set delay [odb::dbInst_create [block] [lindex $masters 0] ${prefix}_delay_[incr ::clock_delay_index]]
      set net [odb::dbNet_create [block] [$delay getName]_net]
      $net setSigType CLOCK
      set parent [$input getNet]
      $input disconnect
      $input connect $net
      [$delay findITerm A] connect $parent
      [$delay findITerm X] connect $net
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr added
    }
    set master [delay_master $delay $output $masters [expr {$latest - $aim}] [expr {$latest + $::clock_balance_tolerance}]]
    if {$master eq ""} {
      set master [lindex $masters 0]
    }
    $delay swapMaster $master
  }
  puts "Delay cells on $prefix: $added added, $shortened made shorter, $removed removed"
  return $added
}

proc balance_clock_tree {} {
  foreach {clock prefix} {core_clk core_clk cfg_clk cfg_clk} {
    if {$::clock_balance_parasitics ne ""} {
      estimate_parasitics {*}$::clock_balance_parasitics
    }
    # Root buffers keep their size on the routed design, where a change would route the entry and
    # a trunk of up to 1.4 mm again.
    set pin_drivers [trunk_drivers $prefix]
    if {!$::clock_balance_delays && [llength [matching_insts ${prefix}_root*]] > 0} {
      set pin_drivers {}
    }
    set pin_steps [balance_level $pin_drivers $::clock_pin_driver_steps $pin_drivers $::clock_level_aim \
      $::clock_trunk_slew_aim [subtree_probes $pin_drivers]]
    set leaf_drivers [concat [clock_gates $prefix] [matching_insts ${prefix}_leaf_*]]
    set undelayed [lmap inst $leaf_drivers {expr {[delay_cell_of $inst $prefix] eq "NULL" ? $inst : [continue]}}]
    set leaf_steps [balance_level [matching_insts ${prefix}_leaf_*] $::clock_leaf_steps $undelayed \
      $::clock_skew_aim_tree $::clock_sink_slew_target]
    set delays [delay_early $leaf_drivers $::clock_delay_aim $prefix $::clock_balance_delays]
    puts "Clock balance on $clock: $pin_steps steps on pin drivers, $leaf_steps on leaf buffers, $delays delay cells added"
  }
}

# CONFIGURATION CLOCK
# Buffers in front of the configuration clock's root delay it until its mean arrival at the
# registers lies within one step of the core clock's, on the given parasitics.
proc align_configuration_clock {parasitics} {
  estimate_parasitics $parasitics
  set added 0
  while {[mean_register_arrival core_clk] - [mean_register_arrival cfg_clk] > $::clock_balance_step && $added < 40} {
    set root_net [[block] findNet [get_full_name [get_nets -of_objects [get_ports clk_cfg_i]]]]
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set port_box [[lindex [$root_net getBTerms] 0] getBBox]
    set location [list [microns [$port_box xMin]] [expr {[microns [$port_box yMax]] + 15.0}]]
    insert_buffer -buffer_cell $::clock_balance_cell -load_pins [get_pins $loads] -location $location \
      -buffer_name cfg_clk_balance_$::clock_balance_index -net_name cfg_clk_balance_net_$::clock_balance_index
    incr ::clock_balance_index
    incr added
    estimate_parasitics $parasitics
  }
  puts [format "Clock balance: %d buffers, mean arrival core_clk %.3f ns, cfg_clk %.3f ns" \
    $added [mean_register_arrival core_clk] [mean_register_arrival cfg_clk]]
  return $added
}

# TRUNK RULE
# Every net of a clock's network from its port down is found through the tree's cells. A net that
# drives a buffer, an inverter, a delay cell or a clock gate lies above the last buffer level and is
# a trunk net. Trunks take twice the width and spacing on met3 and met4, and the leaves keep the
# default rule. Returns the trunk nets' names and the count of leaf nets.
proc tree_cell {inst} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]
}

proc trunk_rule {} {
  set rule [[block] findNonDefaultRule clock_trunk]
  set pending {}
  foreach port {clk_i clk_cfg_i} {
    lappend pending [[[block] findBTerm $port] getNet]
  }
  set seen [dict create]
  set trunk_nets {}
  set leaf_count 0
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    $net setSigType CLOCK
    set trunk 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![tree_cell $inst]} {
        continue
      }
      if {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set trunk 1
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
    if {$trunk} {
      $net setNonDefaultRule $rule
      lappend trunk_nets [$net getName]
    } else {
      incr leaf_count
    }
  }
  return [list $trunk_nets $leaf_count]
}
