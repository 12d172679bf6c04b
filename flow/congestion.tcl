source [file join [file dirname [info script]] common.tcl]

read_views
set stage 2_place
if {[info exists ::env(PNR_CONGESTION_STAGE)]} {
  set stage $::env(PNR_CONGESTION_STAGE)
}
read_db $results_dir/$stage.odb
read_constraints
source_hook congestion

# TRIAL ROUTE
# A global route of the placement, to judge the floorplan before the clock tree is built. Overflow is
# reported, not repaired, so that its place shows which band or channel is short of tracks.
set_routing_layers -signal $signal_layers -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results_dir/${stage}_congestion.rpt

# OVERFLOW BY REGION
# Each overflowing gcell of the report is counted in the band, channel or open area that holds it,
# with the tracks that it lacks.
set macros {}
foreach macro [sram_instances] {
  set box [$macro getBBox]
  lappend macros [list [string map {.u_macro {}} [$macro getName]] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set lowest [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 2}]]
set highest [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 4}]]
set leftmost [tcl::mathfunc::min {*}[lmap m $macros {lindex $m 1}]]
set rightmost [tcl::mathfunc::max {*}[lmap m $macros {lindex $m 3}]]

proc region_of {x y} {
  foreach macro $::macros {
    lassign $macro name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return "over $name"
    }
  }
  if {$x < $::leftmost} { return "west band" }
  if {$x >= $::rightmost} { return "east band" }
  if {$y < $::lowest} { return "south band" }
  if {$y >= $::highest} { return "north band" }
  foreach a $::macros {
    lassign $a a_name ax0 ay0 ax1 ay1
    foreach b $::macros {
      lassign $b b_name bx0 by0 bx1 by1
      if {$x >= $ax1 && $x < $bx0 && $bx0 - $ax1 < $::widest_channel && $y >= max($ay0, $by0) && $y < min($ay1, $by1)} {
        return "channel $a_name | $b_name"
      }
      if {$y >= $ay1 && $y < $by0 && $by0 - $ay1 < $::widest_channel && $x >= max($ax0, $bx0) && $x < min($ax1, $bx1)} {
        return "channel $a_name / $b_name"
      }
    }
  }
  return "open area"
}

set tally [dict create]
set category [[block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    set box [$marker getBBox]
    set region [region_of [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set direction [expr {[string match Vertical* [[$marker getCategory] getName]] ? "vertical" : "horizontal"}]
    regexp {capacity:(\d+) usage:(\d+)} [$marker getComment] -> capacity usage
    dict update tally "$region,$direction" entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] cells lacking
      set entry [list [incr cells] [expr {$lacking + max(0, $usage - $capacity)}]]
    }
  }
}
puts "Overflow by region (gcells, tracks lacking)"
foreach key [lsort [dict keys $tally]] {
  lassign [split $key ,] region direction
  puts [format "  %-52s %-10s %6d %7d" $region $direction {*}[dict get $tally $key]]
}

