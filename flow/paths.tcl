source [file join [file dirname [info script]] common.tcl]

# WORST SETUP PATHS
# The worst register paths at the slow corner, one per endpoint, with the clock latencies at both
# ends, the common path credit and the place of both registers. The parasitics are sign-off's own
# (PNR_PATH_PARASITICS, a folder of its SPEF files) or else the finish stage's extraction.
set ::env(SIGNOFF_ROLE) slow
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $results_dir/final.odb

set spef $results_dir/final_slow.spef
if {[info exists ::env(PNR_PATH_PARASITICS)] && $::env(PNR_PATH_PARASITICS) ne ""} {
  set spef $::env(PNR_PATH_PARASITICS)/ss_100C_1v60.spef
}
if {![file readable $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints

set count 20
if {[info exists ::env(PNR_PATH_COUNT)]} {
  set count $::env(PNR_PATH_COUNT)
}
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {5 * $count}] -endpoint_path_count 1] {
  if {[$path_end startpoint_clock] eq "NULL" || ![$path_end is_check]} {
    continue
  }
  lappend ends [list [$path_end slack] $path_end]
}
if {[llength $ends] == 0} {
  error "no register paths at the slow corner"
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

proc place_of {pin} {
  if {[get_property $pin instance] eq ""} {
    return "(port)"
  }
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL"} {
    return "-"
  }
  lassign [$inst getLocation] x y
  return [format "(%.0f, %.0f)" [microns $x] [microns $y]]
}

set report [open $results_dir/paths_slow.rpt w]
puts $report "Worst $count register paths at the slow corner, parasitics [file tail [file dirname $spef]]/[file tail $spef]"
puts $report "slack_ns crpr_ns launch_latency_ns capture_latency_ns data_ns start end start_place end_place"
set credit 0.0
set listed 0
foreach item [lsort -real -index 0 $ends] {
  if {[incr listed] > $count} {
    break
  }
  set path_end [lindex $item 1]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set crpr [$path_end check_crpr]
  set credit [expr {$credit + $crpr}]
  set launch 0.0
  set start_instance [get_property $start instance]
  if {$start_instance ne ""} {
    set launch [latest_arrival [get_pins -of_objects $start_instance -filter "is_clock == 1"]]
  }
  puts $report [format "%.3f %.3f %.3f %.3f %.3f %s %s %s %s" [expr {[$path_end slack] * 1e9}] [expr {$crpr * 1e9}] \
    $launch [expr {[$path_end target_clk_delay] * 1e9}] [expr {[$path_end data_arrival_time] * 1e9 - $launch}] \
    [get_full_name $start] [get_full_name $end] [place_of $start] [place_of $end]]
}
puts $report [format "mean common path credit %.3f ns" [expr {$credit / min($count, [llength $ends]) * 1e9}]]
close $report

report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 3 \
  -group_path_count 2
