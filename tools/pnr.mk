# LAYOUT TOOL
# The layout stages in flow/ run in the layout tool, which takes OpenROAD's commands. Threads are
# pinned so that runs are repeatable and share the machine.
PNR_TOOL = $(or $(LAYOUT),laypnr) -exit -no_splash -threads 6
