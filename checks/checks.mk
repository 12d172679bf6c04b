# INPUTS
# The layout stages write build/pnr. The placed design is checked now, the routed one once the flow
# reaches routing.
CHECK_DIR ?= build/checks
CHECK_PNR_DIR ?= build/pnr
CHECK_PLACED_DEF ?= $(CHECK_PNR_DIR)/2_place.def
CHECK_ROUTED_DEF ?= $(CHECK_PNR_DIR)/5_route.def
CHECK_SHIFT_DEF ?= $(CHECK_PLACED_DEF)
CHECK_CHAINS ?= $(CHECK_PNR_DIR)/scan_chains.txt
CHECK_SETTINGS ?= flow/settings.tcl flow/floorplan.tcl
CHECK_SDC ?= constraints/mesh_router_func.sdc
CHECK_SPEF ?=
CHECK_UTILIZATION ?= 44
CHECK_UTILIZATION_TOLERANCE ?= 4

CHECK_KIT = $(PDK_ROOT)/sky130A/libs.ref
CHECK_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
CHECK_CELL_LEF = $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CHECK_SRAM_LEF = $(CHECK_KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
CHECK_LEF = $(CHECK_CELL_LEF) $(CHECK_SRAM_LEF)
CHECK_LIBERTY = $(CHECK_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(CHECK_KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
CHECK_RCX_RULES = $(CHECK_PLATFORM)/rcx_patterns.rules
CHECK_CELL_MODELS = $(CHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v $(CHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECK_SRAM_MODEL = $(CHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_MODELS = $(foreach model,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL),--model $(model)) \
  --define FUNCTIONAL --define 'UNIT_DELAY=\#1'
CHECK_LEF_OPTIONS = $(foreach lef,$(CHECK_LEF),--lef $(lef))
CHECK_CELL_LEF_OPTIONS = $(foreach lef,$(CHECK_CELL_LEF),--lef $(lef))
CHECK_PYTHON = python3 -B

# NETLIST OF A LAYOUT
$(CHECK_DIR)/%.v: $(CHECK_PNR_DIR)/%.def checks/def_netlist.tcl
	@mkdir -p $(@D)
	CHECK_LEF="$(CHECK_LEF)" CHECK_DEF=$< CHECK_NETLIST=$@ \
	  $(CHECK_LAYOUT_SHELL) checks/def_netlist.tcl > $(CHECK_DIR)/$*.netlist.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/$*.netlist.log; exit 1; }

CHECK_SHIFT_NETLIST = $(CHECK_DIR)/$(notdir $(CHECK_SHIFT_DEF:.def=.v))

# CHECKS
check-scan-shift: $(CHECK_SHIFT_NETLIST)
	$(CHECK_PYTHON) checks/scan_shift.py --netlist $< --chains $(CHECK_CHAINS) $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIMULATE_NETLIST)" --work $(CHECK_DIR)/scan_shift

check-four-state:
	$(CHECK_PYTHON) checks/four_state.py --design design.json $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIMULATE_RTL)" --work $(CHECK_DIR)/four_state

CHECK_TRIPLETS_DEF ?= $(CHECK_PLACED_DEF)
CHECK_SYNTH_NETLIST ?= build/synth/mesh_router.v

# Logic that feeds two replicas of one bit fails the triplet check unless an entry here allows it,
# as --allow-shared TRIPLETS SOURCES REASON (see checks/triplets.py --help).
CHECK_SHARED_ALLOWED ?= \
  --allow-shared 'u_error_counters.g_decoded[*].u_*' 'u_input_*.g_vc[*].g_entry[*].entry_data,u_input_*.u_control.replica*' \
    'The counter events describe the single-copy data path. They come from its traversal decoder and the VC select that steers it, so a transient there miscounts one word.' \
  --allow-shared '*' '{owner}.replica*' \
    'Synthesis joins the disagreement detectors of a gated group. A false disagreement only reloads the voted value, and a missed one delays the reload by one cycle.' \
  --allow-shared 'u_cfg_regs.u_*' 'axi_*' \
    'The AXI4-Lite address arrives as one copy, so its decode is as single as the pins.'

check-triplets: $(CHECK_DIR)/$(notdir $(CHECK_TRIPLETS_DEF:.def=.v))
	$(CHECK_PYTHON) checks/triplets.py $(CHECK_LEF_OPTIONS) --netlist $< --def $(CHECK_TRIPLETS_DEF) \
	  $(CHECK_SHARED_ALLOWED)

# The synthesized netlist has no scan flops yet, so only the shared logic and the clock gates'
# scan enables are checked there.
check-triplets-synth: $(CHECK_SYNTH_NETLIST)
	$(CHECK_PYTHON) checks/triplets.py $(CHECK_LEF_OPTIONS) --netlist $< --before-scan $(CHECK_SHARED_ALLOWED)

check-floorplan:
	$(CHECK_PYTHON) checks/floorplan.py $(CHECK_LEF_OPTIONS) --def $(CHECK_PLACED_DEF) \
	  $(foreach file,$(CHECK_SETTINGS),--settings $(file)) --chains $(CHECK_CHAINS) \
	  --utilization $(CHECK_UTILIZATION) --tolerance $(CHECK_UTILIZATION_TOLERANCE) --pending signoff/pending

# The timing part measures skew and insertion delay at the slow corner with the space-grade derates.
$(CHECK_DIR)/clock_timing.txt: $(CHECK_ROUTED_DEF) checks/clock_timing.tcl $(CHECK_SDC)
	@mkdir -p $(@D)
	SIGNOFF_ROLE=slow CHECK_LEF="$(CHECK_LEF)" CHECK_LIBERTY="$(CHECK_LIBERTY)" CHECK_DEF=$< \
	  CHECK_SDC="$(CHECK_SDC)" CHECK_SPEF="$(CHECK_SPEF)" CHECK_RCX_RULES=$(CHECK_RCX_RULES) CHECK_TIMING=$@ \
	  $(CHECK_LAYOUT_SHELL) checks/clock_timing.tcl > $(CHECK_DIR)/clock_timing.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/clock_timing.log; exit 1; }

# The report is handed over with the views.
CHECK_HANDOFF_REPORT ?= $(CHECK_PNR_DIR)/handoff/mesh_router_report.rst

check-clock-report: $(CHECK_DIR)/clock_timing.txt
	@mkdir -p $(dir $(CHECK_HANDOFF_REPORT))
	$(CHECK_PYTHON) checks/clock_report.py $(CHECK_LEF_OPTIONS) --def $(CHECK_ROUTED_DEF) \
	  --timing $< --out $(CHECK_HANDOFF_REPORT)

# BAD INPUTS
# Each check is run on a small broken input from tests/cases and must fail for the reason shown.
CHECK_BAD = $(CHECK_DIR)/bad

check-scan-shift-bad:
	@mkdir -p $(CHECK_BAD)
	! $(CHECK_PYTHON) checks/scan_shift.py --netlist tests/cases/scan_shift_broken.v \
	  --chains tests/cases/scan_shift_broken_chains.txt $(CHECK_MODELS) \
	  --simulator "$(CHECK_SIMULATE_NETLIST)" --work $(CHECK_BAD)/scan_shift > $(CHECK_BAD)/scan_shift.log
	cat $(CHECK_BAD)/scan_shift.log
	grep -q "chain 1 length 3 BROKEN" $(CHECK_BAD)/scan_shift.log
	grep -q "chain 0 length 3 passed" $(CHECK_BAD)/scan_shift.log

check-four-state-bad:
	@mkdir -p $(CHECK_BAD)
	! $(CHECK_PYTHON) checks/four_state.py --top four_state_unreset --file tests/cases/four_state_unreset.sv \
	  --clock clk_i=12.8 --clock clk_cfg_i=25.6 --reset rst_ni --reset rst_cfg_ni \
	  --simulator "$(CHECK_SIMULATE_RTL)" --work $(CHECK_BAD)/four_state > $(CHECK_BAD)/four_state.log
	cat $(CHECK_BAD)/four_state.log
	grep -q "north_out_valid_o = xxx" $(CHECK_BAD)/four_state.log
	! grep -q "north_ready_o =" $(CHECK_BAD)/four_state.log

check-triplets-bad:
	@mkdir -p $(CHECK_BAD)
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist tests/cases/triplets_merged.v \
	  --def tests/cases/triplets_close.def > $(CHECK_BAD)/triplets.log
	cat $(CHECK_BAD)/triplets.log
	grep -q "u_state bit 0: replicas \[0, 1\]" $(CHECK_BAD)/triplets.log
	grep -q "u_state.replica0\[1\].*/SCE: expected scan_en_i\[0\], found scan_en_i\[1\]" $(CHECK_BAD)/triplets.log
	grep -q "replicas 0 and 1 3.22 um apart" $(CHECK_BAD)/triplets.log
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist tests/cases/triplets_shared.v \
	  --before-scan > $(CHECK_BAD)/triplets_shared.log
	cat $(CHECK_BAD)/triplets_shared.log
	grep -q "u_tag <- u_link.flit_o by data pins: 1 cells, 1 bits, e.g. _101_ (nand2_1)" $(CHECK_BAD)/triplets_shared.log
	grep -q "u_held <- en_i, u_held.replica{0} by clock gate: 1 cells" $(CHECK_BAD)/triplets_shared.log
	! grep -q "_103_" $(CHECK_BAD)/triplets_shared.log
	grep -q "_105_/B: net floating has 0 drivers" $(CHECK_BAD)/triplets_shared.log
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist tests/cases/triplets_shared.v --before-scan \
	  --allow-shared u_tag u_link.flit_o 'The decoder output is itself checked.' \
	  --allow-shared u_held 'en_i,{owner}.replica*' 'A false enable only reloads the voted value.' \
	  --allow-shared 'u_none*' '*' 'Matches nothing.' > $(CHECK_BAD)/triplets_allowed.log
	cat $(CHECK_BAD)/triplets_allowed.log
	grep -q "allowed 1 cells ahead of u_tag from u_link.flit_o" $(CHECK_BAD)/triplets_allowed.log
	grep -q "allowed 1 cells ahead of u_held from en_i,{owner}.replica\*" $(CHECK_BAD)/triplets_allowed.log
	! grep -q " <- " $(CHECK_BAD)/triplets_allowed.log
	grep -q "allowed sharing ahead of u_none\* from \* matches no cell" $(CHECK_BAD)/triplets_allowed.log
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist tests/cases/triplets_scan_vote.v \
	  > $(CHECK_BAD)/triplets_scan_vote.log
	cat $(CHECK_BAD)/triplets_scan_vote.log
	grep -q "u_link.flit_o: 2 flops on u_scan_en_vote.g_bit\[0\].u_maj" $(CHECK_BAD)/triplets_scan_vote.log
	grep -q "u_scan_en_vote.g_bit\[0\].u_maj: 1 clock gates and 2 flops" $(CHECK_BAD)/triplets_scan_vote.log
	grep -q "u_refill.flit\[0\].*/SCE: voter refill_voter_0 takes scan_en_i\[0\], scan_en_i\[0\], scan_en_i\[2\]" \
	  $(CHECK_BAD)/triplets_scan_vote.log
	grep -q "u_refill.flit\[1\].*/SCE: inverted after the voter refill_voter_1" $(CHECK_BAD)/triplets_scan_vote.log
	! grep -q "u_out" $(CHECK_BAD)/triplets_scan_vote.log
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist tests/cases/triplets_unreadable.v \
	  > $(CHECK_BAD)/triplets_unreadable.log
	cat $(CHECK_BAD)/triplets_unreadable.log
	grep -q "FAIL tests/cases/triplets_unreadable.v line 6: .* connects pins by order" $(CHECK_BAD)/triplets_unreadable.log
	! $(CHECK_PYTHON) checks/triplets.py $(CHECK_CELL_LEF_OPTIONS) --netlist $(CHECK_BAD)/no_such_netlist.v \
	  > $(CHECK_BAD)/triplets_missing.log
	cat $(CHECK_BAD)/triplets_missing.log
	grep -q "FAIL .*No such file.*no_such_netlist.v" $(CHECK_BAD)/triplets_missing.log

check-floorplan-bad:
	@mkdir -p $(CHECK_BAD)
	! $(CHECK_PYTHON) checks/floorplan.py $(CHECK_LEF_OPTIONS) --def tests/cases/floorplan_bad.def \
	  --settings tests/cases/floorplan_bad_settings.mk --chains tests/cases/floorplan_bad_chains.txt \
	  --keep-out 100 > $(CHECK_BAD)/floorplan.log
	cat $(CHECK_BAD)/floorplan.log
	grep -q "cells in the keep-out" $(CHECK_BAD)/floorplan.log
	grep -q "macro u_macro is turned (W) without a met5 strap" $(CHECK_BAD)/floorplan.log
	grep -q "north_in_valid_i\[0\] on S, wanted N" $(CHECK_BAD)/floorplan.log
	grep -q "wanted 0 to 15" $(CHECK_BAD)/floorplan.log
	grep -q "routing layers met1 to met4, wanted met1 to met5" $(CHECK_BAD)/floorplan.log

# The second case's trunk leaves the rule for 45 um in all, under the 50 um that 10 um per pin once
# allowed, but 35 um of it lies away from its pins.
check-clock-report-bad:
	@mkdir -p $(CHECK_BAD)
	! $(CHECK_PYTHON) checks/clock_report.py $(CHECK_CELL_LEF_OPTIONS) --def tests/cases/clock_trunk_thin.def \
	  --clock-port clk_i --timing tests/cases/clock_trunk_thin_timing.txt --out $(CHECK_BAD)/clock_report.rst > $(CHECK_BAD)/clock_report.log
	cat $(CHECK_BAD)/clock_report.log
	grep -q "trunk clk_i: .*off met3/met4.*no non-default rule" $(CHECK_BAD)/clock_report.log
	grep -q "clock core_clk: skew over 0.6" $(CHECK_BAD)/clock_report.log
	grep -q "replica pairs closer than 8 um" $(CHECK_BAD)/clock_report.log
	grep -q "1 triplets merged or incomplete" $(CHECK_BAD)/clock_report.log
	grep -q "u_state bit 1 .* 0 2" $(CHECK_BAD)/clock_report.log
	! $(CHECK_PYTHON) checks/clock_report.py $(CHECK_CELL_LEF_OPTIONS) --def tests/cases/clock_trunk_away.def \
	  --clock-port clk_i --timing tests/cases/clock_trunk_away_timing.txt --out $(CHECK_BAD)/clock_report_away.rst \
	  > $(CHECK_BAD)/clock_report_away.log
	cat $(CHECK_BAD)/clock_report_away.log
	grep -q "^clk_i .* 8.1  *- .* ok$$" $(CHECK_BAD)/clock_report_away.log
	grep -q "^clock_trunk .* 10.3  *20.000 " $(CHECK_BAD)/clock_report_away.log
	grep -q "trunk clock_trunk: 35.000 um off .* in 3 pieces, largest 20.000 um on met2 at (100.880, 52.125)" \
	  $(CHECK_BAD)/clock_report_away.log
	test `grep -c "^\* " $(CHECK_BAD)/clock_report_away.log` -eq 1

check-bad: check-scan-shift-bad check-four-state-bad check-triplets-bad check-floorplan-bad check-clock-report-bad

.PHONY: check-scan-shift check-four-state check-triplets check-triplets-synth check-floorplan check-clock-report
.PHONY: check-scan-shift-bad check-four-state-bad check-triplets-bad check-floorplan-bad check-clock-report-bad check-bad
