BUILD ?= build
THREADS ?= 4

# installed flow scripts and kits
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

COMMON_RTL = $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv))
SLICE_TOP_RTL ?= rtl/slice/resharder_slice.sv
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SLICE_SDC = constraints/resharder_slice.func.sdc
TOP_SDC = constraints/resharder.func.sdc

SLICE_DIR = $(BUILD)/resharder_slice
TOP_DIR = $(BUILD)/resharder
SLICE_VIEWS = $(SLICE_DIR)/views/resharder_slice.lef $(SLICE_DIR)/views/resharder_slice_SS.lib \
  $(SLICE_DIR)/views/clock_means_SS.txt
FLOW_COMMON = flow/kit.tcl flow/common.tcl flow/block_clock.tcl

.DEFAULT_GOAL := all
include tools/flow.mk

# the landing checks, the README's test command
.PHONY: test
test:
	bash tests/landing.sh

.PHONY: all slice top synth floorplan place views reports pictures equivalence equivalence-place check check-cases FORCE
all: slice top pictures
slice: $(SLICE_DIR)/report.stamp $(SLICE_DIR)/gds.stamp $(SLICE_DIR)/views.stamp
top: $(TOP_DIR)/report.stamp $(TOP_DIR)/gds.stamp
synth: $(SLICE_DIR)/synth.stamp $(TOP_DIR)/synth.stamp
floorplan: $(SLICE_DIR)/floorplan.stamp $(TOP_DIR)/floorplan.stamp
place: $(SLICE_DIR)/place.stamp $(TOP_DIR)/place.stamp
views: $(SLICE_DIR)/views.stamp
reports: $(SLICE_DIR)/report.stamp $(TOP_DIR)/report.stamp
equivalence: $(SLICE_DIR)/equivalence.stamp $(TOP_DIR)/equivalence.stamp
equivalence-place: $(SLICE_DIR)/equivalence_place.stamp $(TOP_DIR)/equivalence_place.stamp

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-cts slice-route slice-gds
.PHONY: top-synth top-floorplan top-scan top-place top-cts top-route top-gds
slice-synth: $(SLICE_DIR)/synth.stamp
slice-floorplan: $(SLICE_DIR)/floorplan.stamp
slice-scan: $(SLICE_DIR)/scan.stamp
slice-place: $(SLICE_DIR)/report.stamp
slice-cts: $(SLICE_DIR)/cts.stamp
slice-route: $(SLICE_DIR)/final.stamp
slice-gds: $(SLICE_DIR)/gds.stamp
top-synth: $(TOP_DIR)/synth.stamp
top-floorplan: $(TOP_DIR)/floorplan.stamp
top-scan: $(TOP_DIR)/scan.stamp
top-place: $(TOP_DIR)/report.stamp
top-cts: $(TOP_DIR)/cts.stamp
top-route: $(TOP_DIR)/final.stamp
top-gds: $(TOP_DIR)/gds.stamp

# a stage runs when the contents of its inputs or its command differ from those recorded in its
# stamp, so a changed date alone rebuilds nothing and a changed file rebuilds from its own stage on
squote := '
quoted = '$(subst $(squote),$(squote)"$(squote)"$(squote),$(1))'
define stage
	@mkdir -p $(dir $@)
	@hash=$$( { sha256sum $(1); printf '%s' $(call quoted,$(3)); } | sha256sum | cut -c1-64 ); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	  echo "$@: inputs unchanged"; \
	else \
	  rm -f $@; echo "$@: running, log in $(strip $(2))"; \
	  ( $(3) ) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	  echo "$$hash" > $@; \
	fi
endef

slice_env = CORNER=SS FLOW_LEVEL=slice BUILD_DIR=$(SLICE_DIR) THREADS=$(THREADS) SDC=$(SLICE_SDC)
top_env = CORNER=SS FLOW_LEVEL=top BUILD_DIR=$(TOP_DIR) THREADS=$(THREADS) SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(word 1,$(SLICE_VIEWS)) BLOCK_LIBS=$(word 2,$(SLICE_VIEWS)) BLOCK_CHAINS=$(SLICE_DIR)/views/scan_chains.txt \
  BLOCK_CLOCK_MEANS=$(word 3,$(SLICE_VIEWS))

# a level's final files, from its last stage
finalize = for kind in odb def v spef; do cp $(1)/$(2).$$kind $(1)/final.$$kind || exit 1; done

include flow/gds.mk

# slice
# each corner's timing view is written in a session of its own, since a view written with several
# corners loaded takes the slow clock to output
SLICE_SYNTH_INPUTS = $(COMMON_RTL) $(SLICE_RTL) $(SDC_FILES) tools/synth.tcl flow/kit.tcl
$(SLICE_DIR)/synth.stamp: FORCE
	$(call stage,$(SLICE_SYNTH_INPUTS),$(SLICE_DIR)/synth.log,\
	  $(call synthesize,resharder_slice,$(SLICE_DIR)/synth,$(SLICE_SDC),,$(COMMON_RTL) $(SLICE_RTL)))

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth.stamp FORCE
	$(call stage,$(SLICE_DIR)/synth/netlist.v $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/slice/floorplan.tcl,\
	  $(SLICE_DIR)/floorplan.log,$(slice_env) NETLIST=$(SLICE_DIR)/synth/netlist.v $(place_and_route) flow/slice/floorplan.tcl)

$(SLICE_DIR)/scan.stamp: $(SLICE_DIR)/floorplan.stamp FORCE
	$(call stage,$(SLICE_DIR)/floorplan.odb $(FLOW_COMMON) flow/slice/settings.tcl flow/scan_swap.tcl,\
	  $(SLICE_DIR)/scan.log,$(slice_env) $(place_and_route) flow/scan_swap.tcl)

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/scan.stamp FORCE
	$(call stage,$(SLICE_DIR)/scan.odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/place.tcl flow/scan_stitch.tcl,\
	  $(SLICE_DIR)/place.log,$(slice_env) $(place_and_route) flow/place.tcl)

$(SLICE_DIR)/report.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call stage,$(SLICE_DIR)/place.odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/report_placed.tcl,\
	  $(SLICE_DIR)/report.log,$(slice_env) $(place_and_route) flow/report_placed.tcl)

# clock tree and routing, with the slow and the fast corner loaded for hold repair
$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call stage,$(SLICE_DIR)/place.odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/cts.tcl flow/scan_restitch.tcl,\
	  $(SLICE_DIR)/cts.log,$(slice_env) CORNERS="SS FF" $(place_and_route) flow/cts.tcl)

$(SLICE_DIR)/route.stamp: $(SLICE_DIR)/cts.stamp FORCE
	$(call stage,$(SLICE_DIR)/cts.odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/route.tcl,\
	  $(SLICE_DIR)/route.log,$(slice_env) CORNERS="SS FF" $(place_and_route) flow/route.tcl)

$(SLICE_DIR)/repair.stamp: $(SLICE_DIR)/route.stamp FORCE
	$(call stage,$(SLICE_DIR)/route.odb $(SLICE_DIR)/route.spef $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/repair.tcl,\
	  $(SLICE_DIR)/repair.log,$(slice_env) CORNERS="SS FF" $(place_and_route) flow/repair.tcl)

$(SLICE_DIR)/final.stamp: $(SLICE_DIR)/repair.stamp FORCE
	$(call stage,$(SLICE_DIR)/repair.def $(SLICE_DIR)/repair.v $(SLICE_DIR)/repair.spef,$(SLICE_DIR)/final.log,\
	  $(call finalize,$(SLICE_DIR),repair))

$(SLICE_DIR)/gds.stamp: $(SLICE_DIR)/final.stamp FORCE
	$(call stage,$(SLICE_DIR)/final.def flow/merge_gds.py flow/kit.tcl,$(SLICE_DIR)/gds.log,\
	  $(merge_gds) --def $(SLICE_DIR)/final.def --out $(SLICE_DIR)/final.gds)

# hold of the scan links at the fast corner before the repair, and the hold cells that the repairs gave them
SCAN_HOLD_DIR = $(SLICE_DIR)/scan_hold
scan_hold = $(slice_env) CORNER=FF STAGE=$(1) BEFORE_REPAIR=$(2) OUT=$(SCAN_HOLD_DIR)/$(3) $(place_and_route) \
  flow/report_scan_hold.tcl > $(SCAN_HOLD_DIR)/$(3).log 2>&1 || { tail -20 $(SCAN_HOLD_DIR)/$(3).log; exit 1; }
.PHONY: slice-scan-hold
slice-scan-hold: $(SLICE_DIR)/repair.stamp
	@mkdir -p $(SCAN_HOLD_DIR) $(SLICE_DIR)/reports
	@$(call scan_hold,cts,1,cts_before)
	@$(call scan_hold,cts,0,cts_after)
	@$(call scan_hold,repair,0,routed)
	python3 flow/scan_hold_table.py $(SCAN_HOLD_DIR) > $(SLICE_DIR)/reports/scan_hold.txt
	@cat $(SLICE_DIR)/reports/scan_hold.txt

# timing views and abstract, each corner in a session of its own, since a view written with several corners
# loaded takes the slow clock to output; the landing checks take them from the placement
SLICE_VIEW_STAGE ?= repair
$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).stamp FORCE
	$(call stage,$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/abstract.tcl flow/trim_abstract.py,\
	  $(SLICE_DIR)/views.log,for corner in SS TT FF; do \
	    $(slice_env) CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) $(place_and_route) flow/abstract.tcl || exit 1; done; \
	  python3 flow/trim_abstract.py $(SLICE_DIR)/views/resharder_slice.raw.lef $(SLICE_DIR)/views/resharder_slice.lef)

$(SLICE_DIR)/equivalence.stamp: $(SLICE_DIR)/synth.stamp FORCE
	$(call stage,$(SLICE_DIR)/synth/netlist.v $(COMMON_RTL) $(SLICE_RTL) tools/flow.mk,\
	  $(SLICE_DIR)/equivalence.log,$(call prove_equivalence,$(SLICE_DIR),resharder_slice,$(COMMON_RTL) $(SLICE_RTL),,$(SLICE_DIR)/synth/netlist.v,equivalence))

$(SLICE_DIR)/equivalence_place.stamp: $(SLICE_DIR)/place.stamp FORCE
	$(call stage,$(SLICE_DIR)/place.v $(COMMON_RTL) $(SLICE_RTL) tools/flow.mk,\
	  $(SLICE_DIR)/equivalence_place.log,$(call prove_equivalence,$(SLICE_DIR),resharder_slice,$(COMMON_RTL) $(SLICE_RTL),,$(SLICE_DIR)/place.v,equivalence_place))

# top, with the slice as a black box in synthesis and as its views in layout
TOP_SYNTH_INPUTS = $(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL) $(SDC_FILES) tools/synth.tcl flow/kit.tcl
$(TOP_DIR)/synth.stamp: FORCE
	$(call stage,$(TOP_SYNTH_INPUTS),$(TOP_DIR)/synth.log,\
	  $(call synthesize,resharder,$(TOP_DIR)/synth,$(TOP_SDC),resharder_slice,$(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL)))

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.stamp $(SLICE_DIR)/views.stamp FORCE
	$(call stage,$(TOP_DIR)/synth/netlist.v $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/top/floorplan.tcl,\
	  $(TOP_DIR)/floorplan.log,$(top_env) NETLIST=$(TOP_DIR)/synth/netlist.v $(place_and_route) flow/top/floorplan.tcl)

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call stage,$(TOP_DIR)/floorplan.odb $(SLICE_VIEWS) $(FLOW_COMMON) flow/top/settings.tcl flow/scan_swap.tcl,\
	  $(TOP_DIR)/scan.log,$(top_env) $(place_and_route) flow/scan_swap.tcl)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/scan.stamp FORCE
	$(call stage,$(TOP_DIR)/scan.odb $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/place.tcl flow/scan_stitch.tcl,\
	  $(TOP_DIR)/place.log,$(top_env) $(place_and_route) flow/place.tcl)

$(TOP_DIR)/report.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call stage,$(TOP_DIR)/place.odb $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/report_placed.tcl,\
	  $(TOP_DIR)/report.log,$(top_env) $(place_and_route) flow/report_placed.tcl)

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call stage,$(TOP_DIR)/place.odb $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/cts.tcl,\
	  $(TOP_DIR)/cts.log,$(top_env) CORNERS="SS FF" $(place_and_route) flow/cts.tcl)

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.stamp FORCE
	$(call stage,$(TOP_DIR)/cts.odb $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/route.tcl,\
	  $(TOP_DIR)/route.log,$(top_env) CORNERS="SS FF" $(place_and_route) flow/route.tcl)

$(TOP_DIR)/repair.stamp: $(TOP_DIR)/route.stamp FORCE
	$(call stage,$(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(SLICE_VIEWS) $(SDC_FILES) $(FLOW_COMMON) flow/top/settings.tcl flow/repair.tcl,\
	  $(TOP_DIR)/repair.log,$(top_env) CORNERS="SS FF" $(place_and_route) flow/repair.tcl)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/repair.stamp FORCE
	$(call stage,$(TOP_DIR)/repair.def $(TOP_DIR)/repair.v $(TOP_DIR)/repair.spef,$(TOP_DIR)/final.log,\
	  $(call finalize,$(TOP_DIR),repair))

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.stamp $(SLICE_DIR)/gds.stamp FORCE
	$(call stage,$(TOP_DIR)/final.def $(SLICE_DIR)/final.gds flow/merge_gds.py flow/kit.tcl,$(TOP_DIR)/gds.log,\
	  $(merge_gds) --def $(TOP_DIR)/final.def --out $(TOP_DIR)/final.gds \
	    --lef $(word 1,$(SLICE_VIEWS)) --gds $(SLICE_DIR)/final.gds)

$(TOP_DIR)/equivalence.stamp: $(TOP_DIR)/synth.stamp FORCE
	$(call stage,$(TOP_DIR)/synth/netlist.v $(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL) tools/flow.mk,\
	  $(TOP_DIR)/equivalence.log,$(call prove_equivalence,$(TOP_DIR),resharder,$(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL),resharder_slice,$(TOP_DIR)/synth/netlist.v,equivalence))

$(TOP_DIR)/equivalence_place.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call stage,$(TOP_DIR)/place.v $(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL) tools/flow.mk,\
	  $(TOP_DIR)/equivalence_place.log,$(call prove_equivalence,$(TOP_DIR),resharder,$(COMMON_RTL) $(TOP_RTL) $(SLICE_TOP_RTL),resharder_slice,$(TOP_DIR)/place.v,equivalence_place))

# pictures of the placed levels
pictures: runs/resharder_slice_place.png runs/resharder_place.png
runs/resharder_slice_place.png: $(SLICE_DIR)/place.stamp flow/picture.tcl
	DEF=$(SLICE_DIR)/place.def IMAGE=$(SLICE_DIR)/place.jpg WIDTH=1800 $(draw) > $(SLICE_DIR)/picture.log 2>&1
	$(call to_png,$(SLICE_DIR)/place.jpg,$@)
runs/resharder_place.png: $(TOP_DIR)/place.stamp flow/picture.tcl
	DEF=$(TOP_DIR)/place.def IMAGE=$(TOP_DIR)/place.jpg WIDTH=1400 BLOCK_LEFS=$(word 1,$(SLICE_VIEWS)) $(draw) > $(TOP_DIR)/picture.log 2>&1
	$(call to_png,$(TOP_DIR)/place.jpg,$@)

# pictures of the routed levels
pictures: runs/resharder_slice_route.png runs/resharder_route.png
runs/resharder_slice_route.png: $(SLICE_DIR)/final.stamp flow/picture.tcl
	DEF=$(SLICE_DIR)/final.def IMAGE=$(SLICE_DIR)/final.jpg WIDTH=1800 ROUTED=1 $(draw) > $(SLICE_DIR)/picture_route.log 2>&1
	$(call to_png,$(SLICE_DIR)/final.jpg,$@)
runs/resharder_route.png: $(TOP_DIR)/final.stamp flow/picture.tcl
	DEF=$(TOP_DIR)/final.def IMAGE=$(TOP_DIR)/final.jpg WIDTH=1400 ROUTED=1 BLOCK_LEFS=$(word 1,$(SLICE_VIEWS)) $(draw) > $(TOP_DIR)/picture_route.log 2>&1
	$(call to_png,$(TOP_DIR)/final.jpg,$@)

# floorplan and scan targets of the placed levels, and the bad cases that must fail them
check: $(SLICE_DIR)/place.stamp $(TOP_DIR)/place.stamp
	FLOW_LEVEL=slice DEF=$(SLICE_DIR)/place.def $(check_floorplan) > $(SLICE_DIR)/check.log 2>&1 || { grep -v INFO $(SLICE_DIR)/check.log; exit 1; }
	@grep "^pass\|^FAIL\|^floorplan" $(SLICE_DIR)/check.log
	FLOW_LEVEL=top DEF=$(TOP_DIR)/place.def BLOCK_LEFS=$(word 1,$(SLICE_VIEWS)) $(check_floorplan) > $(TOP_DIR)/check.log 2>&1 || { grep -v INFO $(TOP_DIR)/check.log; exit 1; }
	@grep "^pass\|^FAIL\|^floorplan" $(TOP_DIR)/check.log

check-cases: $(SLICE_DIR)/place.stamp $(TOP_DIR)/place.stamp
	! CASE=tests/cases/slice_macro_turned.tcl FLOW_LEVEL=slice DEF=$(SLICE_DIR)/place.def $(check_floorplan) > $(SLICE_DIR)/case.log 2>&1
	@grep "^FAIL" $(SLICE_DIR)/case.log
	! CASE=tests/cases/top_cell_in_channel.tcl FLOW_LEVEL=top DEF=$(TOP_DIR)/place.def BLOCK_LEFS=$(word 1,$(SLICE_VIEWS)) $(check_floorplan) > $(TOP_DIR)/case.log 2>&1
	@grep "^FAIL" $(TOP_DIR)/case.log
	! CASE=tests/cases/slice_flop_unswapped.tcl FLOW_LEVEL=slice DEF=$(SLICE_DIR)/place.def $(check_floorplan) > $(SLICE_DIR)/case_scan.log 2>&1
	@grep "^FAIL  scan_flops" $(SLICE_DIR)/case_scan.log

FORCE:

# the project's own checks: scan shift, reset state, flat timing and skew, SLVT share and utilization, bench figures
include checks/checks.mk

# bound of the resharding mix's output rate from the cycle model, for the design and the candidates
include tools/model.mk

# hand-off views of both levels for integration
include flow/handoff.mk

# sign-off of both levels of both revisions from a clean checkout: the base's layout to GDS, the sign-off command
# on the slice and then on the top, and the project's own checks; then the same for the ECO revision, laid onto
# the base's routed databases
.PHONY: signoff signoff-base signoff-eco
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff: signoff-base signoff-eco
signoff-base: slice top pictures
	signoff run signoff/resharder_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/resharder.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	python3 tests/own_checks.py THREADS=$(THREADS)
signoff-eco: signoff-base
	$(MAKE) THREADS=$(THREADS) slice-eco top-eco
	signoff run signoff/resharder_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/resharder_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) THREADS=$(THREADS) checks-slice-eco checks-top-eco

# functional ECOs on the routed databases
include eco/eco.mk
include flow/final_timing.mk
