# cycle model of the resharding mix, which bounds each slice's output rate for the design and the candidates
MODEL_SIMULATE = poppy sim --threads 1 --top mix_bound model/resharder_model_pkg.sv model/mix_bound.sv

MIX_RECORDS ?= tests/cases
MIX_SEEDS ?= 1 2 3 3_ring
MIX_BOUND_DIR ?= $(BUILD)/mix_bound

# every peer's count in the tracker as the mix starts; the replays of the records start from a core reset that grants 40
MIX_CREDITS_1 ?= 40
MIX_CREDITS_2 ?= 40
MIX_CREDITS_3 ?= 40
MIX_CREDITS_3_ring ?= 40

# each slice's output rate in the bench's replay of the record, which the design's bound must not fall under
MIX_MEASURED_1 ?= 30.54,32.00,32.00,32.00
MIX_MEASURED_2 ?= 32.00,31.50,31.87,31.63
MIX_MEASURED_3 ?= 32.00,31.57,32.00,30.43
MIX_MEASURED_3_ring ?= 32.00,28.52,32.00,32.00

# each slice's span start in the same replay, the edge of its second block's first flit beat after the mix's first
# descriptor issue
MIX_SPAN_1 ?= 72,136,107,92
MIX_SPAN_2 ?= 134,97,130,122
MIX_SPAN_3 ?= 113,87,133,98
MIX_SPAN_3_ring ?= 125,74,129,137

.PHONY: mix-bound
mix-bound: $(patsubst %,$(MIX_BOUND_DIR)/seed%.txt,$(MIX_SEEDS))
	@cat $^

$(MIX_BOUND_DIR)/seed%.txt: model/mix_bound.sv model/resharder_model_pkg.sv $(MIX_RECORDS)/mix_seed%.txt
	@mkdir -p $(@D)
	$(MODEL_SIMULATE) +record=$(MIX_RECORDS)/mix_seed$*.txt +credits=$(MIX_CREDITS_$*) +measured=$(MIX_MEASURED_$*) \
	  +span=$(MIX_SPAN_$*) > $@.log 2>&1 || { cat $@.log; exit 1; }
	@grep -q "^BOUND ring R=8 any_line progressive line_write traced lowest" $@.log || { cat $@.log; echo "the model stopped before its last candidate"; exit 1; }
	@{ echo "seed $* record $(MIX_RECORDS)/mix_seed$*.txt credits $(MIX_CREDITS_$*) span $(MIX_SPAN_$*)"; grep "^BOUND" $@.log; } > $@
