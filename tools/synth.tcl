# OPTIONS
set options [dict create NUM_VCS "" DESIGN design.json OUT build/synth]
foreach word $argv {
    if {![regexp {^(NUM_VCS|DESIGN|OUT)=(.+)$} $word -> name value]} {
        error "unknown argument $word"
    }
    dict set options $name $value
}
set out [dict get $options OUT]
file mkdir $out
set_thread_count 4

# LIBRARIES
# The slow corner comes first, since the first Liberty sets the units. The SRAM has a typical view only.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Probe and power-domain cells are barred in layout too. Scan flops are left to the scan step,
# which swaps each plain flop for its scan twin.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port
set_port_buffer sky130_fd_sc_hd__buf_4

# SOURCES
set design_file [open [dict get $options DESIGN]]
set design_text [read $design_file]
close $design_file
if {![regexp {"top"\s*:\s*"(\w+)"} $design_text -> top] || ![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> files]} {
    error "[dict get $options DESIGN] names no top or files"
}
set parameters {}
if {[dict get $options NUM_VCS] ne ""} {
    set parameters [list -parameter NUM_VCS=[dict get $options NUM_VCS]]
}
read_rtl -top $top {*}$parameters {*}[regsub -all {[",]} $files " "]

# HIERARCHY
# Every replica has its own header decoders, which read the same flit register, so a flat build
# would merge them into one. The decoder module is kept whole, which keeps each instance apart.
set_keep_hierarchy secded_decode

# REGISTERS
# Triplets must stay three flops each, so no register is joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/mesh_router_func.sdc

# Voters and clock gates stay as instantiated, even where one looks redundant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__maj3*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist -flat -paths $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
