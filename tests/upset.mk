# UPSET TEST
# check-upsets runs bench runs with one replica of one triplicated flop flipped at a time, an
# unflipped copy of the router beside the one under the bench, and fails unless every replica
# agrees with the other two at its next edge and no output changes. Each run takes one upset of
# every class, clock domain and gating, a seeded sample of the rest and one upset in the first
# cycle after each synchronizer's release.
UPSET_DIR ?= build/upsets
UPSET_RUNS ?= test=workload test=core_reset test=cfg_reset
UPSET_SEEDS ?= 1
UPSET_FLIPS ?= 60
UPSET_JOBS ?= 1
UPSET_OPTIONS = --design design.json \
  $(foreach model,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL),--model $(model)) --define FUNCTIONAL --define 'UNIT_DELAY=\#1' \
  --simulator "$(CHECK_SIMULATE_RTL)" --jobs $(UPSET_JOBS)
UPSET_SOURCES = tests/upset.py tests/upset_tb.sv tests/upset_probes.sv design.json $(RTL_FILES) \
  tb/router_model.sv tb/router_scoreboard.sv tb/mesh_router_tb.sv

# upset_check,WORK,RUNS,SEEDS,MORE runs the test and keeps its report beside the work folder.
upset_check = mkdir -p $(UPSET_DIR) && \
  $(CHECK_PYTHON) tests/upset.py $(UPSET_OPTIONS) --work $(1) $(foreach run,$(2),--run $(run)) --seeds $(3) $(4) \
  > $(1).log 2>&1; status=$$?; cat $(1).log; exit $$status

check-upsets: $(UPSET_SOURCES)
	@$(call upset_check,$(UPSET_DIR)/test,$(UPSET_RUNS),$(UPSET_SEEDS),--flips $(UPSET_FLIPS))

# CAMPAIGN
# The first run flips every replica of every bit once, in a workload long enough to carry them all.
# The other bench runs then take a larger sample on three seeds, all but latency, whose single
# packets leave too few busy cycles, and saturate, which runs 75,000 cycles of counting.
UPSET_CAMPAIGN_RUNS ?= test=workload,cycles=16000 test=core_reset test=cfg_reset test=errors test=upsets \
  test=enables test=backpressure test=registers test=local
UPSET_CAMPAIGN_SEEDS ?= 1,2,3
UPSET_CAMPAIGN_FLIPS ?= 150

check-upsets-campaign: $(UPSET_SOURCES)
	@$(call upset_check,$(UPSET_DIR)/campaign,$(UPSET_CAMPAIGN_RUNS),$(UPSET_CAMPAIGN_SEEDS),\
	  --flips $(UPSET_CAMPAIGN_FLIPS) --every --show 12)

# BAD DESIGNS
# Each patch of a copy of the RTL removes one repair, and the test must fail on it for that reason.
# Replica 0 without its voter's feedback drifts and takes the bench down, so only the first late
# replica must be replica 0. A gate that a disagreement no longer opens must make upsets late for
# that reason alone, with no output changed. Its upset may still be open at the next release, which
# then gets no upset of its own.
UPSET_BAD_RUN ?= test=workload

check-upsets-bad:
	@mkdir -p $(UPSET_DIR)
	! $(CHECK_PYTHON) tests/upset.py $(UPSET_OPTIONS) --work $(UPSET_DIR)/feedback_cut --run $(UPSET_BAD_RUN) \
	  --flips $(UPSET_FLIPS) --patch tests/cases/upset_feedback_cut.patch > $(UPSET_DIR)/feedback_cut.log 2>&1
	grep -m 3 '^UPSET CHECK FAIL' $(UPSET_DIR)/feedback_cut.log
	grep -m 1 '^UPSET CHECK FAIL .*: not reloaded with the voted value at the next edge: ' $(UPSET_DIR)/feedback_cut.log \
	  | grep -q ' replica 0,'
	! grep -q 'gate not forced open' $(UPSET_DIR)/feedback_cut.log
	! $(CHECK_PYTHON) tests/upset.py $(UPSET_OPTIONS) --work $(UPSET_DIR)/gate_not_forced --run $(UPSET_BAD_RUN) \
	  --flips $(UPSET_FLIPS) --patch tests/cases/upset_gate_not_forced.patch > $(UPSET_DIR)/gate_not_forced.log 2>&1
	grep -m 3 '^UPSET CHECK FAIL' $(UPSET_DIR)/gate_not_forced.log
	grep -q '^UPSET CHECK FAIL .*: gate not forced open at the next edge: .*, gated, enable 0, opened 0' $(UPSET_DIR)/gate_not_forced.log
	! grep -q -e 'not reloaded with the voted value' -e 'an output differs' -e 'the bench did not pass' \
	  $(UPSET_DIR)/gate_not_forced.log
	@echo "check-upsets-bad: the test failed on each bad design for its own reason"

.PHONY: check-upsets check-upsets-campaign check-upsets-bad
