# functional ECOs on the routed databases
# the base's RTL and scripts stay as they are; each ECO revision is synthesized from a patched copy of
# the sources and laid onto the base's routed database by eco/apply.tcl

ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = eco/credit_threshold.patch eco/flit_merge.patch eco/credit_threshold_tb.patch eco/flit_merge_tb.patch
ECO_SRC_INPUTS = $(sort $(shell find rtl tb model -type f)) $(wildcard $(ECO_PATCHES))

TOP_ECO_DIR = $(BUILD)/resharder_eco
SLICE_ECO_DIR = $(BUILD)/resharder_slice_eco
# the slice that the top's ECO holds: the slice's ECO revision, or the base slice with TOP_ECO_SLICE_DIR=$(SLICE_DIR)
TOP_ECO_SLICE_DIR ?= $(SLICE_ECO_DIR)

# patched copy of the sources
# the patches apply in order, each only if present, and any reject or fuzz stops the build
# the checkout's path is left to the shell, so that the stage's key holds content only and a new checkout
# reuses the copy
.PHONY: eco-src top-eco slice-eco
eco-src: $(BUILD)/eco/src.stamp

$(BUILD)/eco/src.stamp: FORCE
	$(call stage,$(ECO_SRC_INPUTS),$(BUILD)/eco/src.log,\
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    if [ -f $$patch ]; then \
	      echo "applying $$patch"; \
	      patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i "$$PWD/$$patch" || exit 1; \
	    fi; \
	  done && \
	  if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "rejected hunks"; exit 1; fi)

# one ECO level
# $(call eco_level,NAME,TOP,BASE_DIR,ECO_DIR,SDC,BLACKBOXES,SOURCES,LEVEL_ENV,LEVEL_VIEWS)
# NAME is the make target (top-eco, slice-eco), SOURCES the patched sources as shell patterns under ECO_SRC, which
# the shell expands once the copy exists, LEVEL_ENV the
# layout environment of the level with BUILD_DIR left to the stage, and LEVEL_VIEWS the views its layout reads
define eco_level
$(4)/synth.stamp: $(BUILD)/eco/src.stamp FORCE
	$$(call stage,$(BUILD)/eco/src.stamp tools/synth.tcl flow/kit.tcl $(SDC_FILES),$(4)/synth.log,\
	  $$(call synthesize,$(2),$(4)/synth,$(5),$(6),$(addprefix $(ECO_SRC)/,$(7))))

# the patch: both netlists as the layout tool reads them, and the cells and connections between them
# the finder walks sets of names, whose order follows a string hash that Python seeds anew in every run; the
# seed is fixed, so that the patch and the frozen list built on it repeat exactly
$(4)/patch.stamp: $(4)/synth.stamp $(3)/final.stamp FORCE
	$$(call stage,$(3)/final.odb $(4)/synth/netlist.v $(9) $(FLOW_COMMON) eco/dump_netlist.tcl eco/patch.py eco/liberty.py,\
	  $(4)/patch.log,mkdir -p $(4)/patch && \
	  $(8) BUILD_DIR=$(3) ECO_DATABASE=$(3)/final.odb ECO_DUMP=$(4)/patch/base.txt $(place_and_route) eco/dump_netlist.tcl && \
	  $(8) BUILD_DIR=$(3) ECO_NETLIST=$(4)/synth/netlist.v ECO_TOP=$(2) ECO_DUMP=$(4)/patch/revision.txt \
	    $(place_and_route) eco/dump_netlist.tcl && \
	  PYTHONHASHSEED=0 python3 eco/patch.py --base $(4)/patch/base.txt --revision $(4)/patch/revision.txt \
	    --liberty "$(KIT_SS_LIBS)" --prefix eco_ --out $(4)/patch/patch.txt --report $(4)/patch/report.txt)

# the patch laid onto the routed database, routed, filled and extracted
$(4)/eco.stamp: $(4)/patch.stamp FORCE
	$$(call stage,$(3)/final.odb $(3)/scan_order.txt $(4)/patch/patch.txt $(9) $(SDC_FILES) $(FLOW_COMMON) eco/apply.tcl,\
	  $(4)/eco.log,$(8) BUILD_DIR=$(4) ECO_BASE_DIR=$(3) CORNERS="SS FF" $(place_and_route) eco/apply.tcl)

$(4)/final.stamp: $(4)/eco.stamp FORCE
	$$(call stage,$(4)/eco.def $(4)/eco.v $(4)/eco.spef,$(4)/final.log,$$(call finalize,$(4),eco))

.PHONY: $(1)-synth $(1)-patch $(1)-route
$(1)-synth: $(4)/synth.stamp
$(1)-patch: $(4)/patch.stamp
$(1)-route: $(4)/final.stamp
endef

# top: the slice a black box in synthesis and its views in layout
TOP_ECO_VIEWS = $(TOP_ECO_SLICE_DIR)/views/resharder_slice.lef $(TOP_ECO_SLICE_DIR)/views/resharder_slice_SS.lib \
  $(TOP_ECO_SLICE_DIR)/views/clock_means_SS.txt $(TOP_ECO_SLICE_DIR)/views/scan_chains.txt
top_eco_env = CORNER=SS FLOW_LEVEL=top THREADS=$(THREADS) SDC=$(TOP_SDC) \
  BLOCK_LEFS=$(word 1,$(TOP_ECO_VIEWS)) BLOCK_LIBS=$(word 2,$(TOP_ECO_VIEWS)) BLOCK_CHAINS=$(word 4,$(TOP_ECO_VIEWS)) \
  BLOCK_CLOCK_MEANS=$(word 3,$(TOP_ECO_VIEWS))

$(eval $(call eco_level,top-eco,resharder,$(TOP_DIR),$(TOP_ECO_DIR),$(TOP_SDC),resharder_slice,\
  rtl/common/*.sv rtl/top/*.sv rtl/slice/resharder_slice.sv,$(top_eco_env),$(TOP_ECO_VIEWS)))

top-eco: $(TOP_ECO_DIR)/final.stamp $(TOP_ECO_DIR)/gds.stamp

$(TOP_ECO_DIR)/gds.stamp: $(TOP_ECO_DIR)/final.stamp FORCE
	$(call stage,$(TOP_ECO_DIR)/final.def $(TOP_ECO_SLICE_DIR)/final.gds flow/merge_gds.py flow/kit.tcl,$(TOP_ECO_DIR)/gds.log,\
	  $(merge_gds) --def $(TOP_ECO_DIR)/final.def --out $(TOP_ECO_DIR)/final.gds \
	    --lef $(word 1,$(TOP_ECO_VIEWS)) --gds $(TOP_ECO_SLICE_DIR)/final.gds)

# the own checks on the top's ECO revision and the slice it holds: scan shift through the changed chains, reset
# state, flat timing, skew, SLVT share and utilization
ECO_CHECKS = check-scan check-reset check-timing check-skew check-slvt-utilization
.PHONY: checks-top-eco
checks-top-eco:
	$(MAKE) $(ECO_CHECKS) CHECK_TOP_DIR=$(TOP_ECO_DIR) CHECK_SLICE_DIR=$(TOP_ECO_SLICE_DIR) CHECKS_DIR=$(BUILD)/checks_top_eco

# the scan check on the ECO revision must fail with the base's chain lengths
.PHONY: checks-top-eco-bad-inputs
checks-top-eco-bad-inputs:
	python3 checks/cell_models.py $(BUILD)/checks_top_eco/models/cells.v
	BUILD=$(BUILD) CHECKS_DIR=$(BUILD)/checks_top_eco TOP_ECO_DIR=$(TOP_ECO_DIR) TOP_ECO_SLICE_DIR=$(TOP_ECO_SLICE_DIR) \
	  $(simulation_env) bash tests/eco_scan_case.sh

# the patch finder's proof must fail on a patch with one fault in it; the case brings its own netlists and needs
# no build
.PHONY: eco-proof-bad-inputs
eco-proof-bad-inputs:
	BUILD=$(BUILD) KIT_SS_LIBS="$(KIT_SS_LIBS)" bash tests/eco_proof_case.sh

# slice: the flit merge on the routed base slice, with its GDS and its views for the top's ECO revision
slice_eco_env = CORNER=SS FLOW_LEVEL=slice THREADS=$(THREADS) SDC=$(SLICE_SDC)

$(eval $(call eco_level,slice-eco,resharder_slice,$(SLICE_DIR),$(SLICE_ECO_DIR),$(SLICE_SDC),,\
  rtl/common/*.sv rtl/slice/*.sv,$(slice_eco_env),))

slice-eco: $(SLICE_ECO_DIR)/final.stamp $(SLICE_ECO_DIR)/gds.stamp $(SLICE_ECO_DIR)/views.stamp

$(SLICE_ECO_DIR)/gds.stamp: $(SLICE_ECO_DIR)/final.stamp FORCE
	$(call stage,$(SLICE_ECO_DIR)/final.def flow/merge_gds.py flow/kit.tcl,$(SLICE_ECO_DIR)/gds.log,\
	  $(merge_gds) --def $(SLICE_ECO_DIR)/final.def --out $(SLICE_ECO_DIR)/final.gds)

# each corner in a session of its own, as for the base slice
$(SLICE_ECO_DIR)/views.stamp: $(SLICE_ECO_DIR)/eco.stamp FORCE
	$(call stage,$(SLICE_ECO_DIR)/eco.odb $(SDC_FILES) $(FLOW_COMMON) flow/slice/settings.tcl flow/abstract.tcl flow/trim_abstract.py,\
	  $(SLICE_ECO_DIR)/views.log,for corner in SS TT FF; do \
	    $(slice_eco_env) BUILD_DIR=$(SLICE_ECO_DIR) CORNER=$$corner VIEW_STAGE=eco $(place_and_route) flow/abstract.tcl || exit 1; done; \
	  python3 flow/trim_abstract.py $(SLICE_ECO_DIR)/views/resharder_slice.raw.lef $(SLICE_ECO_DIR)/views/resharder_slice.lef)

# the own checks on the slice's ECO revision: scan shift through its changed chains and reset state; flat timing,
# skew and the SLVT share take the slice with the top in checks-top-eco
.PHONY: checks-slice-eco
checks-slice-eco:
	$(MAKE) check-scan check-reset LEVEL=resharder_slice CHECK_SLICE_DIR=$(SLICE_ECO_DIR) CHECKS_DIR=$(BUILD)/checks_slice_eco

# slack of the credit tracker's compare, where ECO 1 lands, on the router's extraction of the base top and of
# its ECO revision (reports/tracker_slack.rpt of each)
.PHONY: tracker-slack
tracker-slack:
	$(top_env) CORNERS="SS FF" $(place_and_route) flow/report_tracker.tcl
	$(top_eco_env) BUILD_DIR=$(TOP_ECO_DIR) CORNERS="SS FF" $(place_and_route) flow/report_tracker.tcl
