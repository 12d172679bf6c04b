# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_NAMES := link pipeline
MODEL_RUMUR_FLAGS := --threads 2 --pack-state off
MODEL_CC := gcc
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A 3 "^Status:" $(MODEL_BUILD)/$$name.log | tr -s '\n\t' ' '; echo; \
	  grep "rules fired in" $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  if [ $$status -ne 0 ]; then \
	    sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$$name.log | tail -n 80; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
