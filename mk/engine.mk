ENGINE_BUILD := $(BUILD)/engine
ENGINE_BIN := $(ENGINE_BUILD)/eco_engine

.PHONY: engine engine-test
engine:
	cmake -S engine -B $(ENGINE_BUILD) -DCMAKE_BUILD_TYPE=Release >/dev/null
	cmake --build $(ENGINE_BUILD) -j $(NPROC)

engine-test: engine
	cd $(ENGINE_BUILD) && ctest --output-on-failure -j $(NPROC)
