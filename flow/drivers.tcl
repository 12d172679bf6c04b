# SRAM PIN DRIVERS
# Every signal input of a macro gets a buffer of its own, placed just outside the macro in front of
# the pin. The address and control nets are shared by the two macros of a pair, and no cell of the
# kit reaches the macros' transition limit on such a net. Clock pins and tied pins are left alone.
set driver_count 0
set driver_names {}
set halo_dbu [dbu [expr {$macro_halo + 1.0}]]
set driver_height [[[ord::get_db] findMaster $sram_driver_cell] getHeight]
set driver_slots [dict create]

foreach macro [sram_instances] {
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[lsearch -exact $sram_clock_pins $pin] >= 0} {
      continue
    }
    set tied 0
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && [[[$source getInst] getMaster] getName] eq $tie_cell} {
        set tied 1
      }
    }
    if {$tied || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # A turned macro's address and mask pins are reached from a met3 track beside the macro, and
    # their routed nets ran 50 to 220 um, over the view's limit from a 4x buffer (run fr10).
    set cell $sram_driver_cell
    if {[lsearch -exact $turned_orients [$macro getOrient]] >= 0 && [regexp {^(addr|wmask)} $pin]} {
      set cell $sram_turned_driver_cell
    }
    set driver_width [[[ord::get_db] findMaster $cell] getWidth]

    # The driver's lower left corner, so that the cell stands in front of the pin outside the halo.
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "pin [$macro getName]/$pin has no shape"
    }
    set distances [list \
      [expr {$x - [$outline xMin]}] left \
      [expr {[$outline xMax] - $x}] right \
      [expr {$y - [$outline yMin]}] bottom \
      [expr {[$outline yMax] - $y}] top]
    set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]

    # A turned macro's sides have pins 0.68 um apart, closer than a row, so the drivers of pins that
    # share a row stand one behind the other (review case F2).
    set behind 0
    if {$side in {left right}} {
      set slot "[$macro getName] $side [expr {$y / $driver_height}]"
      set behind [expr {[dict exists $driver_slots $slot] ? [dict get $driver_slots $slot] : 0}]
      dict set driver_slots $slot [expr {$behind + $driver_width}]
    }
    switch -- $side {
      left   { set x [expr {[$outline xMin] - $halo_dbu - $behind - $driver_width}] }
      right  { set x [expr {[$outline xMax] + $halo_dbu + $behind}] }
      bottom { set y [expr {[$outline yMin] - $halo_dbu - $driver_height}] }
      top    { set y [expr {[$outline yMax] + $halo_dbu}] }
    }

    set name "[$macro getName]/$pin"
    set safe_name [regsub -all {[^A-Za-z0-9_]} [string map {.u_macro {}} [$macro getName]]_$pin _]
    set driver [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -location [list [microns $x] [microns $y]] -buffer_name ${safe_name}_driver -net_name ${safe_name}_net]
    lappend driver_names [get_full_name $driver]
    incr driver_count
  }
}

# The placer keeps the drivers where they are, and later steps neither remove nor move them far.
foreach name $driver_names {
  set inst [[block] findInst $name]
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells $driver_names]
if {$sram_driver_nets_kept} {
  foreach name $driver_names {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "SRAM pin drivers: $driver_count"
