# MACRO SITES
# At the outline of the specification the eight macros fill about 60% of the core, and a three by
# three grid less its NE slot is the only way they fit with channels between them. The arrangements
# below differ in which slots are used and where the pairs stand. Each entry names the instance,
# its column, its row and its orientation. In R0 the write port faces down and the read data up.
set sram_arrangements {
  south_open {
    u_input_north.u_sram_high  west    top     MX
    u_input_north.u_sram_low   centre  top     MX
    u_input_west.u_sram_low    west    middle  MX
    u_input_west.u_sram_high   west    bottom  R0
    u_input_south.u_sram_low   centre  middle  R0
    u_input_south.u_sram_high  east    bottom  R0
    u_input_east.u_sram_low    east    between MY
    u_input_east.u_sram_high   east    under   R180
  }
  grid {
    u_input_north.u_sram_low   west    top     MX
    u_input_north.u_sram_high  centre  top     MX
    u_input_west.u_sram_low    west    middle  R0
    u_input_west.u_sram_high   centre  middle  R0
    u_input_east.u_sram_low    east    middle  MX
    u_input_south.u_sram_low   west    bottom  R0
    u_input_south.u_sram_high  centre  bottom  R0
    u_input_east.u_sram_high   east    bottom  R0
  }
  ring {
    u_input_north.u_sram_high  west    top     MX
    u_input_north.u_sram_low   centre  top     MX
    u_input_west.u_sram_low    west_inset    middle  MX
    u_input_west.u_sram_high   west    bottom  R0
    u_input_south.u_sram_low   centre_bottom bottom  R0
    u_input_south.u_sram_high  east    bottom  R0
    u_input_east.u_sram_low    east_inset    between MY
    u_input_east.u_sram_high   east    under   R180
  }
  brick {
    u_input_north.u_sram_low   west    top     MX
    u_input_north.u_sram_high  centre  top     MX
    u_input_west.u_sram_low    inner_west  inner  R0
    u_input_west.u_sram_high   west    bottom  R0
    u_input_south.u_sram_low   centre  bottom  R0
    u_input_south.u_sram_high  inner_east  inner  MX
    u_input_east.u_sram_low    east    bottom  R0
    u_input_east.u_sram_high   east    under   MX
  }
}
if {[info exists ::env(PNR_ARRANGEMENT)] && $::env(PNR_ARRANGEMENT) ne ""} {
  set sram_arrangement $::env(PNR_ARRANGEMENT)
}
set sram_sites [dict get $sram_arrangements $sram_arrangement]
puts "Macro arrangement: $sram_arrangement"

set sram_master [[ord::get_db] findMaster $sram_cell]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# COLUMNS
# The macro LEF obstructs met4 over nearly its whole width, so only met5 crosses a macro and the
# pins of a port facing one must run along the band beside it. The inner columns are a pair centred
# on the die, which leaves the middle of the west and east edges free for the port pins there.
set column_x(west) [expr {$core_left + $side_band}]
set column_x(east) [expr {$core_right - $side_band - $sram_width}]
set column_x(centre) [expr {($column_x(west) + $column_x(east)) / 2.0}]
set column_x(west_inset) [expr {$column_x(west) + $middle_inset}]
set column_x(east_inset) [expr {$column_x(east) - $middle_inset}]
set column_x(centre_bottom) [expr {$column_x(centre) + $bottom_centre_shift}]
set column_x(inner_west) [expr {$die_side / 2.0 - $least_channel / 2.0 - $site_width - $sram_width}]
set column_x(inner_east) [expr {$die_side / 2.0 + $least_channel / 2.0}]

# ROWS
# The under row ends the keep-out clearance below the keep-out. The middle row is centred between
# the bottom and top rows and the between row under the under row. The inner row stands a channel below the under row, since the inner
# east macro lies beneath it.
set row_y(bottom) [expr {$core_bottom + $bottom_band}]
set row_y(top) [expr {$core_top - $top_band - $sram_height}]
set row_y(under) [expr {$keepout_y - $keepout_clearance - $sram_height}]
set row_y(middle) [expr {($row_y(bottom) + $row_y(top)) / 2.0}]
set row_y(between) [expr {($row_y(bottom) + $row_y(under)) / 2.0}]
set row_y(inner) [expr {min($row_y(middle), $row_y(under) - $least_channel - $sram_grid - $sram_height)}]

proc snap_to_sram_grid {y height} {
  # Macro top edges go 0.8 um above a multiple of 6.9 um, where their pins meet the tracks.
  set top [expr {floor(($y + $height - $::sram_grid_offset) / $::sram_grid) * $::sram_grid + $::sram_grid_offset}]
  return [expr {$top - $height}]
}

proc snap_to_sites {x} {
  return [expr {floor($x / $::site_width) * $::site_width}]
}

set placed {}
foreach {path column row orient} $sram_sites {
  set x $column_x($column)
  set y $row_y($row)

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
      if {$channel_density < 100} {
        create_blockage -region $body -max_density $channel_density
      }
      create_blockage -region $first_mouth -soft
      create_blockage -region $last_mouth -soft
    }
  }

  # Side bands beside the macro
  if {$channel_density >= 100} {
    continue
  }
  if {$ax0 - $core_left < $widest_channel && $ax0 > $core_left} {
    create_blockage -region [list $core_left $ay0 $ax0 $ay1] -max_density $channel_density
  }
  if {$core_right - $ax1 < $widest_channel && $ax1 < $core_right} {
    create_blockage -region [list $ax1 $ay0 $core_right $ay1] -max_density $channel_density
  }
}
