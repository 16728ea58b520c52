# hand-off views of both levels, a folder per revision, each built from the levels' final databases:
# GDS, abstract, Liberty by corner, netlist, SPEF by corner and a stand-alone SDC by mode
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_REVISIONS ?= base
SIGNOFF_HELPER = /opt/signoff/sdc.tcl

# a revision's slice and top build folders and their sign-off folders; the ECO revision is added
# with HANDOFF_REVISIONS="base eco" once its folders exist
handoff_base = $(SLICE_DIR) $(TOP_DIR) $(BUILD)/signoff/resharder_slice $(BUILD)/signoff/resharder
handoff_eco = $(BUILD)/resharder_slice_eco $(BUILD)/resharder_eco $(BUILD)/signoff/resharder_slice_eco $(BUILD)/signoff/resharder_eco

# the extraction, the constraints and their check run in the open tool, which reads DEF, since they
# stand for what the sign-off runs
handoff_session = openroad -no_splash -exit
HANDOFF_SCRIPTS = flow/kit.tcl flow/handoff_load.tcl flow/handoff_liberty.py $(HANDOFF_LIBERTY).stamp

# the timer's copies of the kit's sequential Liberty
HANDOFF_LIBERTY = $(HANDOFF_DIR)/work/liberty
KIT_LIBS := $(shell echo 'source flow/kit.tcl; foreach corner {$(HANDOFF_CORNERS)} { puts [kit_liberty $$corner] }' | tclsh)
KIT_SEQ_LIBS = $(foreach lib,$(KIT_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
$(HANDOFF_LIBERTY).stamp: FORCE
	$(call stage,$(KIT_SEQ_LIBS) flow/handoff_liberty.py,$(HANDOFF_DIR)/work/liberty.log,\
	  python3 flow/handoff_liberty.py $(HANDOFF_LIBERTY) $(KIT_SEQ_LIBS))

# $(call handoff_level,REVISION,LEVEL,BUILD_DIR,SIGNOFF_DIR,BLOCK_ENV,BLOCK_VIEWS,LAYOUT_STAMPS)
define handoff_level
$(HANDOFF_DIR)/work/$(1)/$(2)/gds.stamp: $(7) FORCE
	$$(call stage,$(3)/final.gds,$(HANDOFF_DIR)/work/$(1)/$(2)/gds.log,\
	  mkdir -p $(HANDOFF_DIR)/$(1)/$(2) && cp $(3)/final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds)

# netlist and parasitics, the same SPEF for every corner
$(HANDOFF_DIR)/work/$(1)/$(2)/extract.stamp: $(7) FORCE
	$$(call stage,$(3)/final.def $(6) flow/kit.tcl flow/handoff_extract.tcl,$(HANDOFF_DIR)/work/$(1)/$(2)/extract.log,\
	  mkdir -p $(HANDOFF_DIR)/$(1)/$(2) && \
	  $(5) DEF=$(3)/final.def SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef NETLIST=$(HANDOFF_DIR)/$(1)/$(2)/$(2).v \
	    $(handoff_session) flow/handoff_extract.tcl && \
	  for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
	    cp $(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef $(HANDOFF_DIR)/$(1)/$(2)/$(2)_$$$$corner.spef || exit 1; done)

handoff-$(1): $(HANDOFF_DIR)/work/$(1)/$(2)/gds.stamp $(HANDOFF_DIR)/work/$(1)/$(2)/extract.stamp
endef

# the mode's constraints read with the helper on the final layout at every corner, written out
# alone, and read back alone against the sign-off
# $(call handoff_mode,REVISION,LEVEL,BUILD_DIR,SIGNOFF_DIR,BLOCK_ENV,BLOCK_VIEWS,MODE)
define handoff_mode
$(HANDOFF_DIR)/work/$(1)/$(2)/sdc_$(7).stamp: $(HANDOFF_DIR)/work/$(1)/$(2)/extract.stamp $(HANDOFF_LIBERTY).stamp FORCE
	$$(call stage,$(3)/final.def $(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef $(6) $(SDC_FILES) $(SIGNOFF_HELPER) \
	    $(HANDOFF_SCRIPTS) flow/handoff_constraints.tcl flow/handoff_sdc.py,$(HANDOFF_DIR)/work/$(1)/$(2)/sdc_$(7).log,\
	  $(5) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) CORNERS="$(HANDOFF_CORNERS)" DEF=$(3)/final.def \
	    SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef SDC=constraints/$(2).$(7).sdc PICKS=$(HANDOFF_DIR)/work/$(1)/$(2)/reference_$(7).txt \
	    EFFECTIVE=$(HANDOFF_DIR)/work/$(1)/$(2)/constraints_$(7).sdc $(handoff_session) flow/handoff_constraints.tcl && \
	  python3 flow/handoff_sdc.py --sdc constraints/$(2).$(7).sdc --picks $(HANDOFF_DIR)/work/$(1)/$(2)/reference_$(7).txt \
	    --helper $(SIGNOFF_HELPER) --layout $(3)/final.def --out $(HANDOFF_DIR)/$(1)/$(2)/$(2).$(7).sdc)

$(HANDOFF_DIR)/work/$(1)/$(2)/check_$(7).stamp: $(HANDOFF_DIR)/work/$(1)/$(2)/sdc_$(7).stamp FORCE
	$$(call stage,$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(7).sdc $(HANDOFF_DIR)/work/$(1)/$(2)/reference_$(7).txt \
	    $(HANDOFF_DIR)/work/$(1)/$(2)/constraints_$(7).sdc $(3)/final.def $(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef $(6) \
	    $(strip $(4))/report.json $(wildcard $(strip $(4))/timing/$(7)/*/effective.sdc) \
	    $(HANDOFF_SCRIPTS) checks/handoff_sdc.tcl checks/handoff_sdc.sh checks/handoff_sdc.py,\
	  $(HANDOFF_DIR)/work/$(1)/$(2)/check_$(7).log,\
	  $(5) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) CORNERS="$(HANDOFF_CORNERS)" MODE=$(7) DEF=$(3)/final.def SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_SS.spef \
	    HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(7).sdc PICKS=$(HANDOFF_DIR)/work/$(1)/$(2)/reference_$(7).txt \
	    CONSTRAINTS=$(HANDOFF_DIR)/work/$(1)/$(2)/constraints_$(7).sdc SIGNOFF_DIR=$(strip $(4)) \
	    bash checks/handoff_sdc.sh $(HANDOFF_DIR)/work/$(1)/$(2)/check_$(7))
	@tail -1 $(HANDOFF_DIR)/work/$(1)/$(2)/check_$(7)/report.txt

handoff-$(1): $(HANDOFF_DIR)/work/$(1)/$(2)/check_$(7).stamp
endef

# $(call handoff_revision,REVISION,SLICE_DIR,TOP_DIR)
define handoff_revision
# the slice's views are those that the top was built and signed off with
$(HANDOFF_DIR)/work/$(1)/resharder_slice/views.stamp: $(2)/views.stamp FORCE
	$$(call stage,$(2)/views/resharder_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/resharder_slice_$(corner).lib),\
	  $(HANDOFF_DIR)/work/$(1)/resharder_slice/views.log,\
	  mkdir -p $(HANDOFF_DIR)/$(1)/resharder_slice && \
	  cp $(2)/views/resharder_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/resharder_slice_$(corner).lib) \
	    $(HANDOFF_DIR)/$(1)/resharder_slice/)

# the top's views are written as the slice's are, on the slice's views of the same revision
$(HANDOFF_DIR)/work/$(1)/resharder/views.stamp: $(3)/gds.stamp $(HANDOFF_DIR)/work/$(1)/resharder_slice/views.stamp FORCE
	$$(call stage,$(3)/final.odb $(3)/final.spef $(call handoff_slice_views,$(1)) $(SDC_FILES) $(FLOW_COMMON) \
	    flow/top/settings.tcl flow/handoff_views.tcl flow/trim_abstract.py,$(HANDOFF_DIR)/work/$(1)/resharder/views.log,\
	  for corner in $(HANDOFF_CORNERS); do \
	    env $(call handoff_top_env,$(1),$(3)) CORNER=$$$$corner VIEW_DIR=$(HANDOFF_DIR)/$(1)/resharder \
	      $$$$( [ $$$$corner = SS ] && echo ABSTRACT=$(HANDOFF_DIR)/work/$(1)/resharder/resharder.raw.lef ) \
	      $(place_and_route) flow/handoff_views.tcl || exit 1; done && \
	  python3 flow/trim_abstract.py $(HANDOFF_DIR)/work/$(1)/resharder/resharder.raw.lef $(HANDOFF_DIR)/$(1)/resharder/resharder.lef)

handoff-$(1): $(HANDOFF_DIR)/work/$(1)/resharder_slice/views.stamp $(HANDOFF_DIR)/work/$(1)/resharder/views.stamp
	cd $(HANDOFF_DIR)/$(1) && sha256sum resharder_slice/* resharder/* > SHA256SUMS
	@cd $(HANDOFF_DIR)/$(1) && ls -l resharder_slice resharder
endef

handoff_slice_views = $(HANDOFF_DIR)/$(1)/resharder_slice/resharder_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/resharder_slice/resharder_slice_$(corner).lib)
handoff_block_env = BLOCK_LEFS=$(HANDOFF_DIR)/$(1)/resharder_slice/resharder_slice.lef \
  BLOCK_LIBS=$(HANDOFF_DIR)/$(1)/resharder_slice/resharder_slice_SS.lib
handoff_top_env = FLOW_LEVEL=top BUILD_DIR=$(2) THREADS=$(THREADS) SDC=$(TOP_SDC) $(call handoff_block_env,$(1))

# the folders and the slice's views of each revision and level
handoff_build = $(word $(if $(filter resharder,$(2)),2,1),$(handoff_$(1)))
handoff_signoff = $(word $(if $(filter resharder,$(2)),4,3),$(handoff_$(1)))
handoff_env = $(if $(filter resharder,$(2)),$(call handoff_block_env,$(1)))
handoff_views = $(if $(filter resharder,$(2)),$(call handoff_slice_views,$(1)))
handoff_layout = $(call handoff_build,$(1),$(2))/gds.stamp \
  $(if $(filter resharder,$(2)),$(HANDOFF_DIR)/work/$(1)/resharder_slice/views.stamp)

HANDOFF_LEVELS = resharder_slice resharder
$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call handoff_revision,$(revision),$(word 1,$(handoff_$(revision))),$(word 2,$(handoff_$(revision))))) \
  $(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_level,$(revision),$(level),$(call handoff_build,$(revision),$(level)),\
      $(call handoff_signoff,$(revision),$(level)),$(call handoff_env,$(revision),$(level)),\
      $(call handoff_views,$(revision),$(level)),$(call handoff_layout,$(revision),$(level)))) \
    $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(revision),$(level),$(call handoff_build,$(revision),$(level)),\
      $(call handoff_signoff,$(revision),$(level)),$(call handoff_env,$(revision),$(level)),\
      $(call handoff_views,$(revision),$(level)),$(mode))))))

.PHONY: handoff handoff-bad-inputs $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# the SDC check on its bad inputs, each of which must fail it
handoff-bad-inputs: handoff-base
	BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) bash tests/handoff_sdc_case.sh
