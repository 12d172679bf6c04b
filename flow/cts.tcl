source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/2_place.odb
read_constraints
source_hook cts

# VOTER INPUTS
# Repair leaves the nets of the replica flops alone, so that each voter input stays on its own
# replica's net. Timing repair would otherwise put inverter pairs between flop and voter, which the
# triplet check cannot follow.
set replica_nets 0
foreach inst [[block] getInsts] {
  if {[replica_of $inst] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr replica_nets
    }
  }
}
puts "Replica flop nets kept from repair: $replica_nets"

# CLOCK GATE DRIVE
# Synthesis keeps the clock gates at the size the RTL names, and repair leaves them alone, so the
# gated branches are driven up here. At the smallest size 1,049 gated clock pins had 294 ps of slew
# at the typical corner, against 150 ps.
set gate_master [[ord::get_db] findMaster $clock_gate_strong_cell]
set resized_gates 0
foreach inst [[block] getInsts] {
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized_gates
  }
}
detailed_placement
puts "Clock gates resized: $resized_gates"

# CLOCK TREES
# One tree serves all three replicas of core_clk, and the macros' clock pins hang on the same tree
# as the flops.
source $flow_dir/clock_tree.tcl
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
foreach {port prefix} {clk_i core_clk clk_cfg_i cfg_clk} {
  lassign [build_clock_tree $port $prefix] leaf_drivers leaf_buffers gate_copies
  puts "Clock tree $prefix: $leaf_drivers leaf drivers, $leaf_buffers leaf buffers, $gate_copies gate copies"
}
detailed_placement
set ::clock_tree_built 1
read_constraints
set clock_balance_parasitics -placement
set clock_balance_delays 1
set clock_delay_index 0
balance_clock_tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3
report_tree_levels clk_i
report_tree_levels clk_cfg_i
report_register_arrivals "Tree on placement estimates"

# Every register and macro clock pin must see the clock's rising edge, which arrives within half a
# period. An odd count of inverting stages would put its rising arrival half a period later.
foreach clock [all_clocks] {
  set half_period [expr {[get_property $clock period] / 2.0}]
  foreach pin [all_registers -clock [get_property $clock name] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival >= $half_period} {
      error "[get_full_name $pin] sees no rising edge of [get_property $clock name] (rising arrival $arrival ns)"
    }
  }
}

# DATA GATE VOTERS
# Each single-copy data clock gate takes its test enable from a voter of its own, which placement
# put near the gate's first place. The tree moves gates to their registers and copies them, up to
# 600 um away, and the voter's net then broke the slew limit in shift mode. The voter moves to the
# middle of its gates, and takes the strong size where it drives copies.
set moved_voters 0
set strong_voter [[ord::get_db] findMaster $clock_gate_voter_strong_cell]
set voters [dict create]
foreach inst [[block] getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    continue
  }
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL" || ![string match *maj3* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set only_gates 1
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal] && ![string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      set only_gates 0
    }
  }
  if {$only_gates} {
    dict lappend voters [[$driver getInst] getName] [list $inst {*}[$inst getLocation]]
  }
}
dict for {name gates} $voters {
  set voter [[block] findInst $name]
  $voter setLocation {*}[centroid $gates]
  $voter setPlacementStatus PLACED
  if {[llength $gates] > 1} {
    $voter swapMaster $strong_voter
  }
  incr moved_voters
}
detailed_placement
puts "Data gate voters moved to their gates: $moved_voters"

# CONFIGURATION CLOCK
# The configuration tree is far smaller, so it arrives early. Buffers at its root delay it until its
# mean arrival at the slow corner lies within one step of the core tree's.
set clock_balance_index 0
align_configuration_clock -placement

# TRUNK RULE
create_ndr -name clock_trunk -width [list met3 $trunk_width met4 $trunk_width] \
  -spacing [list met3 $trunk_spacing met4 $trunk_spacing]
lassign [trunk_rule] trunk_nets leaf_count
puts "Clock nets: [llength $trunk_nets] trunk nets on the trunk rule, $leaf_count leaf nets"
source_hook trunks

# PORT BUDGETS
# Port delays count from the mean arrival at the registers, which exists only now.
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_timing_summary "Timing after the clock tree at the slow corner"
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 3
report_tree_levels clk_i
report_tree_levels clk_cfg_i
report_register_arrivals "After repair on placement estimates"
report_utilization

write_stage 3_cts
