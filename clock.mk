# Clock distribution report

CLOCK_NODE_DIR ?= $(NODE_FINAL)
CLOCK_SLICE_DIR ?= $(SLICE)
CLOCK_REPORT_DIR ?= $(BUILD)/rcn_node/clock
CLOCK_MAX_INSERTION ?= 600
CLOCK_MAX_SKEW ?= 100
CLOCK_THREADS := 2
CLOCK_INPUTS := $(CLOCK_NODE_DIR)/final.v $(CLOCK_NODE_DIR)/final.spef $(CLOCK_SLICE_DIR)/final.v \
  $(CLOCK_SLICE_DIR)/final.spef

include tools/timing.mk

# Insertion, skew and sink slew by group, flat across both levels
# Every mode and corner runs in a session of its own, whatever the others give.
.PHONY: clock-report
clock-report: $(CLOCK_INPUTS) flow/clock_groups.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CLOCK_REPORT_DIR)/clock_groups_$${mode}_$${corner}.log; \
	    echo "clock report: $$mode at $$corner into $$log"; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SDC=flow/constraints/rcn_node_$$mode.sdc \
	      CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	      MACROS="$(NODE_MACROS)" MACRO_LIBS="$(NODE_MACRO_LIBS)" \
	      TOP_NETLIST=$(CLOCK_NODE_DIR)/final.v TOP_SPEF=$(CLOCK_NODE_DIR)/final.spef \
	      SLICE_NETLIST=$(CLOCK_SLICE_DIR)/final.v SLICE_SPEF=$(CLOCK_SLICE_DIR)/final.spef \
	      $(call timing_session,$(CLOCK_THREADS),flow/clock_groups.tcl) > $$log 2>&1 \
	      || failed="$$failed $$mode/$$corner"; \
	    sed -n '/^clock sinks at/,$$p' $$log; \
	    grep -q '^clock sinks at' $$log || tail -n 5 $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock report: FAIL:$$failed"; exit 1; fi; \
	echo "clock report: PASS"
