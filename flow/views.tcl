source [file join [file dirname [info script]] common.tcl]

# CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast model
# takes the slow clock-to-output delays.
set corner $::env(PNR_VIEW_CORNER)
set corners [dict create \
  ss_100C_1v60 [list slow $slow_lib] \
  tt_025C_1v80 [list typical $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  ff_n40C_1v95 [list fast $fast_lib]]
lassign [dict get $corners $corner] role corner_lib
set ::env(SIGNOFF_ROLE) $role
set view_name ${design}_$corner
set handoff_dir $results_dir/handoff

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib
read_liberty $sram_lib
read_db $results_dir/final.odb
set ::clock_tree_built 1

# PARASITICS
# The views take sign-off's own extraction of the routed design, one file per corner. The layout
# tool's extraction with the kit's maximum rules read 0.43 ns more delay at the slow corner than
# sign-off did (pr3), and its model would have missed the block's own period. The SPEF is read
# after the constraints, because loads set by the SDC are timed wrongly until it is read again.
file copy -force $::env(PNR_VIEW_PARASITICS)/$corner.spef $handoff_dir/$view_name.spef
read_constraints
read_spef $handoff_dir/$view_name.spef
report_timing_summary "Extracted timing at $corner"
report_worst_slack -min -digits 3

# CLOCK LATENCY
# The top balances its tree to the block's insertion delay, which is the clock's arrival at the
# registers counted from the pin. Early arrivals carry the early derates and late ones the late.
set latency [open $handoff_dir/${view_name}_latency.txt w]
puts $latency "clock pin corner sinks earliest_ns mean_ns latest_ns"
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set early {}
  set late {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    if {$early_arrival in {"" INF -INF} || $late_arrival in {"" INF -INF}} {
      error "clock $name has no arrival at [get_full_name $pin]"
    }
    lappend early $early_arrival
    lappend late $late_arrival
  }
  if {[llength $late] == 0} {
    error "clock $name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  puts $latency [format "%s %s %s %d %.3f %.3f %.3f" $name $source $corner [llength $late] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
close $latency

# TIMING MODEL
write_timing_model -library_name $view_name $handoff_dir/$view_name.lib
