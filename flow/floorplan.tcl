source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $netlist
link_design $design
read_constraints
source_hook floorplan

# SYNTHESIZED AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {![$master isSequential]} {
    continue
  }
  incr flop_count
  # Scan takes the flop of the same name with an s in front (dfrtp_1 to sdfrtp_1).
  set name [$master getName]
  set scan_master [$db findMaster [regsub {__} $name {__s}]]
  if {$scan_master ne "NULL"} {
    set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# OUTLINE
# Utilization counts the routed cells and taps over the core less the macros and the keep-out.
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[microns [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set repair_growth [expr {$tree_and_repair_growth * $cell_area}]
set routed_area [expr {$cell_area + $scan_growth + $repair_growth}]
set free_area [expr {$routed_area / ($target_utilization - $tap_share)}]
set keepout_in_core [expr {pow($keepout_size - $core_margin, 2)}]
set core_area [expr {$free_area + $macro_area + $keepout_in_core}]
set core_side [expr {ceil(sqrt($core_area) / $row_height) * $row_height}]

set derived_side [expr {ceil($core_side + 2 * $core_margin)}]

# The frozen outline does not route with the eight macros (see the specification, Floorplan), so the
# die takes the smallest trial outline that came near closing. A trial outline can be forced.
set die_target $die_outline
if {[info exists ::env(PNR_DIE_SIDE)] && $::env(PNR_DIE_SIDE) ne ""} {
  set die_target $::env(PNR_DIE_SIDE)
}
set core_side [expr {floor(($die_target - 2 * $core_margin) / $row_height) * $row_height}]

# The core's corner sits on the site and row grid, and the die is square around it.
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {floor($core_side / $site_width) * $site_width}]
set die_side [expr {ceil(max($core_left + $core_width, $core_bottom + $core_side) + $core_margin)}]

puts "Outline derivation"
puts [format "  synthesized cells     %10.0f um2  (%d cells, %d flops)" $cell_area $cell_count $flop_count]
puts [format "  scan flops            %10.0f um2" $scan_growth]
puts [format "  tree and repair       %10.0f um2  (%.0f%% of the cells)" $repair_growth [expr {100 * $tree_and_repair_growth}]]
puts [format "  routed cells          %10.0f um2" $routed_area]
puts [format "  free area             %10.0f um2  (at %.0f%%, taps %.1f%% of it)" $free_area [expr {100 * $target_utilization}] [expr {100 * $tap_share}]]
puts [format "  macros                %10.0f um2" $macro_area]
puts [format "  keep-out in the core  %10.0f um2" $keepout_in_core]
puts [format "  core                  %10.0f um2, %.2f um square" $core_area [expr {sqrt($core_area)}]]
puts [format "  die at %.0f%%           %.2f um square" [expr {100 * $target_utilization}] $derived_side]
puts [format "  die used              %.2f um square, %.1f%% at the estimate" $die_side \
  [expr {100.0 * ($routed_area + $tap_share * ($core_side * $core_side - $macro_area - $keepout_in_core)) / ($core_side * $core_side - $macro_area - $keepout_in_core)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_side}]]
source $platform_dir/make_tracks.tcl

# KEEP-OUT
set keepout_x [expr {$die_side - $keepout_size}]
set keepout_y [expr {$die_side - $keepout_size}]
set keepout [list $keepout_x $keepout_y $die_side $die_side]
create_blockage -region [list $keepout_x $keepout_y [expr {$core_left + $core_width}] [expr {$core_bottom + $core_side}]]
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# SCAN FLOPS
if {[file exists $flow_dir/scan_swap.tcl]} {
  source $flow_dir/scan_swap.tcl
}

# ROWS AND TAPS
# Rows are cut at the keep-out first, so that taps, rails and placement all leave it free. They end
# a gap short of it, since a cell's met1 at its edge is too close to the keep-out's obstruction.
set keepout_left [dbu $keepout_x]
set keepout_bottom [dbu $keepout_y]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set row_site [$row getSite]
  set sites [expr {([dbu [expr {$keepout_x - $keepout_row_gap}]] - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create [block] $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $least_row_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $least_row_width

source $flow_dir/power.tcl

# CHECKS
# Nothing but the top supply straps may lie in the keep-out.
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_left && [$box yMax] > $keepout_bottom} {
    error "row [$row getName] reaches into the keep-out"
  }
}
foreach net [list [[block] findNet $supply_net] [[block] findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ne "met5" && [$shape xMax] > $keepout_left && [$shape yMax] > $keepout_bottom} {
        error "supply shape on $layer in the keep-out"
      }
    }
  }
}
check_power_grid -net $supply_net
check_power_grid -net $ground_net

set_routing_layers -signal $signal_layers -clock $trunk_layers

# MACRO PIN ACCESS
# A turned macro's met4 pins stand on a vertical edge, where only a via from a met3 track reaches
# them, so every connected signal pin of every macro must have an access point.
pin_access
set pins_without_access 0
foreach macro [sram_instances] {
  set pins 0
  set points 0
  set without 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set count [llength [$iterm getPrefAccessPoints]]
    incr points $count
    if {$count == 0} {
      incr without
      puts "  no access point: [$macro getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "Macro pin access: %-32s %-5s %3d pins, %3d access points, %d without" [$macro getName] [$macro getOrient] $pins $points $without]
  incr pins_without_access $without
}
if {$pins_without_access > 0} {
  error "$pins_without_access macro pins have no access point"
}

report_utilization
write_stage 1_floorplan
