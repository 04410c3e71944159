# JUDGING
.PHONY: judge-test
judge-test:
	python3 -m unittest discover -s tests/judge -p 'test_*.py' -v

# BASELINE
# One change: make baseline BLOCK=fft CHANGE=NAME [SIZE=full] [REVISED=netlist].
# Every change of a drop: make -j3 baselines BLOCK=fft [CHANGES="a b ..."].
BLOCK ?= fft
SIZE ?= full
# The revised netlists are those that scripts/changes/keypoint_diff.sh synthesises.
REVISED ?= $(BUILD)/changes/$(BLOCK)/$(SIZE)/$(CHANGE)/revised.v
CHANGES ?= $(notdir $(wildcard $(BUILD)/changes/$(BLOCK)/$(SIZE)/*))

.PHONY: baseline baselines
baseline:
	@test -n "$(CHANGE)" || { echo "baseline: give CHANGE=NAME"; exit 2; }
	scripts/baseline/block_baseline $(BLOCK) $(SIZE) $(CHANGE) $(REVISED)

baselines: $(addprefix baseline-,$(CHANGES))
	@test -n "$(CHANGES)" || { echo "baselines: no change found; give CHANGES"; exit 2; }

baseline-%:
	scripts/baseline/block_baseline $(BLOCK) $(SIZE) $* $(BUILD)/changes/$(BLOCK)/$(SIZE)/$*/revised.v

# PLANTED FAULTS
.PHONY: faults
faults:
	scripts/faults/run --jobs 3 --cores $(or $(FAULT_CORES),3)
