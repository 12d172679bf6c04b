set results_dir $::env(PNR_DIR)
set pin_table $::env(PNR_PIN_TABLE)
read_db $results_dir/final.odb

# EDGES
# A pin belongs to the edge that its shape touches. North and south pins are listed west to east,
# west and east pins south to north, which is the order the integration notes use.
set die [[ord::get_db_block] getDieArea]
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] placements"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set key $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set key $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set key $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set key $y
  } else {
    error "pin [$bterm getName] is not on an edge"
  }
  lappend rows [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]]
}

# TABLE
set handle [open $pin_table w]
puts $handle "# Pin order of the routed block, written by flow/pin_order.tcl from the routed database."
puts $handle "edge,order,pin,direction,layer,x_um,y_um,width_um,height_um"
foreach edge {north east south west} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name direction layer x y width height
    incr order
    puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $order $name $direction $layer $x $y $width $height]
  }
  puts "$edge $order pins"
}
close $handle
puts "pin table [llength $rows] pins"
