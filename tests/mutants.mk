# MUTANT STAND-IN
# The sign-off command's proof that would set aside a mutant that changes no output does not finish
# on this design. check-mutants takes each survivor of the command's draw from its own run, runs every
# bench run with the mutant under the bench and the unmutated RTL beside it, and fails on a survivor
# that no run makes its replica disagree with the other two, or that changes an output.
MUTANT_DIR ?= build/mutants
MUTANT_RUN ?= $(MUTANT_DIR)/draw
MUTANT_JOBS ?= 6
MUTANT_SOURCES = design.json signoff/mesh_router.toml $(RTL_FILES) tb/router_model.sv tb/router_scoreboard.sv tb/mesh_router_tb.sv
MUTANT_OPTIONS = --design design.json \
  $(foreach model,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL),--model $(model)) --define FUNCTIONAL --define 'UNIT_DELAY=' \
  --simulator "$(CHECK_SIMULATE_RTL)" --jobs $(MUTANT_JOBS)

# The command exits 1 when a bar fails without a pending row, which is when this check matters most,
# so only its table and netlist are required here.
$(MUTANT_RUN)/mutants/mutants.csv: $(MUTANT_SOURCES)
	@mkdir -p $(dir $(MUTANT_RUN))
	-signoff run signoff/mesh_router.toml --only mutants --out $(MUTANT_RUN) -j 4 > $(MUTANT_RUN).log 2>&1
	@tail -1 $(MUTANT_RUN).log
	test -f $@
	test -f $(MUTANT_RUN)/mutants/mutated.v

check-mutants: $(MUTANT_RUN)/mutants/mutants.csv tests/mutants.py tests/mutant_probes.sv tests/mutant_compare.svh
	@mkdir -p $(MUTANT_DIR)
	$(CHECK_PYTHON) tests/mutants.py $(MUTANT_OPTIONS) --run $(MUTANT_RUN) --baseline --work $(MUTANT_DIR)/standin \
	  > $(MUTANT_DIR)/standin.log 2>&1; status=$$?; cat $(MUTANT_DIR)/standin.log; exit $$status

# BAD INPUTS
# One test mutant that no bench run reaches and one that changes the flit pins while valid is low.
# Each must fail for its own reason, and nothing else may fail.
check-mutants-bad:
	@mkdir -p $(MUTANT_DIR)
	! $(CHECK_PYTHON) tests/mutants.py $(MUTANT_OPTIONS) --patch tests/cases/mutant_unreached.patch \
	  --patch tests/cases/mutant_output.patch --work $(MUTANT_DIR)/bad > $(MUTANT_DIR)/bad.log 2>&1
	grep '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad.log
	grep -q '^MUTANT CHECK FAIL mutant_unreached: never reached: gap in the stimulus$$' $(MUTANT_DIR)/bad.log
	grep -q "^MUTANT CHECK FAIL mutant_output: changes an output: gap in the bench's checks$$" $(MUTANT_DIR)/bad.log
	test $$(grep -c '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad.log) -eq 2
	@echo "check-mutants-bad: both test mutants were rejected for their own reason"

.PHONY: check-mutants check-mutants-bad
