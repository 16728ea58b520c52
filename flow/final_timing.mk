# each level's final layout timed as sign-off times it, in the open tool: its own extraction of the final DEF with
# the kit's via figures, then one session for each corner; reports/final_CORNER.txt holds the worst setup and hold
FINAL_TIMING_CORNERS = SS FF

# $(call final_timing,LEVEL_DIR,LEVEL_ENV,LEVEL_VIEWS)
define final_timing
$(1)/final_timing.stamp: $(1)/final.stamp $(HANDOFF_LIBERTY).stamp FORCE
	$$(call stage,$(1)/final.def $(3) $(SDC_FILES) flow/kit.tcl flow/handoff_extract.tcl flow/handoff_load.tcl flow/report_final.tcl \
	    $(HANDOFF_LIBERTY).stamp,$(1)/final_timing.log,\
	  mkdir -p $(1)/reports && \
	  $(2) DEF=$(1)/final.def SPEF=$(1)/final_extracted.spef NETLIST=$(1)/final_extracted.v \
	    $(handoff_session) flow/handoff_extract.tcl && \
	  for corner in $(FINAL_TIMING_CORNERS); do \
	    $(2) CORNER=$$$$corner HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) DEF=$(1)/final.def SPEF=$(1)/final_extracted.spef \
	      REPORTS=$(1)/reports $(handoff_session) flow/report_final.tcl || exit 1; done)
endef

$(eval $(call final_timing,$(SLICE_DIR),$(slice_env),))
$(eval $(call final_timing,$(TOP_DIR),$(top_env),$(SLICE_VIEWS)))
$(eval $(call final_timing,$(SLICE_ECO_DIR),$(slice_eco_env),))
$(eval $(call final_timing,$(TOP_ECO_DIR),$(top_eco_env),$(TOP_ECO_VIEWS)))

.PHONY: final-timing
final-timing: $(SLICE_DIR)/final_timing.stamp $(TOP_DIR)/final_timing.stamp
slice: $(SLICE_DIR)/final_timing.stamp
top: $(TOP_DIR)/final_timing.stamp
slice-eco: $(SLICE_ECO_DIR)/final_timing.stamp
top-eco: $(TOP_ECO_DIR)/final_timing.stamp
