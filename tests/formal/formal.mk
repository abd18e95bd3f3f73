# Formal proofs in Yosys

FORMAL_BUILD := $(BUILD)/formal
FORMAL_ADDERS := $(FORMAL_BUILD)/adders.sv
FORMAL_LOG := $(FORMAL_BUILD)/adder_proofs.log
FORMAL_SOURCES := $(FORMAL_ADDERS) rtl/rcn_fp32_align.sv tests/formal/adder_miters.sv

.PHONY: mutant-proofs

# Adder survivors of the sign-off mutation draws
# The sources are read once and saved, and each proof in the script loads them again.
mutant-proofs:
	@mkdir -p $(FORMAL_BUILD)
	@rm -f $(FORMAL_ADDERS) $(FORMAL_LOG)
	python3 tests/formal/adder_mutants.py --adder rtl/rcn_fp32_add.sv --out $(FORMAL_ADDERS)
	@echo "mutant proofs: running Yosys, log in $(FORMAL_LOG)"
	yosys -q -l $(FORMAL_LOG) \
	  -p 'read_slang $(FORMAL_SOURCES); design -save sources; script tests/formal/adder_proofs.ys'
	python3 tests/formal/check_proofs.py --script tests/formal/adder_proofs.ys --log $(FORMAL_LOG)
