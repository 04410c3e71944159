# BLOCK ECO
# One late change through the tool and the judges on a built block:
#   make eco BLOCK=fft CHANGE=NAME [SIZE=reduced|full] [START=FLOW_DIR] [PATCH=FILE]
# Stages whose inputs did not change are kept, so a rerun only judges again
# what moved. ECO_JOBS ECOs run side by side in a drop, ECO_THREADS threads each.
BLOCK ?= fft
SIZE ?= full
ECO_THREADS ?= 4

# The heavy steps of a full-size ECO wait for free memory (scripts/eco/block_eco),
# so two run side by side on a 48 GB machine, with room for the loop's applies.
ECO_JOBS ?= 2
ECO_OPTIONS ?=
ECO_ARGS = $(if $(START),--start $(START)) --threads $(ECO_THREADS) $(ECO_OPTIONS)

.PHONY: eco fft-drop1 fft-combined fft-congestion
eco: engine
	@test -n "$(CHANGE)" || { echo "eco: give CHANGE=NAME"; exit 2; }
	ECO_ENGINE=$(ENGINE_BIN) scripts/eco/block_eco $(BLOCK) $(SIZE) $(CHANGE) $(ECO_ARGS) $(if $(PATCH),--patch $(PATCH))

# FIRST DROP
# The ten changes of the first drop at full size, then their table. The table
# is written even when some ECOs fail, and the target fails with them.
FFT_DROP1 = $(shell scripts/eco/change_names fft drop1)

fft-drop1: engine
	@test -n "$(FFT_DROP1)" || { echo "fft-drop1: the first drop of tests/cases/fft/changes is empty"; exit 2; }
	-$(MAKE) -k -j$(ECO_JOBS) $(addprefix fft-drop1-eco-,$(FFT_DROP1))
	scripts/eco/drop_summary --title "FFT first drop at full size" --out runs/fft-drop1/summary.md --need 8 \
	  $(addprefix build/eco/fft-full/,$(FFT_DROP1))

fft-drop1-eco-%:
	mkdir -p build/eco/fft-full
	ECO_ENGINE=$(ENGINE_BIN) ECO_REPLAY_AHEAD=$${ECO_REPLAY_AHEAD:-0} scripts/eco/block_eco fft full $* $(ECO_ARGS) \
	  > build/eco/fft-full/$*.log 2>&1

# COMBINED
# The ten changes of the first drop together, as one ECO on the start.
FFT_COMBINED_PATCH = build/changes/fft-drop1-combined.patch

fft-combined: engine
	mkdir -p build/changes build/eco/fft-full
	scripts/eco/combine_patches fft drop1 $(FFT_COMBINED_PATCH)
	ECO_ENGINE=$(ENGINE_BIN) scripts/eco/block_eco fft full drop1_combined --patch $(FFT_COMBINED_PATCH) $(ECO_ARGS) \
	  > build/eco/fft-full/drop1_combined.log 2>&1

# ROUTING ROOM
# round_half_even again with a share of every gcell edge held back from the
# patch: half, which moves part of the patch off the fullest edges, and 85%,
# where some patch nets no longer fit and the report names the edges that
# block them. Both are judged like any ECO, and the first is set beside the
# drop's own run of the change.
FFT_MARGINS = 50 85

fft-congestion: engine
	mkdir -p build/eco/fft-full
	-$(MAKE) -k -j$(ECO_JOBS) $(addprefix fft-margin-,$(FFT_MARGINS))
	scripts/eco/margin_moves 0.5 build/eco/fft-full/round_half_even/eco/round1/engine \
	  build/eco/fft-full/round_half_even_margin50/eco/round1/engine > build/eco/fft-full/round_half_even_margin50/moves.txt

fft-margin-%:
	ECO_ENGINE=$(ENGINE_BIN) scripts/eco/block_eco fft full round_half_even --name round_half_even_margin$* \
	  --route-margin 0.$* $(ECO_ARGS) > build/eco/fft-full/round_half_even_margin$*.log 2>&1
