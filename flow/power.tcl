# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VPWR$} -power
add_global_connection -net $supply_net -pin_pattern {^VPB$}
add_global_connection -net $supply_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# Straps start half a pitch in, so that none lands on the core edge. The met4 pitch leaves about
# 38 of every 44 tracks free for the clock trunks.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
  -offset [expr {$met4_strap_pitch / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
  -offset [expr {$met5_strap_pitch / 2.0}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' vertical met4 bars take the met5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_cell -orient {R0 MX MY R180} \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
global_connect

# TURNED MACROS
# A turned macro's met4 ring bars run east to west along its bottom and top edges, ground 1.36 to
# 3.1 um and supply 4.76 to 6.5 um inside each, so no core strap crosses them. Each bar gets a met5
# strap laid along it, with a via every strap pitch, which runs on over the channels beside the macro
# to the nearest met4 strap of its net on each side. The grid generator drops straps that meet no
# other part of its grid before it could join them there, so these are drawn here.
proc supply_via {net} {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getBottomLayer] getName] eq "met4"
          && [$shape getDX] == [dbu $::met4_strap_width] && [$shape getDY] == [dbu $::met5_strap_width]} {
        return [$shape getBlockVia]
      }
    }
  }
  error "no met4 to met5 via of [$net getName] in the core grid"
}

proc met4_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "met4" && [$shape getDX] == [dbu $::met4_strap_width]} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
      }
    }
  }
  return $straps
}

set met5_layer [[[ord::get_db] getTech] findLayer met5]
set bar_ground [dbu [expr {(1.36 + 3.1) / 2.0}]]
set bar_supply [dbu [expr {(4.76 + 6.5) / 2.0}]]
# The ground bars end 1.36 um and the supply bars 4.76 um inside the macro's sides.
set bar_ends [dict create $ground_net [dbu 1.36] $supply_net [dbu 4.76]]
set bar_via_pitch [dbu $met4_strap_pitch]
set half_strap [expr {[dbu $met5_strap_width] / 2}]
foreach inst [sram_instances] {
  if {[lsearch -exact $turned_orients [$inst getOrient]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set bars [list \
    $ground_net [expr {[$box yMin] + $bar_ground}] $supply_net [expr {[$box yMin] + $bar_supply}] \
    $supply_net [expr {[$box yMax] - $bar_supply}] $ground_net [expr {[$box yMax] - $bar_ground}]]
  foreach {net_name y} $bars {
    set net [[block] findNet $net_name]
    set bar_end [dict get $bar_ends $net_name]
    set via [supply_via $net]
    set west {}
    set east {}
    foreach strap [met4_straps $net] {
      lassign $strap x low high
      if {$low > $y - $half_strap || $high < $y + $half_strap} {
        continue
      }
      if {$x < $x0 && ($west eq "" || $x > $west)} { set west $x }
      if {$x > $x1 && ($east eq "" || $x < $east)} { set east $x }
    }
    foreach side {west east} limit [list $x0 $x1] {
      if {[set $side] ne "" && abs([set $side] - $limit) > [dbu $turned_strap_reach]} {
        set $side {}
      }
    }
    if {$west eq "" && $east eq ""} {
      error "no met4 strap of $net_name beside [$inst getName] at y [microns $y]"
    }
    set start [expr {$west ne "" ? $west - $half_strap : $x0 + $bar_end}]
    set end [expr {$east ne "" ? $east + $half_strap : $x1 - $bar_end}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $met5_layer $start [expr {$y - $half_strap}] $end [expr {$y + $half_strap}] STRIPE
    set via_x [list]
    foreach x [list $west $east] {
      if {$x ne ""} { lappend via_x $x }
    }
    for {set x [expr {$x0 + $bar_end + $half_strap}]} {$x <= $x1 - $bar_end - $half_strap} {incr x $bar_via_pitch} {
      lappend via_x $x
    }
    lappend via_x [expr {$x1 - $bar_end - $half_strap}]
    foreach x $via_x {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
    puts [format "Turned macro %s: %s bar at y %.2f strapped from x %.2f to %.2f, %d vias" [$inst getName] $net_name \
      [microns $y] [microns $start] [microns $end] [llength $via_x]]
  }
}

