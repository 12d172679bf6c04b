source [file join [file dirname [info script]] common.tcl]

set stage $::env(PNR_GATE_STAGE)
set failures {}

# NAMES THAT MATCH NOTHING
# Every object query made while the constraints are read is recorded, so a constraint whose
# name matches nothing stops the flow here rather than being dropped with a warning.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command gate_$command
  proc $command {args} [string map [list @COMMAND@ $command] {
    set result [gate_@COMMAND@ {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::unmatched "@COMMAND@ $args"
    }
    return $result
  }]
}

read_views
read_db $results_dir/$stage.odb
read_constraints

# A damaged copy of the design shows that the gate fails.
if {[info exists ::env(PNR_GATE_DAMAGE)] && $::env(PNR_GATE_DAMAGE) ne ""} {
  source $::env(PNR_GATE_DAMAGE)
}

foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -unconstrained_endpoints -verbose]} {
  lappend failures "unconstrained endpoints or clocking faults (listed above)"
}

# MACROS
set die [[block] getDieArea]
set legal_orients {R0 MX MY R180}
set macros {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[lsearch -exact $turned_orients [$inst getOrient]] >= 0} {
    # A turned macro's met4 bars run east to west, so it is legal only with a met5 strap laid
    # along each of them (flow/power.tcl).
    # Every supply via inside it must stand on one of them. Ground bars end 1.36 um and supply bars
    # 4.76 um inside the macro's sides, and each is 1.74 um wide.
    set box [$inst getBBox]
    foreach {net_name inset end_inset} [list $ground_net 2.23 1.36 $supply_net 5.63 4.76] {
      set bar_left [expr {[$box xMin] + [dbu $end_inset]}]
      set bar_right [expr {[$box xMax] - [dbu $end_inset]}]
      set bar_ys [list [expr {[$box yMin] + [dbu $inset]}] [expr {[$box yMax] - [dbu $inset]}]]
      foreach bar_y $bar_ys {
        set strapped 0
        foreach swire [[[block] findNet $net_name] getSWires] {
          foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met5"
                && [$shape yMin] <= $bar_y && [$shape yMax] >= $bar_y
                && [$shape xMin] <= $bar_left && [$shape xMax] >= $bar_right} {
              set strapped 1
            }
          }
        }
        if {!$strapped} {
          lappend failures "macro $name is turned ([$inst getOrient]) without a met5 strap along its $net_name bar at y [microns $bar_y]"
        }
      }
      foreach swire [[[block] findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] || [$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]
              || [$shape yMax] <= [$box yMin] || [$shape yMin] >= [$box yMax]} {
            continue
          }
          set centre_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set on_bar [expr {[$shape xMin] >= $bar_left && [$shape xMax] <= $bar_right}]
          set near_bar 0
          foreach bar_y $bar_ys {
            if {abs($centre_y - $bar_y) <= [dbu 0.07]} { set near_bar 1 }
          }
          if {!($on_bar && $near_bar)} {
            lappend failures "macro $name: $net_name via at [microns [$shape xMin]] [microns [$shape yMin]] stands off its bars"
          }
        }
      }
    }
  } elseif {[lsearch -exact $legal_orients [$inst getOrient]] < 0} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  set x_keepout [dbu [expr {[microns [$die xMax]] - $keepout_size}]]
  set y_keepout [dbu [expr {[microns [$die yMax]] - $keepout_size}]]
  if {[$box xMax] > $x_keepout && [$box yMax] > $y_keepout} {
    lappend failures "macro $name reaches into the keep-out"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}

# VERDICT
foreach failure $failures {
  puts "GATE FAIL: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "GATE PASS: $stage has no unmatched constraint, unconstrained endpoint, illegal macro or open supply pin"
