# PLATFORM
set design mesh_router
set pdk_libs $::env(PDK_ROOT)/sky130A/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
# A run-time copy of the platform's technology LEF with the smallest hole of met3 to met5
# (flow/tech_views.sh).
set tech_lef $::env(PNR_TECH_LEF)
# A run-time copy of the platform's cell LEF whose pins list every contact of the cells' layout
# (flow/cell_views.py).
set cell_lef $::env(PNR_CELL_LEF)
set slow_lib $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/sky130hd.lyt
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_buffer_cell sky130_fd_sc_hd__buf_2
set eco_antenna_buffer_cell sky130_fd_sc_hd__buf_8   ;# input gate 0.74 um2 against a flop's 0.14 um2
set fill_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# The SRAM views are run-time copies under the results folder (see flow.mk).
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_lef $::env(PNR_SRAM_LEF)
set sram_lib $::env(PNR_SRAM_LIB)
set sram_clock_pins {clk0 clk1}

set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

set thread_count 6
if {[info exists ::env(PNR_THREADS)]} {
  set thread_count $::env(PNR_THREADS)
}
set_thread_count $thread_count

# INPUTS
set netlist $::env(PNR_NETLIST)
set sdc_files $::env(PNR_SDC)
set derate_script $::env(PNR_DERATES)
set results_dir $::env(PNR_DIR)
set flow_dir [file dirname [info script]]

# LAYERS
set signal_layers met1-met5
set trunk_layers met3-met4
set pin_layer_vertical met4          ;# north and south edges, over the macros
set pin_layer_horizontal met3        ;# east and west edges

# FLOORPLAN
# Two floorplans can be built. ring-1852 is release 1.0's: the macros in a ring at the smallest
# trial outline that routed with them unrotated. frozen holds the die to the outline fixed at RTL
# freeze and turns the macro rows that the wires must cross (see the specification, Floorplan).
set floorplan ring-1852
if {[info exists ::env(PNR_FLOORPLAN)] && $::env(PNR_FLOORPLAN) ne ""} {
  set floorplan $::env(PNR_FLOORPLAN)
}
set target_utilization 0.44
set frozen_outline 1703.48          ;# um, the square outline fixed at RTL freeze
set tree_and_repair_growth 0.20      ;# share of the synthesized cell area
set core_margin 10.0
set keepout_size 200.0               ;# at the die's NE corner
set keepout_layers {met1 met2 met3 met4}
set keepout_row_gap 0.0              ;# um between the rows' ends and the keep-out
set least_channel 60.0
set least_row_width 14.0
set sram_grid 6.9
set sram_grid_offset 0.8
set turned_orients {R90 R270 MXR90 MYR90}
set sram_turned_track_offset 0.15    ;# um, a turned macro's y on the met3 grid puts every met4 pin on a track
set macro_halo 4.0
set mouth_depth 40.0
set channel_density 100              ;# percent, 100 sets no cap
set pin_band_density 100             ;# percent, in the north and south bands in front of a macro
set south_pin_band_density 100       ;# percent, in the south bands alone
set side_band_density 100            ;# percent, in the west and east bands beside a macro
set widest_channel 300.0
set tap_distance 14.0
set unit_regions {}                  ;# region, its units and its anchor (flow/regions.tcl)
set unit_region_rules {}
set region_tile 20.0                 ;# um
set region_density 0.5               ;# of a unit region, during global placement only

switch -- $floorplan {
  ring-1852 {
    set die_outline 1851.0              ;# um, smallest trial outline whose global route came near closing
    set sram_arrangement ring
    set side_band 30.0
    set top_band 80.0
    set bottom_band 40.0
    set middle_inset 60.0                ;# um, middle-row macros in from the side bands, for the west and east pins
    set bottom_centre_shift 20.0         ;# um east, so the bottom row's west channel takes the local port
    set keepout_clearance 40.0           ;# between the keep-out and the macro below it
  }
  frozen {
    set die_outline $frozen_outline
    set sram_arrangement turned_streets
    set side_band 30.0
    set top_band 50.0
    set bottom_band 40.0
    set middle_inset 60.0
    set bottom_centre_shift 0.0
    set keepout_row_gap 1.38           ;# 3 sites: a met1 spacing fault at the keep-out's edge in run fr4
    set keepout_clearance 30.0
    # Held to regions, the units placed worse (run fp6), so the regions stay a trial option.
    set unit_region_rules {
      north   input_north   macros
      east    input_east    macros
      south   input_south   macros
      west    input_west    macros
      middle  {alloc crossbar counters}  middle
    }
  }
  default {
    error "unknown floorplan $floorplan"
  }
}
# A trial placement can hold the units to their regions.
if {[info exists ::env(PNR_UNIT_REGIONS)] && $::env(PNR_UNIT_REGIONS) eq "on"} {
  set unit_regions $unit_region_rules
}

# PINS
set pin_pitch_vertical 1.84          ;# 2 met4 tracks, north port, as the south port so abutted tiles meet
set pin_pitch_horizontal 2.72        ;# 4 met3 tracks
set pin_pitch_south 1.84             ;# 2 met4 tracks, every south group
set pin_group_space 10.0
# South edge groups, west to east. At the frozen outline the south low macro faces the south port,
# so the clocks go east of the AXI port, in front of the bottom row's east channel, where the
# tree's root drivers reach the channel without running along the south band (run fr5).
set south_pin_groups {test local clocks south axi scan_out_o}
if {$floorplan eq "frozen"} {
  set south_pin_groups {test local south axi clocks scan_out_o}
}

# POWER
set supply_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 40.48           ;# 44 met4 tracks, about 38 stay free
set met5_strap_width 1.6
set met5_strap_pitch 40.8
set sram_grid_halo 2.0
set turned_strap_reach 44.0          ;# um past a turned macro's side, so each strap meets met4 straps of both nets

# PLACEMENT
set place_density 0.60
if {$floorplan eq "frozen"} {
  set place_density 0.55             ;# no gcell edge short of its tracks in the trial route (run fp6, t6)
}
set place_keep_resize_overflow 0.0    ;# keep none of the placer's trial buffers
set sram_driver_cell sky130_fd_sc_hd__buf_4
set sram_turned_driver_cell sky130_fd_sc_hd__buf_8   ;# address and mask pins of a turned macro
set port_buffer_cell sky130_fd_sc_hd__buf_2
set sram_driver_reach 25.0           ;# drivers stand behind each other at a turned macro, or give way to replica stripes (22.0 um, run rf2)
set sram_driver_nets_kept 1          ;# repair put slew buffers 21.8 and 26.6 um from their pins (runs fr6, rf1)
set replica_gap 8.0
set replica_stripe_rows 1
set replica_region_type INCLUSIVE
set replica_padding 0.5              ;# flop widths of empty sites beside a replica flop in global placement
set replica_flop_patterns {
  {\.replica([012])\M}
  {^u_reset_[a-z]+\.chain([012])\M}
}
set tie_padding_sites 1
set clock_sink_padding 0             ;# sites on each side of a register in global placement, for the tree's cells
set tie_separation 1.0               ;# um between a tie cell and its one load

# CLOCK TREE
set clock_root_cell sky130_fd_sc_hd__clkbuf_16  ;# pin drivers, or root buffers at the sinks
set clock_branch_cell sky130_fd_sc_hd__clkinv_16
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_branch_levels 3            ;# four-way levels in each quarter, above the leaf drivers
set clock_pin_load 0.0018            ;# pF, a register's clock pin
set clock_wire_load 0.00018          ;# pF per um of wire
set clock_gate_load 0.032            ;# pF on a sdlclkp_4, 0.22 ns at ss less a fifth for the routing
set clock_leaf_load 0.075            ;# pF on a leaf clkbuf_16; 0.100 left 162 pins at 173 ps at tt
set clock_pin_driver_offset 10.0     ;# um inside the core from the clock pin
set clock_quarter_root_share 1.0     ;# of the way from the clock pin to the quarter's middle
set clock_trunk_reach 1100.0         ;# um at most from the clock pin to a quarter's first inverter
# The frozen floorplan's clock pins stand about 1.2 mm of trunk from the sinks' centroid. Its trees
# start at a root there (specification, section Clock tree): 16 root buffers, each over three
# inverter levels.
set clock_root_style pin             ;# pin: quarters start at the clock pin; centroid: at the root
set clock_root_split_levels 2        ;# four-way splits of the leaf drivers into the root's groups
set clock_cfg_root_split_levels 1    ;# the same for cfg_clk's 52 leaf drivers; 16 groups crowded the root (fr19)
set clock_cfg_align_on_routes 0      ;# 1 aligns cfg_clk's mean arrival again on the global routes
set clock_root_branch_levels 2       ;# four-way splits below a root buffer: three inverter levels
set clock_root_reach 1000.0          ;# um at most from the root to a group's first node (0.657 ns slew at 1.3 mm, t17)
set clock_branch_split 0             ;# 1 gives each branch node that drives inverters one inverter per half
if {$floorplan eq "frozen"} {
  set clock_root_style centroid
  set clock_branch_split 1
  set clock_cfg_align_on_routes 1    ;# cfg_clk's mean arrival fell 0.18 ns behind core_clk's once routed (fr19)
}
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set clock_gate_strong_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_voter_strong_cell sky130_fd_sc_hd__maj3_4   ;# test enable voter of a copied gate
set clock_skew_target 0.6
set clock_skew_aim_tree 0.15          ;# ns at the slow corner, by which a leaf may lead the latest gate
set clock_delay_aim 0.40              ;# ns, a leaf driver earlier than this before the latest gets a delay cell
set clock_balance_rounds 2           ;# sizing rounds on the routed wires
set clock_level_aim 0.03             ;# ns between the pin drivers of one clock
set clock_trunk_slew_aim 0.45        ;# ns at the slow corner on the pin drivers' nets
set clock_pin_driver_steps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set clock_leaf_steps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}   ;# clkbuf_4 left a pin at 155 ps at tt
set clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set clock_balance_tolerance 0.05     ;# ns that a leaf may arrive after the latest leaf driver
set clock_insertion_target 3.5
set clock_slew_target 0.6
set clock_sink_slew_target 0.17      ;# ns at the slow corner; 0.20 left 19 leaf pins at up to 191 ps at tt, against 150
set trunk_width 0.6                  ;# twice the met3 and met4 width
set trunk_spacing 0.6                ;# twice the met3 and met4 spacing
set clock_balance_cell sky130_fd_sc_hd__clkbuf_4
set clock_balance_step 0.10          ;# ns left between the mean arrivals of the two clocks

# REPAIR
set slew_margin 15                   ;# percent, for extracted wires after global routing
set cap_margin 10                    ;# percent
# At the frozen outline, routed slews reached 1.22 to 1.26 times those on the global routes for the
# 1% worst nets above 0.5 ns (run fr5, both extractions at the slow corner), so a margin of 20% holds
# them under the limit after routing.
if {$floorplan eq "frozen"} {
  set slew_margin 20
}
set setup_margin 0.0
set max_wire_length 0                ;# um on global routes, 0 for no bound
# At the frozen outline 42 of the 68 nets over the slew limit after routing were 466 to 2,816 um
# long, driven by buffers of up to 12x that the repair on global routes had judged within the
# limit (run fr10). Longer nets are split on the global routes.
if {$floorplan eq "frozen"} {
  set max_wire_length 800
}
set hold_margin 0.08

# ROUTING
set layer_adjustments {met1 0.45 met2 0.35 met3 0.20 met4 0.20 met5 0.10}
# At the frozen outline the cells stand denser between the same macros, and the global routes
# need 60% of the tracks that the adjustments above leave. These leave more, on every layer.
if {$floorplan eq "frozen"} {
  set layer_adjustments {met1 0.30 met2 0.25 met3 0.15 met4 0.15 met5 0.10}
}
set sram_pin_slew_limit 0.15         ;# ns, the run-time macro view's limit on address and mask pins

# REPAIR ON EXTRACTED WIRES
set routed_setup_margin 0.05          ;# the engine of the ECO stage read setup within 25 ps of sign-off (eco1)
set routed_slew_margin 25             ;# percent, sign-off read slews up to 16% above the router (so-pr4a)
# The kit's extraction rules for the slow corner, which sign-off reads the slow corner with. The
# platform's nominal rules read slews up to 22% lower on long nets (so-pr4f).
set rcx_rules_slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

set area_recovery 0                   ;# percent of the paths with slack that give it for area, 0 for none

# LIMITS ON EXTRACTED WIRES
set limit_rounds 3
set limit_slew_margin 5               ;# percent, on the kit's slow-corner extraction rules
set data_slew_limit 1.0               ;# ns, the space-grade view's limit on data nets
set limit_buffer_steps {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set limit_buffer_cell sky130_fd_sc_hd__buf_8
set clock_leaf_slew_aim 0.25         ;# ns at the slow corner; 0.279 ns read 156 ps at the typical corner (run fr13)
set channel_net_length 300.0          ;# um, a data net longer than this counts as a channel net in reports

# TRUNKS
set trunk_access 10.0                 ;# um around a pin's outline within which its trunk net may leave the rule, as the clock report
set trunk_rounds 8                   ;# 31, 10, 5, 5, 5, 5, 5 and 4 nets off in run rf6
set detail_route_calls 4             ;# while violations are left

# TRIALS
# A trial run can set any of the values above, as name and value pairs in PNR_TRIAL.
if {[info exists ::env(PNR_TRIAL)] && $::env(PNR_TRIAL) ne ""} {
  foreach {name value} $::env(PNR_TRIAL) {
    if {![info exists $name]} {
      error "PNR_TRIAL names no setting $name"
    }
    set $name $value
  }
}
