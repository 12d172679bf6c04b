# CORNER
# Sign-off and the flow name the corner in SIGNOFF_ROLE (slow, typical or fast), or else in SIGNOFF_CORNER.
# A session that names neither is taken as the slow corner, which has the largest late derate.
set space_grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set space_grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && [regexp {^(ss|tt|ff)_} $::env(SIGNOFF_CORNER) -> space_grade_prefix]} {
    set space_grade_role [dict get {ss slow tt typical ff fast} $space_grade_prefix]
}

# CELLS AND NETS
# The late cell derate at the slow corner is 5% OCV plus 8% for end-of-life aging.
set space_grade_cell_late 1.05
if {$space_grade_role eq "slow"} {
    set space_grade_cell_late 1.13
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $space_grade_cell_late
set_timing_derate -late -net_delay 1.05

# SRAM MACROS
# The macro ships a typical view only, so it gets 10% each way, and 18% late where the cells are timed slow.
set space_grade_macro_late 1.10
if {$space_grade_role eq "slow"} {
    set space_grade_macro_late 1.18
}
set space_grade_macro [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $space_grade_macro
set_timing_derate -late -cell_delay $space_grade_macro_late $space_grade_macro

# TRANSITIONS
# A limit can't be set on a macro pin here. The SRAM address and mask pins get theirs from the
# flow's copy of the macro view (flow/sram_views.sh), and sign-off holds them to the design's.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
