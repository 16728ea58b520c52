# cycle model of the resharding mix, which bounds each slice's output rate for the design and the candidates
MODEL_SIMULATE = poppy sim --threads 1 --top mix_bound model/resharder_model_pkg.sv model/mix_bound.sv

MIX_RECORDS ?= tests/cases
MIX_SEEDS ?= 1 2 3
MIX_BOUND_DIR ?= $(BUILD)/mix_bound

# every peer's count in the tracker as the mix starts, which is what the random run's last core reset granted
MIX_CREDITS_1 ?= 40
MIX_CREDITS_2 ?= 33
MIX_CREDITS_3 ?= 40

# each slice's output rate in the bench, which the design's bound must not fall under
MIX_MEASURED_1 ?= 29.06,29.15,29.51,30.12
MIX_MEASURED_2 ?= 30.96,29.61,28.43,29.27
MIX_MEASURED_3 ?= 29.42,29.78,29.67,28.93

.PHONY: mix-bound
mix-bound: $(patsubst %,$(MIX_BOUND_DIR)/seed%.txt,$(MIX_SEEDS))
	@cat $^

$(MIX_BOUND_DIR)/seed%.txt: model/mix_bound.sv model/resharder_model_pkg.sv $(MIX_RECORDS)/mix_seed%.txt
	@mkdir -p $(@D)
	$(MODEL_SIMULATE) +record=$(MIX_RECORDS)/mix_seed$*.txt +credits=$(MIX_CREDITS_$*) +measured=$(MIX_MEASURED_$*) \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -q "^BOUND ring R=8 any_line progressive line_write traced lowest" $@.log || { cat $@.log; echo "the model stopped before its last candidate"; exit 1; }
	@{ echo "seed $* record $(MIX_RECORDS)/mix_seed$*.txt credits $(MIX_CREDITS_$*)"; grep "^BOUND" $@.log; } > $@
