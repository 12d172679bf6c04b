# MACRO SITES
# At the outline of the specification the eight macros fill about 60% of the core, and a three by
# three grid less its NE slot is the only way they fit with channels between them. The arrangements
# below differ in which slots are used, where the pairs stand and which rows are turned. Each entry
# names the instance, its column, its row and its orientation. In R0 the write port faces down and
# the read data up. A turned macro (R90, R270, MXR90, MYR90) is 397.5 um wide and 479.78 um tall;
# in R90 its write port faces east and its read port west, and in R270 the other way round.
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
  turned_rows {
    u_input_north.u_sram_high  west    top     R90
    u_input_north.u_sram_low   centre  top     R270
    u_input_west.u_sram_low    west_inset    middle  MX
    u_input_west.u_sram_high   west    bottom  R90
    u_input_south.u_sram_low   centre_bottom bottom  R90
    u_input_south.u_sram_high  east    bottom  R270
    u_input_east.u_sram_low    east_inset    between MY
    u_input_east.u_sram_high   east    under   R180
  }
  # In the west column every turned macro writes from the west pins' side and reads into the middle
  # (R270). With west low's read port facing the edge, the west input's read mux stood in the west
  # band among the pins' wires, the most crowded place of the global route (runs fr8 to fr10).
  turned_streets {
    u_input_north.u_sram_high  west    top     R270
    u_input_north.u_sram_low   centre  top     R270
    u_input_west.u_sram_low    west_inset    middle  R270
    u_input_west.u_sram_high   west    bottom  R270
    u_input_south.u_sram_low   centre_bottom bottom  R90
    u_input_south.u_sram_high  east    bottom  R270
    u_input_east.u_sram_low    east_inset    between MY
    u_input_east.u_sram_high   east    under   R180
  }
  turned_inset {
    u_input_north.u_sram_high  west_inset    top     R90
    u_input_north.u_sram_low   centre  top     R270
    u_input_west.u_sram_low    west_inset    middle  R90
    u_input_west.u_sram_high   west_inset    bottom  R90
    u_input_south.u_sram_low   centre  bottom  R90
    u_input_south.u_sram_high  east_inset    floor   R270
    u_input_east.u_sram_low    east_inset    between MY
    u_input_east.u_sram_high   east_inset    under   R270
  }
  turned_south_open {
    u_input_north.u_sram_high  west    top     R90
    u_input_north.u_sram_low   centre  top     R270
    u_input_west.u_sram_low    west_inset    middle  R90
    u_input_west.u_sram_high   west    bottom  R90
    u_input_south.u_sram_low   centre  middle  R90
    u_input_south.u_sram_high  east    bottom  R270
    u_input_east.u_sram_low    east    between MY
    u_input_east.u_sram_high   east    under   R180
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
# The macro LEF obstructs met1 to met4 over nearly its whole outline, so only met5 crosses a macro
# and the pins of a port facing one must run along the band beside it. Each column is placed for
# the width of the macro that stands in it, which depends on its orientation.
proc column_x {column width} {
  set west [expr {$::core_left + $::side_band}]
  set east [expr {$::core_right - $::side_band - $width}]
  set centre [expr {($west + $east) / 2.0}]
  switch -- $column {
    west { return $west }
    east { return $east }
    centre { return $centre }
    west_inset { return [expr {$west + $::middle_inset}] }
    east_inset { return [expr {$east - $::middle_inset}] }
    centre_bottom { return [expr {$centre + $::bottom_centre_shift}] }
    inner_west { return [expr {$::die_side / 2.0 - $::least_channel / 2.0 - $::site_width - $width}] }
    inner_east { return [expr {$::die_side / 2.0 + $::least_channel / 2.0}] }
  }
  error "unknown macro column $column"
}

# ROWS
# The under row ends the keep-out clearance below the keep-out, and the middle row is centred
# between the bands. A between macro is centred in the gap left in its column by the sites of the
# macros below and above it, so it is placed last. The inner row stands a channel below the under row, since the inner
# east macro lies beneath it.
proc row_y {row height} {
  switch -- $row {
    bottom { return [expr {$::core_bottom + $::bottom_band}] }
    floor { return $::core_bottom }
    top { return [expr {$::core_top - $::top_band - $height}] }
    under { return [expr {$::keepout_y - $::keepout_clearance - $height}] }
    middle { return [expr {($::core_bottom + $::bottom_band + $::core_top - $::top_band - $height) / 2.0}] }
    inner {
      set middle [expr {($::core_bottom + $::bottom_band + $::core_top - $::top_band - $height) / 2.0}]
      return [expr {min($middle, $::keepout_y - $::keepout_clearance - $::sram_height - $::least_channel - $::sram_grid - $height)}]
    }
  }
  error "unknown macro row $row"
}

proc snap_to_sram_grid {y height {rounding floor}} {
  # Macro top edges go 0.8 um above a multiple of 6.9 um, where their pins meet the tracks.
  set lines [expr {($y + $height - $::sram_grid_offset) / $::sram_grid}]
  set lines [expr {$rounding eq "round" ? round($lines) : floor($lines)}]
  set top [expr {$lines * $::sram_grid + $::sram_grid_offset}]
  return [expr {$top - $height}]
}

proc snap_to_met3_grid {y {direction down}} {
  # A turned macro's met4 pins stand on its east or west edge, 0.19 um past a multiple of 0.68 um
  # from its bottom, so a bottom edge at 0.15 um past a multiple of 0.68 um puts each on a met3 track.
  # Its bar straps (2.23 and 5.63 um inside its bottom and top edges) must also clear the core's met5
  # straps, which stand every half pitch from the core's bottom, by a strap width and a spacing. That
  # holds where the bottom edge lies 1.0 to 8.8 um past such a strap. The nearest such site below
  # is taken, or above where that would leave the core. The bottom row takes the nearest above, so
  # that the south band keeps its width for the pins' wires (review case F3).
  set base [expr {floor(($y - $::sram_turned_track_offset) / 0.68) * 0.68 + $::sram_turned_track_offset}]
  set half_pitch [expr {$::met5_strap_pitch / 2.0}]
  set steps {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
  set downward [lmap step $steps {expr {-$step}}]
  set order [expr {$direction eq "up" ? [concat $steps $downward] : [concat $downward $steps]}]
  foreach step $order {
    set y [expr {$base + $step * 0.68}]
    set past [expr {fmod($y - $::core_bottom, $half_pitch)}]
    if {$y >= $::core_bottom && $past >= 1.0 && $past <= 8.8} {
      return $y
    }
  }
  error "no turned macro site near y $base"
}

proc snap_to_sites {x} {
  return [expr {floor($x / $::site_width) * $::site_width}]
}

# Sizes and places, with between macros last.
set sites_in_order [concat \
  [lmap {path column row orient} $sram_sites {expr {$row eq "between" ? [continue] : [list $path $column $row $orient]}}] \
  [lmap {path column row orient} $sram_sites {expr {$row ne "between" ? [continue] : [list $path $column $row $orient]}}]]

set placed {}
set sites_taken {}
foreach site $sites_in_order {
  lassign $site path column row orient
  set turned [expr {[lsearch -exact $turned_orients $orient] >= 0}]
  set width [expr {$turned ? $sram_height : $sram_width}]
  set height [expr {$turned ? $sram_width : $sram_height}]
  set x [column_x $column $width]
  if {$row eq "between"} {
    # Between the nearest placed macros below and above it that overlap its column
    set below $core_bottom
    set above $keepout_y
    foreach entry $sites_taken {
      lassign $entry other_x other_y other_width other_height
      if {$other_x >= $x + $width || $other_x + $other_width <= $x} {
        continue
      }
      if {$other_y + $other_height <= $core_bottom + ($core_top - $core_bottom) / 2.0} {
        set below [expr {max($below, $other_y + $other_height)}]
      } else {
        set above [expr {min($above, $other_y)}]
      }
    }
    set y [expr {($below + $above - $height) / 2.0}]
  } else {
    set y [row_y $row $height]
  }

  lappend sites_taken [list $x $y $width $height]

  # Rows narrower than the tap rule allows are avoided by pushing the macro onto the core edge.
  if {$x - $core_left < $least_row_width} { set x $core_left }
  if {$core_right - $x - $width < $least_row_width} { set x [expr {$core_right - $width}] }
  if {$y - $core_bottom < $least_row_width} { set y $core_bottom }
  if {$core_top - $y - $height < $least_row_width} { set y [expr {$core_top - $height}] }

  set x [snap_to_sites $x]
  # A between macro keeps its two gaps nearly equal, so it takes the nearest grid line.
  set rounding [expr {$row eq "between" ? "round" : "floor"}]
  set direction [expr {$row in {bottom floor} ? "up" : "down"}]
  set y [expr {$turned ? [snap_to_met3_grid $y $direction] : [snap_to_sram_grid $y $height $rounding]}]
  set macro [[block] findInst $path.u_macro]
  if {$macro eq "NULL"} {
    error "macro $path.u_macro is not in the netlist"
  }
  place_macro -macro_name $path.u_macro -location [list $x $y] -orientation $orient -exact
  $macro setPlacementStatus FIRM
  lappend placed [list $path $x $y $orient $width $height]
}

puts "Macro placement"
foreach entry $placed {
  lassign $entry path x y orient width height
  puts [format "  %-28s %9.2f %9.2f  to %9.2f %9.2f  %s" $path $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
}
if {[llength [sram_instances]] != [llength $placed]} {
  error "[llength [sram_instances]] macros in the netlist, [llength $placed] placed"
}

# FREE WIDTH BY HEIGHT
# Only met5 crosses a macro, so every vertical wire must pass beside the macros that a horizontal
# line meets. Each band of heights is listed with the core width left beside its macros.
set edges [lsort -real -unique [concat $core_bottom $core_top $keepout_y \
  [lmap entry $placed {lindex $entry 2}] [lmap entry $placed {expr {[lindex $entry 2] + [lindex $entry 5]}}]]]
puts "Free width by height"
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set middle [expr {($low + $high) / 2.0}]
  set blocked 0.0
  foreach entry $placed {
    lassign $entry path x y orient width height
    if {$middle > $y && $middle < $y + $height} {
      set blocked [expr {$blocked + $width}]
    }
  }
  if {$middle > $keepout_y} {
    set blocked [expr {$blocked + $core_right - $keepout_x}]
  }
  puts [format "  y %8.2f to %8.2f  free %7.1f um" $low $high [expr {$core_right - $core_left - $blocked}]]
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
  if {$side_band_density >= 100} {
    continue
  }
  if {$ax0 - $core_left < $widest_channel && $ax0 > $core_left} {
    create_blockage -region [list $core_left $ay0 $ax0 $ay1] -max_density $side_band_density
  }
  if {$core_right - $ax1 < $widest_channel && $ax1 < $core_right} {
    create_blockage -region [list $ax1 $ay0 $core_right $ay1] -max_density $side_band_density
  }
}

# PIN BANDS
# Pins that face a macro reach the nearest channel along the band between the macro and the edge,
# and the cells that the placer puts there take its tracks. The north and south bands in front of
# a macro take cells only up to a partial density during global placement.
set north_band_density $pin_band_density
set south_band_density [expr {min($pin_band_density, $south_pin_band_density)}]
foreach a $outlines {
  lassign $a ax0 ay0 ax1 ay1
  if {$south_band_density < 100 && $ay0 > $core_bottom && $ay0 - $core_bottom < $widest_channel} {
    create_blockage -region [list $ax0 $core_bottom $ax1 $ay0] -max_density $south_band_density
  }
  if {$north_band_density < 100 && $ay1 < $core_top && $core_top - $ay1 < $widest_channel} {
    create_blockage -region [list $ax0 $ay1 $ax1 $core_top] -max_density $north_band_density
  }
}
