# MACRO SITES
# Each mesh port's pair stands near its own edge, with the read port (top edge at R0) facing the logic
# and the write port facing the port's link register where it can. The middle row has no centre
# macro, which leaves the middle of the die to the crossbar and allocators, and the east column steps
# down under the keep-out. MY puts the write-side address pins, which are on the left at R0, on the
# east side for the east pair.
set sram_sites {
  u_input_north.u_sram_high  top     west    MX
  u_input_north.u_sram_low   top     centre  MX
  u_input_west.u_sram_low    middle  west    MX
  u_input_west.u_sram_high   bottom  west    R0
  u_input_south.u_sram_low   bottom  centre  R0
  u_input_south.u_sram_high  bottom  east    R0
  u_input_east.u_sram_low    middle  east    MY
  u_input_east.u_sram_high   top     east    R180
}

set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# COLUMNS
set column_x(west) [expr {$core_left + $side_band}]
set column_x(east) [expr {$core_right - $side_band - $sram_width}]
set column_x(centre) [expr {($column_x(west) + $column_x(east)) / 2.0}]

# ROWS
# A column's middle macro is centred between its bottom and top sites. The east column's top site
# ends below the keep-out.
set row_y(bottom) [expr {$core_bottom + $bottom_band}]
set row_y(top) [expr {$core_top - $top_band - $sram_height}]
set east_top [expr {$keepout_y - $keepout_clearance - $sram_height}]
foreach column {west centre east} {
  set column_top($column) $row_y(top)
}
foreach {path row column orient} $sram_sites {
  if {$column eq "east" && $row eq "top"} {
    set column_top(east) $east_top
  }
}

proc snap_to_sram_grid {y height} {
  # Macro top edges go 0.8 um above a multiple of 6.9 um, where their pins meet the tracks.
  set top [expr {floor(($y + $height - $::sram_grid_offset) / $::sram_grid) * $::sram_grid + $::sram_grid_offset}]
  return [expr {$top - $height}]
}

proc snap_to_sites {x} {
  return [expr {floor($x / $::site_width) * $::site_width}]
}

set placed {}
foreach {path row column orient} $sram_sites {
  set x $column_x($column)
  switch -- $row {
    bottom { set y $row_y(bottom) }
    middle { set y [expr {($row_y(bottom) + $column_top($column)) / 2.0}] }
    top    { set y $column_top($column) }
  }

  # Rows narrower than the tap rule allows are avoided by pushing the macro onto the core edge.
  if {$x - $core_left < $least_row_width} { set x $core_left }
  if {$core_right - $x - $sram_width < $least_row_width} { set x [expr {$core_right - $sram_width}] }
  if {$y - $core_bottom < $least_row_width} { set y $core_bottom }
  if {$core_top - $y - $sram_height < $least_row_width} { set y [expr {$core_top - $sram_height}] }

  set x [snap_to_sites $x]
  set y [snap_to_sram_grid $y $sram_height]
  set macro [[block] findInst $path.u_macro]
  if {$macro eq "NULL"} {
    error "macro $path.u_macro is not in the netlist"
  }
  place_macro -macro_name $path.u_macro -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  lappend placed [list $path $x $y $orient]
}

puts "Macro placement"
foreach entry $placed {
  lassign $entry path x y orient
  puts [format "  %-28s %9.2f %9.2f  to %9.2f %9.2f  %s" $path $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}] $orient]
}
if {[llength [sram_instances]] != [llength $placed]} {
  error "[llength [sram_instances]] macros in the netlist, [llength $placed] placed"
}

# CHANNELS
# The placer packs channels between macros and bands beside them solid, and global routing then
# overflows there, since no vertical route crosses a macro. Every channel and every side band beside
# a macro takes cells only up to a partial density, and the mouths of the channels none at all.
proc channel_parts {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set depth $::mouth_depth
  if {$ax1 <= $bx0 && $ay0 < $by1 && $by0 < $ay1} {
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    return [list [list $ax1 $y0 $bx0 $y1] [list $ax1 $y0 $bx0 [expr {$y0 + $depth}]] [list $ax1 [expr {$y1 - $depth}] $bx0 $y1]]
  }
  if {$ay1 <= $by0 && $ax0 < $bx1 && $bx0 < $ax1} {
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    return [list [list $x0 $ay1 $x1 $by0] [list $x0 $ay1 [expr {$x0 + $depth}] $by0] [list [expr {$x1 - $depth}] $ay1 $x1 $by0]]
  }
  return {}
}

set outlines {}
foreach macro [sram_instances] {
  set box [$macro getBBox]
  lappend outlines [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach a $outlines {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $outlines {
    if {$a eq $b} {
      continue
    }
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    set beside [expr {$ay0 < $by1 && $by0 < $ay1}]
    set above [expr {$ax0 < $bx1 && $bx0 < $ax1}]
    if {($beside && $gap_x >= 0 && $gap_x < $least_channel) || ($above && $gap_y >= 0 && $gap_y < $least_channel)} {
      error "channel of [format %.1f [expr {max($gap_x, $gap_y)}]] um between macros at $a and $b"
    }
    if {($beside && $gap_x > 0 && $gap_x < $widest_channel) || ($above && $gap_y > 0 && $gap_y < $widest_channel)} {
      lassign [channel_parts $a $b] body first_mouth last_mouth
      create_blockage -region $body -max_density $channel_density
      create_blockage -region $first_mouth -soft
      create_blockage -region $last_mouth -soft
    }
  }

  # Side bands beside the macro
  if {$ax0 - $core_left < $widest_channel && $ax0 > $core_left} {
    create_blockage -region [list $core_left $ay0 $ax0 $ay1] -max_density $channel_density
  }
  if {$core_right - $ax1 < $widest_channel && $ax1 < $core_right} {
    create_blockage -region [list $ax1 $ay0 $core_right $ay1] -max_density $channel_density
  }
}
