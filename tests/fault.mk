# FAULT INJECTION
# fault_tb runs the bench and forces one replica's header decoder at the west input for one cycle:
# the type bits of a tail, which then reads as a body, or the destination of a head. The voters
# must mask it, so every variant must end in BENCH PASS with its FAULT line printed.
FAULT_DIR ?= build/faults
FAULT_DECODER ?= bench.dut.u_input_west.g_replica[0].u_link_decode
FAULT_VARIANTS ?= type destination
FAULT_TEST ?= latency
FAULT_FILES = $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) $(RTL_FILES) \
  tb/router_model.sv tb/router_scoreboard.sv tb/mesh_router_tb.sv tb/fault_tb.sv

# $(call fault_list,DECODER) prints the simulator's file list, $(call fault_simulate,LIST) runs it.
fault_list = printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' '+define+FAULT_DECODER=$(1)' $(FAULT_FILES)
fault_simulate = $(subst {top},fault_tb,$(subst {files},$(1),$(CHECK_SIMULATE_RTL))) +test=$(FAULT_TEST)

check-faults:
	@mkdir -p $(FAULT_DIR)
	@failed=0; \
	for variant in $(FAULT_VARIANTS); do \
	  $(call fault_list,$(FAULT_DECODER)) > $(FAULT_DIR)/$$variant.f; \
	  $(call fault_simulate,$(FAULT_DIR)/$$variant.f) +fault=$$variant > $(FAULT_DIR)/$$variant.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep '^FAULT' $(FAULT_DIR)/$$variant.log && grep -q '^BENCH PASS' $(FAULT_DIR)/$$variant.log; then \
	    echo "fault $$variant: masked"; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -m 5 -i 'error' $(FAULT_DIR)/$$variant.log; \
	    echo "fault $$variant: FAILED, simulator status $$status, log in $(FAULT_DIR)/$$variant.log"; \
	  fi; \
	done; \
	test $$failed -eq 0

# BAD INPUTS
# A force that names no instance, or finds no flit to force before the run ends, must fail.
check-faults-bad:
	@mkdir -p $(FAULT_DIR)/bad
	$(call fault_list,bench.dut.u_input_west.u_missing_decode) > $(FAULT_DIR)/bad/missing.f
	! $(call fault_simulate,$(FAULT_DIR)/bad/missing.f) +fault=type > $(FAULT_DIR)/bad/missing.log 2>&1
	! grep -q '^FAULT' $(FAULT_DIR)/bad/missing.log
	$(call fault_list,$(FAULT_DECODER)) > $(FAULT_DIR)/bad/late.f
	! $(call fault_simulate,$(FAULT_DIR)/bad/late.f) +fault=type +fault_after=1000000 > $(FAULT_DIR)/bad/late.log 2>&1
	grep -q 'no type flit was forced' $(FAULT_DIR)/bad/late.log
	@echo "check-faults-bad: both broken forces were rejected"

.PHONY: check-faults check-faults-bad
