# SIMULATOR FOR THE CHECKS
# The simulator compiles and runs in one call. A netlist runs from X with the kit's functional
# cell models, so specify blocks are dropped.
CHECK_SIMULATE_NETLIST = $(SIMULATOR) sim -f {files} --top {top} -nospecify --threads 1
CHECK_SIMULATE_RTL = $(SIMULATOR) sim -f {files} --top {top} --threads 1

# LAYOUT SHELL FOR THE CHECKS
CHECK_LAYOUT_SHELL = $(LAYOUT) -exit -no_splash -threads 1
