all: synth

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk
-include checks/views.mk
-include tests/fault.mk
-include tests/mutants.mk
-include tests/upset.mk
-include tests/vc_count.mk

# EARLY SIGN-OFF
EARLY_INPUT ?= $(SYNTH_DIR)/mesh_router.v

early: $(EARLY_INPUT) $(PNR_VIEWS)
	signoff run signoff/mesh_router.toml --early $(EARLY_INPUT) -j 4

.PHONY: all early

# FLOW GATE
# The placed design must have no constraint that matches nothing, no unconstrained endpoint, no
# illegal macro and no open supply pin. gate-bad shows each of these caught on a damaged copy.
GATE_STAGE ?= 2_place

gate: $(PNR_DIR)/$(GATE_STAGE).odb
	PNR_GATE_STAGE=$(GATE_STAGE) $(CHECK_LAYOUT_SHELL) flow/gate.tcl > $(PNR_DIR)/gate.log 2>&1 \
	  || { grep -v '^  ' $(PNR_DIR)/gate.log | tail -20; exit 1; }
	@grep 'GATE' $(PNR_DIR)/gate.log

gate-bad: $(PNR_DIR)/$(GATE_STAGE).odb
	! PNR_GATE_STAGE=$(GATE_STAGE) PNR_GATE_DAMAGE=tests/cases/gate_damage.tcl \
	  $(CHECK_LAYOUT_SHELL) flow/gate.tcl > $(PNR_DIR)/gate_bad.log 2>&1
	grep -q 'GATE FAIL: constraint matches nothing' $(PNR_DIR)/gate_bad.log
	grep -q 'GATE FAIL: macro .* is turned (R90) without a met5 strap' $(PNR_DIR)/gate_bad.log
	grep -q 'GATE FAIL: .* supply pins are not on a supply net' $(PNR_DIR)/gate_bad.log
	@echo "gate-bad: the damaged copy was rejected"

# CONTINUOUS INTEGRATION
# The function checks, the flow through placement, equivalence of the placed netlist with the RTL,
# the early sign-off on the placed DEF and the floorplan targets.
CI_DIR ?= build/ci
CI_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/mesh_router.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j $(CI_JOBS)

ci-equiv: $(CHECK_DIR)/$(GATE_STAGE).v
	$(MAKE) equiv NETLIST=$(CHECK_DIR)/$(GATE_STAGE).v

ci-early: $(PNR_DIR)/$(GATE_STAGE).def
	signoff run signoff/mesh_router.toml --early $(PNR_DIR)/$(GATE_STAGE).def --out $(CI_DIR)/early -j $(CI_JOBS)

.PHONY: gate gate-bad ci-function ci-equiv ci-early

# TEST COMMAND
# Each step runs even when an earlier one fails, and the summary line counts them.
TEST_STEPS ?= ci-function check-faults check-faults-bad check-upsets check-upsets-bad synth check-triplets-synth place gate \
  gate-bad ci-equiv ci-early check-floorplan check-triplets check-bad

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: test

# SIGN-OFF
# Rebuilds the level from the RTL to GDS, runs the sign-off command on it, writes the hand-off views
# from its extraction and then runs the project's own checks of the final layout: scan shift through
# every chain, four-state outputs after reset, triplets, floorplan targets and the clock trunk and
# tree report.
SIGNOFF_JOBS ?= 8

SIGNOFF_STEPS ?= check-feed-points signoff-run views check-views check-pin-order check-scan-shift check-four-state \
  check-vc-count check-triplets check-floorplan check-clock-report check-mutants check-upsets-campaign check-views-bad \
  check-pin-order-bad check-mutants-bad

signoff: gds
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECK_SHIFT_DEF=$(PNR_DIR)/final.def \
	      CHECK_TRIPLETS_DEF=$(PNR_DIR)/final.def CHECK_ROUTED_DEF=$(PNR_DIR)/final.def \
	      CHECK_SPEF=$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef; then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

SIGNOFF_ARGS ?=
# The clock report times skew and insertion delay on sign-off's own extraction of the slow corner.
# The platform's nominal rules read 0.2 ns less insertion delay on release 1.0's layout.
SIGNOFF_PARASITICS ?= build/signoff/mesh_router/parasitics

signoff-run:
	signoff run signoff/mesh_router.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The IR feed points in the sign-off configuration are written from the routed DEF's met5 straps
# by flow/power_sources.py; this step fails when the layout's straps have moved since.
check-feed-points:
	python3 flow/power_sources.py $(PNR_DIR)/final.def signoff/mesh_router.toml --check

# The pin table in doc/ is a copy of the one that the views write from the routed database, and this
# step fails when the layout's pins have moved since it was copied.
check-pin-order: $(HANDOFF_DIR)/mesh_router_pins.csv
	diff doc/pin_order.csv $<

check-pin-order-bad: $(HANDOFF_DIR)/mesh_router_pins.csv
	@mkdir -p $(CHECK_BAD)
	sed 's/^south,183,clk_i,input,met4,761.300/south,183,clk_i,input,met4,761.760/' $< > $(CHECK_BAD)/pins_moved.csv
	! diff doc/pin_order.csv $(CHECK_BAD)/pins_moved.csv > $(CHECK_BAD)/pin_order.log
	cat $(CHECK_BAD)/pin_order.log
	grep -q '^> south,183,clk_i,input,met4,761.760' $(CHECK_BAD)/pin_order.log

.PHONY: signoff signoff-run check-feed-points check-pin-order check-pin-order-bad
