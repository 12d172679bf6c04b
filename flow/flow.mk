# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own under PNR_DIR. A stage is run
# again when the content of one of its inputs changes, not merely its time stamp.

PNR_DIR ?= build/pnr
# The floorplan: ring-1852 (release 1.0) or frozen (the outline fixed at RTL freeze).
PNR_FLOORPLAN ?= ring-1852
PNR_NETLIST ?= build/synth/mesh_router.v
PNR_SDC ?= constraints/mesh_router_func.sdc
PNR_DERATES ?= constraints/space_grade.tcl

SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PNR_SRAM_LEF := $(PNR_DIR)/views/$(SRAM_NAME).lef
PNR_SRAM_LIB := $(PNR_DIR)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
SCAN_CHAINS_FILE := $(PNR_DIR)/scan_chains.txt
PNR_UNITS := $(PNR_DIR)/units.tsv

export PNR_FLOORPLAN PNR_UNITS PNR_DIR PNR_NETLIST PNR_SDC PNR_DERATES PNR_SRAM_LEF PNR_SRAM_LIB PNR_CELL_LEF PNR_TECH_LEF SCAN_CHAINS_FILE
export PNR_HOOK_FLOORPLAN PNR_HOOK_PLACE PNR_HOOK_CONGESTION PNR_HOOK_CTS PNR_HOOK_ROUTE PNR_HOOK_ROUTED PNR_HOOK_FINISH PNR_HOOK_ECO PNR_HOOK_TRUNKS

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOOR_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl $(wildcard flow/scan_swap.tcl)
PLACE_SCRIPTS := flow/place.tcl flow/drivers.tcl flow/stripes.tcl flow/regions.tcl $(wildcard flow/scan_stitch.tcl)
PNR_GDS_TOOL ?= klayout
PNR_CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
PNR_SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM_NAME).gds
PNR_PLATFORM_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
PNR_CELL_LEF := $(PNR_DIR)/views/sky130_fd_sc_hd_merged.lef
PNR_PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
PNR_TECH_LEF := $(PNR_DIR)/views/sky130_fd_sc_hd.tlef
PNR_LEFS := $(abspath $(PNR_TECH_LEF)) $(abspath $(PNR_CELL_LEF)) \
  $(abspath $(PNR_SRAM_LEF))

# CONTENT SUMS
# A sum file is rewritten only when the file's content changes, so its time stamp marks a change.
PNR_SUMS := $(PNR_DIR)/sums
sums = $(patsubst %,$(PNR_SUMS)%.sum,$(abspath $(1)))

$(PNR_SUMS)%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum < $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

# The floorplan's name is kept in a file of its own, rewritten only when it changes.
PNR_FLOORPLAN_NAME := $(PNR_DIR)/floorplan.name

$(PNR_FLOORPLAN_NAME): FORCE
	@mkdir -p $(@D)
	@echo $(PNR_FLOORPLAN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist's sum needs the netlist, which synthesis makes on a clean checkout.
$(PNR_SUMS)$(abspath $(PNR_NETLIST)).sum: $(PNR_NETLIST)

# RUN-TIME VIEWS
# Copies of the macro's LEF and Liberty with antenna areas and a transition limit that the kit can meet.
$(PNR_SRAM_LEF) $(PNR_SRAM_LIB) &: $(call sums,flow/sram_views.sh $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib)
	sh flow/sram_views.sh $(PNR_DIR)/views

# A copy of the cells' LEF whose pins list every contact of the cells' layout.
$(PNR_CELL_LEF): $(call sums,flow/cell_views.py $(PNR_PLATFORM_CELL_LEF) $(PNR_CELL_GDS))
	@mkdir -p $(@D)
	$(PNR_GDS_TOOL) -zz -r flow/cell_views.py -rd lef_in=$(PNR_PLATFORM_CELL_LEF) -rd gds_in=$(PNR_CELL_GDS) \
	  -rd lef_out=$@.tmp > $(PNR_DIR)/views/cell_views.log 2>&1 || { tail -20 $(PNR_DIR)/views/cell_views.log; exit 1; }
	mv $@.tmp $@

# A copy of the technology LEF with the smallest hole of every routing layer.
$(PNR_TECH_LEF): $(call sums,flow/tech_views.sh $(PNR_PLATFORM_TECH_LEF))
	sh flow/tech_views.sh $(PNR_DIR)/views

PNR_VIEWS := $(PNR_SRAM_LEF) $(PNR_SRAM_LIB) $(PNR_CELL_LEF) $(PNR_TECH_LEF)
PNR_CONSTRAINTS := $(call sums,$(PNR_SDC) $(PNR_DERATES))

# STAGES
define run_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_TOOL) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -40 $(PNR_DIR)/$(2).log; exit 1; }
endef

# The netlist is also an order-only prerequisite, so that synthesis runs first when it is missing.
$(PNR_DIR)/1_floorplan.odb: $(call sums,$(FLOW_COMMON) $(FLOOR_SCRIPTS) $(PNR_NETLIST) $(PNR_HOOK_FLOORPLAN)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS) $(PNR_FLOORPLAN_NAME) | $(PNR_NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

# The unit of every cell of the netlist, for the placement regions. Port edges come from the pin
# table, which is copied from the routed layout, but only its edges are read.
$(PNR_UNITS): $(call sums,$(PNR_NETLIST) flow/units.py)
	@mkdir -p $(@D)
	python3 flow/units.py $(PNR_NETLIST) --units $@.tmp > $(PNR_DIR)/units.txt || { tail -20 $(PNR_DIR)/units.txt; exit 1; }
	mv $@.tmp $@

# The placed design fails on an endpoint without a constraint or a constraint that names nothing.
PNR_CONSTRAINT_FAULTS := unconstrained endpoint|not found|matches nothing

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(call sums,$(FLOW_COMMON) $(PLACE_SCRIPTS) $(PNR_HOOK_PLACE)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS) $(PNR_UNITS)
	$(call run_stage,flow/place.tcl,2_place)
	@if grep -i -E '$(PNR_CONSTRAINT_FAULTS)' $(PNR_DIR)/2_place.log; then rm -f $@; exit 1; fi

$(PNR_DIR)/2_place_congestion.rpt: $(PNR_DIR)/2_place.odb $(call sums,$(FLOW_COMMON) flow/congestion.tcl $(PNR_HOOK_CONGESTION))
	$(call run_stage,flow/congestion.tcl,2_place_congestion)

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(call sums,$(FLOW_COMMON) flow/cts.tcl flow/clock_tree.tcl $(PNR_HOOK_CTS) $(PNR_HOOK_TRUNKS)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS)
	$(call run_stage,flow/cts.tcl,3_cts)

# Routing ends in two stages: the first routes and repairs on the extracted wires, the second mends
# the limits that are left as an ECO and checks the trunks.
$(PNR_DIR)/5_1_route.odb: $(PNR_DIR)/3_cts.odb \
		$(call sums,$(FLOW_COMMON) flow/route.tcl flow/clock_tree.tcl $(PNR_HOOK_ROUTE) $(PNR_HOOK_TRUNKS) $(PNR_HOOK_ROUTED) \
		  $(PNR_HOOK_EXTRACTION)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS)
	$(call run_stage,flow/route.tcl,5_1_route)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_1_route.odb \
		$(call sums,$(FLOW_COMMON) flow/limits.tcl flow/clock_tree.tcl $(PNR_HOOK_TRUNKS) $(PNR_HOOK_EXTRACTION)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS)
	$(call run_stage,flow/limits.tcl,5_2_limits)

# ECO AND FINISH
# Both stages time the routed design on the kit's extraction rules for each corner, the ones that
# sign-off uses, with the kit's via resistances (its nominal technology LEF's), which the platform's
# LEF leaves out. The ECO repairs only what fails and otherwise passes its input on unchanged. It
# can read sign-off's parasitics of an earlier run instead (PNR_ECO_PARASITICS, a folder), as long as
# they describe this routing.
PNR_RCX_MAX ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
PNR_RCX_MIN ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
PNR_VIA_RESISTANCE ?= mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
PNR_ECO_PARASITICS ?=
export PNR_RCX_MAX PNR_RCX_MIN PNR_VIA_RESISTANCE PNR_ECO_PARASITICS PNR_HOOK_EXTRACTION
PNR_ECO_SPEFS := $(if $(PNR_ECO_PARASITICS),$(addprefix $(PNR_ECO_PARASITICS)/,ss_100C_1v60.spef ff_n40C_1v95.spef))

$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_route.odb \
		$(call sums,$(FLOW_COMMON) flow/eco.tcl flow/clock_tree.tcl $(PNR_HOOK_ECO) $(PNR_HOOK_EXTRACTION) $(PNR_HOOK_TRUNKS) \
		  $(PNR_RCX_MAX) $(PNR_RCX_MIN) $(PNR_ECO_SPEFS)) $(PNR_CONSTRAINTS) $(PNR_VIEWS)
	$(call run_stage,flow/eco.tcl,5_eco)
	@grep -E '^(WARNING: )?ECO' $(PNR_DIR)/5_eco.log

# The fast corner is timed in a second session. The report joins both corners' parts, and the stage
# fails where either is missing.
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final_timing.rpt &: $(PNR_DIR)/5_eco.odb \
		$(call sums,$(FLOW_COMMON) flow/finish.tcl $(PNR_HOOK_FINISH) $(PNR_HOOK_EXTRACTION) $(PNR_RCX_MAX) $(PNR_RCX_MIN)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS)
	@rm -f $(PNR_DIR)/final_timing*.rpt
	$(call run_stage,flow/finish.tcl,6_finish)
	PNR_FINISH_CORNER=fast $(PNR_TOOL) flow/finish.tcl > $(PNR_DIR)/6_finish_fast.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/6_finish_fast.log; exit 1; }
	cat $(PNR_DIR)/final_timing_slow.rpt $(PNR_DIR)/final_timing_fast.rpt > $(PNR_DIR)/final_timing.rpt
	@cat $(PNR_DIR)/final_timing.rpt

# GDS
# The cells' and the macro's layouts are merged into the routed DEF by KLayout.
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(call sums,flow/gds_merge.py)
	$(PNR_GDS_TOOL) -zz -r flow/gds_merge.py -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  -rd lefs="$(PNR_LEFS)" -rd cell_layouts="$(PNR_CELL_GDS) $(PNR_SRAM_GDS)" \
	  -rd design=$(abspath $(PNR_DIR)/final.def) -rd top=mesh_router -rd output=$(abspath $@) \
	  > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

# PICTURE
# Placed cells coloured by unit, with the macros and the clock trunks, drawn by KLayout's Python
# module. Cell sizes come from the kit's LEFs, which no stage writes.
PNR_PICTURE_LEFS := $(PNR_PLATFORM_CELL_LEF) $(SRAM_KIT)/lef/$(SRAM_NAME).lef

$(PNR_DIR)/layout.png: $(PNR_DIR)/final.def $(PNR_UNITS) $(call sums,flow/picture.py flow/units.py)
	python3 -B flow/picture.py $(PNR_DIR)/final.def --units $(PNR_UNITS) $(addprefix --lef ,$(PNR_PICTURE_LEFS)) \
	  --output $@ > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# WORST PATHS
# The worst setup paths with their clock latencies and common path credit, on sign-off's
# parasitics where PNR_PATH_PARASITICS names their folder.
PNR_PATH_PARASITICS ?=
export PNR_PATH_PARASITICS
$(PNR_DIR)/paths_slow.rpt: $(PNR_DIR)/final.odb $(call sums,$(FLOW_COMMON) flow/paths.tcl $(PNR_DERATES) $(PNR_SDC)) FORCE
	$(PNR_TOOL) flow/paths.tcl > $(PNR_DIR)/paths.log 2>&1 || { tail -20 $(PNR_DIR)/paths.log; exit 1; }
	cat $@

# AREA BY ORIGIN
# Cells and taps of each stage by where they come from: synthesis, scan, repair, the clock tree, hold
# and antenna repair, with the utilization by the specification's definition.
$(PNR_DIR)/area_origin.txt: $(PNR_DIR)/final.def $(call sums,flow/area_origin.py)
	python3 flow/area_origin.py $(addprefix $(PNR_DIR)/,2_place.def 3_cts.def 5_route.def final.def) \
	  --netlist $(PNR_NETLIST) > $@.tmp || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# HAND-OFF VIEWS
# Each corner's timing model comes from a session of its own, on sign-off's extraction of that
# corner, which is handed over as the SPEF. The models are timed with a run-time copy of the
# functional constraints without the port drivers, which would otherwise be counted into every
# arc. The session writes the model and the block's own arrivals under views/, and
# flow/timing_model.py makes the handed-over model from the two, with the space-grade derates in
# every arc. The mode constraints are handed over as written, with the derate script that they source.
PNR_VIEW_PARASITICS ?= build/signoff/mesh_router/parasitics
export PNR_VIEW_PARASITICS
HANDOFF_DIR := $(PNR_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SDC := $(PNR_DIR)/views/mesh_router_func_undriven.sdc
HANDOFF_MODES := constraints/mesh_router_func.sdc constraints/mesh_router_shift.sdc constraints/space_grade.tcl

$(HANDOFF_SDC): $(call sums,$(PNR_SDC) $(dir $(PNR_SDC))space_grade.tcl)
	@mkdir -p $(@D)
	cp $(dir $(PNR_SDC))space_grade.tcl $(@D)/space_grade.tcl
	sed '/^ *set_driving_cell /d' $(PNR_SDC) > $@
	! grep -n 'set_driving_cell' $@

$(HANDOFF_DIR)/mesh_router_%.lib $(HANDOFF_DIR)/mesh_router_%.spef $(HANDOFF_DIR)/mesh_router_%_latency.txt &: $(PNR_DIR)/final.odb \
		$(PNR_VIEW_PARASITICS)/%.spef $(call sums,$(FLOW_COMMON) flow/views.tcl flow/timing_model.py $(PNR_DERATES)) \
		$(HANDOFF_SDC) $(PNR_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/mesh_router_$*.lib
	PNR_VIEW_CORNER=$* PNR_SDC=$(HANDOFF_SDC) $(PNR_TOOL) flow/views.tcl > $(PNR_DIR)/views_$*.log 2>&1 \
	  || { tail -40 $(PNR_DIR)/views_$*.log; exit 1; }
	python3 -B flow/timing_model.py --written $(PNR_DIR)/views/mesh_router_$*_written.lib \
	  --block $(PNR_DIR)/views/mesh_router_$*_block.txt --output $(HANDOFF_DIR)/mesh_router_$*.lib \
	  >> $(PNR_DIR)/views_$*.log 2>&1 || { tail -20 $(PNR_DIR)/views_$*.log; exit 1; }

$(HANDOFF_DIR)/mesh_router.lef: $(PNR_DIR)/final.odb $(call sums,$(FLOW_COMMON) flow/abstract.tcl) $(PNR_VIEWS)
	@mkdir -p $(HANDOFF_DIR)
	$(call run_stage,flow/abstract.tcl,abstract)

# The pin table lists every signal pin by edge, in order along it, with its layer and place.
$(HANDOFF_DIR)/mesh_router_pins.csv: $(PNR_DIR)/final.odb $(call sums,flow/pin_order.tcl)
	@mkdir -p $(HANDOFF_DIR)
	PNR_PIN_TABLE=$@ $(PNR_TOOL) flow/pin_order.tcl > $(PNR_DIR)/pin_order.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/pin_order.log; exit 1; }

$(HANDOFF_DIR)/mesh_router.v: $(PNR_DIR)/final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/mesh_router.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_MODES))): $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

HANDOFF_VIEWS := $(HANDOFF_DIR)/mesh_router.lef $(HANDOFF_DIR)/mesh_router.v $(HANDOFF_DIR)/mesh_router.gds \
  $(HANDOFF_DIR)/mesh_router_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/mesh_router_$(corner),.lib .spef _latency.txt)) \
  $(addprefix $(HANDOFF_DIR)/,$(notdir $(HANDOFF_MODES)))

.PHONY: floorplan place congestion cts route finish gds picture eco views area paths
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
congestion: $(PNR_DIR)/2_place_congestion.rpt
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final_timing.rpt $(PNR_DIR)/layout.png
picture: $(PNR_DIR)/layout.png
eco: $(PNR_DIR)/5_eco.odb
views: $(HANDOFF_VIEWS)
area: $(PNR_DIR)/area_origin.txt
paths: $(PNR_DIR)/paths_slow.rpt
