source [file join [file dirname [info script]] common.tcl]

read_views
read_db $results_dir/1_floorplan.odb
read_constraints
source_hook place

source $flow_dir/drivers.tcl

# PORT BUFFERS
# Every switching port meets a buffer of its own, so the outside sees one cell whatever the logic.
buffer_ports

# ROOM FOR REPLICA FLOPS
# Replica flops may stand only in the stripe rows, so the placer counts each half as wide again to
# keep them from crowding where the stripes cannot hold them. The padding is gone before legalization.
set replica_masters [dict create]
foreach inst [[block] getInsts] {
  if {[replica_of $inst] >= 0} {
    dict lappend replica_masters [$inst getMaster] [$inst getName]
  }
}
dict for {master names} $replica_masters {
  set padding [expr {int(round([$master getWidth] / [dbu $site_width] * $replica_padding / 2.0)) + $clock_sink_padding}]
  set_placement_padding -instances [get_cells $names] -left $padding -right $padding
}

# ROOM FOR THE CLOCK TREE
# The tree adds gate copies, their test voters, leaf buffers and delay cells among the registers,
# about 10 um2 a register. A trial option pads every other register too while the placer works,
# and the padding is gone before legalization (runs fr17 and fr18, where it cost 8% of wire length).
set sink_names {}
if {$clock_sink_padding > 0} {
  foreach inst [[block] getInsts] {
    if {[replica_of $inst] < 0 && [regexp {__(sdf|df|edf|sedf)} [[$inst getMaster] getName]]} {
      lappend sink_names [$inst getName]
    }
  }
  set_placement_padding -instances [get_cells $sink_names] -left $clock_sink_padding -right $clock_sink_padding
}
puts "Registers padded for the clock tree: [llength $sink_names] besides the replica flops, $clock_sink_padding sites a side"

# UNIT REGIONS
# Most of the wire length lies inside units, so global placement holds the largest units to
# regions: an input unit around its two macros, the allocator, crossbar and counters in the open
# middle. The regions are gone before legalization, so replica stripes, repair and the clock tree
# meet no fence.
set unit_groups {}
if {[llength $unit_regions] > 0} {
  source $flow_dir/regions.tcl
}

# GLOBAL PLACEMENT
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
# The placer's timing iterations buffer long nets to judge them, and would keep those buffers (about
# 8,000 cells and 8% of the cell area at the frozen outline). They are dropped, so that repair below
# adds only what the slew, capacitance and timing limits need.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $place_keep_resize_overflow

foreach {unit_group odb_region} $unit_groups {
  odb::dbGroup_destroy $unit_group
  odb::dbRegion_destroy $odb_region
}

# SCAN CHAINS
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl

  # The scan inputs drove nothing when the ports were buffered, so each gets its buffer now.
  set scan_in_count 0
  foreach port [[block] getBTerms] {
    if {![string match {scan_in_i*} [$port getName]] || [$port getNet] eq "NULL"} {
      continue
    }
    set box [$port getBBox]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$port getName]]] \
      -location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + 5.0}]] \
      -buffer_name scan_in_buffer_$scan_in_count -net_name scan_in_net_$scan_in_count
    incr scan_in_count
  }
  puts "Scan input buffers: $scan_in_count"
  global_placement -incremental -timing_driven -density $place_density \
    -keep_resize_below_overflow $place_keep_resize_overflow
}

# REPLICA STRIPES
# Stripes are set after global placement, so that the placer keeps each flop beside its logic and
# legalization only moves it to the nearest row of its own stripe.
source $flow_dir/stripes.tcl
dict for {master names} $replica_masters {
  set_placement_padding -instances [get_cells $names] -left 0 -right 0
}
if {[llength $sink_names] > 0} {
  set_placement_padding -instances [get_cells $sink_names] -left 0 -right 0
}

# REPAIR AND LEGALIZATION
# The legalizer takes partial blockages for hard ones, and taps stand under them, so they go once
# global placement has used them.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
# The SRAM drivers were held during global placement and now only move onto legal sites.
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Repair follows the first legalization, since flops can move some way into their stripes.
# Ahead of repair, each tied pin gets a tie cell of its own beside it: synthesis shares one tie cell
# among loads far apart (the reset synchronizers' first stages at the south edge hung on the tie
# of the macros' write masks in the north row, and their net kept 1.5 ns of slew at ss after every
# repair, so-cv1), and repair would otherwise buffer such nets.
foreach port {HI LO} {
  repair_tie_fanout -separation $tie_separation $tie_cell/$port
}
estimate_parasitics -placement
repair_design_free_test
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# SRAM DRIVER REACH
# Every signal input of a macro must be driven by a cell within reach of its pin, its own driver or
# whatever repair put in its place.
set reach_dbu [dbu $sram_driver_reach]
set far_drivers 0
foreach macro [sram_instances] {
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"
        || [lsearch -exact $sram_clock_pins [$mterm getName]] >= 0} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      if {[[$driver getMaster] getName] eq $tie_cell} {
        continue
      }
      set box [$driver getBBox]
      set dx [expr {max(0, max([$box xMin] - $pin_x, $pin_x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $pin_y, $pin_y - [$box yMax]))}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach_dbu} {
        incr far_drivers
        puts "  [$driver getName] stands [format %.1f [microns $distance]] um from [$macro getName]/[$mterm getName]"
      }
    }
  }
}
puts "Macro pins driven from farther than $sram_driver_reach um: $far_drivers"
if {$far_drivers > 0} {
  error "$far_drivers macro pins are driven from farther than $sram_driver_reach um"
}

# TIMING
# Clocks are still ideal here; the derates and uncertainty are those of the slow corner.
estimate_parasitics -placement
report_timing_summary "Placed timing at the slow corner"
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -unconstrained_endpoints
report_utilization

write_stage 2_place
