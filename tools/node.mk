# rcn_node layout

NODE := $(BUILD)/rcn_node
NODE_THREADS := 4
NODE_RTL := rtl/rcn_pkg.sv $(filter-out rtl/rcn_pkg.sv rtl/rcn_slice_% rtl/rcn_fp%,$(sort $(wildcard rtl/*.sv)))
NODE_SDC := flow/constraints/rcn_node_func.sdc
NODE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Every tool call of the node runs on four threads
$(NODE)/%: THREADS := $(NODE_THREADS)

.PHONY: synth-node
synth-node: $(NODE)/1_synth.v

# Synthesize with the slice as a black box
$(NODE)/1_synth.v: $(NODE_RTL) $(NODE_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,rcn_node,$(NODE),$(NODE_SDC),$(NODE_RTL),rcn_slice,$(NODE_MACRO_LIBS))

# Slice abstract
# The slice's flow writes its LEF and one Liberty view a corner from its routed database. They are copied
# here, so that a slice run in progress can't change them under a run of the top.
ABSTRACT := $(NODE)/abstract
SLICE_VIEWS_DIR := $(BUILD)/rcn_slice/views
SLICE_VIEW_LIBS := $(ABSTRACT)/rcn_slice_slow.lib

.PHONY: abstract-node
abstract-node: $(ABSTRACT)/rcn_slice.lef

$(ABSTRACT)/rcn_slice.lef: $(SLICE_VIEWS_DIR)/rcn_slice.lef
	mkdir -p $(ABSTRACT)
	cp $(foreach corner,slow typical fast,$(SLICE_VIEWS_DIR)/rcn_slice_$(corner).lib) $(ABSTRACT)/
	cp $< $@

# Layout stages
# The slice's timing view joins the memories' Liberty, and the floorplan reads its LEF.
NODE_LAYOUT_LIBS := $(NODE_MACRO_LIBS) $(SLICE_VIEW_LIBS)
NODE_COMMON := flow/platform.tcl flow/checks.tcl flow/rcn_node/settings.tcl $(NODE_SDC)

.PHONY: floorplan-node
floorplan-node: $(NODE)/2_floorplan.odb

$(NODE)/2_floorplan.odb: export SLICE_LEF := $(ABSTRACT)/rcn_slice.lef

$(NODE)/2_floorplan.odb: $(NODE)/1_synth.v $(ABSTRACT)/rcn_slice.lef flow/rcn_node/floorplan.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/floorplan.tcl,2_floorplan,$(NODE_LAYOUT_LIBS))

.PHONY: pdn-node
pdn-node: $(NODE)/3_pdn.odb

$(NODE)/3_pdn.odb: $(NODE)/2_floorplan.odb flow/rcn_node/pdn.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/pdn.tcl,3_pdn,$(NODE_LAYOUT_LIBS))

.PHONY: scan-node gpl-node place-node
scan-node: $(NODE)/4_scan.odb
gpl-node: $(NODE)/5_gpl.odb
place-node: $(NODE)/6_dpl.odb

$(NODE)/4_scan.odb: $(NODE)/3_pdn.odb flow/scan_insert.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/scan_insert.tcl,4_scan,$(NODE_LAYOUT_LIBS))

$(NODE)/5_gpl.odb: $(NODE)/4_scan.odb flow/rcn_node/place_global.tcl flow/scan_stitch.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/place_global.tcl,5_gpl,$(NODE_LAYOUT_LIBS))

$(NODE)/6_dpl.odb: $(NODE)/5_gpl.odb flow/place_detail.tcl flow/reports.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/place_detail.tcl,6_dpl,$(NODE_LAYOUT_LIBS))

.PHONY: grt-node
grt-node: $(NODE)/7_grt.odb

$(NODE)/7_grt.odb: $(NODE)/6_dpl.odb flow/rcn_node/route_global.tcl $(NODE_COMMON)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/route_global.tcl,7_grt,$(NODE_LAYOUT_LIBS))

# Pictures
# OpenROAD reads the DEF, since it can't read the router's database. Cells vanish below a pixel, so the
# layout is drawn at twice the width and scaled down.
.PHONY: images-node
images-node: $(NODE)/7_grt_placed.png

$(NODE)/7_grt_placed.png: $(NODE)/7_grt.odb flow/rcn_node/image.tcl
	SLICE_LEF=$(ABSTRACT)/rcn_slice.lef IMAGE_DEF=$(NODE)/7_grt.def IMAGE_WIDTH=2400 IMAGE_FILE=$(NODE)/7_grt_full.png \
	  CONGESTION_FILE=$(NODE)/7_grt_congestion_full.png CONGESTION_REPORT=$(NODE)/7_congestion.rpt QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -no_splash -threads $(THREADS) -gui flow/rcn_node/image.tcl > $(NODE)/7_grt_image.log 2>&1
	convert $(NODE)/7_grt_full.png -resize 1200x -colors 64 $@
	convert $(NODE)/7_grt_congestion_full.png -resize 1200x -colors 64 $(NODE)/7_grt_congestion.png
