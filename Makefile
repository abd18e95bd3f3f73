# rcn_node build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
.DEFAULT_GOAL := all
THREADS := 8

# Source stamps
# Rules name their sources through src, which gives a stamp holding the file's SHA-256. A stage is redone
# when a source's content changes, not when only its date does. An edit that is undone still counts as a change.
STAMPS := $(BUILD)/stamps
STAMP_SOURCES :=
# A pattern stamps every file it matches.
stamp_sources = $(foreach file,$(1),$(if $(findstring %,$(file)),$(wildcard $(subst %,*,$(file))),$(file)))
src = $(eval STAMP_SOURCES += $(call stamp_sources,$(1)))$(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# ASAP7 views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The kit has two SIMPLE_RVT_FF files. Only the oldest of each group is read, the one that sign-off reads.
corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
SIGNOFF_DIR := /opt/signoff
export PLATFORM_DIR SLOW_LIBS FAST_LIBS DONT_USE THREADS

include tools/flow.mk
-include model/model.mk
-include tests/formal/formal.mk
-include tools/bench.mk
-include tools/unit.mk
-include tools/checks.mk

.PHONY: all ci-flow check-floorplan clean-slice
all: grt-slice

# Slice
SLICE := $(BUILD)/rcn_slice
SLICE_RTL := rtl/rcn_pkg.sv $(sort $(wildcard rtl/rcn_slice*.sv rtl/rcn_fp*.sv)) \
  rtl/rcn_regfile_128x64.sv rtl/rcn_clock_gate.sv
SLICE_SDC := flow/constraints/rcn_slice_func.sdc
SLICE_MACROS := fakeregfile_128x64
SLICE_MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib
SLICE_COMMON := flow/platform.tcl flow/extract.tcl flow/checks.tcl flow/rcn_slice/settings.tcl $(SLICE_SDC)
SLICE_VIEW_DIR := $(SLICE)/views
SLICE_TYPICAL_LIBS := $(strip $(call corner_libs,TT))

# Routed wires are extracted from the slice's DEF with these views
$(SLICE)/%: export EXTRACT_LEFS = $(SLICE_LEFS)

.PHONY: synth-slice floorplan-slice pdn-slice scan-slice gpl-slice place-slice cts-slice grt-slice route-slice
.PHONY: final-slice gds-slice views-slice image-slice image-routed-slice
synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
pdn-slice: $(SLICE)/3_pdn.odb
scan-slice: $(SLICE)/4_scan.odb
gpl-slice: $(SLICE)/5_gpl.odb
place-slice: $(SLICE)/6_dpl.odb
cts-slice: $(SLICE)/7_cts.odb
grt-slice: $(SLICE)/8_grt.odb
route-slice: $(SLICE)/9_route.odb
final-slice: $(SLICE)/final.odb
gds-slice: $(SLICE)/final.gds
views-slice: $(SLICE_VIEW_DIR)/rcn_slice.lef
image-routed-slice: $(SLICE)/final.png
image-slice: $(SLICE)/6_dpl.png

$(SLICE)/1_synth.v: $(call src,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,rcn_slice,$(SLICE),$(SLICE_SDC),$(SLICE_RTL),,$(SLICE_MACRO_LIBS))

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.v $(call src,flow/rcn_slice/floorplan.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/rcn_slice/floorplan.tcl,2_floorplan,$(SLICE_MACRO_LIBS))

$(SLICE)/3_pdn.odb: $(SLICE)/2_floorplan.odb $(call src,flow/rcn_slice/pdn.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/rcn_slice/pdn.tcl,3_pdn,$(SLICE_MACRO_LIBS))

$(SLICE)/4_scan.odb: $(SLICE)/3_pdn.odb $(call src,flow/scan_insert.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/scan_insert.tcl,4_scan,$(SLICE_MACRO_LIBS))

$(SLICE)/5_gpl.odb: $(SLICE)/4_scan.odb $(call src,flow/place_global.tcl flow/scan_stitch.tcl flow/spares.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/place_global.tcl,5_gpl,$(SLICE_MACRO_LIBS))

$(SLICE)/6_dpl.odb: $(SLICE)/5_gpl.odb $(call src,flow/place_detail.tcl flow/reports.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/place_detail.tcl,6_dpl,$(SLICE_MACRO_LIBS))

$(SLICE)/7_cts.odb: $(SLICE)/6_dpl.odb $(call src,flow/clock_tree.tcl flow/reports.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/clock_tree.tcl,7_cts,$(SLICE_MACRO_LIBS))

$(SLICE)/8_grt.odb: $(SLICE)/7_cts.odb $(call src,flow/global_route.tcl flow/reports.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/global_route.tcl,8_grt,$(SLICE_MACRO_LIBS))

$(SLICE)/9_route.odb: $(SLICE)/8_grt.odb $(call src,flow/route_detail.tcl flow/reports.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/route_detail.tcl,9_route,$(SLICE_MACRO_LIBS))

$(SLICE)/final.odb: export ROUTE_DB := 9_route
$(SLICE)/final.odb: $(SLICE)/9_route.odb $(call src,flow/finish.tcl flow/reports.tcl flow/vt_recovery.tcl $(SLICE_COMMON))
	$(call layout_stage,rcn_slice,$(SLICE),flow/finish.tcl,final,$(SLICE_MACRO_LIBS))

# Slice GDS
# The register files have no layout in the kit and stay empty cells.
SLICE_LEFS := $(TECH_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.odb $(call src,flow/gds_merge.py)
	GDS_DEF=$(SLICE)/final.def GDS_OUT=$@ GDS_LEFS="$(SLICE_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	  GDS_ALLOW_EMPTY='^fakeregfile_' klayout -zz -r flow/gds_merge.py 2>&1 | tee $(SLICE)/final_gds.log

# Slice views for the top
# Each corner is written in a session of its own, from the slice SDC less its set_driving_cell lines.
$(SLICE_VIEW_DIR)/rcn_slice.lef: $(SLICE)/final.odb $(call src,flow/write_views.tcl $(SLICE_SDC))
	mkdir -p $(SLICE_VIEW_DIR)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEW_DIR)/rcn_slice_views.sdc
	$(call write_view,rcn_slice,$(SLICE),slow,$(SLOW_LIBS),$(SLICE_MACRO_LIBS),VIEW_LEF=1)
	$(call write_view,rcn_slice,$(SLICE),typical,$(SLICE_TYPICAL_LIBS),$(SLICE_MACRO_LIBS))
	$(call write_view,rcn_slice,$(SLICE),fast,$(FAST_LIBS),$(SLICE_MACRO_LIBS))

$(SLICE)/%.png: $(SLICE)/%.odb $(call src,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen MACROS="$(SLICE_MACROS)" IMAGE_DEF=$(SLICE)/$*.def IMAGE_WIDTH=600 \
	  IMAGE_FILE=$@ openroad -no_splash -threads $(THREADS) -exit flow/image.tcl > $(SLICE)/$*_image.log 2>&1

# Spare cells marked on each level's final layout
.PHONY: image-spares-slice image-spares-node
image-spares-slice: $(SLICE)/final_spares.png
image-spares-node: $(BUILD)/rcn_node/final_spares.png

$(SLICE)/final_spares.png: $(SLICE)/final.odb $(call src,flow/image.tcl)
	QT_QPA_PLATFORM=offscreen MACROS="$(SLICE_MACROS)" IMAGE_DEF=$(SLICE)/final.def IMAGE_WIDTH=600 \
	  IMAGE_FILE=$@ IMAGE_SPARES=1 openroad -no_splash -threads $(THREADS) -gui flow/image.tcl \
	  > $(SLICE)/final_spares_image.log 2>&1

$(SLICE)/equivalence/passed: $(SLICE)/5_gpl.odb
	$(call prove_equivalence,rcn_slice,$(SLICE),$(SLICE)/5_gpl.v,$(SLICE_RTL),$(SLICE_MACRO_LIBS))
	touch $@

# Floorplan and scan targets
check-floorplan: $(SLICE)/5_gpl.odb $(call src,flow/check_floorplan.tcl)
	MACROS="$(SLICE_MACROS)" CHECK_DEF=$(SLICE)/5_gpl.def CHECK_LEVEL=rcn_slice \
	  openroad -no_splash -threads $(THREADS) -exit flow/check_floorplan.tcl 2>&1 | tee $(SLICE)/check_floorplan.log

# Continuous integration: the slice through global placement, its floorplan check and its proof
ci-flow: $(SLICE)/5_gpl.odb check-floorplan $(SLICE)/equivalence/passed

clean-slice:
	rm -rf $(SLICE)

# The node reads the slice's views, GDS and file lists, so its rules come after the slice's
-include tools/node.mk

# Node spares
$(BUILD)/rcn_node/final_spares.png: $(NODE_FINAL)/final.odb $(call src,flow/rcn_node/image.tcl)
	SLICE_LEF=$(ABSTRACT)/rcn_slice.lef IMAGE_DEF=$(NODE_FINAL)/final.def IMAGE_WIDTH=2400 \
	  IMAGE_FILE=$(NODE)/final_spares_full.png IMAGE_SPARES=1 QT_QPA_PLATFORM=offscreen timeout 600 \
	  openroad -no_splash -threads $(THREADS) -gui flow/rcn_node/image.tcl > $(NODE)/final_spares_image.log 2>&1
	convert $(NODE)/final_spares_full.png -resize 1200x -colors 64 $@

include handoff.mk
include clock.mk
include power.mk

# Sign-off runs
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS := lock,design,bench,mutants,coverage
SIGNOFF_JOBS := 8

.PHONY: ci ci-signoff ci-early signoff-slice signoff-node
ci-signoff:
	signoff run signoff/rcn_node.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_node
	signoff run signoff/rcn_slice.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_slice

# Judge each level's constraints before routing: the slice on its placed DEF, the node on its netlist
ci-early: $(SLICE)/5_gpl.odb $(BUILD)/rcn_node/1_synth.v
	signoff run signoff/rcn_slice.toml --early $(SLICE)/5_gpl.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_slice_early
	signoff run signoff/rcn_node.toml --early $(BUILD)/rcn_node/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_node_early

# Continuous integration, the README's test command
ci: model-test unit-slice ci-signoff ci-flow ci-early

# A whole run writes its figures to runs/signoff.csv, so the record of a release is the release run's own.
signoff-slice: gds-slice views-slice
	signoff run signoff/rcn_slice.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rcn_slice

signoff-node: signoff-slice gds-node power-sources-node
	signoff run signoff/rcn_node.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rcn_node

# Every level from a clean checkout to GDS, the sign-off command, then the own checks
.PHONY: signoff
signoff: signoff-node
	$(MAKE) -k flat-timing clock-report check-floorplan check-floorplan-node own-checks power-report

# Own checks
# The targets that the sign-off command does not measure, on the final netlists of both levels. Each check
# prints its figures and fails on a miss or on a missing input.
CHECKS := $(BUILD)/checks
CHECK_NODE := $(BUILD)/rcn_node
CHECK_NODE_FINAL := $(CHECK_NODE)/eco
CHECK_CELLS := $(CHECKS)/cells.v
CHECK_NODE_RTL := $(filter-out rtl/rcn_slice% rtl/rcn_fp%,$(BENCH_RTL))
CHECK_SLICE_RTL := $(filter rtl/rcn_slice% rtl/rcn_fp%,$(BENCH_RTL))
OWN_CHECKS := slvt-share hold-buffer-area scan-shift reset-xcheck idle-power spare-report

.PHONY: own-checks $(OWN_CHECKS)

# Cell models from the typical Liberty
# The clock gate of the RTL keeps its own model in sim/.
$(CHECK_CELLS): $(call src,scripts/liberty_cells.py)
	mkdir -p $(CHECKS)
	python3 scripts/liberty_cells.py --output $@ --skip '^ICGx2_ASAP7_75t_R$$' $(call corner_libs,TT)

slvt-share:
	python3 scripts/slvt_share.py --slice $(SLICE)/final.v --node $(CHECK_NODE_FINAL)/final.v

hold-buffer-area:
	python3 scripts/hold_buffer_area.py --slice $(SLICE)/final.v $(SLICE)/6_dpl.v \
	  --node $(CHECK_NODE_FINAL)/final.v $(CHECK_NODE)/6_dpl.v --lef $(SLICE_LEFS)

# Shift each level, the slice first
scan-shift: $(CHECK_CELLS)
	SIMULATOR="$(CHECK_SIMULATOR)" python3 scripts/scan_shift.py --level rcn_slice \
	  --netlist $(SLICE)/final.v --stitch-logs $(SLICE)/5_gpl.log \
	  --files $(CHECK_CELLS) $(BENCH_MODELS) --out $(CHECKS)/scan_rcn_slice
	SIMULATOR="$(CHECK_SIMULATOR)" python3 scripts/scan_shift.py --level rcn_node \
	  --netlist $(CHECK_NODE_FINAL)/final.v --stitch-logs $(CHECK_NODE)/5_gpl.log $(CHECK_NODE)/7_cts.log \
	  --slice-netlist $(SLICE)/final.v --slice-stitch-logs $(SLICE)/5_gpl.log \
	  --files $(CHECK_CELLS) $(BENCH_MODELS) --out $(CHECKS)/scan_rcn_node

reset-xcheck: $(CHECK_CELLS)
	SIMULATOR="$(CHECK_SIMULATOR)" RANDOM_START="$(CHECK_RANDOM_START)" python3 scripts/reset_xcheck.py \
	  --node-rtl $(CHECK_NODE_RTL) --slice-rtl $(CHECK_SLICE_RTL) --models $(BENCH_MODELS) \
	  --cells $(CHECK_CELLS) --slice-netlist $(SLICE)/final.v --node-netlist $(CHECK_NODE_FINAL)/final.v \
	  --out $(CHECKS)/reset_xcheck

# Idle and workload runs on the final netlists, power at TT
idle-power: $(CHECK_CELLS)
	SIMULATOR="$(CHECK_SIMULATOR)" python3 scripts/idle_power.py --out $(CHECKS)/idle_power \
	  --slice $(SLICE)/final.v $(SLICE)/final.spef --node $(CHECK_NODE_FINAL)/final.v $(CHECK_NODE_FINAL)/final.spef \
	  --node-rtl $(CHECK_NODE_RTL) --models $(CHECK_CELLS) $(BENCH_MODELS) --bench $(BENCH_TB) \
	  --lefs $(SLICE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef --node-lefs $(CHECK_NODE)/abstract/rcn_slice.lef \
	  --typical-libs $(call corner_libs,TT) --slice-macro-libs $(SLICE_MACRO_LIBS) \
	  --node-macro-libs $(SLICE_MACRO_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(CHECK_NODE)/abstract/rcn_slice_typical.lib \
	  --slice-sdc $(SLICE_SDC) --node-sdc flow/constraints/rcn_node_func.sdc --threads $(CHECK_THREADS)

# Spare cells of both levels on their final layouts
# Every logic cell must lie within the reach of a spare of each kind, counted along x and y.
# Logic cells beyond the reach of a free spare are listed, and do not fail the check.
SPARE_REACH := 20
SPARE_SHARE := 0.7 1.6
spare-report:
	python3 scripts/spare_report.py --slice $(SLICE)/final.def --node $(CHECK_NODE_FINAL)/final.def \
	  --lef $(SLICE_LEFS) --reach $(SPARE_REACH) --share $(SPARE_SHARE)

# Every check, whatever the others give
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Update the stamps
# This must stay below the last rule, because src collects the sources while the rules are read.
$(shell scripts/source_stamps.sh $(STAMPS) $(sort $(STAMP_SOURCES)))
ifneq ($(.SHELLSTATUS),0)
$(error source stamps could not be written under $(STAMPS))
endif
