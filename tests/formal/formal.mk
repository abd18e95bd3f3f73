# Formal proofs in Yosys

FORMAL_BUILD := $(BUILD)/formal
FORMAL_ADDERS := $(FORMAL_BUILD)/adders.sv
FORMAL_LOG := $(FORMAL_BUILD)/adder_proofs.log
FORMAL_SOURCES := $(FORMAL_ADDERS) rtl/rcn_fp32_align.sv tests/formal/adder_miters.sv

CONTROL_MUTANTS := $(FORMAL_BUILD)/control_mutants.sv
CONTROL_LOG := $(FORMAL_BUILD)/control_proofs.log
CONTROL_TOPS := bitmap_m94_miter bitmap_m94_open slice_m102_lemmas slice_m102_stale slice_m23_lemma slice_m23_without_xin \
                merge_m23_lemma merge_m23_free multicast_m23_lemma multicast_m23_free
CONTROL_SOURCES := rtl/rcn_pkg.sv sim/ICGx2_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv rtl/rcn_clock_gate.sv \
                   rtl/rcn_regfile_128x64.sv rtl/rcn_fp32_align.sv rtl/rcn_fp32_add.sv rtl/rcn_fp32_to_bf16.sv \
                   rtl/rcn_fp_flush.sv rtl/rcn_slice_input.sv rtl/rcn_slice_bitmap.sv rtl/rcn_slice_lane.sv \
                   rtl/rcn_slice_accumulate.sv rtl/rcn_slice_store.sv rtl/rcn_slice_output.sv rtl/rcn_slice.sv rtl/rcn_merge.sv \
                   rtl/rcn_reset.sv rtl/rcn_link_credits.sv rtl/rcn_ingress.sv rtl/rcn_multicast.sv rtl/rcn_config.sv \
                   rtl/rcn_die_egress.sv \
                   $(CONTROL_MUTANTS) tests/formal/bitmap_m94.sv tests/formal/slice_m102.sv tests/formal/slice_m23.sv \
                   tests/formal/merge_m23.sv tests/formal/multicast_m23.sv

.PHONY: mutant-proofs adder-proofs control-proofs

# Survivors of the sign-off mutation draws
# The sources are read once and saved, and each proof in a script loads them again.
mutant-proofs: adder-proofs control-proofs

# Adder survivors
adder-proofs:
	@mkdir -p $(FORMAL_BUILD)
	@rm -f $(FORMAL_ADDERS) $(FORMAL_LOG)
	python3 tests/formal/adder_mutants.py --adder rtl/rcn_fp32_add.sv --out $(FORMAL_ADDERS)
	@echo "mutant proofs: running Yosys, log in $(FORMAL_LOG)"
	yosys -q -l $(FORMAL_LOG) \
	  -p 'read_slang $(FORMAL_SOURCES); design -save sources; script tests/formal/adder_proofs.ys'
	python3 tests/formal/check_proofs.py --script tests/formal/adder_proofs.ys --log $(FORMAL_LOG)

# Slice control survivors: lost slot reset, completed-sum write and busy
# Each proof has a companion that must find a model, which shows that its miter or lemma can fail.
control-proofs:
	@mkdir -p $(FORMAL_BUILD)
	@rm -f $(CONTROL_MUTANTS) $(CONTROL_LOG)
	python3 tests/formal/control_mutants.py --out $(CONTROL_MUTANTS)
	@echo "mutant proofs: running Yosys, log in $(CONTROL_LOG)"
	yosys -q -l $(CONTROL_LOG) \
	  -p 'read_verilog -formal tests/formal/clock_toggle.v; read_slang $(CONTROL_SOURCES) $(addprefix --top ,$(CONTROL_TOPS)); design -save sources; script tests/formal/control_proofs.ys'
	python3 tests/formal/check_proofs.py --script tests/formal/control_proofs.ys --log $(CONTROL_LOG)
