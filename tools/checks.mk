# SIMULATOR FOR THE CHECKS
# The simulator compiles and runs in one call. A netlist runs from X with the kit's functional
# cell models, so specify blocks are dropped.
# Each run is held to one simulation thread and one build thread. The build limit matters because
# without it every run starts a build thread for each core of the machine. A run with no build
# thread at all (0) took 2.5 times as long.
CHECK_SIMULATE_NETLIST = $(SIMULATOR) sim -f {files} --top {top} -nospecify --threads 1 --build-threads 1
CHECK_SIMULATE_RTL = $(SIMULATOR) sim -f {files} --top {top} --threads 1 --build-threads 1

# A parameter of the top, added to a run's command line.
CHECK_SIMULATE_PARAMETER = -G {name}={value}

# A run may take the build of an earlier run of the same files from the folder {builds}. The
# simulator rebuilds when a source has changed.
CHECK_SIMULATE_RTL_REUSE = $(CHECK_SIMULATE_RTL) --cache {builds}

# LAYOUT SHELL FOR THE CHECKS
CHECK_LAYOUT_SHELL = $(LAYOUT) -exit -no_splash -threads 1
