# Slice unit tests in the simulator

UNIT_BUILD := $(BUILD)/rtl_slice/unit

.PHONY: unit-slice
unit-slice:
	BUILD_DIR=$(UNIT_BUILD) VERILATOR="poppy verilate" JOBS=4 tests/unit/run_slice_tests.sh
