# LAYOUT TOOL
# The layout stages in flow/ run in the layout tool, which takes OpenROAD's commands. Threads are
# pinned so that runs are repeatable and share the machine.
PNR_TOOL = $(or $(LAYOUT),laypnr) -exit -no_splash -threads 6

# HOOKS
# Steps that only the layout tool has, sourced by the flow's stages.
PNR_HOOK_ROUTED ?= tools/pnr_routed.tcl
PNR_HOOK_TRUNKS ?= tools/pnr_trunks.tcl
PNR_HOOK_EXTRACTION ?= tools/pnr_extraction.tcl
