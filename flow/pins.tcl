# PIN ORDER
# Link signals of a router port, in the order in which they stand along its edge.
set link_signals {
  in_flit_i in_valid_i in_vc_i in_credit_o in_credit_vc_o
  out_flit_o out_valid_o out_vc_o out_credit_i out_credit_vc_i
  ready_o ready_i
}

set axi_signals {
  awvalid_i awready_o awaddr_i awprot_i
  wvalid_i wready_o wdata_i wstrb_i
  bvalid_o bready_i bresp_o
  arvalid_i arready_o araddr_i arprot_i
  rvalid_o rready_i rdata_o rresp_o
}

# South edge, west to east. A group is packed after the one before it, packed to end just before a
# channel of the bottom row, put in such a channel, or centred on the edge (the south port). The clocks
# stand in the west channel, so that their trunks run straight up between the macros. The AXI and
# local ports lie west of the south port, since the south pair's read data and staging pull the south
# port's wires into the east channel.
set south_table {
  test       pack     {}
  axi        pack     {}
  local      before   1
  clk_cfg_i  channel  1
  clk_i      pack     {}
  rst_ni     pack     {}
  rst_cfg_ni pack     {}
  south      centre   {}
}

proc group_ports {group} {
  switch -- $group {
    axi {
      set names {}
      foreach signal $::axi_signals {
        lappend names {*}[bus_ports axi_$signal]
      }
      return $names
    }
    test {
      set names {}
      foreach signal {scan_en_i test_mode_i scan_in_i scan_out_o} {
        lappend names {*}[bus_ports $signal]
      }
      return $names
    }
    north - east - south - west - local {
      set names {}
      foreach signal $::link_signals {
        lappend names {*}[bus_ports ${group}_$signal]
      }
      return $names
    }
    default {
      return [bus_ports $group]
    }
  }
}

proc bus_ports {name} {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    set ports [get_ports -quiet "${name}\[*\]"]
  }
  if {[llength $ports] == 0} {
    error "no port $name"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# PLACEMENT ON TRACKS
proc track_position {layer position} {
  set layer_db [[[ord::get_db] getTech] findLayer $layer]
  set grid [[block] findTrackGrid $layer_db]
  if {[$layer_db getDirection] eq "VERTICAL"} {
    set origin [microns [lindex [$grid getGridPatternX 0] 0]]
    set step [microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set origin [microns [lindex [$grid getGridPatternY 0] 0]]
    set step [microns [lindex [$grid getGridPatternY 0] 2]]
  }
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

proc place_row_of_pins {names edge start pitch} {
  set position $start
  foreach name $names {
    switch -- $edge {
      bottom { set layer $::pin_layer_vertical;   set location [list [track_position $layer $position] 0] }
      top    { set layer $::pin_layer_vertical;   set location [list [track_position $layer $position] $::die_side] }
      left   { set layer $::pin_layer_horizontal; set location [list 0 [track_position $layer $position]] }
      right  { set layer $::pin_layer_horizontal; set location [list $::die_side [track_position $layer $position]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc place_centred {names edge centre pitch} {
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  place_row_of_pins $names $edge $start $pitch
}

# MESH PORTS
set die_centre [expr {$die_side / 2.0}]
place_centred [group_ports north] top $die_centre $pin_pitch_vertical
place_centred [group_ports west] left $die_centre $pin_pitch_horizontal
place_centred [group_ports east] right $die_centre $pin_pitch_horizontal

# SOUTH EDGE
# Channels of the bottom row, west to east.
set bottom_row {}
foreach macro [sram_instances] {
  set box [$macro getBBox]
  if {abs([microns [$box yMin]] - $row_y(bottom)) < $sram_grid} {
    lappend bottom_row [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set bottom_row [lsort -real -index 0 $bottom_row]
set channel_centres {}
for {set i 1} {$i < [llength $bottom_row]} {incr i} {
  lappend channel_centres [expr {([lindex $bottom_row [expr {$i - 1}] 1] + [lindex $bottom_row $i 0]) / 2.0}]
}

set position [expr {$core_left + $side_band}]
set pin_span {}
foreach {group kind where} $south_table {
  set names [group_ports $group]
  set width [expr {([llength $names] - 1) * $pin_pitch_south}]
  switch -- $kind {
    pack    { set first $position }
    before  { set first [expr {[lindex $channel_centres [expr {$where - 1}]] - $pin_group_space - $width}] }
    channel { set first [expr {[lindex $channel_centres [expr {$where - 1}]] - $width / 2.0}] }
    centre  { set first [expr {$die_centre - $width / 2.0}] }
  }
  if {$first < $position} {
    error "pins of $group at $first um reach into the group before it"
  }
  set end [place_row_of_pins $names bottom $first $pin_pitch_south]
  lappend pin_span [list $group $first [expr {$end - $pin_pitch_south}]]
  set position [expr {$end - $pin_pitch_south + $pin_group_space}]
}
if {$position > $keepout_x} {
  error "south edge pins run to $position um, past the keep-out"
}

puts "South edge pins, west to east"
foreach span $pin_span {
  puts [format "  %-10s %9.2f to %9.2f" {*}$span]
}

set unplaced [llength [get_ports *]]
foreach port [[block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] ne "NONE"} {
    incr unplaced -1
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no place"
}
