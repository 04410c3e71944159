ENGINE_BUILD := $(BUILD)/engine
ENGINE_BIN := $(ENGINE_BUILD)/eco_engine

.PHONY: engine engine-test engine-balance-test
engine:
	cmake -S engine -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

# phys_balance runs as a step of its own, since one of its checks is a known
# miss (tests/known_misses.tsv) and must not hide the other tests.
engine-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(NPROC) -E '^phys_balance$$'

engine-balance-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -R '^phys_balance$$'
