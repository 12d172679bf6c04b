source [file join [file dirname [info script]] common.tcl]

# Each corner is timed in a session of its own, as sign-off does, since derates and the clock
# arrivals that the port budgets count from would mix between corners in one session. The first
# session fills the layout, writes the final database and times the slow corner. The second
# (PNR_FINISH_CORNER=fast) reads the final database and times the fast corner.
set corner slow
if {[info exists ::env(PNR_FINISH_CORNER)] && $::env(PNR_FINISH_CORNER) ne ""} {
  set corner $::env(PNR_FINISH_CORNER)
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get [list slow $slow_lib fast $fast_lib] $corner]
read_liberty $sram_lib
source_hook finish
source_hook extraction

if {$corner eq "slow"} {
  read_db $results_dir/5_eco.odb

  # FILL
  filler_placement $fill_cells
  global_connect
  check_placement

  # DATABASE, DEF AND NETLIST
  write_db $results_dir/final.odb
  write_def $results_dir/final.def
  write_verilog $results_dir/final.v
} else {
  read_db $results_dir/final.odb
}

# EXTRACTION
# The kit's rules of the corner, with the kit's via resistances, which the platform's technology LEF
# leaves out.
set rules [dict get [list slow $::env(PNR_RCX_MAX) fast $::env(PNR_RCX_MIN)] $corner]
if {![file readable $rules]} {
  error "no extraction rules for the $corner corner at $rules"
}
foreach {layer ohms} $::env(PNR_VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $rules
write_spef $results_dir/final_$corner.spef
read_spef $results_dir/final_$corner.spef

# The constraints come after the parasitics, as in sign-off, so that the port budgets count from the
# extracted clock arrivals.
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_constraints
report_timing_summary "Extracted timing at the $corner corner"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$corner eq "slow"} {
  report_utilization
  source $flow_dir/clock_tree.tcl
  report_tree_levels clk_i
  report_tree_levels clk_cfg_i
  report_register_arrivals "Finish"
}

# TIMING REPORT
# A figure that is not finite means that nothing was timed, and the stage fails.
set figures {}
foreach {name value} [list setup_wns [sta::worst_slack -max] setup_tns [sta::total_negative_slack -max] \
    hold_wns [sta::worst_slack -min] hold_tns [sta::total_negative_slack -min]] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $name at the $corner corner: $value"
  }
  lappend figures $name $value
}
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 3
set violators [sta::redirect_string_end]

set report [open $results_dir/final_timing_$corner.rpt w]
puts $report "[string totitle $corner] corner ([file tail [dict get [list slow $slow_lib fast $fast_lib] $corner]],\
  [file tail $rules])"
puts $report [format "  setup  WNS %7.3f ns  TNS %8.3f ns" [dict get $figures setup_wns] [dict get $figures setup_tns]]
puts $report [format "  hold   WNS %7.3f ns  TNS %8.3f ns" [dict get $figures hold_wns] [dict get $figures hold_tns]]

# Skew is the spread of each clock's rising arrival over its registers, insertion delay the latest.
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set arrivals {}
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock $name reaches no register at the $corner corner"
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "  clock %s: skew %.3f ns, insertion %.3f ns over %d registers" $name \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [lindex $arrivals end] [llength $arrivals]]
}
puts $report "  pins over the slew limit: $slews, over the capacitance limit: $loads"
if {$slews + $loads > 0} {
  puts $report [string trim $violators]
}
puts $report ""
close $report
