# VIEWS
foreach lef $::env(CHECK_LEF) {
    read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}

# PARASITICS
# Sign-off's extraction is used where it is given, else the layout's own extraction of the routed
# wires, which reaches timing through a SPEF file.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    set spef [file rootname $::env(CHECK_TIMING)].spef
    write_spef $spef
    read_spef $spef
}
set_propagated_clock [all_clocks]

# LATENCY AT THE REGISTERS
# Skew is the spread of the clock's rising arrival over the registers it clocks, insertion delay
# the latest of them, both with the late derates of the slow corner.
set figures [open $::env(CHECK_TIMING) w]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set latest -1e30
    set earliest 1e30
    set sinks 0
    foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock $name reaches no register"
    }
    puts $figures [format "clock %s skew_ns %.4f insertion_ns %.4f sinks %d corner slow" $name \
        [expr {$latest - $earliest}] $latest $sinks]
}
close $figures
report_clock_skew
