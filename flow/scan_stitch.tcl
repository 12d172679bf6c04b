# CLOCK ROOTS
# Follows a clock net back through buffers, inverters and clock gates to its port. The result is
# the port name and whether the clock arrives inverted.
proc scan_clock_root {net} {
    global scan_clock_roots
    set key [$net getName]
    if {[dict exists $scan_clock_roots $key]} {
        return [dict get $scan_clock_roots $key]
    }

    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
        set root [list [[lindex $ports 0] getName] 0]
    } else {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "scan stitch: clock net $key has no driver"
        }
        set cell [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $cell]} {
            set root [scan_clock_root [[$driver findITerm CLK] getNet]]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_} $cell]} {
            set root [scan_clock_root [[$driver findITerm A] getNet]]
        } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $cell]} {
            lassign [scan_clock_root [[$driver findITerm A] getNet]] port inverted
            set root [list $port [expr {!$inverted}]]
        } else {
            error "scan stitch: clock net $key passes $cell ([$driver getName])"
        }
    }
    dict set scan_clock_roots $key $root
    return $root
}

# NEAREST-NEIGHBOUR ORDER
# Each unit is {x y flop...}. The walk starts at the unit nearest to (x, y).
proc scan_order {units x y} {
    set order {}
    while {[llength $units] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        lappend order $unit
        lassign $unit x y
        set units [lreplace $units $best $best]
    }
    return $order
}

# BUFFER TREE
# Splits loads, each {x y iterm}, into groups of at most size loads by halving along the wider side.
proc scan_split {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $size] [scan_split [lrange $sorted $half end] $size]]
}

# Puts a buffer in front of every group of loads on a net, level by level, until the net itself
# drives no more than size loads.
proc scan_buffer_tree {net label master size} {
    set block [$net getBlock]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
    }
    set level 0
    set count 0
    while {[llength $loads] > $size} {
        set drivers {}
        set index 0
        foreach group [scan_split $loads $size] {
            set name "${label}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            set x 0
            set y 0
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $branch
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend drivers [list $x $y [$buffer findITerm A]]
            incr index
        }
        incr count $index
        set loads $drivers
        incr level
    }
    if {$count == 0} {
        return "[llength $loads] loads on the port net, so no tree is added"
    }
    return "a tree of $count buffers in $level levels"
}

# DEAD LOGIC
# Removes an instance whose outputs drive nothing, then the drivers of its inputs that are left
# driving nothing in turn.
proc scan_remove_dead {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                scan_remove_dead $driver
            }
        }
    }
}

# SCAN FLOPS
set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_clock_roots [dict create]
set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $cell]} {
        error "scan stitch: [$inst getName] is still $cell, so the scan swap has not run"
    }
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
        continue
    }
    if {[$scan_in getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is already stitched"
    }
    lappend flops $inst
}

# DOMAINS
# Chain 15 holds the configuration domain and chains 0 to 14 the core. Gated clocks count with
# the port that they come from.
set domain_chains [dict create clk_i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} clk_cfg_i {15}]
set domain_units [dict create]
set first_stages [dict create]
foreach inst $flops {
    # Falling-edge flops (sdfrtn, sdfbbn) have a CLK_N pin.
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [scan_clock_root [$clock_pin getNet]] port inverted
    if {![dict exists $domain_chains $port]} {
        error "scan stitch: [$inst getName] is clocked from $port, which has no chains"
    }
    set flop_clock($inst) [list $port [expr {$inverted != $falling}]]
    set flop_clock_net($inst) [$clock_pin getNet]

    # A synchronizer's first stage is stitched straight into its second, so that its output
    # feeds nothing but the next stage and no chain ends on it.
    set name [$inst getName]
    if {[regexp {^(u_reset_[a-z]+\.chain[012])\\?\[([01])\\?\]} $name -> stem stage]} {
        dict set first_stages $stem $stage $inst
        continue
    }
    set box [$inst getBBox]
    dict lappend domain_units $port [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
dict for {stem stages} $first_stages {
    if {![dict exists $stages 0] || ![dict exists $stages 1]} {
        error "scan stitch: synchronizer $stem lacks a stage"
    }
    set first [dict get $stages 0]
    set second [dict get $stages 1]
    if {$flop_clock($first) ne $flop_clock($second)} {
        error "scan stitch: the stages of synchronizer $stem have different clocks"
    }
    set box [$first getBBox]
    dict lappend domain_units [lindex $flop_clock($first) 0] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $first $second]
}

# PARTITION BY LOCATION
# Each domain is cut into vertical stripes of equal flop count, one stripe a chain.
set chain_units [dict create]
dict for {port units} $domain_units {
    set chains [dict get $domain_chains $port]
    set total 0
    foreach unit $units {
        incr total [expr {[llength $unit] - 2}]
    }
    if {$total < [llength $chains]} {
        error "scan stitch: $port has $total flops for [llength $chains] chains"
    }
    set count 0
    foreach unit [lsort -integer -index 0 $units] {
        set stripe [expr {$count * [llength $chains] / $total}]
        dict lappend chain_units [lindex $chains $stripe] $unit
        incr count [expr {[llength $unit] - 2}]
    }
}

# STITCH
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set rising_lockup_master [$db findMaster sky130_fd_sc_hd__dlxtp_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
    set chains_file $::env(SCAN_CHAINS_FILE)
} else {
    set chains_file build/pnr/scan_chains.txt
}
file mkdir [file dirname $chains_file]
set listing [open $chains_file w]
puts $listing "chain order instance"
set lockup_count 0

foreach chain [lsort -integer [dict keys $chain_units]] {
    set scan_in [$block findBTerm "scan_in_i\[$chain\]"]
    set scan_out [$block findBTerm "scan_out_o\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: chain $chain has no scan_in_i or scan_out_o port"
    }

    # The walk starts at the scan input pin once pins are placed, else at the lowest flop,
    # since the scan pins sit on the south edge.
    set units [dict get $chain_units $chain]
    set start_x 0
    set start_y 0
    set pins [$scan_in getBPins]
    if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ni {NONE UNPLACED}} {
        set box [[lindex $pins 0] getBBox]
        set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set lowest [lindex [lsort -integer -index 1 $units] 0]
        lassign $lowest start_x start_y
    }

    set previous_net [$scan_in getNet]
    set previous_flop "NULL"
    set order 0
    set flop_count 0
    set wire 0
    foreach unit [scan_order $units $start_x $start_y] {
        foreach flop [lrange $unit 2 end] {

            # A lockup latch goes where the chain changes clock root, or passes from a rising-edge
            # flop to a falling-edge one, since the next flop would then take the bit in the same
            # cycle. It holds the previous bit for the half cycle after that flop's edge.
            set lockup 0
            if {$previous_flop ne "NULL"} {
                lassign $flop_clock($previous_flop) previous_root previous_inverted
                lassign $flop_clock($flop) root inverted
                set lockup [expr {$previous_root ne $root || (!$previous_inverted && $inverted)}]
            }
            if {$lockup} {
                if {$previous_inverted} {
                    set latch [odb::dbInst_create $block $rising_lockup_master "scan_lockup_${chain}_$order"]
                    [$latch findITerm GATE] connect $flop_clock_net($previous_flop)
                } else {
                    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$order"]
                    [$latch findITerm GATE_N] connect $flop_clock_net($previous_flop)
                }
                [$latch findITerm D] connect $previous_net
                set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${order}_q"]
                [$latch findITerm Q] connect $previous_net
                $latch setLocation {*}[$flop getLocation]
                $latch setPlacementStatus PLACED
                puts $listing "$chain $order [string map {\\ {}} [$latch getName]]"
                incr order
                incr lockup_count
            }

            [$flop findITerm SCD] connect $previous_net
            set output [$flop findITerm Q]
            set previous_net [$output getNet]
            if {$previous_net eq "NULL"} {
                set previous_net [odb::dbNet_create $block "scan_${chain}_${order}_q"]
                $output connect $previous_net
            }
            if {$previous_flop ne "NULL"} {
                set here [$flop getLocation]
                set there [$previous_flop getLocation]
                incr wire [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
            }
            puts $listing "$chain $order [string map {\\ {}} [$flop getName]]"
            set previous_flop $flop
            incr order
            incr flop_count
        }
    }

    # SCAN OUTPUT
    # The RTL ties the output low. The tie and any buffer behind it are removed, and a new buffer
    # drives the pin, so that the port load stays off the last flop's functional net.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan stitch: scan_out_o\[$chain\] has a load inside the block"
        }
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $driver
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED

    puts [format "scan stitch: chain %2d %-9s %5d flops, %6.0f um" $chain [lindex $flop_clock($previous_flop) 0] \
        $flop_count [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
}
close $listing
puts "scan stitch: $lockup_count lockup latches, chain list in $chains_file"

# SCAN ENABLE TREES
# Each copy of the scan enable gets a tree of its own, so no buffer serves two replicas.
# Repair may resize and add to it later.
set tree_master [$db findMaster sky130_fd_sc_hd__buf_4]
foreach replica {0 1 2} {
    set net [$block findNet "scan_en_i\[$replica\]"]
    puts "scan stitch: scan_en_i\[$replica\] has [scan_buffer_tree $net scan_enable_$replica $tree_master 20]"
}
