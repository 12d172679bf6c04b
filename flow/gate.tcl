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
  if {[lsearch -exact $legal_orients [$inst getOrient]] < 0} {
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
