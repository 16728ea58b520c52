# the project's own checks
# the simulator runs in four states from X without the cells' timing; {top} and {files} are filled
# in by the check scripts
CHECK_THREADS ?= 4
CHECK_SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top {top} -f {files}

# flat timing runs OpenROAD's Tcl in the layout tool, which times the whole hierarchy in seconds
CHECK_TIMER = laypnr -exit
