# UNITS
set unit_of [dict create]
set units_file [open $::env(PNR_UNITS)]
while {[gets $units_file line] >= 0} {
  lassign [split $line "\t"] name unit
  dict set unit_of $name $unit
}
close $units_file

# OPEN MIDDLE
# Bounded by the inner edges of the macros around it: the west and east columns, the bottom row
# and the top row.
set core [[block] getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set middle_left [$core xMin]
set middle_right [$core xMax]
set middle_bottom [$core yMin]
set middle_top [$core yMax]
foreach macro [sram_instances] {
  set box [$macro getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {abs($centre_y - $middle_y) < [dbu 300]} {
    if {$centre_x < $middle_x} { set middle_left [expr {max($middle_left, [$box xMax])}] }
    if {$centre_x > $middle_x} { set middle_right [expr {min($middle_right, [$box xMin])}] }
  } elseif {abs($centre_x - $middle_x) < [dbu 300]} {
    if {$centre_y < $middle_y} { set middle_bottom [expr {max($middle_bottom, [$box yMax])}] }
    if {$centre_y > $middle_y} { set middle_top [expr {min($middle_top, [$box yMin])}] }
  }
}
puts [format "Open middle: %.1f %.1f to %.1f %.1f" [microns $middle_left] [microns $middle_bottom] \
  [microns $middle_right] [microns $middle_top]]

# ANCHORS
# A region grows from its anchors: the middle of each pin edge of the units' own macros, the centre
# of the open middle, or the middle of its bottom edge.
proc macro_pin_edges {macro} {
  set box [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[lsearch -exact $::turned_orients [$macro getOrient]] >= 0} {
    return [list [list [$box xMin] $y] [list [$box xMax] $y]]
  }
  return [list [list $x [$box yMin]] [list $x [$box yMax]]]
}

proc region_anchors {units anchor} {
  switch -- $anchor {
    macros {
      set points {}
      foreach macro [sram_instances] {
        if {[lsearch -exact $units [dict get $::unit_of [$macro getName]]] >= 0} {
          lappend points {*}[macro_pin_edges $macro]
        }
      }
      return $points
    }
    middle {
      return [list [list [expr {($::middle_left + $::middle_right) / 2}] [expr {($::middle_bottom + $::middle_top) / 2}]]]
    }
    middle_bottom {
      return [list [list [expr {($::middle_left + $::middle_right) / 2}] $::middle_bottom]]
    }
  }
  error "unknown region anchor $anchor"
}

# TILES
# The core is cut into square tiles, and a tile that a macro, its halo or the keep-out touches is
# left out.
set tile [dbu $region_tile]
set halo [dbu $macro_halo]
set blocked {}
foreach macro [sram_instances] {
  set box [$macro getBBox]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set die [[block] getDieArea]
lappend blocked [list [expr {[$die xMax] - [dbu $keepout_size]}] [expr {[$die yMax] - [dbu $keepout_size]}] [$die xMax] [$die yMax]]
set columns [expr {([$core xMax] - [$core xMin]) / $tile}]
set rows [expr {([$core yMax] - [$core yMin]) / $tile}]
set free_tiles {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row * $tile}]
    set x1 [expr {$x0 + $tile}]
    set y1 [expr {$y0 + $tile}]
    set free 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend free_tiles [list $column $row]
    }
  }
}

# GROWTH
# Each region takes the free tiles nearest its anchors in turn with the others, until it holds its
# cells at the region density.
set region_members [dict create]
set region_order {}
set region_sorted [dict create]
foreach {region_name units anchor} $unit_regions {
  set members {}
  set area 0.0
  foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst isBlock] || ![dict exists $unit_of $name] || [lsearch -exact $units [dict get $unit_of $name]] < 0} {
      continue
    }
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set wanted [expr {int(ceil($area / $region_density / ($region_tile * $region_tile)))}]
  set anchors [region_anchors $units $anchor]
  set ranked {}
  foreach tile_index $free_tiles {
    lassign $tile_index column row
    set x [expr {[$core xMin] + ($column + 0.5) * $tile}]
    set y [expr {[$core yMin] + ($row + 0.5) * $tile}]
    set nearest inf
    foreach point $anchors {
      set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    lappend ranked [list $nearest $column $row]
  }
  dict set region_sorted $region_name [lsort -real -index 0 $ranked]
  dict set region_members $region_name [list $members $wanted 0]
  lappend region_order $region_name
}

set taken [dict create]
set tiles_of [dict create]
set open_regions $region_order
while {[llength $open_regions] > 0} {
  set still_open {}
  foreach region_name $open_regions {
    lassign [dict get $region_members $region_name] members wanted count
    set ranked [dict get $region_sorted $region_name]
    set position [expr {[dict exists $tiles_of $region_name,next] ? [dict get $tiles_of $region_name,next] : 0}]
    while {$position < [llength $ranked]} {
      lassign [lindex $ranked $position] distance column row
      incr position
      if {![dict exists $taken $column,$row]} {
        dict set taken $column,$row $region_name
        dict lappend tiles_of $region_name [list $column $row]
        incr count
        break
      }
    }
    dict set tiles_of $region_name,next $position
    dict set region_members $region_name [list $members $wanted $count]
    if {$count < $wanted && $position < [llength $ranked]} {
      lappend still_open $region_name
    }
  }
  set open_regions $still_open
}

# REGIONS AND GROUPS
# Tiles of one region in one tile row are joined into boxes.
set unit_groups {}
foreach region_name $region_order {
  lassign [dict get $region_members $region_name] members wanted count
  set odb_region [odb::dbRegion_create [block] unit_$region_name]
  $odb_region setRegionType INCLUSIVE
  set spans [dict create]
  foreach tile_index [dict get $tiles_of $region_name] {
    lassign $tile_index column row
    dict lappend spans $row $column
  }
  set boxes 0
  dict for {row tile_columns} $spans {
    set tile_columns [lsort -integer $tile_columns]
    set start [lindex $tile_columns 0]
    set last $start
    foreach column [concat [lrange $tile_columns 1 end] end] {
      if {$column ne "end" && $column == $last + 1} {
        set last $column
        continue
      }
      odb::dbBox_create $odb_region [expr {[$core xMin] + $start * $tile}] [expr {[$core yMin] + $row * $tile}] \
        [expr {[$core xMin] + ($last + 1) * $tile}] [expr {[$core yMin] + ($row + 1) * $tile}]
      incr boxes
      set start $column
      set last $column
    }
  }
  set unit_group [odb::dbGroup_create $odb_region unit_$region_name]
  foreach inst $members {
    $unit_group addInst $inst
  }
  lappend unit_groups $unit_group $odb_region
  puts [format "Unit region %-12s %6d cells, %5d tiles of %5d wanted, %4d boxes" $region_name [llength $members] $count $wanted $boxes]
}
