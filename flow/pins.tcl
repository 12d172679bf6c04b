# PIN ORDER
# Link signals of a router port, in the order in which they stand along its edge.
set link_signals {
  in_flit_i in_valid_i in_vc_i in_credit_o in_credit_vc_o
  out_flit_o out_valid_o out_vc_o out_credit_i out_credit_vc_i
  ready_o ready_i
}

# The south and west edges take each signal's partner where the north and east edges have the
# signal, so that the facing pins of two abutted tiles meet at the same coordinate.
set partner_signals {
  out_flit_o out_valid_o out_vc_o out_credit_i out_credit_vc_i
  in_flit_i in_valid_i in_vc_i in_credit_o in_credit_vc_o
  ready_i ready_o
}

set axi_signals {
  awvalid_i awready_o awaddr_i awprot_i
  wvalid_i wready_o wdata_i wstrb_i
  bvalid_o bready_i bresp_o
  arvalid_i arready_o araddr_i arprot_i
  rvalid_o rready_i rdata_o rresp_o
}

# South edge, west to east, in the order of the integration notes. The south port is centred on the
# edge, and the groups listed before and after it are packed outwards from it, so that the whole
# cluster stands in front of the open bottom-centre area of the floorplan. The clocks stand next to
# the south port, which keeps their roots near the middle of the edge.
set south_table $south_pin_groups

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
      foreach signal {scan_in_i scan_en_i test_mode_i} {
        lappend names {*}[bus_ports $signal]
      }
      return $names
    }
    south - west {
      set names {}
      foreach signal $::partner_signals {
        lappend names {*}[bus_ports ${group}_$signal]
      }
      return $names
    }
    north - east - local {
      set names {}
      foreach signal $::link_signals {
        lappend names {*}[bus_ports ${group}_$signal]
      }
      return $names
    }
    clocks {
      return {rst_cfg_ni clk_cfg_i clk_i rst_ni}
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
proc south_pitch {group} {
  switch -- $group {
    clocks  { return $::pin_group_space }
    default { return $::pin_pitch_south }
  }
}

set centre_index [lsearch -exact $south_table south]
set pin_span {}
set names [group_ports south]
set first [expr {$die_centre - ([llength $names] - 1) * $pin_pitch_south / 2.0}]
set end [place_row_of_pins $names bottom $first $pin_pitch_south]
lappend pin_span [list south $first [expr {$end - $pin_pitch_south}]]
set west_end [expr {$first - $pin_group_space}]
set east_start [expr {$end - $pin_pitch_south + $pin_group_space}]

foreach group [lreverse [lrange $south_table 0 [expr {$centre_index - 1}]]] {
  set names [group_ports $group]
  set pitch [south_pitch $group]
  set first [expr {$west_end - ([llength $names] - 1) * $pitch}]
  place_row_of_pins $names bottom $first $pitch
  lappend pin_span [list $group $first $west_end]
  set west_end [expr {$first - $pin_group_space}]
}
foreach group [lrange $south_table [expr {$centre_index + 1}] end] {
  set names [group_ports $group]
  set pitch [south_pitch $group]
  set end [place_row_of_pins $names bottom $east_start $pitch]
  lappend pin_span [list $group $east_start [expr {$end - $pitch}]]
  set east_start [expr {$end - $pitch + $pin_group_space}]
}
if {$west_end < $core_left || $east_start > $keepout_x} {
  error "south edge pins run from $west_end to $east_start um, past the core or the keep-out"
}
set pin_span [lsort -real -index 1 $pin_span]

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
