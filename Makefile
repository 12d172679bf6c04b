all: synth

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk
-include model/model.mk
-include flow/flow.mk
-include checks/checks.mk

# EARLY SIGN-OFF
EARLY_INPUT ?= $(SYNTH_DIR)/mesh_router.v

early: $(EARLY_INPUT) $(PNR_VIEWS)
	signoff run signoff/mesh_router.toml --early $(EARLY_INPUT) -j 4

.PHONY: all early
