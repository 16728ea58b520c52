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
	@grep -q "^BOUND ring R=4 any_line early_geometry line_write traced lowest" $@.log || { cat $@.log; echo "the model stopped before its last candidate"; exit 1; }
	@{ echo "seed $* record $(MIX_RECORDS)/mix_seed$*.txt credits $(MIX_CREDITS_$*) span $(MIX_SPAN_$*)"; grep "^BOUND" $@.log; } > $@

# the bench with the mix's idle-cycle probe and recorder, built as the bench figures check builds it, and its replays
MIX_PROBE_DIR ?= $(BUILD)/mix_probe
MIX_PROBE_THREADS ?= 3
# +define+MIX_PROBE_HEAD_CREDITS for a top that takes credits at the descriptor queues' port registers
MIX_PROBE_DEFINES ?=
MIX_PROBE_SOURCES = $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv rtl/macros/*.sv) model/resharder_model_pkg.sv \
  tb/resharder_tb_pkg.sv tb/resharder_tb.sv

$(MIX_PROBE_DIR)/obj/bench: $(MIX_PROBE_SOURCES) $(wildcard tb/*.svh) checks/bench_figures.py
	@mkdir -p $(MIX_PROBE_DIR)
	python3 -c 'import sys; sys.path.insert(0, "checks"); import bench_figures; print(bench_figures.CLOCK_GATE_MODEL, end="")' \
	  > $(MIX_PROBE_DIR)/clock_gate_model.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  -j $(MIX_PROBE_THREADS) --top-module resharder_tb -Mdir $(MIX_PROBE_DIR)/obj -o bench -CFLAGS -O1 -Itb \
	  +define+MIX_PROBE +define+MIX_RECORD $(MIX_PROBE_DEFINES) $(MIX_PROBE_DIR)/clock_gate_model.sv $(MIX_PROBE_SOURCES) \
	  > $(MIX_PROBE_DIR)/build.log 2>&1 || { tail -20 $(MIX_PROBE_DIR)/build.log; exit 1; }

# a replay fails on an error of the bench, a probe that fails its own check or a missing figure
$(MIX_PROBE_DIR)/replay%.txt: $(MIX_PROBE_DIR)/obj/bench $(MIX_RECORDS)/mix_seed%.txt
	$(MIX_PROBE_DIR)/obj/bench +test=mix_replay +seed=$(firstword $(subst _, ,$*)) +mix_replay=$(MIX_RECORDS)/mix_seed$*.txt \
	  +period_ns=0.952 +probe=idle > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -q "^PROBE pass" $@.log && grep -q "MEASURE mix of row" $@.log || { tail -20 $@.log; echo "no probe table or figure"; exit 1; }
	@{ echo "replay of $(MIX_RECORDS)/mix_seed$*.txt"; grep "^PROBE" $@.log; grep "MEASURE mix of row" $@.log; } > $@

.PHONY: mix-probe
mix-probe: $(patsubst %,$(MIX_PROBE_DIR)/replay%.txt,$(MIX_SEEDS))
	@cat $^
