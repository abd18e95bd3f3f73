# rcn_node layout

NODE := $(BUILD)/rcn_node
NODE_FINAL := $(NODE)/eco
NODE_THREADS := 6
NODE_RTL := rtl/rcn_pkg.sv $(filter-out rtl/rcn_pkg.sv rtl/rcn_slice_% rtl/rcn_fp%,$(sort $(wildcard rtl/*.sv)))
NODE_SDC := flow/constraints/rcn_node_func.sdc
NODE_MACROS := fakeregfile_128x64 fakeram_256x64
NODE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Every tool call of the node runs on six threads
$(NODE)/%: THREADS := $(NODE_THREADS)

# Routed wires are extracted from the node's DEF with these views
$(NODE)/%: export EXTRACT_LEFS = $(NODE_LEFS)

.PHONY: synth-node
synth-node: $(NODE)/1_synth.v

# Synthesize with the slice as a black box
$(NODE)/1_synth.v: $(WORKLOAD_VCD) $(call src,$(NODE_RTL) $(NODE_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,rcn_node,$(NODE),$(NODE_SDC),$(NODE_RTL),rcn_slice,$(NODE_MACRO_LIBS),$(WORKLOAD_SCOPE))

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
NODE_COMMON := flow/platform.tcl flow/extract.tcl flow/checks.tcl flow/reports.tcl flow/rcn_node/settings.tcl $(NODE_SDC)

.PHONY: floorplan-node
floorplan-node: $(NODE)/2_floorplan.odb

$(NODE)/2_floorplan.odb: export SLICE_LEF := $(ABSTRACT)/rcn_slice.lef

$(NODE)/2_floorplan.odb: $(NODE)/1_synth.v $(ABSTRACT)/rcn_slice.lef $(call src,flow/rcn_node/floorplan.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/floorplan.tcl,2_floorplan,$(NODE_LAYOUT_LIBS))

.PHONY: pdn-node
pdn-node: $(NODE)/3_pdn.odb

$(NODE)/3_pdn.odb: $(NODE)/2_floorplan.odb $(call src,flow/rcn_node/pdn.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/pdn.tcl,3_pdn,$(NODE_LAYOUT_LIBS))

.PHONY: scan-node gpl-node place-node
scan-node: $(NODE)/4_scan.odb
gpl-node: $(NODE)/5_gpl.odb
place-node: $(NODE)/6_dpl.odb

$(NODE)/4_scan.odb: $(NODE)/3_pdn.odb $(call src,flow/scan_insert.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/scan_insert.tcl,4_scan,$(NODE_LAYOUT_LIBS))

$(NODE)/5_gpl.odb: $(NODE)/4_scan.odb $(call src,flow/rcn_node/place_global.tcl flow/scan_stitch.tcl flow/spares.tcl \
  $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/place_global.tcl,5_gpl,$(NODE_LAYOUT_LIBS))

$(NODE)/6_dpl.odb: $(NODE)/5_gpl.odb $(call src,flow/place_detail.tcl flow/reports.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/place_detail.tcl,6_dpl,$(NODE_LAYOUT_LIBS))

# Clock tree, routes and fill
# From the tree on, each corner reads the slice view of that corner, so the memories go apart from it.
NODE_STAGE_LIBS := $(NODE_MACRO_LIBS)

.PHONY: cts-node grt-node route-node final-node gds-node
cts-node: $(NODE)/7_cts.odb
grt-node: $(NODE)/8_grt.odb
route-node: $(NODE)/9_route.odb
final-node: $(NODE)/final.odb
gds-node: $(NODE_FINAL)/final.gds

$(NODE)/7_cts.odb $(NODE)/8_grt.odb $(NODE)/9_route.odb $(NODE)/final.odb: export SLICE_VIEWS := $(ABSTRACT)

$(NODE)/7_cts.odb: $(NODE)/6_dpl.odb $(call src,flow/rcn_node/clock_tree.tcl flow/rcn_node/scan_leaves.tcl flow/scan_stitch.tcl \
  flow/rcn_node/timing.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/clock_tree.tcl,7_cts,$(NODE_STAGE_LIBS))

$(NODE)/8_grt.odb: $(NODE)/7_cts.odb $(call src,flow/rcn_node/route_global.tcl flow/rcn_node/timing.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/route_global.tcl,8_grt,$(NODE_STAGE_LIBS))

$(NODE)/9_route.odb: $(NODE)/8_grt.odb $(call src,flow/rcn_node/route_detail.tcl flow/rcn_node/timing.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/route_detail.tcl,9_route,$(NODE_STAGE_LIBS))

$(NODE)/final.odb: $(NODE)/9_route.odb $(call src,flow/rcn_node/finish.tcl flow/rcn_node/timing.tcl $(NODE_COMMON))
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/finish.tcl,final,$(NODE_STAGE_LIBS))

# Timing ECO
# A scripted stage on the routed database: it mends the upstream input paths and the last setup misses.
.PHONY: eco-node
eco-node: $(NODE_FINAL)/final.odb

$(NODE_FINAL)/final.odb: export SLICE_VIEWS := $(ABSTRACT)
$(NODE_FINAL)/final.odb: export ECO_DIR := $(NODE_FINAL)
$(NODE_FINAL)/final.odb: $(NODE)/final.odb $(call src,flow/rcn_node/eco.tcl flow/rcn_node/timing.tcl flow/vt_recovery.tcl \
  $(NODE_COMMON))
	mkdir -p $(NODE_FINAL)
	$(call layout_stage,rcn_node,$(NODE),flow/rcn_node/eco.tcl,eco/eco,$(NODE_STAGE_LIBS))

# GDS
# The slice's own GDS gives the four instances their layout. The memories have none in the kit.
NODE_LEFS := $(SLICE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(ABSTRACT)/rcn_slice.lef
SLICE_GDS := $(BUILD)/rcn_slice/final.gds

$(NODE_FINAL)/final.gds: $(NODE_FINAL)/final.odb $(SLICE_GDS) $(call src,flow/gds_merge.py)
	GDS_DEF=$(NODE_FINAL)/final.def GDS_OUT=$@ GDS_LEFS="$(NODE_LEFS)" GDS_CELLS="$(CELL_GDS) $(SLICE_GDS)" \
	  GDS_ALLOW_EMPTY='^fake' klayout -zz -r flow/gds_merge.py 2>&1 | tee $(NODE_FINAL)/final_gds.log

# Pictures
# OpenROAD reads the DEF, since it can't read the router's database. Cells vanish below a pixel, so the
# layout is drawn at twice the width and scaled down.
.PHONY: images-node image-routed-node image-edge-node
images-node: $(NODE)/8_grt_placed.png
image-routed-node: runs/rcn_node_routed.png
image-edge-node: runs/rcn_node_edge.png

$(NODE)/8_grt_placed.png: $(NODE)/8_grt.odb $(call src,flow/rcn_node/image.tcl)
	SLICE_LEF=$(ABSTRACT)/rcn_slice.lef IMAGE_DEF=$(NODE)/8_grt.def IMAGE_WIDTH=2400 IMAGE_FILE=$(NODE)/8_grt_full.png \
	  CONGESTION_FILE=$(NODE)/8_grt_congestion_full.png CONGESTION_REPORT=$(NODE)/8_grt_congestion.rpt \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -threads $(THREADS) -gui flow/rcn_node/image.tcl \
	  > $(NODE)/8_grt_image.log 2>&1
	convert $(NODE)/8_grt_full.png -resize 1200x -colors 64 $@
	convert $(NODE)/8_grt_congestion_full.png -resize 1200x -colors 64 $(NODE)/8_grt_congestion.png

runs/rcn_node_routed.png: THREADS := $(NODE_THREADS)
runs/rcn_node_routed.png: $(NODE_FINAL)/final.odb $(call src,flow/rcn_node/image.tcl)
	SLICE_LEF=$(ABSTRACT)/rcn_slice.lef IMAGE_DEF=$(NODE_FINAL)/final.def IMAGE_WIDTH=2400 IMAGE_FILE=$(NODE)/final_full.png \
	  IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -threads 2 -gui \
	  flow/rcn_node/image.tcl > $(NODE)/final_image.log 2>&1
	convert $(NODE)/final_full.png -resize 1000x -colors 32 $@

# The slices' south edge under the upstream pins, with the supply straps and every signal wire on M5 to M7
runs/rcn_node_edge.png: $(NODE_FINAL)/final.odb $(call src,flow/rcn_node/image.tcl)
	SLICE_LEF=$(ABSTRACT)/rcn_slice.lef IMAGE_DEF=$(NODE_FINAL)/final.def IMAGE_WIDTH=2400 IMAGE_AREA=edge \
	  IMAGE_FILE=$(NODE)/final_edge.png QT_QPA_PLATFORM=offscreen timeout 900 openroad -no_splash -threads 2 -gui \
	  flow/rcn_node/image.tcl > $(NODE)/final_edge_image.log 2>&1
	convert $(NODE)/final_edge.png -resize 1600x -colors 64 $@

# Flat timing
# Both levels' final netlists and parasitics, one session for each mode. A missed target fails the target.
FLAT_INPUTS := $(NODE_FINAL)/final.v $(NODE_FINAL)/final.spef $(BUILD)/rcn_slice/final.v $(BUILD)/rcn_slice/final.spef

.PHONY: flat-timing
flat-timing: $(NODE)/flat_timing_func.log $(NODE)/flat_timing_shift.log

$(NODE)/flat_timing_%.log: $(FLAT_INPUTS) $(call src,flow/flat_timing.tcl flow/constraints/rcn_node_%.sdc)
	FLAT_MODE=$* FLAT_SDC=flow/constraints/rcn_node_$*.sdc MACRO_LIBS="$(NODE_MACRO_LIBS)" \
	  TOP_NETLIST=$(NODE_FINAL)/final.v TOP_SPEF=$(NODE_FINAL)/final.spef \
	  SLICE_NETLIST=$(BUILD)/rcn_slice/final.v SLICE_SPEF=$(BUILD)/rcn_slice/final.spef \
	  laypnr -no_splash -threads $(THREADS) -exit flow/flat_timing.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Sign-off feed points
# The power grid stage writes the bump feed points, and the node's sign-off configuration takes them.
.PHONY: power-sources-node
power-sources-node: $(NODE)/3_pdn.odb $(call src,flow/rcn_node/power_sources.py)
	python3 flow/rcn_node/power_sources.py $(NODE)/power_sources.toml signoff/rcn_node.toml
	signoff validate signoff/rcn_node.toml

# Floorplan and scan targets
.PHONY: check-floorplan-node
check-floorplan-node: $(NODE)/5_gpl.odb $(call src,flow/check_floorplan.tcl)
	MACROS="$(NODE_MACROS)" SLICE_LEF=$(ABSTRACT)/rcn_slice.lef CHECK_DEF=$(NODE)/5_gpl.def CHECK_LEVEL=rcn_node \
	  openroad -no_splash -threads $(NODE_THREADS) -exit flow/check_floorplan.tcl 2>&1 | tee $(NODE)/check_floorplan.log
