# rcn_node metal-only patch

# Synthesis of the current RTL
# The patched top must equal this netlist, which the top's sign-off takes as its synthesis.
NODE_NEW_RTL := rtl/rcn_pkg.sv $(filter-out rtl/rcn_pkg.sv rtl/rcn_slice_% rtl/rcn_fp%,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth-node-new patch-node patch-report check-base
synth-node-new: $(NODE_FINAL)/1_synth.v

$(NODE_FINAL)/1_synth.v: $(call src,$(NODE_NEW_RTL) $(NODE_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,rcn_node,$(NODE_FINAL),$(NODE_SDC),$(NODE_NEW_RTL),rcn_slice,$(NODE_MACRO_LIBS))

# Patch stage
# Spare cells take the change on release 1.1's routed top, and only the nets whose pins change are routed
# again. The stage moves no cell and writes the node's final database.
patch-node: $(NODE_FINAL)/final.odb

$(NODE_FINAL)/final.odb: export SLICE_VIEWS := $(ABSTRACT)
$(NODE_FINAL)/final.odb: export BASE_DIR := $(NODE_BASE)
$(NODE_FINAL)/final.odb: export PATCH_DIR := $(NODE_FINAL)
$(NODE_FINAL)/final.odb: $(NODE_BASE)/final.odb $(call src,flow/rcn_node/patch.tcl flow/rcn_node/timing.tcl $(NODE_COMMON))
	mkdir -p $(NODE_FINAL)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/patch.tcl,patch/patch,$(NODE_STAGE_LIBS))

# Change report
# The patched top's DEF against the base's: the nets whose pins or wires changed, the layers whose shapes
# changed and the longest new wire.
patch-report: $(NODE_FINAL)/final.odb $(call src,scripts/patch_report.py)
	python3 scripts/patch_report.py --base $(NODE_BASE)/final.def --patched $(NODE_FINAL)/final.def \
	  --lef $(NODE_LEFS) | tee $(NODE_FINAL)/change_report.txt

# Base layout
# The base must be release 1.1's layout: its top DEF and the slice's DEF, LEF and Liberty carry the digests
# of the release 1.1 build.
check-base: $(NODE_BASE)/final.odb $(SLICE_VIEWS)/rcn_slice.lef
	sha256sum --check runs/release_1.1.sha256
