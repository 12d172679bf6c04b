source [file join [file dirname [info script]] common.tcl]

read_views_corners
read_db $results_dir/2_place.odb
read_constraints
set clock_tree_options {}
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
# as the flops. Options that only the layout tool has, such as its skew limit, come from the hook.
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
set_wire_rc -clock -layer met4
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none {*}$clock_tree_options

# DATA GATE VOTERS
# Each single-copy data clock gate takes its test enable from a voter of its own, which placement
# put near the gate's first place. The tree builder moves gates to their registers, up to 600 um
# away, and the voter's net then broke the slew limit in shift mode. The voter follows its gate.
set moved_voters 0
foreach inst [[block] getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL" || [llength [$enable_net getITerms]] != 2} {
    continue
  }
  foreach iterm [$enable_net getITerms] {
    set voter [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *maj3* [[$voter getMaster] getName]]} {
      $voter setLocation {*}[$inst getLocation]
      $voter setPlacementStatus PLACED
      incr moved_voters
    }
  }
}
detailed_placement
puts "Data gate voters moved beside their gates: $moved_voters"

# CONFIGURATION CLOCK
# The configuration tree is far smaller, so it arrives early. Buffers at its root delay it until its
# mean arrival at the slow corner lies within one step of the core tree's.
set ::clock_tree_built 1
estimate_parasitics -placement
set balance_count 0
while {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow] > $clock_balance_step && $balance_count < 40} {
  set root_net [[block] findNet [get_full_name [get_nets -of_objects [get_ports clk_cfg_i]]]]
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  set location [list [microns [$port_box xMin]] [expr {[microns [$port_box yMax]] + 15.0}]]
  insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins $loads] -location $location \
    -buffer_name cfg_clk_balance_$balance_count -net_name cfg_clk_balance_net_$balance_count
  incr balance_count
  estimate_parasitics -placement
}
puts [format "Clock balance: %d buffers, mean arrival core_clk %.3f ns, cfg_clk %.3f ns" \
  $balance_count [mean_clock_arrival core_clk slow] [mean_clock_arrival cfg_clk slow]]

# TRUNK RULE
# A clock net that drives a buffer, an inverter or a clock gate lies above the last buffer level
# and is a trunk net. Trunks take twice the width and spacing on met3 and met4, and the leaves keep
# the default rule.
create_ndr -name clock_trunk -width [list met3 $trunk_width met4 $trunk_width] \
  -spacing [list met3 $trunk_spacing met4 $trunk_spacing]
set trunk_nets {}
set leaf_count 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} [[[$iterm getInst] getMaster] getName]]} {
      set trunk 1
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  } else {
    incr leaf_count
  }
}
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
report_utilization

write_stage 3_cts
