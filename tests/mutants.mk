# MUTANT STAND-IN
# The sign-off command's proof cannot set aside a mutant that the voters mask, since it cuts out
# cell instances and the fault still differs at the inputs of the voter cell that masks it.
# check-mutants takes each survivor of the command's draw from its own run, runs every bench run and
# every directed case with the mutant under the stimulus and the unmutated RTL beside it, and fails
# on a survivor that no run makes its replica disagree with the other two, that changes an output,
# or that fails a directed case.
MUTANT_DIR ?= build/mutants
MUTANT_RUN ?= $(MUTANT_DIR)/draw
MUTANT_JOBS ?= 6
MUTANT_DRAW_JOBS ?= 4
MUTANT_DIRECTED = tests/directed_tb.sv
MUTANT_CASES = tests/cases/directed_saturate_errors.txt tests/cases/directed_saturate_dropped.txt \
  tests/cases/directed_local_syndromes.txt tests/cases/directed_upset_held.txt
MUTANT_SOURCES = design.json signoff/mesh_router.toml $(RTL_FILES) tb/router_model.sv tb/router_scoreboard.sv tb/mesh_router_tb.sv
MUTANT_OPTIONS = --design design.json \
  $(foreach model,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL),--model $(model)) --define FUNCTIONAL --define 'UNIT_DELAY=' \
  --simulator "$(CHECK_SIMULATE_RTL_REUSE)" --jobs $(MUTANT_JOBS) --directed $(MUTANT_DIRECTED)
MUTANT_CASE_OPTIONS = $(foreach case,$(MUTANT_CASES),--case $(case))

# The command exits 1 when a bar fails without a pending row, which is when this check matters most,
# so only its table and netlist are required here.
$(MUTANT_RUN)/mutants/mutants.csv: $(MUTANT_SOURCES)
	@mkdir -p $(dir $(MUTANT_RUN))
	-signoff run signoff/mesh_router.toml --only mutants --out $(MUTANT_RUN) -j $(MUTANT_DRAW_JOBS) > $(MUTANT_RUN).log 2>&1
	@tail -1 $(MUTANT_RUN).log
	test -f $@
	test -f $(MUTANT_RUN)/mutants/mutated.v

check-mutants: $(MUTANT_RUN)/mutants/mutants.csv tests/mutants.py tests/mutant_probes.sv tests/mutant_compare.svh \
  $(MUTANT_DIRECTED) $(MUTANT_CASES)
	@mkdir -p $(MUTANT_DIR)
	$(CHECK_PYTHON) tests/mutants.py $(MUTANT_OPTIONS) $(MUTANT_CASE_OPTIONS) --run $(MUTANT_RUN) --baseline --rtl \
	  --work $(MUTANT_DIR)/standin > $(MUTANT_DIR)/standin.log 2>&1; status=$$?; cat $(MUTANT_DIR)/standin.log; exit $$status

# BAD INPUTS
# Four test mutants: one that no run reaches, one that changes the flit pins while valid is low, one
# that lets UNCORRECTABLE of the east input wrap past 0xffff and one that takes a syndrome of weight 5
# for a single error. Each must fail for its own reason, the last two by a directed case's own check,
# and nothing else may fail. A case that flips two replicas of one flop must fail on the RTL.
check-mutants-bad:
	@mkdir -p $(MUTANT_DIR)
	! $(CHECK_PYTHON) tests/mutants.py $(MUTANT_OPTIONS) $(MUTANT_CASE_OPTIONS) --patch tests/cases/mutant_unreached.patch \
	  --patch tests/cases/mutant_output.patch --patch tests/cases/mutant_saturation.patch \
	  --patch tests/cases/mutant_weight_five.patch --work $(MUTANT_DIR)/bad > $(MUTANT_DIR)/bad.log 2>&1
	grep '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad.log
	grep -q '^MUTANT CHECK FAIL mutant_unreached: never reached: gap in the stimulus$$' $(MUTANT_DIR)/bad.log
	grep -q "^MUTANT CHECK FAIL mutant_output: changes an output: gap in the bench's checks$$" $(MUTANT_DIR)/bad.log
	grep -q '^MUTANT CHECK FAIL mutant_saturation: fails directed case directed_saturate_errors: .* fell from 65535 to ' \
	  $(MUTANT_DIR)/bad.log
	grep -q '^MUTANT CHECK FAIL mutant_weight_five: fails directed case directed_local_syndromes: ' $(MUTANT_DIR)/bad.log
	test $$(grep -c '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad.log) -eq 4
	! $(CHECK_PYTHON) tests/mutants.py $(MUTANT_OPTIONS) --case tests/cases/directed_bad_double_upset.txt --rtl --skip-bench \
	  --work $(MUTANT_DIR)/bad-case > $(MUTANT_DIR)/bad-case.log 2>&1
	grep '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad-case.log
	grep -q '^MUTANT CHECK FAIL rtl: fails directed case directed_bad_double_upset: ' $(MUTANT_DIR)/bad-case.log
	test $$(grep -c '^MUTANT CHECK FAIL' $(MUTANT_DIR)/bad-case.log) -eq 1
	@echo "check-mutants-bad: the four test mutants and the double upset were rejected for their own reason"

.PHONY: check-mutants check-mutants-bad
