# Hand-off views

# Databases and results
# The databases default to the final ones, which the rules of each level build. Another folder, such as a
# saved copy, is taken as it stands.
HANDOFF_NODE ?= $(NODE_FINAL)
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_NODE_OUT := $(HANDOFF_OUT)/rcn_node
HANDOFF_SLICE_OUT := $(HANDOFF_OUT)/rcn_slice
HANDOFF_FLAT := $(HANDOFF_OUT)/flat
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE)/views
export PLATFORM_DIR

NODE_VIEWS := $(HANDOFF_NODE_OUT)/rcn_node.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NODE_OUT)/rcn_node_$(corner).lib)
HANDOFF_NODE_FILES := $(HANDOFF_NODE_OUT)/rcn_node.gds $(HANDOFF_NODE_OUT)/rcn_node.v $(HANDOFF_NODE_OUT)/rcn_node.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NODE_OUT)/rcn_node_$(mode).sdc)
HANDOFF_SLICE_FILES := $(HANDOFF_SLICE_OUT)/rcn_slice.lef $(HANDOFF_SLICE_OUT)/rcn_slice.v $(HANDOFF_SLICE_OUT)/rcn_slice.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE_OUT)/rcn_slice_budgets_$(mode).sdc)

# Keep the reports that the budgets and the comparison are read from
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FLAT)/flat_ports_$(mode).log $(HANDOFF_OUT)/model/ports_$(mode).log)

.PHONY: handoff handoff-views handoff-read-back
handoff: handoff-views handoff-read-back $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/compare_$(mode).log)
	@echo "handoff: views in $(HANDOFF_OUT), read back and compared"

handoff-views: $(NODE_VIEWS) $(HANDOFF_NODE_FILES) $(HANDOFF_SLICE_FILES)

# Node layout, netlist and parasitics
# The GDS holds the slices' GDS and the fill. The kit has one set of extraction rules, so there is one SPEF.
$(HANDOFF_NODE_OUT)/rcn_node.gds: $(HANDOFF_NODE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NODE_OUT)/rcn_node.v $(HANDOFF_NODE_OUT)/rcn_node.spef: $(HANDOFF_NODE_OUT)/rcn_node.%: $(HANDOFF_NODE)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_NODE)/final.$* $@

# Node constraints of each mode
$(HANDOFF_NODE_OUT)/rcn_node_%.sdc: $(call src,flow/constraints/rcn_node_%.sdc)
	mkdir -p $(@D)
	cp flow/constraints/rcn_node_$*.sdc $@

# Slice views
$(HANDOFF_SLICE_OUT)/rcn_slice.lef: $(HANDOFF_SLICE_VIEWS)/rcn_slice.lef
	mkdir -p $(@D)
	cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/rcn_slice_$(corner).lib) $(@D)/
	cp $< $@

$(HANDOFF_SLICE_OUT)/rcn_slice.v $(HANDOFF_SLICE_OUT)/rcn_slice.spef: $(HANDOFF_SLICE_OUT)/rcn_slice.%: $(HANDOFF_SLICE)/final.odb
	mkdir -p $(@D)
	cp $(HANDOFF_SLICE)/final.$* $@

# Slice budgets from flat timing
$(HANDOFF_SLICE_OUT)/rcn_slice_budgets_%.sdc: $(HANDOFF_FLAT)/flat_ports_%.log \
    $(call src,scripts/handoff_budgets.py flow/constraints/rcn_slice_%.sdc)
	mkdir -p $(@D)
	python3 scripts/handoff_budgets.py --report $< --sdc flow/constraints/rcn_slice_$*.sdc --mode $* --output $@

# Node views at their ports against flat timing
# The view of each corner is timed alone in a top of the same ports, under the node's own SDC.
$(HANDOFF_OUT)/model/ports_%.log: $(HANDOFF_NODE_OUT)/rcn_node_slow.lib $(HANDOFF_NODE_OUT)/rcn_node_fast.lib \
    $(HANDOFF_NODE_OUT)/rcn_node.v $(call src,flow/handoff/node_model.tcl flow/handoff/port_times.tcl flow/constraints/rcn_node_%.sdc)
	mkdir -p $(@D)
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  MODEL_CORNER=$$corner MODEL_MODE=$* PORTS_DIR=$(@D) NODE_NETLIST=$(HANDOFF_NODE_OUT)/rcn_node.v \
	    CORNER_LIBS="$$libs" MACRO_LIBS="$(NODE_MACRO_LIBS)" MODEL_LIB=$(HANDOFF_NODE_OUT)/rcn_node_$$corner.lib \
	    MODE_SDC=flow/constraints/rcn_node_$*.sdc sta -no_splash -exit flow/handoff/node_model.tcl || exit 1; \
	done 2>&1 | grep -v '^Warning 1212' | tee $@.partial
	mv $@.partial $@

$(HANDOFF_OUT)/compare_%.log: $(HANDOFF_OUT)/model/ports_%.log $(HANDOFF_FLAT)/flat_ports_%.log $(call src,scripts/handoff_compare.py)
	python3 scripts/handoff_compare.py --mode $* --flat $(HANDOFF_FLAT)/flat_ports_$*.tsv \
	  --slow $(HANDOFF_OUT)/model/model_ports_$*_slow.tsv --fast $(HANDOFF_OUT)/model/model_ports_$*_fast.tsv \
	  | tee $@.partial
	mv $@.partial $@

# Read every view back
# The layout views in OpenROAD with the node's DEF, the timing views, netlists, parasitics and SDCs of each
# level in OpenSTA, and the GDS in KLayout.
handoff-read-back: $(HANDOFF_OUT)/read_back.log

$(HANDOFF_OUT)/read_back.log: $(NODE_VIEWS) $(HANDOFF_NODE_FILES) $(HANDOFF_SLICE_FILES) \
    $(call src,flow/handoff/read_back_layout.tcl flow/handoff/read_back_timing.tcl scripts/handoff_gds.py)
	( HANDOFF_DIR=$(HANDOFF_OUT) NODE_DEF=$(HANDOFF_NODE)/final.def \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/read_back_layout.tcl && \
	  LEVEL=rcn_node HANDOFF_DIR=$(HANDOFF_OUT) CORNER_LIBS="$(SLOW_LIBS)" \
	    MACRO_LIBS="$(NODE_MACRO_LIBS) $(HANDOFF_SLICE_OUT)/rcn_slice_slow.lib" \
	    SDC_FILES="$(foreach mode,$(HANDOFF_MODES),rcn_node_$(mode).sdc)" \
	    sta -no_splash -exit flow/handoff/read_back_timing.tcl && \
	  LEVEL=rcn_slice HANDOFF_DIR=$(HANDOFF_OUT) CORNER_LIBS="$(SLOW_LIBS)" MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	    SDC_FILES="$(foreach mode,$(HANDOFF_MODES),rcn_slice_budgets_$(mode).sdc)" \
	    sta -no_splash -exit flow/handoff/read_back_timing.tcl && \
	  $(or $(PYTHON_EXE),python3) scripts/handoff_gds.py --gds $(HANDOFF_NODE_OUT)/rcn_node.gds \
	    --node-lef $(HANDOFF_NODE_OUT)/rcn_node.lef --slice-lef $(HANDOFF_SLICE_OUT)/rcn_slice.lef ) 2>&1 \
	  | grep -v '^Warning 1212\|^\[INFO ODB' | tee $@.partial
	mv $@.partial $@

include tools/handoff.mk
