# Power breakdown

POWER_SLICE_SIGNOFF ?= $(BUILD)/signoff/rcn_slice
POWER_NODE_SIGNOFF ?= $(BUILD)/signoff/rcn_node
POWER_SLICE_LAYOUT ?= $(SLICE)
POWER_NODE_LAYOUT ?= $(NODE_FINAL)
POWER_SLICE_NETLIST ?= $(POWER_SLICE_LAYOUT)/final.v
POWER_NODE_NETLIST ?= $(POWER_NODE_LAYOUT)/final.v
POWER_DIR ?= $(BUILD)/power
POWER_CORNER ?= SS
POWER_THREADS := 4

# The memories have a typical view alone, and the slice a view for each corner.
POWER_VIEW := $(if $(filter SS,$(POWER_CORNER)),slow,$(if $(filter FF,$(POWER_CORNER)),fast,typical))
POWER_SLICE_VIEW := $(ABSTRACT)/rcn_slice_$(POWER_VIEW).lib

# Macro views for the power analysis
# The analysis drops the workload's activity on a net behind a clocked macro output and takes the macro's,
# which has no function, so those nets would count as still. The copies read these outputs as combinational
# arcs. Timing is not analysed in these runs.
POWER_LIB_DIR := $(POWER_DIR)/liberty
POWER_MACRO_LIBS := $(sort $(SLICE_MACRO_LIBS) $(NODE_MACRO_LIBS) $(POWER_SLICE_VIEW))
power_macro_libs = $(addprefix $(POWER_LIB_DIR)/,$(notdir $(1)))

# Break down one table: table, netlist, LEFs, label, output name, further options
define power_breakdown
	python3 scripts/power_breakdown.py --table $(1) --netlist $(2) --lef $(3) --label $(4) \
	  --out $(POWER_DIR)/$(5).rst $(6) 2>&1 | tee $(POWER_DIR)/$(5).log
endef

# Run one level at the corner with sign-off's activity: level, layout folder, LEFs, macro Liberty, sign-off folder
define power_corner
	mkdir -p $(POWER_DIR)/$(1)_$(POWER_CORNER)
	POWER_LEVEL=$(1) POWER_DEF=$(2)/final.def POWER_SPEF=$(2)/final.spef POWER_LEFS="$(3)" \
	  POWER_LIBS="$(call corner_libs,$(POWER_CORNER)) $(call power_macro_libs,$(4))" \
	  POWER_ACTIVITY=$(5)/activity/activity.tcl POWER_TABLE=$(POWER_DIR)/$(1)_$(POWER_CORNER)/instances.tsv \
	  openroad -no_splash -threads $(POWER_THREADS) -exit flow/power_corner.tcl \
	  > $(POWER_DIR)/$(1)_$(POWER_CORNER)/power.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/$(1)_$(POWER_CORNER)/power.log; exit 1; }
	sed -n '/^power corner: activity on/,$$p' $(POWER_DIR)/$(1)_$(POWER_CORNER)/power.log
endef

# Both levels from sign-off's tables, then from a run at the corner
POWER_SLICE_TABLE := $(POWER_SLICE_SIGNOFF)/power/instances.tsv
POWER_NODE_TABLE := $(POWER_NODE_SIGNOFF)/power/instances.tsv
POWER_SLICE_CORNER := $(POWER_DIR)/rcn_slice_$(POWER_CORNER)/instances.tsv
POWER_NODE_CORNER := $(POWER_DIR)/rcn_node_$(POWER_CORNER)/instances.tsv
POWER_NODE_LIBS := $(NODE_MACRO_LIBS) $(POWER_SLICE_VIEW)

.PHONY: power-report
power-report:
	mkdir -p $(POWER_DIR) $(POWER_LIB_DIR)
	$(call power_breakdown,$(POWER_SLICE_TABLE),$(POWER_SLICE_NETLIST),$(SLICE_LEFS),TT,rcn_slice_signoff,\
	  --report $(POWER_SLICE_SIGNOFF)/report.json)
	$(call power_breakdown,$(POWER_NODE_TABLE),$(POWER_NODE_NETLIST),$(NODE_LEFS),TT,rcn_node_signoff,\
	  --report $(POWER_NODE_SIGNOFF)/report.json)
	for lib in $(POWER_MACRO_LIBS); do \
	  sed -E 's/timing_type *: *rising_edge *;/timing_type : combinational;/' $$lib > $(POWER_LIB_DIR)/$$(basename $$lib); \
	done
	$(call power_corner,rcn_slice,$(POWER_SLICE_LAYOUT),$(SLICE_LEFS),$(SLICE_MACRO_LIBS),$(POWER_SLICE_SIGNOFF))
	$(call power_breakdown,$(POWER_SLICE_CORNER),$(POWER_SLICE_NETLIST),$(SLICE_LEFS),$(POWER_CORNER),rcn_slice_$(POWER_CORNER))
	$(call power_corner,rcn_node,$(POWER_NODE_LAYOUT),$(NODE_LEFS),$(POWER_NODE_LIBS),$(POWER_NODE_SIGNOFF))
	$(call power_breakdown,$(POWER_NODE_CORNER),$(POWER_NODE_NETLIST),$(NODE_LEFS),$(POWER_CORNER),rcn_node_$(POWER_CORNER))
