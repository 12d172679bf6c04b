# TOOLS
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# COMMAND LINES
# The layout scripts and the checks call the tools through these.
PNR_TOOL ?= $(LAYOUT) -no_init -no_splash -exit
CHECK_LAYOUT_SHELL ?= $(LAYOUT) -no_init -no_splash -exit
CHECK_SIMULATE_RTL ?= $(SIMULATOR) sim -f {files} --top {top}
CHECK_SIMULATE_NETLIST ?= $(SIMULATOR) sim -f {files} --top {top} -nospecify

# LIBRARIES
KIT ?= $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# SYNTHESIS
# NUM_VCS overrides the top's default for a trial build. Left empty, the RTL's value holds.
NUM_VCS ?=
SYNTH_DIR ?= build/synth

synth: $(SYNTH_DIR)/mesh_router.v

$(SYNTH_DIR)/mesh_router.v: tools/synth.tcl design.json $(RTL_FILES) constraints/mesh_router_func.sdc constraints/space_grade.tcl
	mkdir -p $(SYNTH_DIR)
	SIGNOFF_ROLE=slow SIGNOFF_CORNER=ss_100C_1v60 \
	  $(SYNTHESIS) tools/synth.tcl OUT=$(SYNTH_DIR) $(if $(NUM_VCS),NUM_VCS=$(NUM_VCS)) >$(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log || true

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one level below. The scan outputs exist only after stitching, so they
# are taken off both sides.
NETLIST ?= $(SYNTH_DIR)/mesh_router.v
EQUIV_DIR ?= build/equiv

equiv: $(NETLIST) $(SYNTH_DIR)/mesh_router.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTHESIS) ref --top mesh_router --lib $(CELL_LIB) --lib $(SRAM_LIB) $(if $(NUM_VCS),-G NUM_VCS=$(NUM_VCS)) \
	  --remove-port scan_out_o --findings $(EQUIV_DIR)/inputs/reference.found -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	sed -e '/^module /,/);/s/scan_out_o, *//' -e '/^module /,/);/s/, *scan_out_o)/)/' \
	  -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)*scan_out_o;/\1wire \2scan_out_o;/' $(NETLIST) >$(EQUIV_DIR)/inputs/netlist.v
	! grep -q 'output.*scan_out_o' $(EQUIV_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' tools/equiv.yaml >$(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml

.PHONY: synth equiv
