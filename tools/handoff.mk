# Hand-off commands of the layout tool

# Write one corner's node views: corner, cell Liberty, slice Liberty, more variables
define write_node_view
NODE_DIR=$(HANDOFF_NODE) VIEWS_DIR=$(HANDOFF_NODE_OUT) VIEW_CORNER=$(1) CORNER_LIBS="$(2)" MACRO_LIBS="$(NODE_MACRO_LIBS)" \
  SLICE_LIB=$(3) $(4) laypnr -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/node_views.tcl 2>&1 \
  | tee $(HANDOFF_NODE_OUT)/rcn_node_$(1).log
endef

# Node LEF and Liberty
# One corner a session, from the functional SDC less its set_driving_cell lines.
$(NODE_VIEWS) &: $(HANDOFF_NODE)/final.odb $(HANDOFF_SLICE_VIEWS)/rcn_slice.lef \
    $(call src,flow/handoff/node_views.tcl flow/constraints/rcn_node_func.sdc)
	mkdir -p $(HANDOFF_NODE_OUT)
	grep -v '^set_driving_cell' flow/constraints/rcn_node_func.sdc > $(HANDOFF_NODE_OUT)/rcn_node_views.sdc
	$(call write_node_view,slow,$(SLOW_LIBS),$(HANDOFF_SLICE_VIEWS)/rcn_slice_slow.lib,VIEW_LEF=1)
	$(call write_node_view,typical,$(SLICE_TYPICAL_LIBS),$(HANDOFF_SLICE_VIEWS)/rcn_slice_typical.lib)
	$(call write_node_view,fast,$(FAST_LIBS),$(HANDOFF_SLICE_VIEWS)/rcn_slice_fast.lib)

# Flat port timing of each mode
$(HANDOFF_FLAT)/flat_ports_%.log: $(HANDOFF_NODE)/final.odb $(HANDOFF_SLICE)/final.odb \
    $(call src,flow/handoff/flat_ports.tcl flow/handoff/port_times.tcl flow/constraints/rcn_node_%.sdc)
	mkdir -p $(@D)
	FLAT_MODE=$* FLAT_SDC=flow/constraints/rcn_node_$*.sdc MACRO_LIBS="$(NODE_MACRO_LIBS)" PORTS_DIR=$(@D) \
	  TOP_NETLIST=$(HANDOFF_NODE)/final.v TOP_SPEF=$(HANDOFF_NODE)/final.spef \
	  SLICE_NETLIST=$(HANDOFF_SLICE)/final.v SLICE_SPEF=$(HANDOFF_SLICE)/final.spef \
	  laypnr -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/flat_ports.tcl 2>&1 \
	  | grep -v 'STA-1122' | tee $@.partial
	mv $@.partial $@
