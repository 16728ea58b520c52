include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks
# the levels' build folders; an ECO revision's checks set these to its own, and leave SLICE_DIR and TOP_DIR alone,
# since those name the base's stages and would then name the same stamps as the ECO stages
CHECK_SLICE_DIR ?= $(SLICE_DIR)
CHECK_TOP_DIR ?= $(TOP_DIR)
LEVEL ?= resharder_slice resharder
CHECK_STAGE ?= final
CHECK_SESSIONS ?= func_SS func_FF shift_SS shift_FF
CELL_MODELS = $(CHECKS_DIR)/models/cells.v

simulation_env = CHECK_SIMULATE=$(call quoted,$(CHECK_SIMULATE))
timing_env = CHECK_TIMER=$(call quoted,$(CHECK_TIMER)) STAGE=$(CHECK_STAGE) \
  TOP_NETLIST=$(CHECK_TOP_DIR)/$(CHECK_STAGE).v SLICE_NETLIST=$(CHECK_SLICE_DIR)/$(CHECK_STAGE).v \
  TOP_SPEF=$(CHECK_TOP_DIR)/final.spef SLICE_SPEF=$(CHECK_SLICE_DIR)/final.spef

.PHONY: checks check-scan check-reset check-timing check-skew check-slvt-utilization check-bench checks-bad-inputs
checks: check-scan check-reset check-timing check-skew check-slvt-utilization check-bench

$(CELL_MODELS): checks/cell_models.py
	python3 checks/cell_models.py $@

# each level's build folder
folder_of = $$(if [ $(1) = resharder_slice ]; then echo $(CHECK_SLICE_DIR); else echo $(CHECK_TOP_DIR); fi)

# scan shift and reset state, on the routed netlists or the placed ones until those exist
check-scan: $(CELL_MODELS)
	@status=0; \
	for level in $(LEVEL); do \
	  $(simulation_env) python3 checks/scan_shift.py --level $$level --build $(BUILD) --checks-dir $(CHECKS_DIR) \
	    --folder $(call folder_of,$$level) --slice-folder $(CHECK_SLICE_DIR) || status=1; \
	done; \
	cat $(patsubst %,$(CHECKS_DIR)/scan.%.txt,$(LEVEL)) > $(CHECKS_DIR)/scan.txt; \
	exit $$status

check-reset: $(CELL_MODELS)
	@status=0; \
	for level in $(LEVEL); do \
	  $(simulation_env) python3 checks/reset_state.py --level $$level --build $(BUILD) --checks-dir $(CHECKS_DIR) \
	    --folder $(call folder_of,$$level) --slice-folder $(CHECK_SLICE_DIR) || status=1; \
	done; \
	cat $(patsubst %,$(CHECKS_DIR)/reset.%.txt,$(LEVEL)) > $(CHECKS_DIR)/reset.txt; \
	exit $$status

# flat timing of the top with its four slices, one session per mode and corner
# the layout products are no prerequisites here, so that a check never starts a layout stage; the
# sessions run again at each call and serve check-timing and check-skew alike
# CHECK_STAGE=place times the placed netlists with ideal clocks and no parasitics
TIMING_SESSIONS = $(CHECKS_DIR)/timing/$(CHECK_STAGE)

.PHONY: timing-sessions
timing-sessions:
	@$(timing_env) bash checks/timing_sessions.sh $(TIMING_SESSIONS) $(CHECK_SESSIONS)

check-timing: timing-sessions
	python3 checks/timing_report.py --sessions $(TIMING_SESSIONS) --report $(CHECKS_DIR)/timing.txt \
	  --source "$(CHECK_TOP_DIR)/$(CHECK_STAGE).v with four copies of $(CHECK_SLICE_DIR)/$(CHECK_STAGE).v"

check-skew: timing-sessions
	python3 checks/clock_skew.py --sessions $(TIMING_SESSIONS) --report $(CHECKS_DIR)/skew.txt \
	  --source "$(CHECK_TOP_DIR)/$(CHECK_STAGE).v with four copies of $(CHECK_SLICE_DIR)/$(CHECK_STAGE).v"

check-slvt-utilization:
	python3 checks/slvt_utilization.py --build $(BUILD) --checks-dir $(CHECKS_DIR) --stage $(CHECK_STAGE) \
	  --slice-def $(CHECK_SLICE_DIR)/$(CHECK_STAGE).def --top-def $(CHECK_TOP_DIR)/$(CHECK_STAGE).def

# throughput and latency from a workload run of the bench of its own
check-bench:
	python3 checks/bench_figures.py --build $(BUILD) --checks-dir $(CHECKS_DIR) --threads $(CHECK_THREADS)

# each check must fail on its bad input
checks-bad-inputs: $(CELL_MODELS)
	@status=0; \
	for check in scan reset timing skew slvt_utilization bench own_checks; do \
	  BUILD=$(BUILD) CHECKS_DIR=$(CHECKS_DIR) CHECK_STAGE=$(CHECK_STAGE) $(simulation_env) $(timing_env) bash tests/$${check}_case.sh || status=1; \
	done; \
	exit $$status
