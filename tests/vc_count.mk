# BENCH AT ANOTHER VC COUNT
# The bench may not override the design's parameters, so a trial size goes into a copy of the top
# with its default changed, and the bench takes the same size as its own parameter. Every bench
# run must pass at the trial size as at the built one.
VC_COUNT ?= 6
VC_COUNT_DIR ?= build/bench-vc$(VC_COUNT)
VC_COUNT_RUNS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
VC_COUNT_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY=\#1
VC_COUNT_FILES = $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) $(filter-out rtl/mesh_router.sv,$(RTL_FILES)) \
  $(VC_COUNT_DIR)/mesh_router.sv tb/router_model.sv tb/router_scoreboard.sv tb/mesh_router_tb.sv
VC_COUNT_SIMULATE = $(subst {top},mesh_router_tb,$(subst {files},$(VC_COUNT_DIR)/files.f,$(CHECK_SIMULATE_RTL))) \
  $(subst {name},NUM_VCS,$(subst {value},$(VC_COUNT),$(CHECK_SIMULATE_PARAMETER)))

check-vc-count:
	@mkdir -p $(VC_COUNT_DIR)
	sed 's/parameter int NUM_VCS = [0-9]*,/parameter int NUM_VCS = $(VC_COUNT),/' rtl/mesh_router.sv > $(VC_COUNT_DIR)/mesh_router.sv
	grep -q 'parameter int NUM_VCS = $(VC_COUNT),' $(VC_COUNT_DIR)/mesh_router.sv
	@printf '%s\n' $(VC_COUNT_DEFINES) $(VC_COUNT_FILES) > $(VC_COUNT_DIR)/files.f
	@failed=0; \
	for run in $(VC_COUNT_RUNS); do \
	  name=$${run#+test=}; \
	  $(VC_COUNT_SIMULATE) $$run > $(VC_COUNT_DIR)/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(VC_COUNT_DIR)/$$name.log; then \
	    echo "$$name at $(VC_COUNT) VCs: pass"; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -m 3 '^ERROR' $(VC_COUNT_DIR)/$$name.log; \
	    echo "$$name at $(VC_COUNT) VCs: FAILED, log in $(VC_COUNT_DIR)/$$name.log"; \
	  fi; \
	done; \
	test $$failed -eq 0

.PHONY: check-vc-count
