ENGINE_BUILD := $(BUILD)/engine
ENGINE_BIN := $(ENGINE_BUILD)/eco_engine

.PHONY: engine engine-test engine-balance-test engine-miss-test
engine:
	cmake -S engine -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

# phys_balance and the tests of ENGINE_MISSES run as steps of their own,
# since they are known misses (tests/known_misses.tsv) and must not hide the
# other tests.
ENGINE_MISSES := accept_pairing_reset

engine-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(NPROC) -E '^(phys_balance|$(ENGINE_MISSES))$$'

engine-miss-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(NPROC) -R '^($(ENGINE_MISSES))$$'

engine-balance-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -R '^phys_balance$$'
