# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own under PNR_DIR. A stage is run
# again when the content of one of its inputs changes, not merely its time stamp.

PNR_DIR ?= build/pnr
PNR_NETLIST ?= build/synth/mesh_router.v
PNR_SDC ?= constraints/mesh_router_func.sdc
PNR_DERATES ?= constraints/space_grade.tcl
PNR_PICTURE_TOOL ?= openroad

SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PNR_SRAM_LEF := $(PNR_DIR)/views/$(SRAM_NAME).lef
PNR_SRAM_LIB := $(PNR_DIR)/views/$(SRAM_NAME)_TT_1p8V_25C.lib
SCAN_CHAINS_FILE := $(PNR_DIR)/scan_chains.txt

export PNR_DIR PNR_NETLIST PNR_SDC PNR_DERATES PNR_SRAM_LEF PNR_SRAM_LIB SCAN_CHAINS_FILE
export PNR_HOOK_FLOORPLAN PNR_HOOK_PLACE PNR_HOOK_CONGESTION

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOOR_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl $(wildcard flow/scan_swap.tcl)
PLACE_SCRIPTS := flow/place.tcl flow/drivers.tcl flow/stripes.tcl $(wildcard flow/scan_stitch.tcl)

# CONTENT SUMS
# A sum file is rewritten only when the file's content changes, so its time stamp marks a change.
PNR_SUMS := $(PNR_DIR)/sums
sums = $(patsubst %,$(PNR_SUMS)%.sum,$(abspath $(1)))

$(PNR_SUMS)%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum < $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE

# RUN-TIME VIEWS
# Copies of the macro's LEF and Liberty with antenna areas and a transition limit that the kit can meet.
$(PNR_SRAM_LEF) $(PNR_SRAM_LIB) &: $(call sums,flow/sram_views.sh $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib)
	sh flow/sram_views.sh $(PNR_DIR)/views

PNR_VIEWS := $(PNR_SRAM_LEF) $(PNR_SRAM_LIB)
PNR_CONSTRAINTS := $(call sums,$(PNR_SDC) $(PNR_DERATES))

# STAGES
define run_stage
	@mkdir -p $(PNR_DIR)
	$(PNR_TOOL) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -40 $(PNR_DIR)/$(2).log; exit 1; }
endef

# The netlist is also an order-only prerequisite, so that synthesis runs first when it is missing.
$(PNR_DIR)/1_floorplan.odb: $(call sums,$(FLOW_COMMON) $(FLOOR_SCRIPTS) $(PNR_NETLIST) $(PNR_HOOK_FLOORPLAN)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS) | $(PNR_NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(call sums,$(FLOW_COMMON) $(PLACE_SCRIPTS) $(PNR_HOOK_PLACE)) \
		$(PNR_CONSTRAINTS) $(PNR_VIEWS)
	$(call run_stage,flow/place.tcl,2_place)

$(PNR_DIR)/2_place_congestion.rpt: $(PNR_DIR)/2_place.odb $(call sums,$(FLOW_COMMON) flow/congestion.tcl $(PNR_HOOK_CONGESTION))
	$(call run_stage,flow/congestion.tcl,2_place_congestion)

$(PNR_DIR)/layout.png: $(PNR_DIR)/2_place.odb $(call sums,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(PNR_DIR)/2_place.def PNR_PICTURE=$@ \
	  $(PNR_PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

.PHONY: floorplan place congestion picture
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
congestion: $(PNR_DIR)/2_place_congestion.rpt
picture: $(PNR_DIR)/layout.png
