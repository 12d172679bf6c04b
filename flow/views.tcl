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

# The SDC takes the register nearest the mean clock arrival as its budget reference while it is
# read, before the extraction. The same register is asked for here, to report its arrival later.
set reference_pins [dict create]
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_property $clock name]]
  if {![dict exists $reference -reference_pin]} {
    error "clock [get_property $clock name] has no budget reference"
  }
  dict set reference_pins [get_property $clock name] [dict get $reference -reference_pin]
}
read_spef $handoff_dir/$view_name.spef
report_timing_summary "Extracted timing at $corner"
report_worst_slack -min -digits 3

# CLOCK LATENCY
# The top balances its tree to the block's insertion delay, which is the clock's arrival at the
# registers counted from the pin. Early arrivals carry the early derates and late ones the late.
# The port budgets count from the SDC's reference register, whose own early and late arrivals
# close each line.
set latency [open $handoff_dir/${view_name}_latency.txt w]
puts $latency "clock pin corner sinks earliest_ns mean_ns latest_ns reference_early_ns reference_late_ns"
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
  set reference_pin [dict get $reference_pins $name]
  puts $latency [format "%s %s %s %d %.3f %.3f %.3f %.3f %.3f" $name $source $corner [llength $late] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] \
    [get_property $reference_pin arrival_min_rise] [get_property $reference_pin arrival_max_rise]]
}
close $latency

# TIMING MODEL
# The writer takes the session's derates into the check and pulse arcs but not into the clock to
# output and clock tree arcs. flow/timing_model.py adds them there from the arrivals below, and
# sets each reset's check to the block's own bound.
set written_model $results_dir/views/${view_name}_written.lib
write_timing_model -library_name $view_name $written_model

# BLOCK TIMING FOR THE MODEL
# Arrivals at every output, with the output driver's own delay, and the clock tree insertion, once
# with the space-grade derates and once without. The resets are bounded without clock latency, so
# their requirement at the pin is the arrival at the synchronizers' clears plus the recovery time.
proc block_arrivals {record label} {
  foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
    set min_rise [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set min_fall [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_fall}]]
    set max_rise [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set max_fall [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_fall}]]
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    puts $record "tree $label $source $min_rise $min_fall $max_rise $max_fall"
  }
  foreach port [get_ports -filter "direction == output" *] {
    set arrivals {}
    set drivers {}
    foreach path_delay {min max} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $path_delay]
        if {[llength $ends] == 0} {
          lappend arrivals none
          lappend drivers none
          continue
        }
        set points [[lindex $ends 0] points]
        lassign [lrange $points end-2 end] driver_input driver_output
        lappend arrivals [format %.6f [expr {[[lindex $points end] arrival] * 1e9}]]
        lappend drivers [format %.6f [expr {([$driver_output arrival] - [$driver_input arrival]) * 1e9}]]
      }
    }
    puts $record "output $label [get_name $port] [join $arrivals]"
    puts $record "driver $label [get_name $port] [join $drivers]"
  }
}

set record [open $results_dir/views/${view_name}_block.txt w]
foreach port [get_ports -filter "direction == output" *] {
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
  puts $record [format "load %s %.6f" [get_name $port] $load]
}
foreach port [get_ports {rst_ni rst_cfg_ni}] {
  set ends [find_timing_paths -from $port -to [all_registers -async_pins] -path_delay max \
    -group_path_count 100 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "[get_name $port] reaches no register clear"
  }
  set requirement [tcl::mathfunc::max {*}[lmap end $ends {expr {[$end data_arrival_time] + [$end margin]}}]]
  set clock [get_full_name [lindex [get_property [[lindex $ends 0] target_clk] sources] 0]]
  puts $record [format "reset %s %s %.6f" [get_name $port] $clock [expr {$requirement * 1e9}]]
}
block_arrivals $record derated

set macro [get_lib_cells */$sram_cell]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early -cell_delay 1.0 $macro
set_timing_derate -late -cell_delay 1.0 $macro
block_arrivals $record plain
close $record
