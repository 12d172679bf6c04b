# TEST NETS
set block [ord::get_db_block]
set scan_enables {}
foreach replica {0 1 2} {
    set net [$block findNet "scan_en_i\[$replica\]"]
    if {$net eq "NULL"} {
        error "scan swap: no net scan_en_i\[$replica\]"
    }
    lappend scan_enables $net
}

# Each copy of the scan enable must reach a tree that repair can buffer.
foreach net $scan_enables {
    $net setDoNotTouch 0
    $net setSigType SIGNAL
}

# DATA FLOP VOTERS
# A single-copy data flop takes its scan enable from a majority cell of the three copies. Each group
# gets one voter per bit position, so a transient on a voter or on a buffer behind it reaches one bit
# of each code word at most, which the code corrects. The group is the unit, the first level of the
# name, with its link register apart, since that lies at the pins far from the unit's buffers. The
# bit position is the last index.
set voter_master [[ord::get_db] findMaster sky130_fd_sc_hd__maj3_1]
set data_voters [dict create]

proc data_voter {name} {
    global block voter_master data_voters scan_enables
    if {![regexp {^([^.]+)\..*?\\?\[([0-9]+)\\?\](\$.*)?$} $name -> unit bit]} {
        error "scan swap: no bit position in the data flop $name"
    }
    set group $unit
    if {[regexp {^[^.]+\.(u_link_[a-z]+)\.} $name -> link]} {
        set group ${unit}_$link
    }
    set key "${group}_$bit"
    if {![dict exists $data_voters $key]} {
        set voter [odb::dbInst_create $block $voter_master "scan_vote_$key"]
        foreach pin {A B C} net $scan_enables {
            [$voter findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "scan_vote_${key}_enable"]
        [$voter findITerm X] connect $net
        dict set data_voters $key $net
    }
    return [dict get $data_voters $key]
}

# FLOPS TO SWAP
# A flop of replica r is a tmr_reg replicaR or a reset_sync chainR and takes copy r. Every other flop
# takes its unit's voter for its bit position, so a pulse on any one copy reaches one replica of each
# triplet and no data.
set replica_patterns {{\.replica([012])\M} {^u_reset_[a-z]+\.chain([012])\M}}
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind drive]} {
        lappend flops $inst $kind $drive
    }
}

# SCAN TWINS
set swapped [dict create]
set enable_count {0 0 0 0}
foreach {inst kind drive} $flops {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    foreach strength {4 2 1} {
        if {$twin eq "NULL"} {
            set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$strength]
        }
    }
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin of [[$inst getMaster] getName] ([$inst getName])"
    }

    set name [$inst getName]
    set replica 3
    foreach pattern $replica_patterns {
        if {[regexp $pattern $name -> replica]} {
            break
        }
    }

    # The scan twin has two more pins, so swapMaster refuses it: the flop is built anew under its own name.
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$replica < 3} {
        [$scan_flop findITerm SCE] connect [lindex $scan_enables $replica]
    } else {
        [$scan_flop findITerm SCE] connect [data_voter $name]
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
    }

    dict incr swapped [$twin getName]
    lset enable_count $replica [expr {[lindex $enable_count $replica] + 1}]
}

# REPORT
foreach cell [lsort [dict keys $swapped]] {
    puts [format "scan swap: %6d %s" [dict get $swapped $cell] $cell]
}
foreach replica {0 1 2} {
    puts [format "scan swap: %6d flops on scan_en_i\[%d\]" [lindex $enable_count $replica] $replica]
}
puts [format "scan swap: %6d data flops on %d voters" [lindex $enable_count 3] [dict size $data_voters]]
