set step $::env(VIEWS_STEP)
set out [open $::env(VIEWS_OUT) w]

proc microns {dbu} {
    return [format %.3f [expr {double($dbu) / $::dbu_per_micron}]]
}

proc write_pin {name direction use boxes} {
    if {[llength $boxes] == 0} {
        puts $::out "pin $name $direction $use none"
    }
    foreach box $boxes {
        puts $::out "pin $name $direction $use [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}

# The LEF is read before linking, as at the top, so that the fill and tap cells, which have no
# Liberty view, link as masters.
proc read_design {} {
    foreach lef $::env(VIEWS_LEF) {
        read_lef $lef
    }
    foreach liberty $::env(VIEWS_LIBERTY) {
        read_liberty $liberty
    }
    if {[info exists ::env(VIEWS_MODEL)]} {
        read_model $::env(VIEWS_MODEL)
    }
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_TOP)
}

# The judge takes warnings on the block's model apart from the rest.
proc read_model {path} {
    puts "VIEWS BEGIN read_model"
    read_liberty $path
    puts "VIEWS END read_model"
}

switch $step {

    layout {
        # ROUTED DATABASE
        read_db $::env(VIEWS_LAYOUT)
        set block [ord::get_db_block]
        set dbu_per_micron [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
        foreach bterm [$block getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            write_pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes
        }
    }

    abstract {
        # LIBRARY AS THE TOP READS IT
        foreach lef $::env(VIEWS_LEF) {
            read_lef $lef
        }
        set master [[ord::get_db] findMaster $::env(VIEWS_CELL)]
        if {$master eq "NULL"} {
            puts $out "master none"
            close $out
            exit 0
        }
        set dbu_per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
        puts $out "master [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
        foreach mterm [$master getMTerms] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            write_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $boxes
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                puts $out "obstruction [$layer getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
            }
        }

        # DUMMY TOP
        # The block is placed once in an empty top twice its size, and its supply pins are joined to
        # the top's nets as a top's grid script would.
        set chip [odb::dbChip_create [ord::get_db]]
        set top [odb::dbBlock_create $chip views_top]
        set width [$master getWidth]
        set height [$master getHeight]
        $top setDieArea [odb::Rect x 0 0 [expr {2 * $width}] [expr {2 * $height}]]
        set instance [odb::dbInst_create $top $master u_block]
        $instance setLocation [expr {$width / 2}] [expr {$height / 2}]
        $instance setPlacementStatus PLACED
        add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
        add_global_connection -net VGND -pin_pattern {^VGND$} -ground
        global_connect
        set supply_pins 0
        foreach iterm [$instance getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {POWER GROUND}} {
                incr supply_pins
            }
        }
        set box [$instance getBBox]
        puts $out "instance [$instance getName] [[$instance getMaster] getName] [$instance getPlacementStatus]\
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]\
            pins [llength [$instance getITerms]] supply_pins $supply_pins"
    }

    liberty {
        # TIMING MODEL
        read_model $::env(VIEWS_MODEL)
        set cells [get_lib_cells -quiet */$::env(VIEWS_CELL)]
        if {[llength $cells] == 0} {
            puts $out "cell none"
            close $out
            exit 0
        }
        set cell [lindex $cells 0]
        puts $out "library [get_name [$cell liberty_library]]"
        puts $out "cell [get_name $cell]"
        foreach pin [get_lib_pins -of_objects $cell] {
            puts $out "pin [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
        }
        set arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            dict incr arcs [list [[$arc_set to] name] [[$arc_set from] name] [$arc_set role]]
        }
        dict for {arc count} $arcs {
            lassign $arc to from role
            puts $out "arc $to $from [string map {" " _} $role] $count"
        }
    }

    sdc {
        # MODE CONSTRAINTS ON THE NETLIST
        read_design
        puts "VIEWS BEGIN read_sdc"
        read_sdc $::env(VIEWS_SDC)
        puts "VIEWS END read_sdc"
        puts "VIEWS BEGIN check_setup"
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
        puts "VIEWS END check_setup"
        puts "VIEWS BEGIN no_input_delay"
        check_setup -verbose -no_input_delay -no_output_delay
        puts "VIEWS END no_input_delay"

        # Ports that carry no timing: unread inputs, tied outputs and inputs held by the mode.
        foreach port [get_ports *] {
            set pin [sta::get_port_pin $port]
            set net [get_nets -quiet -of_objects $port]
            set loads 0
            if {[llength $net] > 0} {
                set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            }
            puts $out "port [get_name $port] [get_property $port direction] loads $loads logic [sta::pin_sim_logic_value $pin]"
        }
    }

    timing {
        # PORT PATHS AT ONE CORNER
        # The block is the routed netlist with the hand-off SPEF, the model a wrapper around the
        # Liberty cell. Both read the same constraints, which source the derate script, and the
        # block's budgets count from the register that the SDC takes as the mean clock arrival.
        read_design
        set ::clock_tree_built 1
        set model [info exists ::env(VIEWS_MODEL)]

        # MODEL AS THE TOP TIMES IT
        # The top balances its tree to the block's, so the model's clock pins see the clock at
        # the pin while the budgets count from the block's reference register. A stand-in
        # register beside the model takes that register's arrival from the latency view, and the
        # SDC then picks it as its reference. The model carries the block's derates, so the top
        # applies none to it.
        if {$model} {
            foreach {pin early late} $::env(VIEWS_REFERENCE) {
                set_clock_latency -min $early [get_pins u_reference_$pin/CLK]
                set_clock_latency -max $late [get_pins u_reference_$pin/CLK]
            }
        }
        read_sdc $::env(VIEWS_SDC)
        if {$model} {
            set cell [get_lib_cells */$::env(VIEWS_CELL)]
            foreach side {-early -late} {
                set_timing_derate $side -cell_delay 1.0 $cell
                set_timing_derate $side -cell_check 1.0 $cell
            }

            # The layout tool counts output delays from the stand-in's latency but input delays
            # from the bare clock, so each compared input's delay is set again with the
            # reference arrival added.
            set references [dict create]
            foreach {pin early late} $::env(VIEWS_REFERENCE) {
                dict set references $pin [dict create min $early max $late]
            }
            foreach name $::env(VIEWS_PORTS) {
                set port [get_ports $name]
                if {[get_property $port direction] ne "input" || $name in $::env(VIEWS_ASYNC_INPUTS)} {
                    continue
                }
                set delays {}
                foreach check {max min} {
                    set ends [find_timing_paths -from $port -path_delay $check]
                    if {[llength $ends] == 0} {
                        continue
                    }
                    set end [lindex $ends 0]
                    set clock [$end source_clk]
                    set pin [get_full_name [lindex [get_property $clock sources] 0]]
                    set budget [expr {[[lindex [$end points] 0] arrival] * 1e9}]
                    lappend delays $check $clock [expr {$budget + [dict get $references $pin $check]}]
                }
                foreach {check clock delay} $delays {
                    set_input_delay -clock $clock -$check $delay $port
                }
            }
        }
        if {$::env(VIEWS_SPEF) ne ""} {
            read_spef $::env(VIEWS_SPEF)
        }
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3

        # A reset's bound ends at the synchronizers' clears. Its other ends are the closed test
        # bypass, where the functional case analysis stops the path.
        foreach name $::env(VIEWS_PORTS) {
            set port [get_ports $name]
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            set ends_at {}
            if {!$model && $name in $::env(VIEWS_ASYNC_INPUTS)} {
                set ends_at [list -to [all_registers -async_pins]]
            }
            foreach check $::env(VIEWS_CHECKS) {
                set ends [find_timing_paths $side $port {*}$ends_at -path_delay $check]
                if {[llength $ends] == 0} {
                    puts $out "path $name $check none"
                    continue
                }
                set end [lindex $ends 0]
                set first [lindex [$end points] 0]
                puts $out "path $name $check [$end slack] [$end data_arrival_time] [$end required] [$first arrival] [$end check_crpr]"
                sta::with_output_to_variable detail {report_checks $side $port {*}$ends_at -path_delay $check -format json}
                puts $out $detail
                report_checks $side $port {*}$ends_at -path_delay $check -format full_clock -digits 3
            }
        }
    }

    default {
        error "unknown step $step"
    }
}

close $out
